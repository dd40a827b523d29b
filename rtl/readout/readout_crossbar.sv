// ============================================================================
// readout_crossbar.sv : side pipelines between the hub and the banks
// ============================================================================

module readout_crossbar
  import srp_pkg::*;
  import readout_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // centre side
  input  slice_down_t                           down_in,
  input  logic [9:0][15:0]                      weight_in,
  input  table_write_t                          table_in,
  output logic [15:0]                           gather_data,
  output logic [SLICE_COUNTS-1:0][4:0]          count_sum,

  // bank side, index 0 left (units 0 to 11) and 1 right (units 12 to 23)
  output slice_down_t [1:0]                     down_out,
  output logic [1:0][9:0][15:0]                 weight_out,
  output table_write_t [1:0]                    table_out,
  input  logic [UNITS-1:0][15:0]                up_data,
  input  logic [UNITS-1:0][SLICE_COUNTS-1:0]    up_count
);

  // ==========================================================================
  // Outbound stages
  // ==========================================================================
  // The two sides carry the same values, so synthesis would merge their
  // registers into one copy that has to reach both edges of the die. The
  // keep attribute holds one copy per side.
  slice_down_t [1:0] down_stage;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      down_stage <= '0;
      down_out   <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        down_stage[side] <= down_in;
        down_out[side]   <= down_stage[side];
      end
    end
  end

  // The weights change only while the run is stopped, so one register per
  // side is enough to cut the path across the die. The threshold table
  // writes take the same single stage per side, and the slices add their
  // own.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      weight_out <= '0;
      table_out  <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        weight_out[side] <= weight_in;
        table_out[side]  <= table_in;
      end
    end
  end

  // ==========================================================================
  // Gather stages
  // ==========================================================================
  // Every unit has two plain registers of its own on the way in, so the
  // wires across the die run from register to register. The merge is done
  // at the centre. A slice drives zero unless it answers the current token,
  // so the merge is an OR of all units.
  logic [UNITS-1:0][15:0]             near_data, far_data;
  logic [UNITS-1:0][SLICE_COUNTS-1:0] near_count, far_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      near_data  <= '0;
      near_count <= '0;
      far_data   <= '0;
      far_count  <= '0;
    end else begin
      near_data  <= up_data;
      near_count <= up_count;
      far_data   <= near_data;
      far_count  <= near_count;
    end
  end

  logic [15:0] merge;

  always_comb begin
    merge = '0;
    for (int u = 0; u < UNITS; u++) merge = merge | far_data[u];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) gather_data <= '0;
    else     gather_data <= merge;
  end

  // ==========================================================================
  // Count sums
  // ==========================================================================
  // Counts have no latency to keep, so their adder tree takes three more
  // stages behind the two input registers.
  logic [1:0][SIDE_GROUPS-1:0][SLICE_COUNTS-1:0][2:0] group_count;
  logic [1:0][SLICE_COUNTS-1:0][3:0]                  side_count;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar g = 0; g < SIDE_GROUPS; g++) begin : g_group
      localparam int BASE = side * SIDE_UNITS + g * GROUP_UNITS;

      logic [SLICE_COUNTS-1:0][2:0] total;

      for (genvar c = 0; c < SLICE_COUNTS; c++) begin : g_count
        assign total[c] = 3'(far_count[BASE][c]) + 3'(far_count[BASE + 1][c])
                          + 3'(far_count[BASE + 2][c]) + 3'(far_count[BASE + 3][c]);
      end

      always_ff @(posedge clk or posedge rst) begin
        if (rst) group_count[side][g] <= '0;
        else     group_count[side][g] <= total;
      end
    end

    logic [SLICE_COUNTS-1:0][3:0] side_total;

    for (genvar c = 0; c < SLICE_COUNTS; c++) begin : g_count
      assign side_total[c] = 4'(group_count[side][0][c]) + 4'(group_count[side][1][c])
                             + 4'(group_count[side][2][c]);
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) side_count[side] <= '0;
      else     side_count[side] <= side_total;
    end
  end

  logic [SLICE_COUNTS-1:0][4:0] count_total;

  for (genvar c = 0; c < SLICE_COUNTS; c++) begin : g_total
    assign count_total[c] = 5'(side_count[0][c]) + 5'(side_count[1][c]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) count_sum <= '0;
    else     count_sum <= count_total;
  end

endmodule
