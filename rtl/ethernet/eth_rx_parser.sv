// ============================================================================
// eth_rx_parser.sv : received-frame parser, ARP, PAUSE and UDP
// ============================================================================

module eth_rx_parser #(
  parameter bit CONTROL = 1'b0,
  parameter bit PAUSE   = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  // received-frame FIFO, first-word fall-through, marker entries have bit 8 set
  output logic        fifo_read,
  input  logic [8:0]  fifo_data,
  input  logic        fifo_empty,
  output logic        frame_pulse,

  // ARP requests for own_ip
  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_busy,

  // PAUSE frames
  output logic        pause_load,
  output logic [15:0] pause_quanta,

  // UDP datagrams to the control port
  output logic        control_start,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] peer_port,
  output logic [15:0] udp_length,
  input  logic        control_ready,
  output logic        payload_valid,
  output logic [7:0]  payload_byte,
  output logic        payload_end,
  input  logic        payload_take,
  input  logic        control_done
);

  localparam logic [47:0] BROADCAST_MAC = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] PAUSE_MAC     = 48'h0180_C200_0001;
  localparam logic [15:0] TYPE_IPV4     = 16'h0800;
  localparam logic [15:0] TYPE_ARP      = 16'h0806;
  localparam logic [15:0] TYPE_CONTROL  = 16'h8808;
  localparam logic [15:0] CONTROL_PORT  = 16'd50001;

  typedef enum logic [2:0] {
    HEADER,
    FIELDS,
    DECIDE,
    WAIT_ARP,
    WAIT_CONTROL,
    PAYLOAD,
    DRAIN,
    ABORT
  } state_t;

  state_t      state;
  logic [5:0]  index;
  logic [39:0] window;
  logic [47:0] window_next;
  logic        marker, pop;
  logic        head_valid;
  logic [8:0]  head_data;
  logic [8:0]  slot [3];
  logic [1:0]  held;
  logic        arriving, room;
  logic [8:0]  arrival;

  assign marker = head_data[8];

  // ==========================================================================
  // FIFO reads
  // ==========================================================================
  // Every entry read is first taken into a plain register, because the
  // block RAM output is too slow to pass through any logic. From there it
  // joins a three-entry queue of registers. A read is made while the queue
  // and the entry on its way hold two or less, which keeps one entry per
  // cycle flowing, and the read enable depends on registers only.
  // pop leaves out flush, which overrides every use of it below, to keep
  // the flush fanout off the queue paths
  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      case (state)
        HEADER, DRAIN: pop = 1'b1;
        PAYLOAD:       pop = payload_take && !marker;
        default:       pop = 1'b0;
      endcase
    end
  end

  assign fifo_read  = !flush && !fifo_empty && room;
  assign head_valid = held != 2'd0;
  assign head_data  = slot[0];

  logic [1:0] held_next, arrival_place;

  assign held_next     = held + 2'(arriving) - 2'(pop);
  assign arrival_place = held - 2'(pop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arrival  <= '0;
      arriving <= 1'b0;
      room     <= 1'b0;
      held     <= '0;
      slot[0]  <= '0;
      slot[1]  <= '0;
      slot[2]  <= '0;
    end else begin
      arrival  <= fifo_data;
      arriving <= fifo_read;
      if (flush) begin
        held <= '0;
        room <= 1'b0;
      end else begin
        held <= held_next;
        room <= 3'(held_next) + 3'(fifo_read) <= 3'd2;
        for (int k = 0; k < 3; k++) begin
          if (arriving && arrival_place == 2'(k)) slot[k] <= arrival;
          else if (pop && k < 2)                  slot[k] <= slot[k + 1];
        end
      end
    end
  end

  assign frame_pulse = pop && marker && !flush;

  assign payload_valid = state == PAYLOAD && !flush && head_valid && !marker;
  assign payload_byte  = head_data[7:0];
  assign payload_end   = state == ABORT || (state == PAYLOAD && (flush || (head_valid && marker)));

  // ==========================================================================
  // Header fields
  // ==========================================================================
  // Byte offsets count from the destination address. The words at 14 to 23
  // are kept raw because their meaning depends on the EtherType. The sender
  // fields hold the Ethernet source and IPv4 source, or for ARP the sender
  // hardware and protocol addresses. Header bytes are captured one cycle
  // after they are read, from a register, to keep the read enable off the
  // wide capture enables.
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic [5:0]  byte_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_valid <= 1'b0;
      byte_value <= '0;
      byte_index <= '0;
    end else begin
      byte_valid <= state == HEADER && pop && !marker && !flush;
      byte_value <= head_data[7:0];
      byte_index <= index;
    end
  end

  assign window_next = {window[39:0], byte_value};

  logic [47:0] dst_mac, sender_mac;
  logic [15:0] ether_type, word14, word16, word18, word20;
  logic [7:0]  ip_protocol;
  logic [31:0] sender_ip, ip_dst;
  logic        target_match;
  logic [15:0] src_port, dst_port, length_field;
  logic [15:0] ip_sum;
  logic        ip_carry;
  logic        to_own, to_broadcast, to_pause, is_arp, is_ipv4, is_control;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window       <= '0;
      dst_mac      <= '0;
      ether_type   <= '0;
      word14       <= '0;
      word16       <= '0;
      word18       <= '0;
      word20       <= '0;
      ip_protocol  <= '0;
      sender_mac   <= '0;
      sender_ip    <= '0;
      ip_dst       <= '0;
      src_port     <= '0;
      dst_port     <= '0;
      length_field <= '0;
      target_match <= 1'b0;
    end else if (byte_valid) begin
      window <= window_next[39:0];
      case (byte_index)
        6'd5:    dst_mac      <= window_next;
        6'd11:   sender_mac   <= window_next;
        6'd13:   ether_type   <= window_next[15:0];
        6'd15:   word14       <= window_next[15:0];
        6'd17:   word16       <= window_next[15:0];
        6'd19:   word18       <= window_next[15:0];
        6'd21:   word20       <= window_next[15:0];
        6'd23:   ip_protocol  <= window_next[7:0];
        6'd27:   if (is_arp)  sender_mac <= window_next;
        6'd29:   if (!is_arp) sender_ip  <= window_next[31:0];
        6'd31:   if (is_arp)  sender_ip  <= window_next[31:0];
        6'd33:   ip_dst       <= window_next[31:0];
        6'd35:   src_port     <= window_next[15:0];
        6'd37:   dst_port     <= window_next[15:0];
        6'd39:   length_field <= window_next[15:0];
        6'd41:   target_match <= window_next[31:0] == own_ip;
        default: ;
      endcase
    end
  end

  // IPv4 header sum over bytes 14 to 33, restarted by the first byte. Each
  // carry is added back with the next word, so one carry may be left over
  // at the end.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ip_sum   <= '0;
      ip_carry <= 1'b0;
    end else if (byte_valid && byte_index == 6'd0) begin
      ip_sum   <= '0;
      ip_carry <= 1'b0;
    end else if (byte_valid && byte_index[0] && byte_index >= 6'd15 && byte_index <= 6'd33) begin
      {ip_carry, ip_sum} <= 17'(ip_sum) + 17'(window_next[15:0]) + 17'(ip_carry);
    end
  end

  // ==========================================================================
  // Match flags
  // ==========================================================================
  // The IPv4 length that the UDP length implies is registered first. The
  // UDP length is byte 39, so it still settles in time.
  logic [15:0] ip_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ip_length <= '0;
    else     ip_length <= length_field + 16'd20;
  end

  // Compared one cycle after capture to keep the wide compares off the FIFO
  // read path. Every flag is settled when the decision is taken, two cycles
  // after byte 41 is read.
  logic        sum_good, ip_good, udp_good, arp_good, pause_good;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      to_own       <= 1'b0;
      to_broadcast <= 1'b0;
      to_pause     <= 1'b0;
      is_arp       <= 1'b0;
      is_ipv4      <= 1'b0;
      is_control   <= 1'b0;
      sum_good     <= 1'b0;
      ip_good      <= 1'b0;
      udp_good     <= 1'b0;
      arp_good     <= 1'b0;
      pause_good   <= 1'b0;
    end else begin
      to_own       <= dst_mac == own_mac;
      to_broadcast <= dst_mac == BROADCAST_MAC;
      to_pause     <= dst_mac == PAUSE_MAC;
      is_arp       <= ether_type == TYPE_ARP;
      is_ipv4      <= ether_type == TYPE_IPV4;
      is_control   <= ether_type == TYPE_CONTROL;
      sum_good     <= ip_carry ? ip_sum == 16'hFFFE : ip_sum == 16'hFFFF;
      ip_good      <= word14[15:8] == 8'h45 && word20[13:0] == '0
                      && ip_protocol == 8'd17 && ip_dst == own_ip;
      udp_good     <= dst_port == CONTROL_PORT && length_field >= 16'd8
                      && word16 == ip_length;
      arp_good     <= word14 == 16'h0001 && word16 == TYPE_IPV4 && word18 == 16'h0604
                      && word20 == 16'h0001;
      pause_good   <= word14 == 16'h0001;
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================
  logic arp_match, control_match, pause_match;

  assign arp_match = (to_own || to_broadcast) && is_arp && arp_good && target_match;

  assign control_match = CONTROL && to_own && is_ipv4 && sum_good && ip_good && udp_good;

  assign pause_match = PAUSE && (to_pause || to_own) && is_control && pause_good;

  assign arp_request  = (state == DECIDE && arp_match && !arp_busy)
                        || (state == WAIT_ARP && !arp_busy);
  assign arp_mac      = sender_mac;
  assign arp_ip       = sender_ip;

  assign pause_load   = byte_valid && byte_index == 6'd17 && pause_match;
  assign pause_quanta = window_next[15:0];

  assign control_start = state == WAIT_CONTROL && control_ready;
  assign peer_mac      = sender_mac;
  assign peer_ip       = sender_ip;
  assign peer_port     = src_port;
  assign udp_length    = length_field;

  // ==========================================================================
  // Frame state
  // ==========================================================================
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= HEADER;
      index <= '0;
    end else if (state == ABORT) begin
      if (control_done) state <= HEADER;
    end else if (flush) begin
      index <= '0;
      if (state == PAYLOAD && !control_done) state <= ABORT;
      else                                   state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (pop) begin
            if (marker) begin
              index <= '0;
            end else begin
              index <= index + 6'd1;
              if (index == 6'd41) state <= FIELDS;
            end
          end
        end

        FIELDS: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (arp_match && arp_busy) state <= WAIT_ARP;
          else if (arp_match)        state <= DRAIN;
          else if (control_match)    state <= WAIT_CONTROL;
          else                       state <= DRAIN;
        end

        WAIT_ARP: begin
          if (!arp_busy) state <= DRAIN;
        end

        WAIT_CONTROL: begin
          if (control_ready) state <= PAYLOAD;
        end

        PAYLOAD: begin
          if (control_done) state <= DRAIN;
        end

        DRAIN: begin
          if (pop && marker) begin
            index <= '0;
            state <= HEADER;
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

endmodule
