// ============================================================================
// bank_serializer.sv : bank rows to 16-bit words for the crossbar
// ============================================================================

module bank_serializer
  import srp_pkg::*;
  import readout_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      resync,

  // command, already registered in the slice, and the keep mask and count
  // of its slot
  input  gather_cmd_t               cmd,
  input  logic [CRYSTALS-1:0]       cmd_mask,
  input  logic [4:0]                cmd_count,
  input  logic                      cmd_decided,
  input  logic                      cmd_missing,

  // shared bank read port, served first; the bank keeps the row of the
  // last read made here
  output logic                      rd_req,
  output logic [BANK_ADDR_BITS-1:0] rd_addr,
  input  logic [LANES-1:0][15:0]    kept_row,

  output logic [15:0]               out_data
);

  typedef enum logic [1:0] {P_MASK_LOW, P_MASK_HIGH, P_WORDS} part_t;

  logic                 selected, suppressed;
  logic [SLOT_BITS-1:0] slot;
  part_t                part;
  logic [7:0]           word;
  logic [3:0]           sample;
  logic [CRYSTALS-1:0]  remaining, below, lowest;
  logic [7:0]           next_word;
  logic                 fresh;

  logic mine, pop, advance;

  assign mine = cmd.unit == 5'(UNIT);
  assign pop  = cmd.op == GATHER_POP && selected;

  // first frame word of a one-hot crystal, an OR of constants
  function automatic logic [7:0] first_word(input logic [CRYSTALS-1:0] onehot);
    logic [7:0] result;
    result = '0;
    for (int c = 0; c < CRYSTALS; c++)
      if (onehot[c]) result = result | 8'(FRAME_HEADER_WORDS + SAMPLES * c);
    return result;
  endfunction

  // ==========================================================================
  // Word sequence
  // ==========================================================================
  // A full section is frame words 0 to 253. A suppressed section is the two
  // mask words and then words 4 + 10c to 13 + 10c of every kept crystal c.
  // The next kept crystal is the lowest bit of the remaining mask. That bit
  // is registered and its first word decoded from the register, a cycle
  // after the mask changes. A row is read only when the word leaves the row
  // of the last read, which is also known a cycle ahead (fresh).
  logic read_now;

  assign below    = remaining - 1'b1;
  assign advance  = pop && (part == P_MASK_HIGH
                            || (part == P_WORDS && suppressed && sample == 4'(SAMPLES - 1)));
  assign read_now = pop && part == P_WORDS && fresh;
  assign rd_req   = read_now;
  assign rd_addr  = {slot, word[7:2]};

  assign next_word = first_word(lowest);

  always_ff @(posedge clk) begin
    lowest <= remaining & ~below;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      remaining <= '0;
    end else if (!resync) begin
      if (cmd.op == GATHER_START) remaining <= cmd_mask;
      else if (advance)           remaining <= remaining & below;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      selected   <= 1'b0;
      suppressed <= 1'b0;
      slot       <= '0;
      part       <= P_WORDS;
      word       <= '0;
      sample     <= '0;
      fresh      <= 1'b1;
    end else if (resync) begin
      selected <= 1'b0;
      fresh    <= 1'b1;
    end else if (cmd.op == GATHER_START) begin
      selected   <= mine;
      suppressed <= cmd.suppressed;
      slot       <= cmd.slot;
      if (cmd.suppressed) part <= P_MASK_LOW;
      else                part <= P_WORDS;
      word       <= '0;
      sample     <= '0;
      fresh      <= 1'b1;
    end else if (pop) begin
      case (part)
        P_MASK_LOW:  part <= P_MASK_HIGH;
        P_MASK_HIGH: begin
          part   <= P_WORDS;
          word   <= next_word;
          sample <= '0;
        end
        default: begin
          if (advance) begin
            word   <= next_word;
            sample <= '0;
            fresh  <= next_word[7:2] != word[7:2];
          end else begin
            word   <= count_up(word);
            sample <= sample + 4'd1;
            fresh  <= word[1:0] == 2'b11;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output word
  // ==========================================================================
  // Every word waits READ_LATENCY cycles for the bank, so rows, mask words
  // and reports all leave with the same delay. A word that is not a row
  // word carries its value, zero when there is none.
  logic [READ_LATENCY-1:0]       stage_row;
  logic [READ_LATENCY-1:0][1:0]  stage_lane;
  logic [READ_LATENCY-1:0][15:0] stage_value;
  logic [15:0]                   value;

  always_comb begin
    value = '0;
    if (cmd.op == GATHER_REPORT && mine) begin
      value[REPORT_DECIDED] = cmd_decided;
      value[REPORT_MISSING] = cmd_missing;
      value[4:0]            = cmd_count;
    end else if (pop && part == P_MASK_LOW) begin
      value = cmd_mask[15:0];
    end else if (pop && part == P_MASK_HIGH) begin
      value = 16'(cmd_mask[CRYSTALS-1:16]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_row <= '0;
    end else begin
      stage_row[0] <= pop && part == P_WORDS && !resync;
      for (int k = 1; k < READ_LATENCY; k++) stage_row[k] <= stage_row[k-1] && !resync;
    end
  end

  // The lane and value stages have no reset. The idle command clears the
  // values while the reset holds, and resync clears them in a run.
  always_ff @(posedge clk) begin
    stage_lane[0]  <= word[1:0];
    stage_value[0] <= resync ? '0 : value;
    for (int k = 1; k < READ_LATENCY; k++) begin
      stage_lane[k]  <= stage_lane[k-1];
      stage_value[k] <= resync ? '0 : stage_value[k-1];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                            out_data <= '0;
    else if (stage_row[READ_LATENCY-1]) out_data <= kept_row[stage_lane[READ_LATENCY-1]];
    else                                out_data <= stage_value[READ_LATENCY-1];
  end

endmodule
