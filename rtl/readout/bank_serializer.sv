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
  input  logic [SLOTS-1:0]          decided,
  input  logic [SLOTS-1:0]          missing,

  // shared bank read port, served first
  output logic                      rd_req,
  output logic [BANK_ADDR_BITS-1:0] rd_addr,
  input  logic [LANES-1:0][15:0]    rd_row,

  output logic [15:0]               out_data
);

  typedef enum logic [1:0] {P_MASK_LOW, P_MASK_HIGH, P_WORDS} part_t;
  typedef enum logic [2:0] {
    SRC_NONE, SRC_MASK_LOW, SRC_MASK_HIGH, SRC_ROW, SRC_REPORT
  } source_t;

  logic                 selected, suppressed;
  logic [SLOT_BITS-1:0] slot;
  part_t                part;
  logic [7:0]           word;
  logic [3:0]           sample;
  logic [CRYSTALS-1:0]  remaining;
  logic [CRYSTALS-1:0]  lowest;
  logic [7:0]           next_word;
  logic                 fresh;

  logic mine, pop;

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
  // The next kept crystal is found a cycle ahead as the lowest bit of the
  // remaining mask. A row is read only when the word leaves the row held
  // from the last read, which is known a cycle ahead too (fresh).
  logic read_now;

  assign lowest = remaining & (~remaining + 1'b1);

  assign read_now = pop && part == P_WORDS && fresh;
  assign rd_req   = read_now;
  assign rd_addr  = {slot, word[7:2]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      selected     <= 1'b0;
      suppressed   <= 1'b0;
      slot         <= '0;
      part         <= P_WORDS;
      word         <= '0;
      sample       <= '0;
      remaining    <= '0;
      next_word    <= '0;
      fresh        <= 1'b1;
    end else if (resync) begin
      selected <= 1'b0;
      fresh    <= 1'b1;
    end else begin
      next_word <= first_word(lowest);

      if (cmd.op == GATHER_START) begin
        selected   <= mine;
        suppressed <= cmd.suppressed;
        slot       <= cmd.slot;
        if (cmd.suppressed) part <= P_MASK_LOW;
        else                part <= P_WORDS;
        word       <= '0;
        sample     <= '0;
        remaining  <= cmd_mask;
        fresh      <= 1'b1;
      end else if (pop) begin
        case (part)
          P_MASK_LOW:  part <= P_MASK_HIGH;
          P_MASK_HIGH: begin
            part      <= P_WORDS;
            word      <= next_word;
            sample    <= '0;
            remaining <= remaining & (remaining - 1'b1);
          end
          default: begin
            if (suppressed && sample == 4'(SAMPLES - 1)) begin
              word      <= next_word;
              sample    <= '0;
              remaining <= remaining & (remaining - 1'b1);
              fresh     <= next_word[7:2] != word[7:2];
            end else begin
              word   <= word + 8'd1;
              sample <= sample + 4'd1;
              fresh  <= word[1:0] == 2'b11;
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Output word
  // ==========================================================================
  // Every word waits READ_LATENCY cycles for the bank, so rows, mask words
  // and reports all leave with the same delay.
  typedef struct packed {
    source_t     source;
    logic        read_done;
    logic [1:0]  lane;
    logic [15:0] value;
  } stage_t;

  stage_t [READ_LATENCY-1:0] stage;
  stage_t                    entry, head;
  logic [LANES-1:0][15:0]    held_data;

  always_comb begin
    entry           = '0;
    entry.read_done = read_now;
    entry.lane      = word[1:0];
    if (cmd.op == GATHER_REPORT && mine) begin
      entry.source                = SRC_REPORT;
      entry.value[REPORT_DECIDED] = decided[cmd.slot];
      entry.value[REPORT_MISSING] = missing[cmd.slot];
      entry.value[4:0]            = cmd_count;
    end else if (pop) begin
      case (part)
        P_MASK_LOW: begin
          entry.source = SRC_MASK_LOW;
          entry.value  = cmd_mask[15:0];
        end
        P_MASK_HIGH: begin
          entry.source = SRC_MASK_HIGH;
          entry.value  = {7'b0, cmd_mask[24:16]};
        end
        default: entry.source = SRC_ROW;
      endcase
    end
  end

  assign head = stage[READ_LATENCY-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage[0] <= resync ? '0 : entry;
      for (int k = 1; k < READ_LATENCY; k++) stage[k] <= resync ? '0 : stage[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (head.read_done) held_data <= rd_row;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      case (head.source)
        SRC_ROW:  out_data <= head.read_done ? rd_row[head.lane] : held_data[head.lane];
        SRC_NONE: out_data <= '0;
        default:  out_data <= head.value;
      endcase
    end
  end

endmodule
