// ============================================================================
// zs_filter.sv : weighted-sum zero-suppression filter of one unit
// ============================================================================

module zs_filter
  import srp_pkg::*;
  import readout_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      resync,

  // slot offered for a run, the weights, and the threshold table read
  // port, whose value follows the crystal index by one cycle
  input  logic                      runnable,
  input  logic [SLOT_BITS-1:0]      run_slot,
  input  logic [9:0][15:0]          weight,
  output logic [4:0]                crystal,
  input  logic [31:0]               limit,

  // shared bank read port, taken whenever the serializer leaves it free
  output logic [BANK_ADDR_BITS-1:0] rd_addr,
  input  logic                      rd_grant,
  input  logic [LANES-1:0][15:0]    rd_row,

  // keep mask
  output logic                      done,
  output logic [SLOT_BITS-1:0]      done_slot,
  output logic [CRYSTALS-1:0]       keep_mask,
  output logic [4:0]                keep_count
);

  typedef enum logic [1:0] {F_IDLE, F_READ, F_DRAIN, F_DONE} filter_state_t;

  filter_state_t        state;
  logic                 found;
  logic [ROW_BITS-1:0]  row;
  logic [4:0]           read_phase;

  // ==========================================================================
  // Slot selection and row reads
  // ==========================================================================
  // A row covers samples 4(r-1) to 4(r-1)+3 of the crystal-major sample
  // list, so the sample index of each lane repeats every five rows (phase).
  logic granted, last_row_read, last_crystal, start;

  assign rd_addr       = {done_slot, row};
  assign granted       = state == F_READ && rd_grant;
  assign last_row_read = granted && row == ROW_BITS'(LAST_SAMPLE_ROW);
  assign start         = state == F_IDLE && found && !resync;

  // a slot offered is registered, and its run starts a cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= F_IDLE;
      found      <= 1'b0;
      done_slot  <= '0;
      row        <= '0;
      read_phase <= 5'b00001;
    end else if (resync) begin
      state <= F_IDLE;
      found <= 1'b0;
    end else begin
      case (state)
        F_IDLE: begin
          found <= runnable && !found;
          if (!found) done_slot <= run_slot;
          if (found) begin
            state      <= F_READ;
            row        <= ROW_BITS'(FIRST_SAMPLE_ROW);
            read_phase <= 5'b00001;
          end
        end
        F_READ: begin
          if (granted) begin
            row        <= ROW_BITS'(count_up(8'(row)));
            read_phase <= {read_phase[3:0], read_phase[4]};
            if (last_row_read) state <= F_DRAIN;
          end
        end
        F_DRAIN: if (last_crystal) state <= F_DONE;
        default: state <= F_IDLE;
      endcase
    end
  end

  assign done = state == F_DONE;

  // ==========================================================================
  // Row arrival
  // ==========================================================================
  // Rows arrive READ_LATENCY cycles after their read. The datapath registers
  // below carry no reset, only the valid bits do.
  logic [READ_LATENCY-1:0]      wait_valid, wait_last;
  logic [READ_LATENCY-1:0][4:0] wait_phase;
  logic                         v1, last1;
  logic [4:0]                   phase1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wait_valid <= '0;
      wait_last  <= '0;
      wait_phase <= {READ_LATENCY{5'b00001}};
    end else begin
      wait_valid <= {wait_valid[READ_LATENCY-2:0], granted && !resync};
      wait_last  <= {wait_last[READ_LATENCY-2:0], last_row_read};
      wait_phase <= {wait_phase[READ_LATENCY-2:0], read_phase};
      if (resync) wait_valid <= '0;
    end
  end

  assign v1     = wait_valid[READ_LATENCY-1];
  assign last1  = wait_last[READ_LATENCY-1];
  assign phase1 = wait_phase[READ_LATENCY-1];

  // ==========================================================================
  // Weights
  // ==========================================================================
  // Lanes 0 and 1 select their weight by phase. Lane 2 in phase p uses the
  // weight of lane 0 in phase p - 2 (mod 5), and lane 3 that of lane 1, so
  // both are taken from a two-row delay of lanes 0 and 1 that shifts with
  // every row. Before the first row of a run the delay is primed with
  // phases 3 and 4, in the two cycles after the run starts.
  logic             prime_early, prime_late;
  logic [4:0]       weight_select;
  logic [4:0][15:0] phase_even, phase_odd;
  logic [15:0]      even_weight, odd_weight;
  logic [1:0][15:0] lead_weight, next_weight;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prime_early <= 1'b0;
      prime_late  <= 1'b0;
    end else begin
      prime_early <= start;
      prime_late  <= prime_early;
    end
  end

  // Every phase has its own weight register, cleared by its synchronous
  // reset unless its phase comes next. The select then costs no logic in
  // front of the registers and each weight bit is an OR of five.
  always_comb begin
    if (start)            weight_select = 5'b01000;
    else if (prime_early) weight_select = 5'b10000;
    else                  weight_select = wait_phase[READ_LATENCY-2];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (weight_select[p]) begin
        phase_even[p] <= weight[(4 * p) % 10];
        phase_odd[p]  <= weight[(4 * p + 1) % 10];
      end else begin
        phase_even[p] <= '0;
        phase_odd[p]  <= '0;
      end
    end
  end

  always_comb begin
    even_weight = '0;
    odd_weight  = '0;
    for (int p = 0; p < 5; p++) begin
      even_weight = even_weight | phase_even[p];
      odd_weight  = odd_weight  | phase_odd[p];
    end
  end

  always_ff @(posedge clk) begin
    if (v1 || prime_early || prime_late) begin
      lead_weight <= {odd_weight, even_weight};
      next_weight <= lead_weight;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  // A product of a 12-bit sample and a 16-bit weight fits 28 signed bits, a
  // pair 29, four 30 and the ten of a crystal 32.
  //
  // Each multiplier holds the sample and the weight in its input registers
  // and the product in its output register, all on CLK0, so nextpnr times
  // this stage at the block's clock pin. The pipeline register is left out
  // to keep the latency of the fabric registers it replaces. nextpnr does
  // not time the path from the input to the output registers inside the
  // block.
  logic [LANES-1:0][17:0] sample, factor;
  logic [LANES-1:0][35:0] product;
  logic [LANES-1:0][27:0] product3;
  logic [LANES-1:0][15:0] lane_weight;
  logic                   gain_low2, gain_high2, gain_low3, gain_high3;
  logic [7:2]             last;

  assign lane_weight = {next_weight, odd_weight, even_weight};

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign sample[k]   = 18'(rd_row[k][11:0]);
    assign factor[k]   = 18'($signed(lane_weight[k]));
    assign product3[k] = product[k][27:0];

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK   ("CLK0"),
      .REG_INPUTA_CE    ("CE0"),
      .REG_INPUTA_RST   ("RST0"),
      .REG_INPUTB_CLK   ("CLK0"),
      .REG_INPUTB_CE    ("CE0"),
      .REG_INPUTB_RST   ("RST0"),
      .REG_PIPELINE_CLK ("NONE"),
      .REG_OUTPUT_CLK   ("CLK0"),
      .REG_OUTPUT_CE    ("CE0"),
      .REG_OUTPUT_RST   ("RST0"),
      .RESETMODE        ("SYNC")
    ) u_multiplier (
      .CLK0    (clk),
      .CE0     (1'b1),
      .RST0    (1'b0),
      .SIGNEDA (1'b0),
      .SIGNEDB (1'b1),
      .SOURCEA (1'b0),
      .SOURCEB (1'b0),
      .A17 (sample[k][17]), .A16 (sample[k][16]), .A15 (sample[k][15]),
      .A14 (sample[k][14]), .A13 (sample[k][13]), .A12 (sample[k][12]),
      .A11 (sample[k][11]), .A10 (sample[k][10]), .A9  (sample[k][9]),
      .A8  (sample[k][8]),  .A7  (sample[k][7]),  .A6  (sample[k][6]),
      .A5  (sample[k][5]),  .A4  (sample[k][4]),  .A3  (sample[k][3]),
      .A2  (sample[k][2]),  .A1  (sample[k][1]),  .A0  (sample[k][0]),
      .B17 (factor[k][17]), .B16 (factor[k][16]), .B15 (factor[k][15]),
      .B14 (factor[k][14]), .B13 (factor[k][13]), .B12 (factor[k][12]),
      .B11 (factor[k][11]), .B10 (factor[k][10]), .B9  (factor[k][9]),
      .B8  (factor[k][8]),  .B7  (factor[k][7]),  .B6  (factor[k][6]),
      .B5  (factor[k][5]),  .B4  (factor[k][4]),  .B3  (factor[k][3]),
      .B2  (factor[k][2]),  .B1  (factor[k][1]),  .B0  (factor[k][0]),
      .P35 (product[k][35]), .P34 (product[k][34]), .P33 (product[k][33]),
      .P32 (product[k][32]), .P31 (product[k][31]), .P30 (product[k][30]),
      .P29 (product[k][29]), .P28 (product[k][28]), .P27 (product[k][27]),
      .P26 (product[k][26]), .P25 (product[k][25]), .P24 (product[k][24]),
      .P23 (product[k][23]), .P22 (product[k][22]), .P21 (product[k][21]),
      .P20 (product[k][20]), .P19 (product[k][19]), .P18 (product[k][18]),
      .P17 (product[k][17]), .P16 (product[k][16]), .P15 (product[k][15]),
      .P14 (product[k][14]), .P13 (product[k][13]), .P12 (product[k][12]),
      .P11 (product[k][11]), .P10 (product[k][10]), .P9  (product[k][9]),
      .P8  (product[k][8]),  .P7  (product[k][7]),  .P6  (product[k][6]),
      .P5  (product[k][5]),  .P4  (product[k][4]),  .P3  (product[k][3]),
      .P2  (product[k][2]),  .P1  (product[k][1]),  .P0  (product[k][0])
    );
    /* verilator lint_on PINMISSING */
  end

  // gain flags, two cycles as the products
  always_ff @(posedge clk) begin
    gain_low2  <= rd_row[0][13:12] != GAIN_X12 || rd_row[1][13:12] != GAIN_X12;
    gain_high2 <= !last1 && (rd_row[2][13:12] != GAIN_X12 || rd_row[3][13:12] != GAIN_X12);
    gain_low3  <= gain_low2;
    gain_high3 <= gain_high2;
  end

  // ==========================================================================
  // Crystal sums
  // ==========================================================================
  // A crystal boundary falls only between lanes 1 and 2 of a phase 2 row.
  // The upper pair of that row is kept twice, once cleared for the sum of
  // the ending crystal and once whole to start the next. Words 254 and 255
  // of the last row hold no sample, so that row's upper pair is cleared in
  // both.
  logic               v2, v3, v4, v5, v6;
  logic [4:0]         phase2, phase3, phase4, phase5;
  logic signed [28:0] low4, high4, upper4;
  logic signed [29:0] part5, hold5;
  logic signed [31:0] accum, sum6, total;
  logic               gain_low4, gain_high4, gain_upper4;
  logic               gain_part5, gain_hold5, gain_accum, gain6;
  logic               clear, crystal_end5;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v2 <= 1'b0; v3 <= 1'b0; v4 <= 1'b0; v5 <= 1'b0; v6 <= 1'b0;
    end else begin
      v2 <= v1 && !resync;
      v3 <= v2 && !resync;
      v4 <= v3 && !resync;
      v5 <= v4 && !resync;
      v6 <= v5 && !resync && crystal_end5;
    end
  end

  always_ff @(posedge clk) begin
    phase2 <= phase1;
    phase3 <= phase2;
    phase4 <= phase3;
    phase5 <= phase4;
  end

  assign crystal_end5 = phase5[2] || phase5[4];
  assign clear        = state == F_IDLE || resync;

  always_ff @(posedge clk) begin
    low4       <= 29'($signed(product3[0])) + 29'($signed(product3[1]));
    if (last[3]) high4 <= '0;
    else         high4 <= 29'($signed(product3[2])) + 29'($signed(product3[3]));
    gain_low4  <= gain_low3;
    gain_high4 <= gain_high3;
    if (phase3[2]) begin
      upper4      <= '0;
      gain_upper4 <= 1'b0;
    end else begin
      upper4      <= 29'($signed(product3[2])) + 29'($signed(product3[3]));
      gain_upper4 <= gain_high3;
    end
  end

  always_ff @(posedge clk) begin
    part5      <= 30'(low4) + 30'(upper4);
    hold5      <= 30'(high4);
    gain_part5 <= gain_low4 | gain_upper4;
    gain_hold5 <= gain_high4;
  end

  // per-crystal accumulation, crystals end in phases 2 and 4
  assign total = accum + 32'(part5);

  always_ff @(posedge clk) begin
    if (clear || (v5 && phase5[4])) begin
      accum      <= '0;
      gain_accum <= 1'b0;
    end else if (v5) begin
      if (phase5[2]) begin
        accum      <= 32'(hold5);
        gain_accum <= gain_hold5;
      end else begin
        accum      <= total;
        gain_accum <= gain_accum | gain_part5;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v5 && !clear) begin
      sum6  <= total;
      gain6 <= gain_accum | gain_part5;
    end
  end

  // ==========================================================================
  // Threshold and keep mask
  // ==========================================================================
  // The crystal count runs at the accumulator so that the threshold table
  // is read a cycle ahead of the comparison.
  logic keep7, v7;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crystal <= '0;
      v7      <= 1'b0;
    end else begin
      if (clear)                   crystal <= '0;
      else if (v5 && crystal_end5) crystal <= 5'(count_up(8'(crystal)));
      v7 <= v6 && !resync;
    end
  end

  // the last row ends the last crystal, so its flag marks the end of a run
  always_ff @(posedge clk) begin
    last  <= {last[6:2], last1};
    keep7 <= gain6 || sum6 >= $signed(limit);
  end

  assign last_crystal = v7 && last[7];

  // A run always ends with 25 crystals, so the mask is shifted in from the
  // top and needs no clear.
  always_ff @(posedge clk) begin
    if (v7) keep_mask <= {keep7, keep_mask[CRYSTALS-1:1]};

    if (clear)            keep_count <= '0;
    else if (v7 && keep7) keep_count <= 5'(count_up(8'(keep_count)));
  end

endmodule
