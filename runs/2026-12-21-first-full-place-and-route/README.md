# First place and route of the whole design

The whole design was taken through synthesis (`make synth`, synth_ecp5
-nowidelut) and nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA554, speed 8,
with the frozen LPF and `--placer static`, and without any allow-fail or
allow-unconstrained option. No run routed. The figures below are the
placer's estimates and the router's progress, because nextpnr reports
critical paths only after routing.

## Runs

| Run | Source | Options | Outcome |
|---|---|---|---|
| 1 | working tree at 15:56, before commit 8e57d48, exchange unfinished | seed 1, floorplan, router1 | 70,037 logic cells (84 %); routing stopped after 117,000 router1 iterations with 272,014 wires still overused |
| 2 | commit 00ff7dd | seed 1, floorplan, router2 | overuse 115,435 at iteration 1, 12,845 at 10, then rising to 23,387 at 20; stopped |
| 3a | commit 2d0e8b4 (unit slice cut by 31 %) | seed 1, floorplan, router1 | 66,201 logic cells (79 %); 287,350 wires overused at 72,000 router1 iterations and 276,673 at 149,000 after about 30 minutes of routing; stopped |
| 3b | commit 2d0e8b4 | seed 2, no floorplan, router1 | 284,628 wires overused at 86,000 iterations and 278,573 at 138,000 after about 30 minutes of routing; stopped |

Run 1 was made from a copy of the working tree, so its figures belong to no
commit and are kept only as the reason for runs 2 and 3.

## Utilization, run 3a

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 66,201 | 83,640 | 79 % |
| TRELLIS_FF | 52,895 | 83,640 | 63 % |
| DP16KD | 129 | 208 | 62 % |
| MULT18X18D | 96 | 156 | 61 % |
| TRELLIS_RAMW | 330 | 10,455 | 3 % |
| TRELLIS_IO | 76 | 365 | 20 % |
| IOLOGIC | 33 | 224 | 14 % |
| EHXPLLL | 2 | 4 | 50 % |
| CLKDIVF | 4 | 4 | 100 % |
| ECLKSYNCB | 4 | 10 | 40 % |

The packer promoted the four forwarded clocks to bank 6 ECLK0 and ECLK1 and
bank 3 ECLK0 and ECLK1, as the pin plan intends, and placed the core PLL at
X2/Y94 (lower left) and the system PLL at X1/Y4 (upper left).

## Placer estimates, run 3

| Clock | Target | 3a (floorplan) | 3b (none) |
|---|---|---|---|
| clk_core | 120 MHz | 72.8 MHz | 67.3 MHz |
| clk_sys | 125 MHz | 125.6 MHz | 116.5 MHz |
| group 0 SCLK | 150 MHz | 137.5 MHz | 122.9 MHz |
| group 1 SCLK | 150 MHz | 143.7 MHz | 158.5 MHz |
| group 2 SCLK | 150 MHz | 168.0 MHz | 174.0 MHz |
| group 3 SCLK | 150 MHz | 178.7 MHz | 145.0 MHz |
| rgmii_rxc[0] | 125 MHz | 190.4 MHz | 221.6 MHz |
| rgmii_rxc[1] | 125 MHz | 204.7 MHz | 172.3 MHz |
| 40 MHz bx_ref clock | 40 MHz | 701 MHz | 949 MHz |

## Cause and next step

At 79 % to 84 % of the logic cells neither router converges, and the placer
already estimates the core clock at 60 % of its target. The design is about
66,000 logic cells against the 45,600 LUTs of the customer's estimate: the
lane receivers take about 976 cells a lane, the exchange about 9,000 and the
unit slice 1,032 after the cut in run 3. The core-clock paths could not be
read, because only a routed run reports them. The next runs need the area
brought well under 70 % and the cross-die paths of the crossbar and the
exchange pipelined, then a routed report to find the core-clock paths.

## Not run

Routed timing, the crossing and hold checks on the routed netlist, the
bitstream and the runs on seeds 3 and 4 were not reached. The placement
picture (`placement.png`, made by scripts/placement_png.sh from the placed
SVG of run 3a) shows the even fill of the die at 79 %.
