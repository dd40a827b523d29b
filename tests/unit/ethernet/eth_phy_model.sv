// ============================================================================
// eth_phy_model.sv : RGMII PHY model with drifting receive clock
// ============================================================================

`timescale 1ps / 1ps

module eth_phy_model #(
  parameter real PPM          = 0.0,
  parameter int  CLOCK_DELAY  = 2000     // ps, PHY receive delay (assumed)
) (
  // towards the FPGA receiver
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,

  // from the FPGA transmitter
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);

  // ==========================================================================
  // Receive clock
  // ==========================================================================
  // The PHY launches data on its own clock and sends the clock out delayed
  // by CLOCK_DELAY, so the FPGA sees each edge in the middle of the data.
  // Edges are placed on an exact real-valued grid and rounded to 1 ps, so
  // the frequency offset accumulates correctly.
  real    half_period, next_edge;
  logic   clock_internal;
  bit     clock_stopped;

  initial begin
    half_period    = 4000.0 / (1.0 + PPM * 1.0e-6);
    next_edge      = 0.0;
    clock_internal = 1'b0;
    clock_stopped  = 1'b0;
    forever begin
      next_edge = next_edge + half_period;
      if (next_edge > $realtime) #(longint'(next_edge) - $time);
      if (!clock_stopped) clock_internal = !clock_internal;
    end
  end

  always @(clock_internal) rgmii_rxc <= #(CLOCK_DELAY) clock_internal;

  initial begin
    rgmii_rxd    = 4'h0;
    rgmii_rx_ctl = 1'b0;
  end

  // ==========================================================================
  // FCS
  // ==========================================================================
  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ 32'(data[i]);
      for (int k = 0; k < 8; k++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Receive path stimulus
  // ==========================================================================
  // One byte per internal clock, low nibble on the rising edge. A frame is
  // preamble, SFD, the bytes given, the FCS (optionally damaged) and 12
  // idle bytes. With cut_at >= 0 the clock stops after that many bytes for
  // stop_ns and the frame is never finished.
  task automatic put_byte(input logic [7:0] value, input logic valid, input logic error);
    @(posedge clock_internal);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    @(negedge clock_internal);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid ^ error;
  endtask

  task automatic send_frame(input byte unsigned data[$], input bit bad_fcs = 1'b0,
                            input int cut_at = -1, input int stop_ns = 0);
    byte unsigned wire_bytes[$];
    logic [31:0]  fcs;

    fcs = crc32(data);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (data[i]) wire_bytes.push_back(data[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);

    foreach (wire_bytes[i]) begin
      if (cut_at >= 0 && i == cut_at + 8) begin
        clock_stopped = 1'b1;
        #(stop_ns * 1000);
        rgmii_rx_ctl  = 1'b0;
        clock_stopped = 1'b0;
        for (int k = 0; k < 12; k++) put_byte(8'h00, 1'b0, 1'b0);
        return;
      end
      put_byte(wire_bytes[i], 1'b1, 1'b0);
    end
    for (int i = 0; i < 12; i++) put_byte(8'h00, 1'b0, 1'b0);
  endtask

  task automatic stop_clock(input int stop_ns);
    clock_stopped = 1'b1;
    #(stop_ns * 1000);
    clock_stopped = 1'b0;
  endtask

  // ==========================================================================
  // Transmit path monitor
  // ==========================================================================
  // Both edges of rgmii_txc sample, low nibble on the rising edge. Frames are
  // checked for preamble, SFD, FCS, TX_ER and a gap of at least 12 bytes,
  // then queued without preamble and FCS.
  byte unsigned received[$][$];
  longint       received_time[$];
  int           received_gap[$];
  int           monitor_errors;
  int           gap_bytes;
  int           frame_gap;

  logic [3:0]   low_nibble;
  logic         enable_rise;
  byte unsigned current[$];
  bit           in_frame;
  longint       frame_start;

  initial begin
    monitor_errors = 0;
    gap_bytes      = 100;
    in_frame       = 1'b0;
  end

  always @(posedge rgmii_txc) begin
    low_nibble  <= rgmii_txd;
    enable_rise <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (enable_rise !== rgmii_tx_ctl) begin
      $display("[%0t] phy monitor: TX_ER or control glitch", $time);
      monitor_errors++;
    end
    if (enable_rise) begin
      if (!in_frame) begin
        if (gap_bytes < 12) begin
          $display("[%0t] phy monitor: interframe gap %0d bytes", $time, gap_bytes);
          monitor_errors++;
        end
        in_frame    = 1'b1;
        frame_start = $time;
        frame_gap   = gap_bytes;
        current.delete();
      end
      current.push_back({rgmii_txd, low_nibble});
    end else begin
      gap_bytes++;
      if (in_frame) begin
        in_frame  = 1'b0;
        gap_bytes = 1;
        finish_frame();
      end
    end
  end

  task automatic finish_frame();
    byte unsigned body[$];
    logic [31:0]  fcs;
    int           length;

    length = current.size();
    if (length < 8 + 64) begin
      $display("[%0t] phy monitor: short frame of %0d bytes", $time, length);
      monitor_errors++;
      return;
    end
    for (int i = 0; i < 7; i++) begin
      if (current[i] != 8'h55) begin
        $display("[%0t] phy monitor: bad preamble", $time);
        monitor_errors++;
        return;
      end
    end
    if (current[7] != 8'hD5) begin
      $display("[%0t] phy monitor: bad SFD", $time);
      monitor_errors++;
      return;
    end
    for (int i = 8; i < length - 4; i++) body.push_back(current[i]);
    fcs = {current[length-1], current[length-2], current[length-3], current[length-4]};
    if (crc32(body) != fcs) begin
      $display("[%0t] phy monitor: bad FCS", $time);
      monitor_errors++;
      return;
    end
    received.push_back(body);
    received_time.push_back(frame_start);
    received_gap.push_back(frame_gap);
  endtask

endmodule
