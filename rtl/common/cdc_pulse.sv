// ============================================================================
// cdc_pulse.sv : toggle handshake for single pulses
// ============================================================================

module cdc_pulse (
  input  logic clk_src,
  input  logic rst_src,
  input  logic pulse_src,
  input  logic clk_dst,
  input  logic rst_dst,
  output logic pulse_dst
);

  // Both toggles are reset whenever either side is, so a one-sided reset
  // never shows up as a pulse. A pulse in flight at that moment is lost.
  logic rst_src_local, rst_dst_local;
  logic toggle_src;
  logic toggle_dst, toggle_seen;

  reset_sync u_rst_src (.clk(clk_src), .rst_in(rst_src | rst_dst), .rst_out(rst_src_local));
  reset_sync u_rst_dst (.clk(clk_dst), .rst_in(rst_src | rst_dst), .rst_out(rst_dst_local));

  always_ff @(posedge clk_src or posedge rst_src_local) begin
    if (rst_src_local)  toggle_src <= 1'b0;
    else if (pulse_src) toggle_src <= ~toggle_src;
  end

  cdc_sync u_sync (
    .clk (clk_dst),
    .rst (rst_dst_local),
    .d   (toggle_src),
    .q   (toggle_dst)
  );

  always_ff @(posedge clk_dst or posedge rst_dst_local) begin
    if (rst_dst_local) toggle_seen <= 1'b0;
    else               toggle_seen <= toggle_dst;
  end

  assign pulse_dst = toggle_dst ^ toggle_seen;

endmodule
