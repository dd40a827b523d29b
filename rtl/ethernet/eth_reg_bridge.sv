// ============================================================================
// eth_reg_bridge.sv : register requests from clk_sys to clk_core
// ============================================================================

module eth_reg_bridge
  import srp_pkg::*;
#(
  parameter int TIMEOUT = 1024
) (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [7:0]  status,
  output logic [31:0] rdata,
  output logic        timeout_pulse,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        creg_req,
  output logic        creg_we,
  output logic [15:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_ack,
  input  logic [7:0]  creg_status,
  input  logic [31:0] creg_rdata,
  input  logic        clearing
);

  // Four-phase handshake: request_level rises, the core side executes and
  // raises answer_level, the system side takes the answer and drops
  // request_level, the core side then drops answer_level. The request word
  // and the answer word are held still while their level is up and are read
  // only behind the synchronized level (multicycle crossing).
  //
  // Stale answers are kept out in three ways. A new request is raised only
  // while answer_level is seen low. After an abandoned request, and for as
  // long as the core is down, request_level stays low for QUIET cycles, more
  // than the clock watchdog needs, so the core side always sees the low
  // level. The core side waits for the answer to every request it has
  // issued, even a withdrawn one, and throws a withdrawn answer away, so a
  // late acknowledge can never be matched to the next request. A core
  // register file that never answers therefore leaves every further request
  // to time out until the core is reset.

  localparam int QUIET = 64;

  // ==========================================================================
  // Core state seen from the system domain
  // ==========================================================================
  // The core counts as down until its threshold table has been cleared
  // after a core reset. The clearing level rises with rst_core, so the two
  // synchronized levels overlap and leave no gap between them.
  logic core_reset_seen, clearing_seen, core_running, core_down;

  cdc_sync u_core_reset_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (rst_core),
    .q   (core_reset_seen)
  );

  cdc_sync u_clearing_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (clearing),
    .q   (clearing_seen)
  );

  eth_clock_monitor u_core_monitor (
    .clk_watch (clk_core),
    .rst_watch (rst_core),
    .clk_sys   (clk_sys),
    .rst_sys   (rst_sys),
    .running   (core_running)
  );

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) core_down <= 1'b1;
    else         core_down <= core_reset_seen || clearing_seen || !core_running;
  end

  // ==========================================================================
  // System side
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT
  } sys_state_t;

  sys_state_t  sys_state;
  logic        request_level, answer_seen, abandon, timer_end;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;
  logic [$clog2(TIMEOUT)-1:0] timer;
  logic [$clog2(QUIET):0]     quiet;
  logic [7:0]  answer_status;
  logic [31:0] answer_rdata;
  logic        answer_level;

  cdc_sync u_answer_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (answer_level),
    .q   (answer_seen)
  );

  // timer_end marks the last of the TIMEOUT cycles
  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys)                timer_end <= 1'b0;
    else if (sys_state == IDLE) timer_end <= 1'b0;
    else                        timer_end <= timer == $bits(timer)'(TIMEOUT - 2);
  end

  assign abandon = (sys_state == ARM || sys_state == WAIT)
                   && (core_down || (timer_end && !(sys_state == WAIT && answer_seen)));

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys)                                quiet <= '0;
    else if (abandon || core_down)              quiet <= '0;
    else if (quiet != $bits(quiet)'(QUIET))     quiet <= quiet + 1'b1;
  end

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      sys_state     <= IDLE;
      request_level <= 1'b0;
      hold_write    <= 1'b0;
      hold_address  <= '0;
      hold_wdata    <= '0;
      timer         <= '0;
      done          <= 1'b0;
      status        <= '0;
      rdata         <= '0;
      timeout_pulse <= 1'b0;
    end else begin
      done          <= 1'b0;
      timeout_pulse <= 1'b0;
      timer         <= timer + 1'b1;

      case (sys_state)
        IDLE: begin
          timer <= '0;
          if (request) begin
            hold_write   <= write;
            hold_address <= address;
            hold_wdata   <= wdata;
            if (core_down) begin
              done   <= 1'b1;
              status <= STATUS_CORE_DOWN;
              rdata  <= '0;
            end else begin
              sys_state <= ARM;
            end
          end
        end

        ARM: begin
          if (!abandon && !answer_seen && quiet == $bits(quiet)'(QUIET)) begin
            request_level <= 1'b1;
            sys_state     <= WAIT;
          end
        end

        // The answer word is copied in every waiting cycle. It is still
        // when answer_seen rises, so the copy that goes with done is good.
        WAIT: begin
          status <= answer_status;
          rdata  <= answer_rdata;
          if (!abandon && answer_seen) begin
            request_level <= 1'b0;
            done          <= 1'b1;
            sys_state     <= IDLE;
          end
        end

        default: sys_state <= IDLE;
      endcase

      // core down or no answer in time
      if (abandon) begin
        request_level <= 1'b0;
        done          <= 1'b1;
        status        <= core_down ? STATUS_CORE_DOWN : STATUS_TIMEOUT;
        rdata         <= '0;
        timeout_pulse <= !core_down;
        sys_state     <= IDLE;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================
  typedef enum logic [1:0] {
    READY,
    BUSY,
    ANSWER,
    HELD
  } core_state_t;

  core_state_t core_state;
  logic        request_seen, withdrawn;

  // The answer word has no reset. A core reset drops answer_level at once,
  // but the system side can still see the old level for two cycles and
  // then reads this word, which must still hold the answer to its request.
  always_ff @(posedge clk_core) begin
    if (core_state == BUSY && creg_ack && request_seen && !withdrawn) begin
      answer_status <= creg_status;
      answer_rdata  <= creg_rdata;
    end
  end

  cdc_sync u_request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (request_level),
    .q   (request_seen)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      core_state    <= READY;
      creg_req      <= 1'b0;
      creg_we       <= 1'b0;
      creg_addr     <= '0;
      creg_wdata    <= '0;
      answer_level  <= 1'b0;
      withdrawn     <= 1'b0;
    end else begin
      creg_req <= 1'b0;

      case (core_state)
        READY: begin
          withdrawn <= 1'b0;
          if (request_seen) begin
            creg_req   <= 1'b1;
            creg_we    <= hold_write;
            creg_addr  <= hold_address;
            creg_wdata <= hold_wdata;
            core_state <= BUSY;
          end
        end

        BUSY: begin
          if (!request_seen) withdrawn <= 1'b1;
          if (creg_ack) begin
            if (request_seen && !withdrawn) core_state <= ANSWER;
            else                            core_state <= READY;
          end
        end

        ANSWER: begin
          answer_level <= 1'b1;
          core_state   <= HELD;
        end

        HELD: begin
          if (!request_seen) begin
            answer_level <= 1'b0;
            core_state   <= READY;
          end
        end

        default: core_state <= READY;
      endcase
    end
  end

endmodule
