// ============================================================================
// eth_rx_mac.sv : preamble, FCS check and frame commit
// ============================================================================

module eth_rx_mac (
  input  logic       rxc,
  input  logic       rst_rx,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_error,

  output logic       fifo_write,
  output logic [8:0] fifo_data,
  input  logic       fifo_full,
  output logic       fifo_commit,
  output logic       fifo_rollback,

  output logic [3:0] drop_count_gray
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_FRAME   = 64;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    DATA,
    FINISH,
    COMMIT
  } state_t;

  state_t      state;
  logic [31:0] crc, crc_next;
  logic [31:0] delay;
  logic [6:0]  length;
  logic [3:0]  filled;
  logic        damaged, overflow, candidate, keep, long_enough, crc_good;
  logic [3:0]  drop_count;

  eth_crc_byte u_crc (
    .crc_in  (crc),
    .data    (rx_data),
    .crc_out (crc_next)
  );

  // ==========================================================================
  // FIFO writes
  // ==========================================================================
  // Bytes pass through a four-byte delay, so the FCS never enters the FIFO.
  // A good frame ends with one marker entry (bit 8 set). Writes are
  // registered on their way to the FIFO, so the frame is committed two
  // cycles after the marker is decided, and only if the marker was taken.
  // Any other frame is rolled back. The FCS and length verdicts are
  // registered with each byte, so the end of a frame needs no wide compare.
  logic       frame_end, frame_good, write_next;
  logic [8:0] data_next;

  assign frame_end  = state == DATA && !rx_valid;
  assign frame_good = !damaged && !overflow && long_enough && crc_good;

  always_comb begin
    write_next = 1'b0;
    data_next  = {1'b0, delay[31:24]};
    if (state == DATA && rx_valid && filled[3] && !overflow) begin
      write_next = 1'b1;
    end else if (frame_end && frame_good) begin
      write_next = 1'b1;
      data_next  = 9'h100;
    end
  end

  always_ff @(posedge rxc or posedge rst_rx) begin
    if (rst_rx) begin
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else begin
      fifo_write <= write_next;
      fifo_data  <= data_next;
    end
  end

  assign fifo_commit   = state == COMMIT && keep;
  assign fifo_rollback = state == COMMIT && !keep;

  // ==========================================================================
  // Frame state
  // ==========================================================================
  // After a reset the receiver first waits for the end of any frame that is
  // already under way, so it never starts in the middle of one.
  always_ff @(posedge rxc or posedge rst_rx) begin
    if (rst_rx) begin
      state       <= WAIT_IDLE;
      crc         <= '1;
      delay       <= '0;
      length      <= '0;
      filled      <= '0;
      damaged     <= 1'b0;
      overflow    <= 1'b0;
      candidate   <= 1'b0;
      keep        <= 1'b0;
      long_enough <= 1'b0;
      crc_good    <= 1'b0;
      drop_count  <= '0;
    end else begin
      if (fifo_write && fifo_full) overflow <= 1'b1;

      case (state)
        WAIT_IDLE: begin
          if (!rx_valid) state <= IDLE;
        end

        IDLE, PREAMBLE: begin
          crc         <= '1;
          length      <= '0;
          filled      <= '0;
          damaged     <= 1'b0;
          overflow    <= 1'b0;
          long_enough <= 1'b0;
          if (!rx_valid)              state <= IDLE;
          else if (rx_data == 8'hD5)  state <= DATA;
          else if (rx_data == 8'h55)  state <= PREAMBLE;
          else                        state <= WAIT_IDLE;
        end

        DATA: begin
          if (rx_valid) begin
            crc         <= crc_next;
            crc_good    <= crc_next == CRC_RESIDUE;
            delay       <= {delay[23:0], rx_data};
            filled      <= {filled[2:0], 1'b1};
            long_enough <= long_enough || length == 7'(MIN_FRAME - 1);
            if (length != '1) length <= length + 7'd1;
            if (rx_error) damaged <= 1'b1;
          end else begin
            candidate <= frame_good;
            state     <= FINISH;
          end
        end

        // the marker write is in flight in this cycle
        FINISH: begin
          keep  <= candidate && !overflow && !fifo_full;
          state <= COMMIT;
        end

        COMMIT: begin
          if (!keep) drop_count <= drop_count + 4'd1;
          state <= IDLE;
        end

        default: state <= WAIT_IDLE;
      endcase
    end
  end

  always_ff @(posedge rxc or posedge rst_rx) begin
    if (rst_rx) drop_count_gray <= '0;
    else        drop_count_gray <= drop_count ^ (drop_count >> 1);
  end

endmodule
