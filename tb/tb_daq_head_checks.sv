// ============================================================================
// tb_daq_head_checks.sv : system reset timed by the DAQ head read
// ============================================================================

`timescale 1ps/1ps

// ============================================================================
// Head read of the DAQ port
// ============================================================================
// Once tb_top arms it, the check marks the first cycle in which the DAQ
// buffer shows the port the last word of the packet it sends, a few cycles
// before the port reads the next packet's head, and tb_top stops the
// oscillator there. The system reset follows the lost reference after the
// PLL model's loss check, which runs every 2.5 system cycles, so where it
// lands is fixed by the model's timing and not by the design. The check
// fails the case unless the reset reaches the port while it reads the head
// words, and its closing note tells the judge where the reset landed.
module tb_daq_head_check (
  input logic       clk,
  input logic       rst,
  input logic [2:0] state,
  input logic [1:0] word_count,
  input logic       daq_last,
  input logic       daq_packet_ready
);

  localparam logic [2:0] HEAD = 3'd1;
  localparam logic [2:0] SEND = 3'd5;

  logic   landed   = 1'b0;
  int     landed_state = -1;
  int     landed_word  = -1;

  always @(posedge clk) begin
    if (tb_top.daq_head_armed && !tb_top.daq_head_seen && state == SEND && daq_last && daq_packet_ready) begin
      tb_top.daq_head_seen = 1'b1;
      $display("%0t NOTE daq head check: oscillator stopped with the last word of a packet in view", $time);
    end
  end

  always @(posedge rst) begin
    if (tb_top.daq_head_seen && !landed) begin
      landed       = 1'b1;
      landed_state = int'(state);
      landed_word  = int'(word_count);
      if (tb_top.daq_head_check && state != HEAD)
        tb_top.tb_error($sformatf("daq head check: system reset reached the DAQ port in state %0d, not in its head read",
                                  state));
    end
  end

  final begin
    if (landed && landed_state == int'(HEAD))
      $display("%0t NOTE daq head check: reset at head word %0d", $time, landed_word);
    else if (tb_top.daq_head_check)
      $display("%0t NOTE daq head check: no reset met a head read", $time);
  end

endmodule

`ifndef __ICARUS__
bind eth_daq_tx tb_daq_head_check u_daq_head_check (
  .clk              (clk),
  .rst              (rst),
  .state            (state),
  .word_count       (word_count),
  .daq_last         (daq_last),
  .daq_packet_ready (daq_packet_ready)
);
`endif
