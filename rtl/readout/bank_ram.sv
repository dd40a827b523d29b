// ============================================================================
// bank_ram.sv : one 1,024 x 16 lane of an event buffer bank
// ============================================================================

module bank_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic [9:0]  rd_addr,
  output logic [15:0] rd_data
);

  // A slot is never read while it is written: the writer owns undecided
  // events only, the filter and the serializer read decided ones. Yosys
  // therefore needs no bypass for a read of the address being written.
  (* no_rw_check *)
  logic [15:0] mem [1024];
  logic [15:0] read_word;

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  // The block RAM output is registered once more in the fabric, with no
  // logic between, because its clock-to-output delay alone takes most of a
  // 160 MHz cycle. The port reads every cycle, a read enable would put a
  // hold multiplexer in that path.
  always_ff @(posedge clk) begin
    read_word <= mem[rd_addr];
    rd_data   <= read_word;
  end

endmodule
