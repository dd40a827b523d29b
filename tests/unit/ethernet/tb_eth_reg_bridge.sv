// ============================================================================
// tb_eth_reg_bridge.sv : register bridge under resets and slow answers
// ============================================================================

`timescale 1ps / 1ps

module tb_eth_reg_bridge;

  import srp_pkg::*;

  // Requests go back to back from the system side while both domains are
  // reset at random times, the core clock stops now and then and the core
  // sometimes answers too late. Every answer taken must belong to its own
  // request: a read returns a value made from its address, a write echoes
  // its own data. No request may reach the core while its threshold table
  // is cleared after a core reset.

  localparam int REQUESTS = 4000;

  // The resets rise just after time zero, so every flop sees the edge.
  logic clk_sys = 1'b0, clk_core = 1'b0;
  logic rst_sys = 1'b0, rst_core = 1'b0;
  bit   core_clock_stopped = 1'b0;

  initial begin
    #1000;
    rst_sys  = 1'b1;
    rst_core = 1'b1;
  end

  always #4000 clk_sys = !clk_sys;

  initial begin
    forever begin
      #4167;
      if (!core_clock_stopped) clk_core = !clk_core;
    end
  end

  logic        request, write, done, timeout_pulse;
  logic [15:0] address;
  logic [31:0] wdata, rdata;
  logic [7:0]  status;
  logic        creg_req, creg_we, creg_ack;
  logic [15:0] creg_addr;
  logic [31:0] creg_wdata, creg_rdata;
  logic [7:0]  creg_status;
  logic        clearing = 1'b1;

  eth_reg_bridge dut (
    .clk_sys       (clk_sys),
    .rst_sys       (rst_sys),
    .request       (request),
    .write         (write),
    .address       (address),
    .wdata         (wdata),
    .done          (done),
    .status        (status),
    .rdata         (rdata),
    .timeout_pulse (timeout_pulse),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .creg_req      (creg_req),
    .creg_we       (creg_we),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_ack      (creg_ack),
    .creg_status   (creg_status),
    .creg_rdata    (creg_rdata),
    .clearing      (clearing)
  );

  int errors = 0;
  bit plant  = 1'b0;

  function automatic logic [31:0] read_value(input logic [15:0] at);
    return {16'hA5C3, at ^ 16'h0F0F};
  endfunction

  // ==========================================================================
  // Clearing sweep model
  // ==========================================================================
  // High with rst_core and for 771 core cycles after its release, as the
  // sweep of the register unit.
  int clear_count;

  always @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      clearing    <= 1'b1;
      clear_count <= 0;
    end else if (clearing) begin
      clear_count <= clear_count + 1;
      if (clear_count == 770) clearing <= 1'b0;
    end
  end

  // ==========================================================================
  // Core register file model
  // ==========================================================================
  // Latency 1 to 12 cycles, one answer in 8 takes 40 to 200 cycles and one
  // in 40 takes 1,300 cycles so the bridge gives up. Every request is answered exactly once, and a request
  // that arrives before the previous answer is a bridge error. A request
  // taken during the clearing is answered as core down, as the register
  // unit does.
  int          countdown;
  bit          pending, pending_down;
  logic        pending_we;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;

  always @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      creg_ack <= 1'b0;
      pending  <= 1'b0;
    end else begin
      creg_ack <= 1'b0;
      if (creg_req && pending) begin
        errors++;
        $display("[%0t] FAIL request issued before the previous answer", $time);
      end
      // A request raised before a short core reset can still reach the
      // core in the first cycles after the release, before the system side
      // has seen the reset, and the bridge throws its answer away.
      if (creg_req && clearing && clear_count > 16) begin
        errors++;
        $display("[%0t] FAIL request issued while the table is cleared", $time);
      end
      if (creg_req) begin
        pending       <= 1'b1;
        case ($urandom_range(39, 0))
          0:             countdown = 1300;
          1, 2, 3, 4, 5: countdown = $urandom_range(200, 40);
          default:       countdown = $urandom_range(12, 1);
        endcase
        pending_down  <= clearing;
        pending_we    <= creg_we;
        pending_addr  <= creg_addr;
        pending_wdata <= creg_wdata;
      end else if (pending) begin
        countdown--;
        if (countdown <= 0) begin
          pending     <= 1'b0;
          creg_ack    <= 1'b1;
          creg_status <= pending_down ? STATUS_CORE_DOWN : STATUS_OK;
          creg_rdata  <= pending_we ? pending_wdata : read_value(pending_addr);
        end
      end
    end
  end

  // ==========================================================================
  // Reset and clock disturbances
  // ==========================================================================
  // Core resets of 1 to 300 cycles, system resets of 1 to 40 cycles, core
  // clock stops of up to 2 us, half of them while an answer is pending.
  bit running = 1'b1;

  initial begin
    #200000;
    rst_core = 1'b0;
    while (running) begin
      #($urandom_range(60000000, 2000000));
      case ($urandom_range(2, 0))
        0: begin
          rst_core = 1'b1;
          #($urandom_range(300, 1) * 8333);
          rst_core = 1'b0;
        end
        1: begin
          @(posedge clk_sys);
          rst_sys <= 1'b1;
          repeat ($urandom_range(40, 1)) @(posedge clk_sys);
          rst_sys <= 1'b0;
        end
        default: begin
          if ($urandom_range(1, 0) == 1) wait (pending && countdown > 20);
          core_clock_stopped = 1'b1;
          #($urandom_range(2000000, 100000));
          core_clock_stopped = 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Requests and checks
  // ==========================================================================
  int answered = 0, good = 0, down = 0, late = 0;

  initial begin
    if ($test$plusargs("plant")) plant = 1'b1;
    request = 1'b0;
    write   = 1'b0;
    address = '0;
    wdata   = '0;
    #100000;
    rst_sys = 1'b0;
    #300000;

    for (int n = 0; n < REQUESTS; n++) begin
      logic [31:0] want;
      longint      limit;
      bit          seen;

      // driven and sampled on the falling edge, away from the flops
      @(negedge clk_sys);
      while (rst_sys) @(negedge clk_sys);
      request = 1'b1;
      write   = 1'($urandom_range(1, 0));
      address = 16'h1000 + 16'($urandom_range(4095, 0));
      wdata   = $urandom;
      @(negedge clk_sys);
      request = 1'b0;
      want = write ? wdata : read_value(address);

      // wait for the answer, or for a system reset that drops the request
      seen  = 1'b0;
      limit = $time + 20_000_000;
      while (!seen && $time < limit) begin
        if (rst_sys) break;
        if (done) seen = 1'b1;
        else @(negedge clk_sys);
      end
      if (rst_sys) continue;
      if (!seen) begin
        errors++;
        $display("[%0t] FAIL request %0d never answered", $time, n);
        continue;
      end
      answered++;
      case (status)
        STATUS_OK: begin
          good++;
          if (plant && good == 100) want = ~want;
          if (rdata !== want) begin
            errors++;
            $display("[%0t] FAIL request %0d to %04h took %08h, expected %08h", $time, n, address, rdata, want);
          end
        end
        // A core-down answer takes a few cycles and the clearing after a
        // core reset lasts 6.4 us, so the requester backs off for up to
        // 1.6 us to keep the mix of outcomes.
        STATUS_CORE_DOWN: begin
          down++;
          repeat ($urandom_range(200, 0)) @(negedge clk_sys);
        end
        STATUS_TIMEOUT:   late++;
        default: begin
          errors++;
          $display("[%0t] FAIL request %0d status %02h", $time, n, status);
        end
      endcase
      repeat ($urandom_range(3, 0)) @(negedge clk_sys);
    end

    running = 1'b0;
    $display("answered %0d: %0d good, %0d core down, %0d timeout", answered, good, down, late);
    if (good < REQUESTS / 2 || down == 0 || late == 0) begin
      errors++;
      $display("FAIL the run did not reach every outcome");
    end
    if (errors == 0) $display("PASS tb_eth_reg_bridge");
    else             $display("FAIL tb_eth_reg_bridge: %0d errors", errors);
    $finish;
  end

  // done only ever follows a request
  int outstanding = 0;

  always @(negedge clk_sys) begin
    if (rst_sys) begin
      outstanding = 0;
    end else begin
      if (request) outstanding++;
      if (done) begin
        outstanding--;
        if (outstanding < 0) begin
          errors++;
          $display("[%0t] FAIL answer without a request", $time);
          outstanding = 0;
        end
      end
    end
  end

endmodule
