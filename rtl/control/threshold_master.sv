// ============================================================================
// threshold_master.sv : threshold write bus, master copy and clearing
// ============================================================================

module threshold_master
  import srp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          write,
  input  logic [9:0]    write_index,
  input  logic [31:0]   write_data,
  input  logic [9:0]    read_index,
  output logic [31:0]   read_data,
  output table_write_t  bus,
  output logic          clearing
);

  // ==========================================================================
  // Clearing sweep
  // ==========================================================================
  // Every index of 24 units of 32, gaps included, is written with 0 once the
  // reset is released, one a cycle. Clearing is held while the last write
  // passes the side and slice stages, and falls in the first cycle in which
  // every slice can read it, 771 cycles after the release.
  localparam int SWEEP_LAST = UNITS * 32 - 1;

  logic       sweeping;
  logic [9:0] sweep_index;
  logic [1:0] drain;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
      drain       <= 2'b11;
      clearing    <= 1'b1;
    end else begin
      if (sweep_index == 10'(SWEEP_LAST)) sweeping <= 1'b0;
      if (sweeping) sweep_index <= sweep_index + 1'b1;
      drain    <= {drain[0], sweeping};
      clearing <= sweeping || |drain;
    end
  end

  // ==========================================================================
  // Stage 0 of the write bus
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus <= '0;
    end else if (sweeping) begin
      bus.valid   <= 1'b1;
      bus.unit    <= sweep_index[9:5];
      bus.crystal <= sweep_index[4:0];
      bus.data    <= '0;
    end else begin
      bus.valid   <= write;
      bus.unit    <= write_index[9:5];
      bus.crystal <= write_index[4:0];
      bus.data    <= write_data;
    end
  end

  // ==========================================================================
  // Master copy
  // ==========================================================================
  // Written from stage 0, in the same cycle as the broadcast. A read returns
  // its word two edges after read_index.
  block_ram_1k #(.WIDTH(32)) u_copy (
    .clk     (clk),
    .wr_en   (bus.valid),
    .wr_addr ({bus.unit, bus.crystal}),
    .wr_data (bus.data),
    .rd_addr (read_index),
    .rd_data (read_data)
  );

endmodule
