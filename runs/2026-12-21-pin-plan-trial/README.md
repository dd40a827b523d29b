# Pin plan trial

Before the pin plan was frozen, a small design with the board's every port
(four ECLKSYNCB and CLKDIVF, 24 DELAYF and IDDRX2F, the 240 Mb/s IDDRX1F and
ODDRX1F, the core PLL) was synthesized and placed with nextpnr-ecp5 on the
LFE5U-85F CABGA554 against three versions of the LPF. Its design file was
kept outside the repository.

| Version | Frame group banks | Outcome |
|---|---|---|
| 1 | 7, 6 (left), 2, 3 (right), as the architecture first planned | `Promoted ... to bank 2 ECLK0`, `bank 3 ECLK0`, then `ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI` |
| 2 | as 1, group 1 and 3 clocks through ECLKBRIDGECS | left side moved to ECLK1 and routed; right side still on ECLK0, same error |
| 3 | 6, 6 (left), 3, 3 (right), clocks on PCLKT6_0, PCLKT6_1, PCLKT3_0, PCLKT3_1 | bank 6 ECLK0 and ECLK1, bank 3 ECLK0 and ECLK1, all four CLKDIVF routed |

nextpnr promotes the first edge clock of each bank to index 0, and the two
dividers of a side each take one index, so groups in two banks of one side
both ask for divider 0 (design review R7). The edge clock bridge of the left
side reaches index 1 but the right bridge reaches only index 0. Version 3
was frozen. The packer also rejected `DRIVE` on 2.5 V pins (`Trellis
limitation: DRIVE can only be set on 3V3 IO pins`), so DRIVE is set only on
the 3.3 V throttle outputs. nextpnr ignores `BANK n VCCIO` lines without a
message, so scripts/check_pins.py checks the bank voltages instead.
