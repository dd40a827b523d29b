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
  // registered, comes last. Each carry is added back with the next term and
  // a zero term closes the sum. No carry is left after that, because the
  // total length is always below 0xFFFF.
  logic [15:0] total_length, checksum, sum, term;
  logic        carry;
  logic [3:0]  step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) total_length <= '0;
    else     total_length <= udp_length + 16'd20;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step  <= '0;
      term  <= '0;
      sum   <= '0;
      carry <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      step  <= 4'd1;
      term  <= '0;
      sum   <= 16'hC511;
      carry <= 1'b0;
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
      if (step >= 4'd2 && step <= 4'd7) begin
        {carry, sum} <= 17'(sum) + 17'(term) + 17'(carry);
      end else if (step == 4'd8) begin
        ready <= 1'b1;
        step  <= 4'd0;
      end
    end
  end

  assign checksum = ~sum;

  // ==========================================================================
  // Byte table
  // ==========================================================================
  // Header bytes 0 to 41. The index is decoded into registered selects of
  // the 30 field bytes and a registered constant byte, and the header byte
  // is an AND-OR behind them. This splits the wide select between the two
  // stages of the frame source.
  localparam logic [8*42-1:0] CONSTANT = {
    96'h0,                                   //  0 MAC addresses
    32'h0800_4500,                           // 12 EtherType, version
    16'h0,                                   // 16 total length
    48'h0000_4000_4011,                      // 18 identification, DF, TTL 64, UDP
    128'h0,                                  // 24 checksum to UDP length
    16'h0000                                 // 40 UDP checksum, not used
  };

  logic [29:0][7:0] field;
  logic [29:0]      at_field;
  logic [7:0]       constant_byte;

  assign field = {dst_mac, src_mac, total_length, checksum, src_ip, dst_ip,
                  src_port, dst_port, udp_length};

  // field byte v sits at header byte v, v + 4 or v + 10
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      at_field      <= '0;
      constant_byte <= '0;
    end else begin
      for (int v = 0; v < 30; v++) begin
        at_field[29 - v] <= index == 6'(v < 12 ? v : (v < 14 ? v + 4 : v + 10));
      end
      constant_byte <= index < 6'd42 ? CONSTANT[8 * (41 - index) +: 8] : 8'h00;
    end
  end

  always_comb begin
    header_byte = constant_byte;
    for (int v = 0; v < 30; v++) begin
      if (at_field[v]) header_byte = header_byte | field[v];
    end
  end

endmodule
