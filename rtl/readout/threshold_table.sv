// ============================================================================
// threshold_table.sv : per-crystal thresholds of one unit
// ============================================================================

module threshold_table
  import srp_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  table_write_t  write,
  input  logic [4:0]    crystal,
  output logic [31:0]   value
);

  // ==========================================================================
  // Slice stage
  // ==========================================================================
  table_write_t stage;
  logic         table_we;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage <= '0;
    else     stage <= write;
  end

  assign table_we = stage.valid && stage.unit == 5'(UNIT);

  // ==========================================================================
  // Table
  // ==========================================================================
  // Distributed RAM, two TRELLIS_DPR16X4 halves per four bits. The RAM has
  // no reset, so its entries are cleared by the sweep of threshold_master.
  (* ram_style = "distributed" *)
  logic [31:0] entries [32];

  always_ff @(posedge clk) begin
    if (table_we) entries[stage.crystal] <= stage.data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) value <= '0;
    else     value <= entries[crystal];
  end

endmodule
