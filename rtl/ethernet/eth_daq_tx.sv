// ============================================================================
// eth_daq_tx.sv : DAQ packets from the buffer into UDP frames
// ============================================================================

module eth_daq_tx
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        enable,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [47:0] dest_mac,
  input  logic [31:0] dest_ip,
  input  logic [15:0] dest_port,

  // DAQ buffer, one whole packet readable while daq_packet_ready
  input  logic        daq_packet_ready,
  output logic        daq_read,
  input  logic [15:0] daq_data,
  input  logic        daq_last,

  // frame to the MAC
  output logic        frame_request,
  output logic [10:0] frame_length,
  input  logic        grant,
  input  logic        byte_strobe,
  input  logic [10:0] byte_index,
  output logic [7:0]  byte_data,
  input  logic        frame_done,

  output logic        sent_pulse,
  output logic        discard_pulse,
  output logic        abort
);

  localparam int HEADER_BYTES = 42;
  localparam int STREAM_START = HEADER_BYTES + 2 * PACKET_HEADER_WORDS;

  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    CHECK,
    DISCARD,
    PREPARE,
    SEND,
    DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  word_count;
  logic        phase, ended;
  logic [15:0] head [4];
  logic [15:0] fragment_bytes;
  logic        send_enable;
  logic [47:0] frame_src_mac, frame_dst_mac;
  logic [31:0] frame_src_ip, frame_dst_ip;
  logic [15:0] frame_dst_port;
  logic        stream_read;
  logic [7:0]  word_hold;
  logic        header_ready;
  logic [15:0] head_word;
  logic        mac_free;

  assign fragment_bytes = head[3];

  // ==========================================================================
  // Buffer reads
  // ==========================================================================
  // Head words are read one per cycle and taken from daq_data in the cycle
  // of their read. Fragment words are read at the line rate, every second
  // cycle. daq_read comes straight from a register there: a fragment word is
  // read in the cycle of the strobe for its high byte, decided at the strobe
  // before it. The ready flag is registered from the read pointer, so it is
  // already right in the cycle after the last read of a packet.
  // The index is compared with constants as functions of its low six bits,
  // which keeps these compares off carry chains.
  localparam logic [63:0] BELOW_HEADER = 64'((65'd1 << HEADER_BYTES) - 1);
  localparam logic [63:0] BELOW_STREAM = 64'((65'd1 << STREAM_START) - 1);
  localparam logic [63:0] BELOW_READ   = 64'((65'd1 << (STREAM_START - 1)) - 1);

  logic [10:0] final_index;
  logic        index_high, in_header, in_head_words, reading;

  assign index_high    = byte_index[10:6] != '0;
  assign in_header     = !index_high && BELOW_HEADER[byte_index[5:0]];
  assign in_head_words = !index_high && BELOW_STREAM[byte_index[5:0]];
  assign reading       = index_high || !BELOW_READ[byte_index[5:0]];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stream_read <= 1'b0;
      final_index <= '0;
    end else begin
      final_index <= frame_length - 11'd1;
      stream_read <= state == SEND && grant && byte_strobe && byte_index[0]
                     && reading && byte_index != final_index && !ended;
    end
  end

  assign daq_read = state == HEAD || ((state == DISCARD || state == DRAIN) && phase)
                    || stream_read;

  // ==========================================================================
  // Lost packet
  // ==========================================================================
  // Packets are committed whole, so the buffer can only run empty inside one
  // when a reset clears it. A frame cut that way is marked with TX_ER for
  // the rest of its bytes so the receiver drops it, and no drain waits for a
  // last word that will never come. Only a frame still being streamed is
  // marked, because the next packet's head is read while the MAC finishes
  // the frame before it.
  logic lost;

  assign lost = !daq_packet_ready && (state == HEAD || state == DISCARD || state == DRAIN ||
                                      (state == SEND && !ended));

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                abort <= 1'b0;
    else if (state != SEND) abort <= 1'b0;
    else if (lost)          abort <= 1'b1;
  end

  // ==========================================================================
  // Packet sequencing
  // ==========================================================================
  // Once the last word of a frame is read, the next packet is taken in and
  // its header prepared while the MAC sends the last bytes, the FCS and the
  // gap, so that back-to-back packets leave with the minimum gap. The next
  // request is raised in the cycle the MAC finishes, which it samples in
  // its first idle cycle.
  assign mac_free = !grant || frame_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      word_count     <= '0;
      phase          <= 1'b0;
      ended          <= 1'b0;
      for (int i = 0; i < 4; i++) head[i] <= '0;
      send_enable    <= 1'b0;
      frame_src_mac  <= '0;
      frame_dst_mac  <= '0;
      frame_src_ip   <= '0;
      frame_dst_ip   <= '0;
      frame_dst_port <= '0;
      frame_request  <= 1'b0;
      frame_length   <= '0;
      word_hold      <= '0;
    end else begin
      phase <= !phase;

      case (state)
        IDLE: begin
          phase <= 1'b1;
          if (daq_packet_ready) begin
            word_count     <= '0;
            ended          <= 1'b0;
            send_enable    <= enable;
            frame_src_mac  <= own_mac;
            frame_dst_mac  <= dest_mac;
            frame_src_ip   <= own_ip;
            frame_dst_ip   <= dest_ip;
            frame_dst_port <= dest_port;
            state          <= HEAD;
          end
        end

        HEAD: begin
          if (lost) begin
            state <= IDLE;
          end else begin
            head[word_count] <= daq_data;
            word_count       <= word_count + 2'd1;
            if (daq_last)                state <= IDLE;
            else if (word_count == 2'd3) state <= CHECK;
          end
        end

        CHECK: begin
          frame_length <= 11'(STREAM_START) + fragment_bytes[10:0];
          if (!send_enable || fragment_bytes > 16'(PACKET_PAYLOAD_BYTES) || fragment_bytes[0]) begin
            phase <= 1'b1;
            state <= DISCARD;
          end else begin
            state <= PREPARE;
          end
        end

        DISCARD, DRAIN: begin
          if (lost || (phase && daq_last)) state <= IDLE;
        end

        PREPARE: begin
          if (header_ready && mac_free) begin
            frame_request <= 1'b1;
            state         <= SEND;
          end
        end

        SEND: begin
          if (grant) frame_request <= 1'b0;
          if (stream_read) begin
            word_hold <= daq_data[7:0];
            if (daq_last) begin
              ended <= 1'b1;
              state <= IDLE;
            end
          end else if (grant && byte_strobe && !byte_index[0] && byte_index >= 11'(STREAM_START)) begin
            word_hold <= '0;
          end
          if (grant && frame_done && !ended) begin
            phase <= 1'b1;
            if (abort || lost) state <= IDLE;
            else               state <= DRAIN;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign sent_pulse    = grant && frame_done;
  assign discard_pulse = (state == DISCARD && phase && daq_last)
                         || (state == HEAD && !lost && daq_last);

  // ==========================================================================
  // Frame header
  // ==========================================================================
  logic [7:0] header_byte;

  // A package constant goes through a local one, because Icarus takes a
  // package constant on a port connection as one bit wide.
  localparam logic [15:0] SOURCE_PORT = UDP_PORT_DAQ;

  // registered, so no adder sits in front of the header byte select
  logic [15:0] udp_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) udp_length <= '0;
    else     udp_length <= 16'd16 + fragment_bytes;
  end

  eth_udp_header u_header (
    .clk         (clk),
    .rst         (rst),
    .dst_mac     (frame_dst_mac),
    .src_mac     (frame_src_mac),
    .src_ip      (frame_src_ip),
    .dst_ip      (frame_dst_ip),
    .src_port    (SOURCE_PORT),
    .dst_port    (frame_dst_port),
    .udp_length  (udp_length),
    .start       (state == CHECK),
    .ready       (header_ready),
    .index       (byte_index[5:0]),
    .header_byte (header_byte)
  );

  // ==========================================================================
  // Frame bytes
  // ==========================================================================
  // Bytes 42 to 49 are the packet header words already read, then the
  // fragment words follow straight from the buffer, high byte first.
  logic [1:0] region;
  logic [7:0] near_byte;

  // byte 42 starts head word 0
  always_comb begin
    case (byte_index[2:1])
      2'd1:    head_word = head[0];
      2'd2:    head_word = head[1];
      2'd3:    head_word = head[2];
      default: head_word = head[3];
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      region    <= '0;
      near_byte <= '0;
      byte_data <= '0;
    end else begin
      if (in_header) begin
        region <= 2'd0;
      end else if (in_head_words) begin
        region    <= 2'd1;
        near_byte <= byte_index[0] ? head_word[7:0] : head_word[15:8];
      end else begin
        region    <= 2'd1;
        near_byte <= byte_index[0] ? word_hold : (stream_read ? daq_data[15:8] : 8'h00);
      end

      byte_data <= region == 2'd0 ? header_byte : near_byte;
    end
  end

endmodule
