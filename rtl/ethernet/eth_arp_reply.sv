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
  // Bytes 0 to 41 as 21 words, high byte first. Two register stages as in
  // every frame source.
  logic [15:0] word;
  logic [7:0]  table_byte;

  always_comb begin
    case (byte_index[5:1])
      5'd0:    word = target_mac[47:32];
      5'd1:    word = target_mac[31:16];
      5'd2:    word = target_mac[15:0];
      5'd3:    word = own_mac[47:32];
      5'd4:    word = own_mac[31:16];
      5'd5:    word = own_mac[15:0];
      5'd6:    word = 16'h0806;            // EtherType
      5'd7:    word = 16'h0001;            // Ethernet
      5'd8:    word = 16'h0800;            // IPv4
      5'd9:    word = 16'h0604;            // address lengths
      5'd10:   word = 16'h0002;            // reply
      5'd11:   word = own_mac[47:32];
      5'd12:   word = own_mac[31:16];
      5'd13:   word = own_mac[15:0];
      5'd14:   word = own_ip[31:16];
      5'd15:   word = own_ip[15:0];
      5'd16:   word = target_mac[47:32];
      5'd17:   word = target_mac[31:16];
      5'd18:   word = target_mac[15:0];
      5'd19:   word = target_ip[31:16];
      5'd20:   word = target_ip[15:0];
      default: word = 16'h0000;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      table_byte <= '0;
      byte_data  <= '0;
    end else begin
      table_byte <= byte_index[0] ? word[7:0] : word[15:8];
      byte_data  <= table_byte;
    end
  end

endmodule
