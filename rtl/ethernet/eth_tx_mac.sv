// ============================================================================
// eth_tx_mac.sv : transmit MAC for two frame sources
// ============================================================================

module eth_tx_mac (
  input  logic             clk,
  input  logic             rst,

  // frame sources, source 0 first
  input  logic [1:0]       frame_request,
  input  logic [1:0][10:0] frame_length,
  output logic [1:0]       grant,
  output logic             frame_done,
  output logic             byte_strobe,
  output logic [10:0]      byte_index,
  input  logic [1:0][7:0]  byte_data,

  // PAUSE
  input  logic             pause_load,
  input  logic [15:0]      pause_quanta,
  output logic             paused,

  output logic [7:0]       tx_data,
  output logic             tx_enable
);

  localparam int MIN_DATA = 60;   // 64-byte frame without its FCS
  localparam int IFG      = 12;

  // ==========================================================================
  // PAUSE timer
  // ==========================================================================
  // One quantum is 512 bit times, 64 cycles at one byte per cycle. A new
  // PAUSE frame replaces the time left. A frame under way is finished.
  logic [15:0] pause_left;
  logic [5:0]  pause_tick;

  // paused is registered beside the count and equals pause_left != 0.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pause_left <= '0;
      pause_tick <= '0;
      paused     <= 1'b0;
    end else if (pause_load) begin
      pause_left <= pause_quanta;
      pause_tick <= '0;
      paused     <= pause_quanta != '0;
    end else if (paused) begin
      pause_tick <= pause_tick + 6'd1;
      if (pause_tick == '1) begin
        pause_left <= pause_left - 16'd1;
        paused     <= pause_left != 16'd1;
      end
    end
  end

  // ==========================================================================
  // Frame sequencing
  // ==========================================================================
  // A frame runs through four phases, each timed by a down-counter. The
  // source sees byte_strobe with byte_index two cycles before the byte is
  // needed and must present it on its byte_data exactly two cycles later,
  // so strobes start in the last two preamble cycles.
  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } phase_t;

  phase_t      phase;
  logic        selected;
  logic [10:0] length, last_index, data_left;
  logic [3:0]  phase_left;

  assign frame_done = phase == GAP && phase_left == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase       <= IDLE;
      selected    <= 1'b0;
      grant       <= '0;
      length      <= '0;
      last_index  <= '0;
      data_left   <= '0;
      phase_left  <= '0;
      byte_strobe <= 1'b0;
      byte_index  <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (frame_request != '0 && !paused) begin
            selected   <= !frame_request[0];
            grant      <= frame_request[0] ? 2'b01 : 2'b10;
            length     <= frame_length[frame_request[0] ? 0 : 1];
            phase      <= PREAMBLE;
            phase_left <= 4'd7;
          end
        end

        PREAMBLE: begin
          phase_left <= phase_left - 4'd1;
          if (phase_left == 4'd7) begin
            last_index <= length - 11'd1;
            data_left  <= length < 11'(MIN_DATA) ? 11'(MIN_DATA - 1) : length - 11'd1;
          end
          if (phase_left == 4'd2 && length != '0) begin
            byte_strobe <= 1'b1;
            byte_index  <= '0;
          end
          if (phase_left == '0) phase <= DATA;
        end

        DATA: begin
          data_left <= data_left - 11'd1;
          if (data_left == '0) begin
            phase      <= FCS;
            phase_left <= 4'd3;
          end
        end

        // the idle cycle that samples the next request is the last gap byte
        FCS: begin
          phase_left <= phase_left - 4'd1;
          if (phase_left == '0) begin
            phase      <= GAP;
            phase_left <= 4'(IFG - 2);
          end
        end

        GAP: begin
          phase_left <= phase_left - 4'd1;
          if (phase_left == '0) begin
            phase <= IDLE;
            grant <= '0;
          end
        end

        default: phase <= IDLE;
      endcase

      if (byte_strobe) begin
        byte_index <= byte_index + 11'd1;
        if (byte_index == last_index) byte_strobe <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Byte selection
  // ==========================================================================
  // The data phase takes source bytes while the strobes issued two cycles
  // earlier were still inside the frame, then pads with zeros.
  logic [7:0] stage_byte;
  logic       stage_enable, stage_first, stage_crc, stage_fcs;
  logic [1:0] stage_fcs_byte;
  logic [1:0] strobe_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_byte     <= '0;
      stage_enable   <= 1'b0;
      stage_first    <= 1'b0;
      stage_crc      <= 1'b0;
      stage_fcs      <= 1'b0;
      stage_fcs_byte <= '0;
      strobe_delay   <= '0;
    end else begin
      strobe_delay   <= {strobe_delay[0], byte_strobe};
      stage_byte     <= '0;
      stage_enable   <= 1'b0;
      stage_first    <= 1'b0;
      stage_crc      <= 1'b0;
      stage_fcs      <= 1'b0;
      stage_fcs_byte <= 2'd3 - 2'(phase_left);
      case (phase)
        PREAMBLE: begin
          stage_byte   <= phase_left == '0 ? 8'hD5 : 8'h55;
          stage_enable <= 1'b1;
          stage_first  <= 1'b1;
        end
        DATA: begin
          stage_byte   <= strobe_delay[1] ? byte_data[selected] : 8'h00;
          stage_enable <= 1'b1;
          stage_crc    <= 1'b1;
        end
        FCS: begin
          stage_enable <= 1'b1;
          stage_fcs    <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // FCS and output register
  // ==========================================================================
  logic [31:0] crc, crc_next;

  eth_crc_byte u_crc (
    .crc_in  (crc),
    .data    (stage_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc       <= '1;
      tx_data   <= '0;
      tx_enable <= 1'b0;
    end else begin
      if (stage_first)    crc <= '1;
      else if (stage_crc) crc <= crc_next;

      tx_enable <= stage_enable;
      if (stage_fcs) tx_data <= ~crc[8*stage_fcs_byte +: 8];
      else           tx_data <= stage_byte;
    end
  end

endmodule
