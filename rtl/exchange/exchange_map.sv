// ============================================================================
// exchange_map.sv : merge, class, substitute and expand one event
// ============================================================================

module exchange_map
  import srp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,

  input  logic                   start,
  input  logic [SLOT_BITS-1:0]   slot,
  input  logic                   at_deadline,
  input  logic                   prims_missing,
  input  logic [15:0]            class_table,
  input  logic                   window_5x5,
  input  logic [7:0]             absent,

  // inputs, each with its present-and-valid bit
  input  logic                   own_ok,
  input  logic [71:0]            own_flags,
  input  logic [7:0]             part_ok,
  input  logic [59:0]            north,
  input  logic [23:0]            east,
  input  logic [59:0]            south,
  input  logic [23:0]            west,

  output logic                   map_valid,
  output logic [SLOT_BITS-1:0]   map_slot,
  output map_entry_t [TOWERS-1:0] map,
  output logic [15:0]            map_status
);

  // ==========================================================================
  // Extended map, rows -2 to 5 and columns -2 to 7 at index +2
  // ==========================================================================
  localparam int GRID_ROWS = ROWS + 4;
  localparam int GRID_COLS = COLS + 4;

  // part region, first and last row and column in tile coordinates
  function automatic int part_row_first(input int part);
    case (part)
      PART_N, PART_NE, PART_NW: return ROWS;
      PART_E, PART_W:           return 0;
      default:                  return -2;
    endcase
  endfunction

  function automatic int part_col_first(input int part);
    case (part)
      PART_NE, PART_E, PART_SE: return COLS;
      PART_N, PART_S:           return 0;
      default:                  return -2;
    endcase
  endfunction

  function automatic int part_last(input int first, input int own_size);
    return (first == 0) ? own_size - 1 : first + 1;
  endfunction

  logic [2:0] grid      [GRID_ROWS][GRID_COLS];
  logic       grid_used [GRID_ROWS][GRID_COLS];

  // flags of every cell, and whether its part is present and valid
  always_comb begin
    for (int r = 0; r < GRID_ROWS; r++)
      for (int c = 0; c < GRID_COLS; c++) begin
        grid[r][c]      = 3'd0;
        grid_used[r][c] = 1'b0;
      end

    for (int t = 0; t < TOWERS; t++) begin
      grid[t / COLS + 2][t % COLS + 2]      = own_flags[3*t +: 3];
      grid_used[t / COLS + 2][t % COLS + 2] = own_ok;
    end

    for (int row = 0; row < ROWS; row++)
      for (int j = 0; j < 2; j++) begin
        grid[row + 2][j]                 = west[3*(2*row + j) +: 3];
        grid_used[row + 2][j]            = part_ok[PART_W];
        grid[row + 2][COLS + 2 + j]      = east[3*(2*row + j) +: 3];
        grid_used[row + 2][COLS + 2 + j] = part_ok[PART_E];
      end

    for (int i = 0; i < 2; i++) begin
      for (int col = 0; col < COLS; col++) begin
        grid[ROWS + 2 + i][col + 2]      = north[3*(6*i + col) +: 3];
        grid_used[ROWS + 2 + i][col + 2] = part_ok[PART_N];
        grid[i][col + 2]                 = south[3*(6*i + col) +: 3];
        grid_used[i][col + 2]            = part_ok[PART_S];
      end
      for (int j = 0; j < 2; j++) begin
        grid[ROWS + 2 + i][j]                 = north[36 + 3*(2*i + j) +: 3];
        grid_used[ROWS + 2 + i][j]            = part_ok[PART_NW];
        grid[ROWS + 2 + i][COLS + 2 + j]      = north[48 + 3*(2*i + j) +: 3];
        grid_used[ROWS + 2 + i][COLS + 2 + j] = part_ok[PART_NE];
        grid[i][j]                            = south[36 + 3*(2*i + j) +: 3];
        grid_used[i][j]                       = part_ok[PART_SW];
        grid[i][COLS + 2 + j]                 = south[48 + 3*(2*i + j) +: 3];
        grid_used[i][COLS + 2 + j]            = part_ok[PART_SE];
      end
    end
  end

  // ==========================================================================
  // Class table copy
  // ==========================================================================
  // The table is rewritten into distributed RAM one entry per cycle, and every
  // grid cell gets its own read port. A RAM lookup takes one slice where a
  // mux of the table register takes seven LUTs. A table change reaches the
  // copy within sixteen cycles, far less than the 32 cycles before any map.
  // The upper half is where a cell of a part that is not present looks in
  // the copy for neighbor cells, and reads as low. In the copy for own cells
  // it is where a forced tower looks, and reads as high.
  logic [3:0]                                 refresh;
  logic [1:0]                                 refresh_class;
  (* ram_style = "distributed" *) logic [1:0] class_ram     [16];
  (* ram_style = "distributed" *) logic [1:0] own_class_ram [16];

  assign refresh_class = class_table[2*refresh[2:0] +: 2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) refresh <= '0;
    else     refresh <= refresh + 4'd1;
  end

  always_ff @(posedge clk) begin
    class_ram[refresh]     <= refresh[3] ? CLASS_LOW  : refresh_class;
    own_class_ram[refresh] <= refresh[3] ? CLASS_HIGH : refresh_class;
  end

  // ==========================================================================
  // Class and substitution
  // ==========================================================================
  logic [7:0]                          missing;
  logic [TOWERS-1:0]                   forced;
  logic [2*TOWERS-1:0]                 class_next;
  logic [GRID_ROWS*GRID_COLS-1:0]      high_next;

  assign missing = ~part_ok & ~absent;

  // a missing part forces every own tower whose window reaches into it
  always_comb begin
    int reach, row, col;
    reach = window_5x5 ? 2 : 1;
    for (int t = 0; t < TOWERS; t++) begin
      row = t / COLS;
      col = t % COLS;
      forced[t] = !own_ok;
      for (int p = 0; p < 8; p++) begin
        if (missing[p] &&
            row - reach <= part_last(part_row_first(p), ROWS) &&
            row + reach >= part_row_first(p) &&
            col - reach <= part_last(part_col_first(p), COLS) &&
            col + reach >= part_col_first(p))
          forced[t] = 1'b1;
      end
    end

    for (int r = 0; r < GRID_ROWS; r++)
      for (int c = 0; c < GRID_COLS; c++)
        if (r < 2 || r >= ROWS + 2 || c < 2 || c >= COLS + 2)
          high_next[GRID_COLS*r + c] = class_ram[{!grid_used[r][c], grid[r][c]}][1];

    for (int t = 0; t < TOWERS; t++) begin
      row = t / COLS + 2;
      col = t % COLS + 2;
      class_next[2*t +: 2]           = own_class_ram[{forced[t], grid[row][col]}];
      high_next[GRID_COLS*row + col] = class_next[2*t + 1];
    end
  end

  // stage 1
  logic                   class_valid;
  logic [SLOT_BITS-1:0]   class_slot;
  logic [GRID_ROWS*GRID_COLS-1:0] high;
  logic [2*TOWERS-1:0]    own_class;
  logic [TOWERS-1:0]      class_forced;
  logic                   class_reach_2;
  logic [15:0]            class_status;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      class_valid   <= 1'b0;
      class_slot    <= '0;
      high          <= '0;
      own_class     <= '0;
      class_forced  <= '0;
      class_reach_2 <= 1'b0;
      class_status  <= '0;
    end else begin
      class_valid <= start && !clear;
      if (start) begin
        class_slot    <= slot;
        class_reach_2 <= window_5x5;
        class_forced  <= forced;
        class_status  <= {4'b0, window_5x5, at_deadline, missing, prims_missing, !own_ok};
        high          <= high_next;
        own_class     <= class_next;
      end
    end
  end

  // ==========================================================================
  // Expansion
  // ==========================================================================
  // rows first, then columns
  logic [GRID_ROWS*COLS-1:0] row_near, row_far;
  logic [TOWERS-1:0]         marked;

  always_comb begin
    for (int r = 0; r < GRID_ROWS; r++)
      for (int c = 0; c < COLS; c++) begin
        row_near[COLS*r + c] = high[GRID_COLS*r + c + 1] || high[GRID_COLS*r + c + 2] ||
                               high[GRID_COLS*r + c + 3];
        row_far[COLS*r + c]  = row_near[COLS*r + c] || high[GRID_COLS*r + c] ||
                               high[GRID_COLS*r + c + 4];
      end

    for (int t = 0; t < TOWERS; t++) begin
      marked[t] = 1'b0;
      for (int dr = -2; dr <= 2; dr++) begin
        if (dr >= -1 && dr <= 1 && !class_reach_2 && row_near[COLS*(t / COLS + 2 + dr) + t % COLS])
          marked[t] = 1'b1;
        if (class_reach_2 && row_far[COLS*(t / COLS + 2 + dr) + t % COLS])
          marked[t] = 1'b1;
      end
    end
  end

  // entry t is {forced, marked, class} at bits 4t + 3 to 4t
  logic [4*TOWERS-1:0] map_bits;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      map_valid  <= 1'b0;
      map_slot   <= '0;
      map_bits   <= '0;
      map_status <= '0;
    end else begin
      map_valid <= class_valid && !clear;
      if (class_valid) begin
        map_slot   <= class_slot;
        map_status <= class_status;
        for (int t = 0; t < TOWERS; t++)
          map_bits[4*t +: 4] <= {class_forced[t], marked[t], own_class[2*t +: 2]};
      end
    end
  end

  assign map = map_bits;

endmodule
