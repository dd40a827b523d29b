// ============================================================================
// tb_pkg.sv : testbench line codes, CRCs and network addresses
// ============================================================================

package tb_pkg;

  // ==========================================================================
  // Lane word tokens
  // ==========================================================================
  // A token is {baddisp, badcode, k_high, k_low, word}. The case preparation
  // script writes these as hex numbers, one per lane word. Badcode replaces
  // the high character by an invalid one. Baddisp sends the low character in
  // its form for the other running disparity, so an idle with it carries a
  // disparity error on its D16.2 and no code error. A message token may
  // carry a planted line bit in bits 24 to 20, the bit number plus one,
  // counted from the first bit of the word on the line.
  localparam logic [18:0] TOKEN_IDLE    = 19'h2BC50;
  localparam logic [18:0] TOKEN_SOF     = 19'h3F7FB;
  localparam logic [18:0] TOKEN_EOF     = 19'h3FDF7;
  localparam logic [18:0] TOKEN_BADCODE = 19'h40000;
  localparam logic [19:0] TOKEN_BADDISP = 20'hABC50;

  // ==========================================================================
  // Default network addresses
  // ==========================================================================
  localparam logic [47:0] DEFAULT_DAQ_MAC  = 48'h02_00_00_00_53_00;
  localparam logic [31:0] DEFAULT_DAQ_IP   = 32'hC0A8_3502;
  localparam logic [47:0] DEFAULT_CTRL_MAC = 48'h02_00_00_00_53_01;
  localparam logic [31:0] DEFAULT_CTRL_IP  = 32'hC0A8_3501;
  localparam logic [47:0] DEFAULT_DEST_MAC = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [31:0] DEFAULT_DEST_IP  = 32'hC0A8_3564;
  localparam logic [15:0] DEFAULT_DEST_PORT = 16'd50000;

  // host side of both ports
  localparam logic [47:0] HOST_MAC       = 48'h02_00_00_00_53_64;
  localparam logic [31:0] HOST_IP        = 32'hC0A8_3564;
  localparam logic [15:0] HOST_CTRL_PORT = 16'd50100;

  localparam logic [47:0] PAUSE_MAC = 48'h01_80_C2_00_00_01;

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================
  // Codes are returned with bit 9 = a, the first bit on the line. The sign of
  // the running disparity is 1 for positive.
  function automatic logic [5:0] code_6b(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;  5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;  5'd9:  return 6'b100101;
      5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;
      5'd14: return 6'b011100;  5'd15: return 6'b010111;
      5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;
      5'd20: return 6'b001011;  5'd21: return 6'b101010;
      5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;
      5'd26: return 6'b010110;  5'd27: return 6'b110110;
      5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code_4b_data(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;
      3'd2: return 4'b0101;  3'd3: return 4'b1100;
      3'd4: return 4'b1101;  3'd5: return 4'b1010;
      3'd6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] code_4b_control(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b0110;
      3'd2: return 4'b1010;  3'd3: return 4'b1100;
      3'd4: return 4'b1101;  3'd5: return 4'b0101;
      3'd6: return 4'b1001;  default: return 4'b0111;
    endcase
  endfunction

  function automatic int count_ones(input logic [9:0] value);
    int n = 0;
    for (int i = 0; i < 10; i++) n += int'(value[i]);
    return n;
  endfunction

  // returns {new running disparity, code}
  function automatic logic [10:0] encode_char(input logic [7:0] data,
                                              input logic k,
                                              input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] c6;
    logic [3:0] c4;
    int ones6, ones4;
    x = data[4:0];
    y = data[7:5];

    // 5b/6b
    c6 = (k && x == 5'd28) ? 6'b001111 : code_6b(x);
    ones6 = count_ones({4'b0, c6});
    if (rd && (ones6 != 3 || c6 == 6'b111000)) c6 = ~c6;
    if (ones6 != 3) rd = (count_ones({4'b0, c6}) > 3);

    // 3b/4b, with the alternate D.x.7 where the plain one would make a run of five
    if (k) begin
      c4 = code_4b_control(y);
      if (rd) c4 = ~c4;
    end else begin
      c4 = code_4b_data(y);
      if (y == 3'd7 && ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                        ( rd && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
        c4 = 4'b0111;
      ones4 = count_ones({6'b0, c4});
      if (rd && (ones4 != 2 || c4 == 4'b1100)) c4 = ~c4;
    end
    ones4 = count_ones({6'b0, c4});
    if (ones4 != 2) rd = (ones4 > 2);
    return {rd, c6, c4};
  endfunction

  // An invalid character: five ones in the 6b block and none in the 4b block,
  // or the complement. Every decoder flags it, and the running disparity after
  // it is the same whether a decoder follows sub-blocks, whole characters or
  // holds it across an error. With a balanced D0.0 after it, no comma forms
  // with any valid character before or after.
  function automatic logic [10:0] bad_char(input logic rd);
    return rd ? {1'b1, 10'b0100001111} : {1'b0, 10'b1011110000};
  endfunction

  // ==========================================================================
  // CRC-32 of IEEE 802.3, reflected, as zlib.crc32
  // ==========================================================================
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'b0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // ==========================================================================
  // CRC-16/CCITT-FALSE of the neighbor messages, as binascii.crc_hqx
  // ==========================================================================
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    crc = crc ^ {data, 8'b0};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  // message types that end in one CRC-16 word in place of two CRC-32 words
  function automatic logic crc16_type(input logic [3:0] kind);
    return kind == 4'h6 || kind == 4'h7 || kind == 4'h8 || kind == 4'h9;
  endfunction

  // ==========================================================================
  // Start-up messages
  // ==========================================================================
  // Set by the testbench once the lanes are locked. The lane sources then
  // repeat their start-up message until T0.
  logic setup_messages_on = 1'b0;

endpackage
