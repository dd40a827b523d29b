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

  input  logic [SLOTS-1:0]          runnable,
  input  logic [9:0][15:0]          weight,
  input  logic [2:0][31:0]          threshold,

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
  logic [SLOT_BITS-1:0] pick;
  logic                 found;
  logic [ROW_BITS-1:0]  row;
  logic [2:0]           read_phase;
  logic [4:0]           crystal;

  // A row covers samples 4(r-1) to 4(r-1)+3 of the crystal-major sample
  // list, so the sample index of each lane repeats every five rows.
  function automatic logic [3:0] sample_of(input logic [2:0] phase, input logic [1:0] lane);
    logic [5:0] offset;
    offset = 6'(phase) * 6'd4 + 6'(lane);
    return (offset >= 6'd10) ? 4'(offset - 6'd10) : 4'(offset);
  endfunction

  // ==========================================================================
  // Slot selection and row reads
  // ==========================================================================
  logic granted, last_row_read;

  assign rd_addr       = {done_slot, row};
  assign granted       = state == F_READ && rd_grant;
  assign last_row_read = granted && row == ROW_BITS'(LAST_SAMPLE_ROW);

  logic last_crystal;

  // the slot search is registered, a slot found starts a cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= F_IDLE;
      pick       <= '0;
      found      <= 1'b0;
      done_slot  <= '0;
      row        <= '0;
      read_phase <= '0;
    end else if (resync) begin
      state <= F_IDLE;
      found <= 1'b0;
    end else begin
      case (state)
        F_IDLE: begin
          found     <= runnable[pick] && !found;
          done_slot <= pick;
          if (!runnable[pick] || found) pick <= pick + 1'b1;
          if (found) begin
            state      <= F_READ;
            row        <= ROW_BITS'(FIRST_SAMPLE_ROW);
            read_phase <= '0;
          end
        end
        F_READ: begin
          if (granted) begin
            row        <= row + 1'b1;
            read_phase <= (read_phase == 3'd4) ? 3'd0 : read_phase + 3'd1;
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
  // Datapath
  // ==========================================================================
  logic                          v1, v2, v3, v4, v5, v6;
  logic                          last1;
  logic [2:0]                    phase1, phase2, phase3, phase4, phase5;
  logic [READ_LATENCY-1:0]       wait_valid, wait_last;
  logic [READ_LATENCY-1:0][2:0]  wait_phase;
  logic [LANES-1:0][17:0]        adc2, weight2;
  logic [LANES-1:0]              switched2, switched3;
  // A product of a 12-bit sample and a 16-bit weight fits 28 signed bits,
  // a pair 29, four 30 and the ten of a crystal 32.
  logic [LANES-1:0][27:0]        product3;
  logic signed [28:0]            low4, high4;
  logic signed [29:0]            part5, hold5;
  logic signed [31:0]            accum, sum6;
  logic                          switched_low4, switched_high4;
  logic                          switched_part5, switched_hold5, switched_accum, switched6;
  logic [31:0]                   limit;

  // rows arrive READ_LATENCY cycles after their read
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wait_valid <= '0;
      wait_last  <= '0;
      wait_phase <= '0;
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v2 <= 1'b0; v3 <= 1'b0; v4 <= 1'b0; v5 <= 1'b0; v6 <= 1'b0;
      phase2 <= '0; phase3 <= '0; phase4 <= '0; phase5 <= '0;
    end else begin
      v2 <= v1 && !resync;
      v3 <= v2 && !resync;
      v4 <= v3 && !resync;
      v5 <= v4 && !resync;
      v6 <= v5 && !resync && (phase5 == 3'd2 || phase5 == 3'd4);
      phase2 <= phase1;
      phase3 <= phase2;
      phase4 <= phase3;
      phase5 <= phase4;
    end
  end

  // operands and multipliers; words 254 and 255 of the last row hold no sample
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [15:0] lane_weight;
    logic        blank;

    assign lane_weight = weight[sample_of(phase1, 2'(k))];
    assign blank       = last1 && k >= 2;

    always_ff @(posedge clk) begin
      adc2[k]      <= blank ? 18'd0 : {6'b0, rd_row[k][11:0]};
      switched2[k] <= !blank && rd_row[k][13:12] != GAIN_X12;
      weight2[k]   <= {{2{lane_weight[15]}}, lane_weight};
      product3[k]  <= 28'($signed(adc2[k]) * $signed(weight2[k]));
    end
  end

  always_ff @(posedge clk) switched3 <= switched2;

  // lane pairs; a crystal boundary falls only between lanes 1 and 2
  always_ff @(posedge clk) begin
    low4           <= 29'($signed(product3[0])) + 29'($signed(product3[1]));
    high4          <= 29'($signed(product3[2])) + 29'($signed(product3[3]));
    switched_low4  <= switched3[0] | switched3[1];
    switched_high4 <= switched3[2] | switched3[3];
  end

  always_ff @(posedge clk) begin
    part5          <= (phase4 == 3'd2) ? 30'(low4) : 30'(low4) + 30'(high4);
    hold5          <= 30'(high4);
    switched_part5 <= switched_low4 | (phase4 != 3'd2 && switched_high4);
    switched_hold5 <= switched_high4;
  end

  // per-crystal accumulation, crystals end in phases 2 and 4
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      accum          <= '0;
      switched_accum <= 1'b0;
      sum6           <= '0;
      switched6      <= 1'b0;
    end else if (state == F_IDLE || resync) begin
      accum          <= '0;
      switched_accum <= 1'b0;
    end else if (v5) begin
      sum6      <= accum + 32'(part5);
      switched6 <= switched_accum | switched_part5;
      case (phase5)
        3'd2: begin
          accum          <= 32'(hold5);
          switched_accum <= switched_hold5;
        end
        3'd4: begin
          accum          <= '0;
          switched_accum <= 1'b0;
        end
        default: begin
          accum          <= accum + 32'(part5);
          switched_accum <= switched_accum | switched_part5;
        end
      endcase
    end
  end

  // ==========================================================================
  // Threshold and keep mask
  // ==========================================================================
  // The crystal count runs at the accumulator so that a per-crystal table
  // can be read a cycle ahead of the comparison.
  logic [1:0] filter_class;
  logic [4:0] crystal6, crystal7;
  logic       keep7, v7;

  // only medium units are filtered
  assign filter_class = CLASS_MEDIUM;

  zs_threshold u_threshold (
    .clk        (clk),
    .rst        (rst),
    .threshold  (threshold),
    .class_code (filter_class),
    .crystal    (crystal),
    .value      (limit)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crystal  <= '0;
      crystal6 <= '0;
      crystal7 <= '0;
      keep7    <= 1'b0;
      v7       <= 1'b0;
    end else begin
      if (state == F_IDLE || resync) crystal <= '0;
      else if (v5 && (phase5 == 3'd2 || phase5 == 3'd4)) crystal <= crystal + 5'd1;
      crystal6 <= crystal;
      crystal7 <= crystal6;
      keep7    <= switched6 || $signed(sum6) >= $signed(limit);
      v7       <= v6 && !resync;
    end
  end

  assign last_crystal = v7 && crystal7 == 5'(CRYSTALS - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      keep_mask  <= '0;
      keep_count <= '0;
    end else if (state == F_IDLE || resync) begin
      keep_mask  <= '0;
      keep_count <= '0;
    end else if (v7) begin
      keep_mask[crystal7] <= keep7;
      keep_count          <= keep_count + 5'(keep7);
    end
  end

endmodule
