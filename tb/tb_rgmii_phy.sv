// ============================================================================
// tb_rgmii_phy.sv : RGMII PHY model, frames to the board
// ============================================================================

module tb_rgmii_phy
  import tb_pkg::*;
(
  input  int          rx_mppm,          // receive clock offset, 0.001 ppm
  input  logic        stop,             // receive clock stopped
  output logic        rgmii_rxc,
  output logic [3:0]  rgmii_rxd,
  output logic        rgmii_rx_ctl
);

  // ==========================================================================
  // Frames to the board
  // ==========================================================================
  logic [7:0] send_data [$];
  int         send_length [$];
  logic [7:0] build [$];
  int         frames_sent = 0;

  task automatic frame_begin();
    build.delete();
  endtask

  task automatic frame_byte(input logic [7:0] value);
    build.push_back(value);
  endtask

  task automatic frame_end();
    logic [31:0] crc;
    while (build.size() < 60) build.push_back(8'h00);
    crc = 32'hFFFFFFFF;
    foreach (build[i]) crc = crc32_byte(crc, build[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) build.push_back(crc[8*i +: 8]);
    for (int i = 0; i < 7; i++) send_data.push_back(8'h55);
    send_data.push_back(8'hD5);
    foreach (build[i]) send_data.push_back(build[i]);
    send_length.push_back(build.size() + 8);
  endtask

  function automatic logic idle();
    return send_length.size() == 0;
  endfunction

  // ==========================================================================
  // Receive clock and data
  // ==========================================================================
  // Data changes on the edges of the PHY's internal clock, and the clock pin
  // follows 2 ns later, which puts each edge in the middle of its nibble.
  localparam real    PERIOD_PS = 8000.0;
  localparam longint SKEW_PS   = 2000;

  initial begin
    real    t;
    real    period;
    longint target;
    int     remaining;
    int     gap;
    logic [7:0] value;
    logic   valid;
    rgmii_rxc    = 1'b0;
    rgmii_rxd    = 4'h0;
    rgmii_rx_ctl = 1'b0;
    remaining = 0;
    gap = 0;
    #1;
    t = $realtime + 100.0;
    forever begin
      if (stop) begin
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
        wait (!stop);
        t = $realtime;
      end
      period = PERIOD_PS / (1.0 + real'(rx_mppm) * 1.0e-9);

      // next byte
      valid = 1'b0;
      value = 8'h00;
      if (remaining == 0 && gap == 0 && send_length.size() > 0)
        remaining = send_length.pop_front();
      if (remaining > 0) begin
        value = send_data.pop_front();
        valid = 1'b1;
        remaining--;
        if (remaining == 0) begin
          gap = 12;
          frames_sent++;
        end
      end else if (gap > 0) begin
        gap--;
      end

      target = longint'(t);
      if (target > $time) #(target - $time);
      rgmii_rxd    = value[3:0];
      rgmii_rx_ctl = valid;
      #(SKEW_PS);
      rgmii_rxc = 1'b1;
      target = longint'(t + period / 2.0);
      if (target > $time) #(target - $time);
      rgmii_rxd    = value[7:4];
      rgmii_rx_ctl = valid;
      #(SKEW_PS);
      rgmii_rxc = 1'b0;
      t = t + period;
    end
  end

endmodule
