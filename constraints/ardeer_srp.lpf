# ==========================================================================
# ardeer_srp.lpf : frozen pin and bank plan, LFE5U-85F CABGA554
# ==========================================================================

SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# ==========================================================================
# Bank voltages
# ==========================================================================
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# ==========================================================================
# Machine clock, bank 6 lower-left PLL input
# ==========================================================================
LOCATE COMP "machine_clk" SITE "W2";
IOBUF PORT "machine_clk" IO_TYPE=LVDS;
FREQUENCY PORT "machine_clk" 40 MHZ;

# ==========================================================================
# System oscillator, bank 0 upper-left PLL input
# ==========================================================================
LOCATE COMP "osc_clk" SITE "A2";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_clk" 125 MHZ;

# ==========================================================================
# Frame group 0, bank 6, PCLKT6_0
# ==========================================================================
LOCATE COMP "frame_clk[0]" SITE "H2";
IOBUF PORT "frame_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "frame_clk[0]" 300 MHZ;
LOCATE COMP "frame_lane[0]" SITE "K2";
IOBUF PORT "frame_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[1]" SITE "K3";
IOBUF PORT "frame_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[2]" SITE "L2";
IOBUF PORT "frame_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[3]" SITE "K1";
IOBUF PORT "frame_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[4]" SITE "N1";
IOBUF PORT "frame_lane[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[5]" SITE "N3";
IOBUF PORT "frame_lane[5]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ==========================================================================
# Frame group 1, bank 6, PCLKT6_1
# ==========================================================================
LOCATE COMP "frame_clk[1]" SITE "H3";
IOBUF PORT "frame_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "frame_clk[1]" 300 MHZ;
LOCATE COMP "frame_lane[6]" SITE "P4";
IOBUF PORT "frame_lane[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[7]" SITE "P6";
IOBUF PORT "frame_lane[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[8]" SITE "R4";
IOBUF PORT "frame_lane[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[9]" SITE "R6";
IOBUF PORT "frame_lane[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[10]" SITE "V4";
IOBUF PORT "frame_lane[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[11]" SITE "U6";
IOBUF PORT "frame_lane[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ==========================================================================
# Frame group 2, bank 3, PCLKT3_0
# ==========================================================================
LOCATE COMP "frame_clk[2]" SITE "H25";
IOBUF PORT "frame_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "frame_clk[2]" 300 MHZ;
LOCATE COMP "frame_lane[12]" SITE "K25";
IOBUF PORT "frame_lane[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[13]" SITE "K24";
IOBUF PORT "frame_lane[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[14]" SITE "L25";
IOBUF PORT "frame_lane[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[15]" SITE "K26";
IOBUF PORT "frame_lane[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[16]" SITE "N26";
IOBUF PORT "frame_lane[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[17]" SITE "N24";
IOBUF PORT "frame_lane[17]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ==========================================================================
# Frame group 3, bank 3, PCLKT3_1
# ==========================================================================
LOCATE COMP "frame_clk[3]" SITE "H24";
IOBUF PORT "frame_clk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "frame_clk[3]" 300 MHZ;
LOCATE COMP "frame_lane[18]" SITE "P23";
IOBUF PORT "frame_lane[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[19]" SITE "P21";
IOBUF PORT "frame_lane[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[20]" SITE "R23";
IOBUF PORT "frame_lane[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[21]" SITE "R21";
IOBUF PORT "frame_lane[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[22]" SITE "V23";
IOBUF PORT "frame_lane[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "frame_lane[23]" SITE "U21";
IOBUF PORT "frame_lane[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ==========================================================================
# Tower-flag lane, bank 6
# ==========================================================================
LOCATE COMP "flag_lane" SITE "W5";
IOBUF PORT "flag_lane" IO_TYPE=LVDS DIFFRESISTOR=100;

# ==========================================================================
# Neighbor lanes, 0 north (bank 7), 1 east (bank 2), 2 south (bank 3), 3 west (bank 6)
# ==========================================================================
LOCATE COMP "neighbor_in[0]" SITE "B1";
IOBUF PORT "neighbor_in[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "neighbor_out[0]" SITE "D4";
IOBUF PORT "neighbor_out[0]" IO_TYPE=LVDS;
LOCATE COMP "neighbor_in[1]" SITE "B26";
IOBUF PORT "neighbor_in[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "neighbor_out[1]" SITE "D23";
IOBUF PORT "neighbor_out[1]" IO_TYPE=LVDS;
LOCATE COMP "neighbor_in[2]" SITE "R24";
IOBUF PORT "neighbor_in[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "neighbor_out[2]" SITE "T24";
IOBUF PORT "neighbor_out[2]" IO_TYPE=LVDS;
LOCATE COMP "neighbor_in[3]" SITE "R3";
IOBUF PORT "neighbor_in[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "neighbor_out[3]" SITE "T3";
IOBUF PORT "neighbor_out[3]" IO_TYPE=LVDS;

# ==========================================================================
# Trigger strobes and throttle lines, bank 4 at 3.3 V
# ==========================================================================
LOCATE COMP "accept" SITE "AA22";
IOBUF PORT "accept" IO_TYPE=LVCMOS33;
LOCATE COMP "bc0" SITE "AA23";
IOBUF PORT "bc0" IO_TYPE=LVCMOS33;
LOCATE COMP "resync" SITE "AB24";
IOBUF PORT "resync" IO_TYPE=LVCMOS33;
LOCATE COMP "throttle_warning" SITE "AA24";
IOBUF PORT "throttle_warning" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "throttle_busy" SITE "AB25";
IOBUF PORT "throttle_busy" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "throttle_oos" SITE "AA25";
IOBUF PORT "throttle_oos" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "throttle_error" SITE "AE25";
IOBUF PORT "throttle_error" IO_TYPE=LVCMOS33 DRIVE=8;

# ==========================================================================
# RGMII port 0 (DAQ), bank 0
# ==========================================================================
LOCATE COMP "rgmii_rxc[0]" SITE "A12";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
LOCATE COMP "rgmii_rxd[0]" SITE "A10";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "A11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "C11";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "B11";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "E11";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "C10";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "B10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "E10";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D10";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "D9";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "C9";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_mdc[0]" SITE "E8";
IOBUF PORT "phy_mdc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio[0]" SITE "D8";
IOBUF PORT "phy_mdio[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[0]" SITE "B8";
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25;

# ==========================================================================
# RGMII port 1 (control), bank 1
# ==========================================================================
LOCATE COMP "rgmii_rxc[1]" SITE "D13";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
LOCATE COMP "rgmii_rxd[4]" SITE "E13";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]" SITE "E14";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]" SITE "D14";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]" SITE "C13";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "C14";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "B13";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "B14";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "A14";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "A15";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "D16";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "E16";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_mdc[1]" SITE "B16";
IOBUF PORT "phy_mdc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio[1]" SITE "C16";
IOBUF PORT "phy_mdio[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n[1]" SITE "A16";
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25;
