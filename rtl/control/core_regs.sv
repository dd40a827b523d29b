// ============================================================================
// core_regs.sv : core register file and configuration
// ============================================================================

module core_regs
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // register bus from the bridge, one request at a time
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [7:0]  reg_status,
  output logic [31:0] reg_rdata,

  output core_config_t cfg,
  output logic [3:0]  group_reset_request,
  output logic        counter_clear,
  output logic        monitor_clear,

  // threshold table
  output table_write_t threshold_write,
  output logic        clearing,

  // status
  input  logic [4:0]  outstanding,
  input  logic        events_outstanding,
  input  logic        warning,
  input  logic        busy,
  input  logic        out_of_sync,
  input  logic        error,
  input  logic        waiting,
  input  logic [EVENT_BITS-1:0] last_number,
  input  logic [UNITS-1:0] frame_locked,
  input  logic        flag_locked,
  input  logic [3:0]  neighbor_locked,

  // configuration agreement and strobe offsets
  input  logic [31:0] config_status,
  input  logic [3:0][15:0] offset_least,
  input  logic [3:0][15:0] offset_greatest,
  input  logic [3:0]  offset_late,

  // link commissioning
  output logic        scan_start,
  output logic        scan_abort,
  output logic [4:0]  start_lane,
  output logic [4:0]  start_k,
  output logic        test_write,
  output logic        test_value,
  output logic        latch_write,
  input  logic        scan_running,
  input  logic [31:0] scan_status,
  input  logic        test_mode,
  input  logic [GROUPS-1:0] group_in_reset,
  input  logic [GROUPS-1:0] group_running,
  output logic [5:0]  commission_index,
  output logic        commission_table,
  output logic        commission_counts,
  input  logic [31:0] commission_data,

  // counter bank
  output logic        counter_read,
  output logic [7:0]  counter_index,
  input  logic        counter_ack,
  input  logic [31:0] counter_data
);

  // ==========================================================================
  // Address decode
  // ==========================================================================
  // Counter map in the bank: 0 to 44 are CORE_COUNTERS 0 to 44, 45 to 68
  // LANE_FRAMES, 69 to 92 LANE_ERRORS, 93 to 121 CODE_ERRORS and 122 to 150
  // DISPARITY_ERRORS. CORE_COUNTERS 45 to 47 read zero. The decode looks at
  // address fields only, to keep comparators out.
  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_CONFIG,
    KIND_RUN,
    KIND_PULSE,
    KIND_STATUS,
    KIND_COUNTER,
    KIND_ZERO,
    KIND_TABLE,
    KIND_SCAN,
    KIND_TEST,
    KIND_LATCH,
    KIND_COMMISSION
  } kind_t;

  logic [15:0] addr;
  logic        write;
  logic [31:0] wdata;
  kind_t       kind;
  logic [7:0]  index;
  logic [6:0]  offset;
  logic        core_block, lane_block, table_block, scan_block;
  logic        unit_field, lane_field;

  // table entries: units 0 to 23, crystals 0 to 24
  assign offset      = addr[6:0];
  assign core_block  = addr[15:7] == REG_RUN_CONTROL[15:7];
  assign lane_block  = addr[15:8] == REG_LANE_FRAMES[15:8];
  assign scan_block  = addr[15:6] == REG_SCAN_TABLE[15:6];
  assign table_block = addr[15:10] == REG_THRESHOLD_TABLE[15:10] && !(addr[9] && addr[8])
                       && (!(addr[4] && addr[3]) || addr[2:0] == 3'd0);

  // low five bits up to 23 (a unit) and up to 28 (a trained lane)
  assign unit_field = !(addr[4] && addr[3]);
  assign lane_field = !(addr[4] && addr[3] && addr[2] && addr[1:0] != 2'd0);

  always_comb begin
    kind  = KIND_NONE;
    index = {1'b0, offset - 7'h50};
    if (core_block) begin
      casez (offset)
        7'h00:                         kind = KIND_RUN;
        7'h01, 7'h02, 7'h03, 7'h04,
        7'h05, 7'h06, 7'h07, 7'h08,
        7'h09, 7'h0A, 7'h0C:           kind = KIND_CONFIG;
        7'h0B:                         kind = KIND_PULSE;
        7'h0D:                         kind = KIND_SCAN;
        7'h0E:                         kind = KIND_TEST;
        7'h0F:                         kind = KIND_LATCH;
        7'b001_1???, 7'h20, 7'h21:     kind = KIND_CONFIG;
        7'b100_00??, 7'b100_010?:      kind = KIND_STATUS;
        7'h46:                         kind = KIND_STATUS;
        7'b100_1???:                   kind = KIND_STATUS;
        7'b101_????, 7'b110_????:      kind = KIND_COUNTER;
        7'b111_0???, 7'b111_10??:      kind = KIND_COUNTER;
        7'h7C:                         kind = KIND_COUNTER;
        7'h7D, 7'b111_111?:            kind = KIND_ZERO;
        default:                       kind = KIND_NONE;
      endcase
    end else if (lane_block) begin
      // one block of 32 addresses each, by address bits 7 to 5
      case (addr[7:5])
        3'd0: if (unit_field) kind = KIND_COUNTER;
        3'd1: if (unit_field) kind = KIND_COUNTER;
        3'd2: if (lane_field) kind = KIND_COMMISSION;
        3'd3: if (lane_field) kind = KIND_COUNTER;
        3'd4: if (lane_field) kind = KIND_COUNTER;
        3'd5: if (unit_field) kind = KIND_COMMISSION;
        default: ;
      endcase
      case (addr[7:5])
        3'd0:    index = 8'd45  + {3'd0, addr[4:0]};
        3'd1:    index = 8'd69  + {3'd0, addr[4:0]};
        3'd3:    index = 8'd93  + {3'd0, addr[4:0]};
        default: index = 8'd122 + {3'd0, addr[4:0]};
      endcase
    end else if (scan_block) begin
      kind  = KIND_COMMISSION;
    end else if (table_block) begin
      kind  = KIND_TABLE;
    end
  end

  // TRAIN_RECORD, TEST_COUNTS and SCAN_TABLE are read in link_commission
  assign commission_index  = addr[5:0];
  assign commission_table  = addr[9];
  assign commission_counts = addr[7];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic        run_enable;
  logic [7:0]  board_id;
  logic [7:0]  neighbor_absent;
  logic [15:0] class_table;
  logic [15:0] map_deadline;
  logic [15:0] relay_deadline;
  logic [4:0]  warning_level;
  logic [4:0]  busy_level;
  logic [1:0]  bx_phase;
  logic [15:0] frame_timeout;
  logic [15:0] prim_timeout;
  logic        window_5x5;
  logic [15:0] offset_limit;
  logic [9:0][15:0] weight;

  // weights sit at offsets 0x18 to 0x21
  logic [3:0] weight_index;

  assign weight_index = offset[3:0] + 4'd8;

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  // The address is decoded into a registered one-hot hit before the execute
  // cycle, so the register enables and the answer have only an AND-OR of
  // registered terms behind them. An address that answers 0 sets no select.
  localparam int READ_WORDS = 38;

  logic [READ_WORDS-1:0][31:0] read_word;
  logic [READ_WORDS-1:0]       read_hit, hit, read_select;
  logic [31:0]                 read_value;

  assign read_word[0]  = {31'd0, run_enable};
  assign read_word[1]  = {24'd0, board_id};
  assign read_word[2]  = {24'd0, neighbor_absent};
  assign read_word[3]  = {16'd0, class_table};
  assign read_word[4]  = {16'd0, map_deadline};
  assign read_word[5]  = {16'd0, relay_deadline};
  assign read_word[6]  = {19'd0, busy_level, 3'd0, warning_level};
  assign read_word[7]  = {30'd0, bx_phase};
  assign read_word[8]  = {16'd0, frame_timeout};
  assign read_word[9]  = {16'd0, prim_timeout};
  assign read_word[10] = {31'd0, window_5x5};
  for (genvar w = 0; w < 10; w++) begin : g_weight_word
    assign read_word[11 + w] = {16'd0, weight[w]};
  end
  assign read_word[21] = {19'd0, waiting, error, out_of_sync, busy, warning, 3'd0, outstanding};
  assign read_word[22] = {8'd0, last_number};
  assign read_word[23] = {8'd0, frame_locked};
  assign read_word[24] = {27'd0, neighbor_locked, flag_locked};
  assign read_word[25] = {16'd0, offset_limit};
  assign read_word[26] = config_status;
  assign read_word[27] = {28'd0, offset_late};

  // offset range, least then greatest for each lane, sign-extended
  for (genvar l = 0; l < 4; l++) begin : g_offset_word
    assign read_word[28 + 2*l] = {{16{offset_least[l][15]}}, offset_least[l]};
    assign read_word[29 + 2*l] = {{16{offset_greatest[l][15]}}, offset_greatest[l]};
  end

  assign read_word[36] = {31'd0, test_mode};
  assign read_word[37] = scan_status;

  always_comb begin
    read_hit = '0;
    casez (offset)
      7'h00, 7'h01, 7'h02, 7'h03,
      7'h04, 7'h05, 7'h06, 7'h07,
      7'h08, 7'h09, 7'h0A:           read_hit[6'(offset[3:0])]           = 1'b1;
      7'b001_1???, 7'h20, 7'h21:     read_hit[6'd11 + 6'(weight_index)]  = 1'b1;
      7'b100_00??:                   read_hit[6'd21 + 6'(offset[1:0])]   = 1'b1;
      7'h0C:                         read_hit[25]                        = 1'b1;
      7'h44:                         read_hit[26]                        = 1'b1;
      7'h45:                         read_hit[27]                        = 1'b1;
      7'h0E:                         read_hit[36]                        = 1'b1;
      7'h46:                         read_hit[37]                        = 1'b1;
      7'b100_1???:                   read_hit[6'd28 + 6'(offset[2:0])]   = 1'b1;
      default: ;
    endcase
  end

  always_comb begin
    read_value = '0;
    for (int w = 0; w < READ_WORDS; w++)
      read_value = read_value | (read_word[w] & {32{read_select[w]}});
  end

  // ==========================================================================
  // Request sequencing
  // ==========================================================================
  // A request is latched, decoded in the next cycle, executed in the one
  // after and then answered, so a write answers with the value the register
  // holds afterwards.
  //
  // Configuration writes are refused during a run and while any slot is
  // still reserved, and so is setting run enable while a slot is reserved,
  // so no event in flight sees its configuration change. A scan start and
  // setting the test mode follow the configuration rule, and setting run
  // enable is also refused while either is active.
  //
  // An accepted table write is answered only once the slices hold it, from
  // its write on the bus through the side and slice stages, so a request
  // that follows the answer sees the new entry. Every request is answered
  // as core down while the clearing sweep runs. The register bridge already
  // holds requests back until then, and the bus is busy with the sweep.
  // scan start fields: lane up to 28, k up to 20, group of a frame lane
  logic              start_fields_bad;
  logic [GROUPS-1:0] start_group;

  assign start_fields_bad = wdata[4:0] > 5'(TRAINED_LANES - 1) || wdata[12:8] > 5'(SCAN_K_MAX);

  logic [GROUPS-1:0] start_below;

  for (genvar g = 0; g < GROUPS; g++) begin : g_start_group
    assign start_below[g] = wdata[4:0] < 5'((g + 1) * GROUP_LANES);
    if (g == 0) begin : g_first
      assign start_group[g] = start_below[g];
    end else begin : g_next
      assign start_group[g] = start_below[g] && !start_below[g-1];
    end
  end

  logic config_refused, run_refused, test_refused, scan_refused;
  logic start_invalid;

  assign config_refused = run_enable || events_outstanding;
  assign run_refused    = wdata[0] && (events_outstanding || scan_running || test_mode);
  assign test_refused   = wdata[0] && config_refused;

  // The fields of a start and its group's state are judged in the decode
  // cycle from the unregistered group levels, which equals their registered
  // copies in the execute cycle. A GROUP_RESET write reaches them two cycles
  // after it executes, before the next command is decoded, so a start
  // behind it in one request is refused.
  assign scan_refused   = config_refused || scan_running || start_invalid;

  // scan commands decoded a cycle ahead of the execute cycle
  logic start_command, abort_command;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    ANSWER,
    COUNTER,
    TABLE_SIDE,
    TABLE_SLICE
  } state_t;

  state_t      state;
  kind_t       kind_q;
  logic [7:0]  index_q;
  logic [7:0]  status;
  logic        table_select, table_written, table_write;
  logic        link_select;
  logic [31:0] table_data, table_value;

  assign table_value = table_written ? wdata : table_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      addr          <= '0;
      write         <= 1'b0;
      wdata         <= '0;
      status        <= STATUS_OK;
      reg_ack       <= 1'b0;
      reg_status    <= STATUS_OK;
      reg_rdata     <= '0;
      counter_read  <= 1'b0;
      counter_index <= '0;
      kind_q        <= KIND_NONE;
      index_q       <= '0;
      hit           <= '0;
      read_select   <= '0;
      table_select  <= 1'b0;
      table_written <= 1'b0;
      link_select   <= 1'b0;
      start_invalid <= 1'b0;
      start_command <= 1'b0;
      abort_command <= 1'b0;
    end else begin
      reg_ack      <= 1'b0;
      counter_read <= 1'b0;

      case (state)
        IDLE: begin
          if (reg_req) begin
            addr  <= reg_addr;
            write <= reg_we;
            wdata <= reg_wdata;
            state <= DECODE;
          end
        end

        DECODE: begin
          kind_q  <= kind;
          index_q <= index;
          hit     <= read_hit;
          state   <= EXECUTE;

          start_invalid <= start_fields_bad || |(start_group & (group_in_reset | ~group_running));
          start_command <= write && kind == KIND_SCAN &&  wdata[16] && !start_fields_bad
                           && !(|(start_group & (group_in_reset | ~group_running)));
          abort_command <= write && kind == KIND_SCAN && !wdata[16];
        end

        EXECUTE: begin
          state         <= ANSWER;
          status        <= STATUS_OK;
          read_select   <= '0;
          table_select  <= 1'b0;
          link_select   <= 1'b0;
          table_written <= table_write;
          if (clearing) status <= STATUS_CORE_DOWN;
          else case (kind_q)
            KIND_NONE:
              status <= STATUS_BAD_ADDRESS;
            KIND_CONFIG: begin
              read_select <= hit;
              if (write && config_refused) status <= STATUS_REFUSED;
            end
            KIND_RUN: begin
              read_select <= hit;
              if (write && run_refused) status <= STATUS_REFUSED;
            end
            KIND_TEST: begin
              read_select <= hit;
              if (write && test_refused) status <= STATUS_REFUSED;
            end
            KIND_SCAN:
              if (write && wdata[16] && scan_refused) status <= STATUS_REFUSED;
            KIND_COMMISSION:
              if (write) status <= STATUS_BAD_ADDRESS;
              else       link_select <= 1'b1;
            KIND_STATUS:
              if (write) status <= STATUS_BAD_ADDRESS;
              else       read_select <= hit;
            KIND_ZERO:
              if (write) status <= STATUS_BAD_ADDRESS;
            KIND_COUNTER:
              if (write) begin
                status <= STATUS_BAD_ADDRESS;
              end else begin
                counter_read  <= 1'b1;
                counter_index <= index_q;
                state         <= COUNTER;
              end
            KIND_TABLE: begin
              table_select <= 1'b1;
              if (write) begin
                state <= TABLE_SIDE;
                if (config_refused) status <= STATUS_REFUSED;
              end
            end
            default: ;
          endcase
        end

        // stage 0 of the bus, then the side stage
        TABLE_SIDE:  state <= TABLE_SLICE;
        TABLE_SLICE: state <= ANSWER;

        ANSWER: begin
          reg_ack    <= 1'b1;
          reg_status <= status;
          reg_rdata  <= table_select ? table_value :
                        link_select  ? commission_data : read_value;
          state      <= IDLE;
        end

        COUNTER: begin
          if (counter_ack) begin
            reg_ack    <= 1'b1;
            reg_status <= STATUS_OK;
            reg_rdata  <= counter_data;
            state      <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Configuration and pulse registers
  // ==========================================================================
  logic execute, config_write, run_write, pulse_write;

  assign execute      = state == EXECUTE && write && !clearing;
  assign config_write = execute && kind_q == KIND_CONFIG && !config_refused;
  assign run_write    = execute && kind_q == KIND_RUN && !run_refused;
  assign pulse_write  = execute && kind_q == KIND_PULSE;
  assign table_write  = execute && kind_q == KIND_TABLE && !config_refused;

  // commands of link_commission, abort and clearing the test mode always taken
  assign scan_start   = state == EXECUTE && start_command && !clearing
                        && !config_refused && !scan_running;
  assign scan_abort   = state == EXECUTE && abort_command && !clearing;
  assign test_write   = execute && kind_q == KIND_TEST && !test_refused;
  assign latch_write  = execute && kind_q == KIND_LATCH;
  assign start_lane   = wdata[4:0];
  assign start_k      = wdata[12:8];
  assign test_value   = wdata[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_enable      <= 1'b0;
      board_id        <= '0;
      neighbor_absent <= '0;
      class_table     <= DEFAULT_CLASS_TABLE;
      map_deadline    <= DEFAULT_MAP_DEADLINE;
      relay_deadline  <= DEFAULT_RELAY_DEADLINE;
      warning_level   <= DEFAULT_WARNING_LEVEL;
      busy_level      <= DEFAULT_BUSY_LEVEL;
      bx_phase        <= DEFAULT_BX_PHASE;
      frame_timeout   <= DEFAULT_FRAME_TIMEOUT;
      prim_timeout    <= DEFAULT_PRIM_TIMEOUT;
      window_5x5      <= 1'b0;
      offset_limit    <= DEFAULT_OFFSET_LIMIT;
      weight          <= '0;
    end else begin
      if (run_write) run_enable <= wdata[0];

      // registers by their position in the read words
      if (config_write) begin
        if (hit[1])  board_id        <= wdata[7:0];
        if (hit[2])  neighbor_absent <= wdata[7:0];
        if (hit[3])  class_table     <= wdata[15:0];
        if (hit[4])  map_deadline    <= wdata[15:0];
        if (hit[5])  relay_deadline  <= wdata[15:0];
        if (hit[6]) begin
          warning_level <= wdata[4:0];
          busy_level    <= wdata[12:8];
        end
        // phase 3 does not exist and would never sample a strobe
        if (hit[7])  bx_phase        <= (wdata[1:0] == 2'd3) ? 2'd2 : wdata[1:0];
        if (hit[8])  frame_timeout   <= wdata[15:0];
        if (hit[9])  prim_timeout    <= wdata[15:0];
        if (hit[10]) window_5x5      <= wdata[0];
        if (hit[25]) offset_limit    <= wdata[15:0];
        for (int w = 0; w < 10; w++)
          if (hit[11 + w]) weight[w] <= wdata[15:0];
      end
    end
  end

  // field order of core_config_t
  assign cfg = {run_enable, board_id, neighbor_absent, class_table, map_deadline,
                relay_deadline, warning_level, busy_level, bx_phase, frame_timeout,
                prim_timeout, window_5x5, offset_limit, weight};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_reset_request <= '0;
      counter_clear       <= 1'b0;
      monitor_clear       <= 1'b0;
    end else begin
      group_reset_request <= pulse_write ? wdata[3:0] : 4'd0;
      counter_clear       <= pulse_write && wdata[4];
      monitor_clear       <= pulse_write && wdata[5];
    end
  end

  // ==========================================================================
  // Threshold table
  // ==========================================================================
  // The table block's address bits 9 to 0 are the index u * 32 + c. A read
  // takes the master copy two edges after the address is latched, in time
  // for the answer cycle.
  threshold_master u_master (
    .clk         (clk),
    .rst         (rst),
    .write       (table_write),
    .write_index (addr[9:0]),
    .write_data  (wdata),
    .read_index  (addr[9:0]),
    .read_data   (table_data),
    .bus         (threshold_write),
    .clearing    (clearing)
  );

endmodule
