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

  // status
  input  logic [4:0]  outstanding,
  input  logic        warning,
  input  logic        busy,
  input  logic        out_of_sync,
  input  logic        error,
  input  logic        waiting,
  input  logic [EVENT_BITS-1:0] last_number,
  input  logic [UNITS-1:0] frame_locked,
  input  logic        flag_locked,
  input  logic [3:0]  neighbor_locked,

  // counter bank
  output logic        counter_read,
  output logic [6:0]  counter_index,
  input  logic        counter_ack,
  input  logic [31:0] counter_data
);

  // ==========================================================================
  // Address decode
  // ==========================================================================
  // Counter map in the bank: 0 to 39 are CORE_COUNTERS 0 to 39, 40 to 63
  // LANE_FRAMES and 64 to 87 LANE_ERRORS. CORE_COUNTERS 40 to 47 read zero.
  // The decode looks at address fields only, to keep comparators out.
  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_CONFIG,
    KIND_RUN,
    KIND_PULSE,
    KIND_STATUS,
    KIND_COUNTER,
    KIND_ZERO
  } kind_t;

  logic [15:0] addr;
  logic        write;
  logic [31:0] wdata;
  kind_t       kind;
  logic [6:0]  index;
  logic [6:0]  offset;
  logic        core_block, lane_block;

  assign offset     = addr[6:0];
  assign core_block = addr[15:7] == REG_RUN_CONTROL[15:7];
  assign lane_block = addr[15:6] == REG_LANE_FRAMES[15:6];

  always_comb begin
    kind  = KIND_NONE;
    index = offset - 7'h50;
    if (core_block) begin
      casez (offset)
        7'h00:                         kind = KIND_RUN;
        7'h01, 7'h02, 7'h03, 7'h04,
        7'h05, 7'h06, 7'h07, 7'h08,
        7'h09, 7'h0A:                  kind = KIND_CONFIG;
        7'h0B:                         kind = KIND_PULSE;
        7'h10, 7'h11, 7'h12:           kind = KIND_CONFIG;
        7'b001_1???, 7'h20, 7'h21:     kind = KIND_CONFIG;
        7'b100_00??:                   kind = KIND_STATUS;
        7'b101_????, 7'b110_????:      kind = KIND_COUNTER;
        7'b111_0???:                   kind = KIND_COUNTER;
        7'b111_1???:                   kind = KIND_ZERO;
        default:                       kind = KIND_NONE;
      endcase
    end else if (lane_block && !(addr[4] && addr[3])) begin
      kind  = KIND_COUNTER;
      index = (addr[5] ? 7'd64 : 7'd40) + {2'b00, addr[4:0]};
    end
  end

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
  logic [2:0][31:0] threshold;
  logic [9:0][15:0] weight;

  // weights sit at offsets 0x18 to 0x21
  logic [3:0] weight_index;

  assign weight_index = offset[3:0] + 4'd8;

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    casez (offset)
      7'h00:    read_value = {31'd0, run_enable};
      7'h01:    read_value = {24'd0, board_id};
      7'h02:    read_value = {24'd0, neighbor_absent};
      7'h03:    read_value = {16'd0, class_table};
      7'h04:    read_value = {16'd0, map_deadline};
      7'h05:    read_value = {16'd0, relay_deadline};
      7'h06:    read_value = {19'd0, busy_level, 3'd0, warning_level};
      7'h07:    read_value = {30'd0, bx_phase};
      7'h08:    read_value = {16'd0, frame_timeout};
      7'h09:    read_value = {16'd0, prim_timeout};
      7'h0A:    read_value = {31'd0, window_5x5};
      7'h10:    read_value = threshold[0];
      7'h11:    read_value = threshold[1];
      7'h12:    read_value = threshold[2];
      7'b001_1???,
      7'h20,
      7'h21:    read_value = {16'd0, weight[weight_index]};
      7'h40:    read_value = {19'd0, waiting, error, out_of_sync, busy,
                              warning, 3'd0, outstanding};
      7'h41:    read_value = {8'd0, last_number};
      7'h42:    read_value = {8'd0, frame_locked};
      7'h43:    read_value = {27'd0, neighbor_locked, flag_locked};
      default:  read_value = '0;
    endcase
  end

  // ==========================================================================
  // Request sequencing
  // ==========================================================================
  // A request is latched, executed in the next cycle and answered in the one
  // after, so a write answers with the value the register holds afterwards.
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ANSWER,
    COUNTER
  } state_t;

  state_t     state;
  logic [7:0] status;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      addr         <= '0;
      write        <= 1'b0;
      wdata        <= '0;
      status       <= STATUS_OK;
      reg_ack      <= 1'b0;
      reg_status   <= STATUS_OK;
      reg_rdata    <= '0;
      counter_read <= 1'b0;
      counter_index <= '0;
    end else begin
      reg_ack      <= 1'b0;
      counter_read <= 1'b0;

      case (state)
        IDLE: begin
          if (reg_req) begin
            addr  <= reg_addr;
            write <= reg_we;
            wdata <= reg_wdata;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          state  <= ANSWER;
          status <= STATUS_OK;
          case (kind)
            KIND_NONE:
              status <= STATUS_BAD_ADDRESS;
            KIND_CONFIG:
              if (write && run_enable) status <= STATUS_REFUSED;
            KIND_STATUS, KIND_ZERO:
              if (write) status <= STATUS_BAD_ADDRESS;
            KIND_COUNTER:
              if (write) begin
                status <= STATUS_BAD_ADDRESS;
              end else begin
                counter_read  <= 1'b1;
                counter_index <= index;
                state         <= COUNTER;
              end
            default: ;
          endcase
        end

        ANSWER: begin
          reg_ack    <= 1'b1;
          reg_status <= status;
          reg_rdata  <= (status == STATUS_BAD_ADDRESS) ? 32'd0 : read_value;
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
  logic config_write, run_write, pulse_write;

  assign config_write = state == EXECUTE && write && kind == KIND_CONFIG && !run_enable;
  assign run_write    = state == EXECUTE && write && kind == KIND_RUN;
  assign pulse_write  = state == EXECUTE && write && kind == KIND_PULSE;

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
      threshold       <= '0;
      weight          <= '0;
    end else begin
      if (run_write) run_enable <= wdata[0];

      if (config_write) begin
        casez (offset)
          7'h01:   board_id        <= wdata[7:0];
          7'h02:   neighbor_absent <= wdata[7:0];
          7'h03:   class_table     <= wdata[15:0];
          7'h04:   map_deadline    <= wdata[15:0];
          7'h05:   relay_deadline  <= wdata[15:0];
          7'h06: begin
            warning_level <= wdata[4:0];
            busy_level    <= wdata[12:8];
          end
          // phase 3 does not exist and would never sample a strobe
          7'h07:   bx_phase        <= (wdata[1:0] == 2'd3) ? 2'd2 : wdata[1:0];
          7'h08:   frame_timeout   <= wdata[15:0];
          7'h09:   prim_timeout    <= wdata[15:0];
          7'h0A:   window_5x5      <= wdata[0];
          7'h10:   threshold[0]    <= wdata;
          7'h11:   threshold[1]    <= wdata;
          7'h12:   threshold[2]    <= wdata;
          7'b001_1???,
          7'h20,
          7'h21:   weight[weight_index] <= wdata[15:0];
          default: ;
        endcase
      end
    end
  end

  // field order of core_config_t
  assign cfg = {run_enable, board_id, neighbor_absent, class_table, map_deadline,
                relay_deadline, warning_level, busy_level, bx_phase, frame_timeout,
                prim_timeout, window_5x5, threshold, weight};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_reset_request <= '0;
      counter_clear       <= 1'b0;
    end else begin
      group_reset_request <= pulse_write ? wdata[3:0] : 4'd0;
      counter_clear       <= pulse_write && wdata[4];
    end
  end

endmodule
