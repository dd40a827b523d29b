// ============================================================================
// bank_ram.sv : one 1,024 x 16 lane of an event buffer bank
// ============================================================================

module bank_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic [9:0]  rd_addr,
  input  logic        rd_keep,
  output logic [15:0] rd_data,
  output logic [15:0] kept_data
);

  // A slot is never read while it is written: the writer owns undecided
  // events only, the filter and the serializer read decided ones. Yosys
  // therefore needs no bypass for a read of the address being written.
  (* no_rw_check *)
  logic [15:0] mem [1024];
  logic [15:0] read_word;
  logic        keep_next;

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  // The block RAM output is registered once more in the fabric, with no
  // logic between, because its clock-to-output delay alone takes most of a
  // 160 MHz cycle. Yosys cannot put this register into the DP16KD, so it
  // stays in the fabric. The port reads every cycle, a read enable would
  // put a hold multiplexer in that path. A second register keeps the word
  // of the last read marked by rd_keep until the next such read.
  always_ff @(posedge clk) begin
    read_word <= mem[rd_addr];
    keep_next <= rd_keep;
    rd_data   <= read_word;
    if (keep_next) kept_data <= read_word;
  end

endmodule
