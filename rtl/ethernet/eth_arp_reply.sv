// ============================================================================
// eth_arp_reply.sv : ARP reply frame source
// ============================================================================

module eth_arp_reply (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic [47:0] asker_mac,
  input  logic [31:0] asker_ip,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  output logic        busy,

  output logic        frame_request,
  output logic [10:0] frame_length,
  input  logic        grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        byte_strobe,
  input  logic [10:0] byte_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  byte_data,
  input  logic        frame_done,
  output logic        sent_pulse
);

  // ==========================================================================
  // Request
  // ==========================================================================
  // The asker's addresses are copied at the request and held until the
  // reply is sent. The own addresses are the live settings.
  logic [47:0] target_mac;
  logic [31:0] target_ip;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy          <= 1'b0;
      frame_request <= 1'b0;
      target_mac    <= '0;
      target_ip     <= '0;
    end else if (!busy) begin
      if (request) begin
        busy          <= 1'b1;
        frame_request <= 1'b1;
        target_mac    <= asker_mac;
        target_ip     <= asker_ip;
      end
    end else begin
      if (grant)               frame_request <= 1'b0;
      if (grant && frame_done) busy          <= 1'b0;
    end
  end

  assign frame_length = 11'd42;
  assign sent_pulse   = grant && frame_done;

  // ==========================================================================
  // Frame bytes
  // ==========================================================================
  // Bytes 0 to 41. Two register stages as in every frame source: the
  // selects of the 20 address bytes and the constant byte in the first,
  // their AND-OR in the second. Both MAC addresses appear twice.
  localparam logic [8*42-1:0] CONSTANT = {
    96'h0,                                   //  0 MAC addresses
    80'h0806_0001_0800_0604_0002,            // 12 EtherType to operation
    160'h0                                   // 22 addresses
  };

  logic [19:0][7:0] field;
  logic [19:0]      at_field;
  logic [7:0]       constant_byte, table_byte;
  logic [5:0]       index;

  assign field = {target_mac, own_mac, own_ip, target_ip};
  assign index = byte_index[5:0];

  always_comb begin
    table_byte = constant_byte;
    for (int v = 0; v < 20; v++) begin
      if (at_field[v]) table_byte = table_byte | field[v];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      at_field      <= '0;
      constant_byte <= '0;
      byte_data     <= '0;
    end else begin
      for (int v = 0; v < 6; v++) begin
        at_field[19 - v]  <= index == 6'(v) || index == 6'(32 + v);
        at_field[13 - v]  <= index == 6'(6 + v) || index == 6'(22 + v);
      end
      for (int v = 0; v < 4; v++) begin
        at_field[7 - v]   <= index == 6'(28 + v);
        at_field[3 - v]   <= index == 6'(38 + v);
      end
      constant_byte <= index < 6'd42 ? CONSTANT[8 * (41 - index) +: 8] : 8'h00;
      byte_data     <= table_byte;
    end
  end

endmodule
