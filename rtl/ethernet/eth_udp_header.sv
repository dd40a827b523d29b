// ============================================================================
// eth_udp_header.sv : Ethernet, IPv4 and UDP header bytes
// ============================================================================

module eth_udp_header (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [31:0] src_ip,
  input  logic [31:0] dst_ip,
  input  logic [15:0] src_port,
  input  logic [15:0] dst_port,
  input  logic [15:0] udp_length,

  input  logic        start,
  output logic        ready,

  input  logic [5:0]  index,
  output logic [7:0]  header_byte
);

  // ==========================================================================
  // Header checksum
  // ==========================================================================
  // The inputs must stay still from the cycle after start until the header
  // has been sent. Identification is zero with DF set, TTL 64, protocol UDP.
  // The constant words 0x4500, 0x4000 and 0x4011 sum to 0xC511. The terms
  // are registered before they are added, and the total length, itself
  // registered, comes last.
  logic [15:0] total_length, checksum, term;
  logic [19:0] sum;
  logic [3:0]  step;
  logic [16:0] folded;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) total_length <= '0;
    else     total_length <= udp_length + 16'd20;
  end

  assign folded = 17'(sum[15:0]) + 17'(sum[19:16]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step     <= '0;
      term     <= '0;
      sum      <= '0;
      ready    <= 1'b0;
      checksum <= '0;
    end else if (start) begin
      step  <= 4'd1;
      term  <= '0;
      sum   <= 20'h0C511;
      ready <= 1'b0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
      case (step)
        4'd1:    term <= src_ip[31:16];
        4'd2:    term <= src_ip[15:0];
        4'd3:    term <= dst_ip[31:16];
        4'd4:    term <= dst_ip[15:0];
        4'd5:    term <= total_length;
        default: term <= '0;
      endcase
      if (step >= 4'd2 && step <= 4'd6) begin
        sum <= sum + 20'(term);
      end else if (step == 4'd7) begin
        sum <= 20'(folded);
      end else if (step == 4'd8) begin
        checksum <= ~(sum[15:0] + 16'(sum[16]));
        ready    <= 1'b1;
        step     <= 4'd0;
      end
    end
  end

  // ==========================================================================
  // Byte table
  // ==========================================================================
  // Header bytes 0 to 41 as 21 words, high byte first.
  logic [15:0] word;

  always_comb begin
    case (index[5:1])
      5'd0:    word = dst_mac[47:32];
      5'd1:    word = dst_mac[31:16];
      5'd2:    word = dst_mac[15:0];
      5'd3:    word = src_mac[47:32];
      5'd4:    word = src_mac[31:16];
      5'd5:    word = src_mac[15:0];
      5'd6:    word = 16'h0800;            // EtherType
      5'd7:    word = 16'h4500;
      5'd8:    word = total_length;
      5'd9:    word = 16'h0000;            // identification
      5'd10:   word = 16'h4000;            // DF
      5'd11:   word = 16'h4011;            // TTL 64, UDP
      5'd12:   word = checksum;
      5'd13:   word = src_ip[31:16];
      5'd14:   word = src_ip[15:0];
      5'd15:   word = dst_ip[31:16];
      5'd16:   word = dst_ip[15:0];
      5'd17:   word = src_port;
      5'd18:   word = dst_port;
      5'd19:   word = udp_length;
      default: word = 16'h0000;            // UDP checksum not used
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) header_byte <= '0;
    else     header_byte <= index[0] ? word[7:0] : word[15:8];
  end

endmodule
