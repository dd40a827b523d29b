// ============================================================================
// zs_threshold.sv : zero-suppression threshold lookup
// ============================================================================

module zs_threshold
  import srp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0][31:0]  threshold,
  input  logic [1:0]        class_code,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]        crystal,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       value
);

  // Per-class table. The crystal index selects nothing yet, it is the
  // address of the per-crystal table that replaces this one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      value <= '0;
    end else begin
      case (class_code)
        CLASS_LOW:    value <= threshold[0];
        CLASS_MEDIUM: value <= threshold[1];
        default:      value <= threshold[2];
      endcase
    end
  end

endmodule
