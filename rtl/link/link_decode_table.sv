// ============================================================================
// link_decode_table.sv : 8b/10b decode table with two ports
// ============================================================================
// Each entry holds, for one 10-bit code, {K, value, valid at negative
// disparity, valid at positive, disparity after a negative start, after a
// positive start}. An entry is read three cycles after its code, from a block
// RAM or, with IN_LOGIC, from logic.

module link_decode_table #(
  parameter bit IN_LOGIC = 1'b0
) (
  input  logic        clk,
  // reset of the logic decode only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  code_a,
  output logic [12:0] entry_a,
  input  logic [9:0]  code_b,
  output logic [12:0] entry_b
);

  // ==========================================================================
  // Table contents
  // ==========================================================================
  // Sub-block classes, highest code first. SIX_CLASS is {x, allowed at
  // negative, allowed at positive, K28, positive after a negative start,
  // positive after a positive start, alternate .7 needed at negative, at
  // positive, K.x.7 possible}. FOUR_CLASS is {allowed after negative, allowed
  // after positive, primary .7, alternate .7, ends positive, ends negative}.
  // They are packed constants because a case statement inside a function is
  // not evaluated correctly when the synthesis front end fills the table.
  localparam logic [64*13-1:0] SIX_CLASS = {
    {5'd0, 8'b00001000}, {5'd0, 8'b00001000}, {5'd0, 8'b00001000}, {5'd0, 8'b00011000},
    {5'd0, 8'b00001000}, {5'd23, 8'b10011001}, {5'd8, 8'b10011000}, {5'd7, 8'b10001000},
    {5'd0, 8'b00001000}, {5'd27, 8'b10011001}, {5'd4, 8'b10011000}, {5'd11, 8'b11001010},
    {5'd24, 8'b10011000}, {5'd19, 8'b11001000}, {5'd3, 8'b11001000}, {5'd28, 8'b01100000},
    {5'd0, 8'b00001000}, {5'd29, 8'b10011001}, {5'd2, 8'b10011000}, {5'd13, 8'b11001010},
    {5'd31, 8'b10011000}, {5'd21, 8'b11001000}, {5'd5, 8'b11001000}, {5'd15, 8'b01000000},
    {5'd0, 8'b10011000}, {5'd25, 8'b11001000}, {5'd9, 8'b11001000}, {5'd16, 8'b01000000},
    {5'd17, 8'b11001100}, {5'd1, 8'b01000000}, {5'd30, 8'b01000001}, {5'd0, 8'b00000000},
    {5'd0, 8'b00001000}, {5'd30, 8'b10011001}, {5'd1, 8'b10011000}, {5'd14, 8'b11001010},
    {5'd16, 8'b10011000}, {5'd22, 8'b11001000}, {5'd6, 8'b11001000}, {5'd0, 8'b01000000},
    {5'd15, 8'b10011000}, {5'd26, 8'b11001000}, {5'd10, 8'b11001000}, {5'd31, 8'b01000000},
    {5'd18, 8'b11001100}, {5'd2, 8'b01000000}, {5'd29, 8'b01000001}, {5'd0, 8'b00000000},
    {5'd28, 8'b10111000}, {5'd28, 8'b11001000}, {5'd12, 8'b11001000}, {5'd24, 8'b01000000},
    {5'd20, 8'b11001100}, {5'd4, 8'b01000000}, {5'd27, 8'b01000001}, {5'd0, 8'b00000000},
    {5'd7, 8'b01001000}, {5'd8, 8'b01000000}, {5'd23, 8'b01000001}, {5'd0, 8'b00000000},
    {5'd0, 8'b00000000}, {5'd0, 8'b00000000}, {5'd0, 8'b00000000}, {5'd0, 8'b00000000}
  };

  localparam logic [16*6-1:0] FOUR_CLASS = {
    6'b000010, 6'b101010, 6'b100010, 6'b100001, 6'b100010, 6'b110000, 6'b110000, 6'b010101,
    6'b100110, 6'b110000, 6'b110000, 6'b010001, 6'b010010, 6'b010001, 6'b011001, 6'b000001
  };

  // K28 at positive disparity is the complement of its negative form
  localparam logic [16*3-1:0] Y_VALUE = {
    3'd7, 3'd7, 3'd4, 3'd3, 3'd0, 3'd5, 3'd1, 3'd7,
    3'd7, 3'd6, 3'd2, 3'd0, 3'd3, 3'd4, 3'd7, 3'd7
  };

  function automatic logic joined_ok(input logic mid, input logic four_minus_ok, four_plus_ok,
                                     input logic alt_minus, alt_plus, four_primary, four_alternate,
                                     input logic six_k28, k_seven);
    logic four_ok, alternate_needed;
    four_ok          = mid ? four_plus_ok : four_minus_ok;
    alternate_needed = mid ? alt_plus : alt_minus;
    return four_ok && !(four_primary && (alternate_needed || six_k28)) &&
           !(four_alternate && !(alternate_needed || k_seven || six_k28));
  endfunction

  // The lookup is split in two, so that the logic decode can register the
  // sub-block classes between them. classes_of gives {six_class, four_class,
  // y}, 22 bits. The y lookup takes the four-bit block complemented after
  // 110000, which the logic decode forms a stage early.
  function automatic logic [3:0] four_of(input logic [9:0] code);
    return (code[9:4] == 6'b110000) ? ~code[3:0] : code[3:0];
  endfunction

  function automatic logic [21:0] classes_from(input logic [9:0] code, input logic [3:0] four);
    return {SIX_CLASS[13*code[9:4] +: 13], FOUR_CLASS[6*code[3:0] +: 6], Y_VALUE[3*four +: 3]};
  endfunction

  function automatic logic [21:0] classes_of(input logic [9:0] code);
    return classes_from(code, four_of(code));
  endfunction

  function automatic logic [12:0] entry_from(input logic [21:0] classes);
    logic [12:0] six_class;
    logic [5:0]  four_class;
    logic        six_minus_ok, six_plus_ok, six_k28, six_minus_up, six_plus_up;
    logic        alt_minus, alt_plus, k_seven;
    logic        four_minus_ok, four_plus_ok, four_primary, four_alternate, four_up, four_down;
    logic [2:0]  y;
    logic [1:0]  mid, ok, after;
    {six_class, four_class, y} = classes;
    {six_minus_ok, six_plus_ok, six_k28, six_minus_up, six_plus_up,
     alt_minus, alt_plus, k_seven} = six_class[7:0];
    {four_minus_ok, four_plus_ok, four_primary, four_alternate, four_up, four_down} = four_class;

    // index 0 starts at negative disparity, index 1 at positive
    mid[0]   = six_minus_up;
    mid[1]   = six_plus_up;
    ok[0]    = six_minus_ok && joined_ok(mid[0], four_minus_ok, four_plus_ok, alt_minus, alt_plus,
                                         four_primary, four_alternate, six_k28, k_seven);
    ok[1]    = six_plus_ok && joined_ok(mid[1], four_minus_ok, four_plus_ok, alt_minus, alt_plus,
                                        four_primary, four_alternate, six_k28, k_seven);
    after[0] = four_up || (!four_down && mid[0]);
    after[1] = four_up || (!four_down && mid[1]);

    return {six_k28 || (four_alternate && k_seven), y,
            six_class[12:8], ok[0], ok[1], after[0], after[1]};
  endfunction

  function automatic logic [12:0] entry_of(input logic [9:0] code);
    return entry_from(classes_of(code));
  endfunction

  if (IN_LOGIC) begin : g_logic
    // ========================================================================
    // Decode in logic
    // ========================================================================
    // A block RAM shared by two lanes sat too far from them in the full
    // design for its 4.3 ns output, so the frame lanes decode in logic with
    // the same three-cycle latency: the code, its sub-block classes, the
    // entry.
    logic [9:0]  held_a, held_b;
    logic [3:0]  four_a, four_b;
    logic [21:0] classes_a, classes_b;

    // The reset only puts these registers on the reset net of the other
    // flip-flops around them, since the placer takes one reset net per logic
    // tile. The decoder ignores entries until its own pipeline fills.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        held_a    <= '0;
        held_b    <= '0;
        four_a    <= '0;
        four_b    <= '0;
        classes_a <= '0;
        classes_b <= '0;
        entry_a   <= '0;
        entry_b   <= '0;
      end else begin
        held_a    <= code_a;
        held_b    <= code_b;
        four_a    <= four_of(code_a);
        four_b    <= four_of(code_b);
        classes_a <= classes_from(held_a, four_a);
        classes_b <= classes_from(held_b, four_b);
        entry_a   <= entry_from(classes_a);
        entry_b   <= entry_from(classes_b);
      end
    end
  end else begin : g_ram
    // ========================================================================
    // Block RAM, registered output
    // ========================================================================
    logic [12:0] table_rom [1024];
    logic [12:0] read_a, read_b, near_a, near_b;

    initial begin
      for (int i = 0; i < 1024; i++) table_rom[i] = entry_of(10'(i));
    end

    // The block RAM output is slow, so it lands in a register beside the RAM
    // before the route to the lane.
    always_ff @(posedge clk) begin
      read_a  <= table_rom[code_a];
      read_b  <= table_rom[code_b];
      near_a  <= read_a;
      near_b  <= read_b;
      entry_a <= near_a;
      entry_b <= near_b;
    end
  end

endmodule
