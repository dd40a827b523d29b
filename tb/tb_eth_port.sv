// ============================================================================
// tb_eth_port.sv : host side of one Ethernet port
// ============================================================================

module tb_eth_port
  import tb_pkg::*;
#(
  parameter int PORT = 0                  // 0 DAQ, 1 control
) (
  input  int          rx_mppm,
  input  logic        stop,
  input  logic        tolerate,
  output logic        rgmii_rxc,
  output logic [3:0]  rgmii_rxd,
  output logic        rgmii_rx_ctl,
  input  logic        rgmii_txc,
  input  logic [3:0]  rgmii_txd,
  input  logic        rgmii_tx_ctl,
  // expected addresses of the board, and of the DAQ destination
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [47:0] dest_mac,
  input  logic [31:0] dest_ip,
  input  logic [15:0] dest_port,
  input  int          dump_fd,
  output int          fragments,
  output longint      last_activity_ps
);

  function automatic string name();
    if (PORT == 0) return "daq";
    return "control";
  endfunction

  tb_rgmii_phy u_phy (
    .rx_mppm      (rx_mppm),
    .stop         (stop),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl)
  );

  int errors = 0;

  task automatic port_error(input string what);
    errors++;
    if (!tolerate) $display("%0t ERROR %s port: %s", $time, name(), what);
    else           $display("%0t NOTE %s port: %s (not counted)", $time, name(), what);
  endtask

  // ==========================================================================
  // Frame buffer and field access
  // ==========================================================================
  logic [7:0] frame [$];
  int         length;

  function automatic logic [7:0] get8(input int i);
    return frame[i];
  endfunction

  function automatic logic [15:0] get16(input int i);
    return {frame[i], frame[i+1]};
  endfunction

  function automatic logic [31:0] get32(input int i);
    return {frame[i], frame[i+1], frame[i+2], frame[i+3]};
  endfunction

  function automatic logic [47:0] get48(input int i);
    return {get16(i), get32(i + 2)};
  endfunction

  function automatic logic [15:0] ones_sum(input int first, input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum += {16'b0, frame[first + i], (i + 1 < count) ? frame[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    return sum[15:0];
  endfunction

  // ==========================================================================
  // Frames to the board
  // ==========================================================================
  task automatic put16(input logic [15:0] value);
    u_phy.frame_byte(value[15:8]);
    u_phy.frame_byte(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  int          arp_replies = 0;
  localparam longint PAUSE_MARGIN_PS = 2_000_000;
  longint pause_from  = 0;
  longint pause_until = 0;

  task automatic send_arp_request();
    u_phy.frame_begin();
    put48(48'hFFFF_FFFF_FFFF);
    put48(HOST_MAC);
    put16(16'h0806);
    put16(16'h0001);
    put16(16'h0800);
    put16(16'h0604);
    put16(16'h0001);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(48'h0);
    put32(board_ip);
    u_phy.frame_end();
  endtask

  task automatic send_pause(input logic [15:0] quanta);
    int prior;
    longint sent;
    u_phy.frame_begin();
    put48(PAUSE_MAC);
    put48(HOST_MAC);
    put16(16'h8808);
    put16(16'h0001);
    put16(quanta);
    prior = u_phy.frames_sent;
    u_phy.frame_end();
    wait (u_phy.frames_sent > prior);
    sent = $time;
    pause_from  = sent + PAUSE_MARGIN_PS;
    pause_until = sent + longint'(quanta) * 512 * 1000;
    $display("%0t NOTE %s port: PAUSE of %0d quanta sent", $time, name(), quanta);
  endtask

  // ==========================================================================
  // PAUSE honoured
  // ==========================================================================
  // A frame already started may finish. A frame that starts later than the
  // margin after the PAUSE frame, while the timer runs, is an error.

  task automatic check_pause(input longint start);
    if (PORT == 0 && start >= pause_from && start < pause_until)
      port_error($sformatf("frame started %0d ns after a PAUSE that holds until %0d ns later",
                           (start - pause_from + PAUSE_MARGIN_PS) / 1000, (pause_until - start) / 1000));
  endtask

  // ==========================================================================
  // Control requests
  // ==========================================================================
  logic [7:0]  command_op      [64];
  logic [15:0] command_address [64];
  logic [31:0] command_data    [64];
  int          command_count;
  logic [7:0]  reply_op        [64];
  logic [7:0]  reply_status    [64];
  logic [15:0] reply_address   [64];
  logic [31:0] reply_data      [64];
  int          reply_count;
  logic [15:0] request_sequence = 16'h5A00;
  localparam logic [15:0] UDP_CONTROL_PORT = 16'd50001;
  localparam logic [15:0] UDP_DAQ_PORT     = 16'd50000;
  logic [15:0] reply_sequence;
  int          replies = 0;

  task automatic send_request();
    int udp_length;
    logic [15:0] checksum;
    udp_length = 8 + 4 + 8 * command_count;
    u_phy.frame_begin();
    put48(board_mac);
    put48(HOST_MAC);
    put16(16'h0800);

    // IPv4 header, checksum from the fixed fields
    checksum = ~ip_header_sum(16'(20 + udp_length), HOST_IP, board_ip);
    put16(16'h4500);
    put16(16'(20 + udp_length));
    put16(request_sequence);
    put16(16'h4000);
    put16(16'h4011);
    put16(checksum);
    put32(HOST_IP);
    put32(board_ip);

    // UDP, no checksum
    put16(HOST_CTRL_PORT);
    put16(UDP_CONTROL_PORT);
    put16(16'(udp_length));
    put16(16'h0000);

    put16(16'h5352);
    put16(request_sequence);
    for (int i = 0; i < command_count; i++) begin
      u_phy.frame_byte(command_op[i]);
      u_phy.frame_byte(8'h00);
      put16(command_address[i]);
      put32(command_data[i]);
    end
    u_phy.frame_end();
  endtask

  function automatic logic [15:0] ip_header_sum(input logic [15:0] total, input logic [31:0] source,
                                                input logic [31:0] destination);
    logic [31:0] sum;
    sum = 32'h4500 + {16'b0, total} + {16'b0, request_sequence} + 32'h4000 + 32'h4011 +
          {16'b0, source[31:16]} + {16'b0, source[15:0]} +
          {16'b0, destination[31:16]} + {16'b0, destination[15:0]};
    while (sum[31:16] != 0) sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    return sum[15:0];
  endfunction

  // one request, answered or timed out; a repeat keeps the sequence word
  task automatic transact(input longint timeout_ps, input logic repeat_last, output logic answered);
    int prior;
    longint deadline;
    if (!repeat_last) request_sequence++;
    prior = replies;
    send_request();
    deadline = $time + timeout_ps;
    answered = 1'b0;
    while ($time < deadline) begin
      #(50_000);
      if (replies > prior && reply_sequence == request_sequence) begin
        answered = 1'b1;
        break;
      end
    end
  endtask

  // ==========================================================================
  // Frames from the board
  // ==========================================================================
  // Transmit data is sampled on both edges of the board's transmit clock: low
  // nibble and TX_EN on the rising edge, high nibble and TX_EN ^ TX_ER on the
  // falling edge. A frame with TX_ER on any byte is dropped whole, as a PHY
  // would, whatever its FCS. It counts as an error outside a reset window.
  logic [7:0] capture [$];
  logic [3:0] low_nibble;
  logic       tx_enable;
  logic       in_frame = 1'b0;
  int         idle_cycles = 100;
  longint     frame_start;
  int         good_frames = 0;
  int         dropped_frames = 0;
  int         error_byte = -1;

  initial begin
    fragments = 0;
    last_activity_ps = 0;
  end

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    tx_enable  = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_enable) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        capture.delete();
        frame_start = $time;
        error_byte = -1;
        check_pause(frame_start);
        if (idle_cycles < 12) port_error($sformatf("interframe gap of %0d bytes", idle_cycles));
      end
      if ((rgmii_tx_ctl ^ tx_enable) && error_byte < 0) error_byte = capture.size();
      capture.push_back({rgmii_txd, low_nibble});
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_cycles = 0;
        take_frame();
      end
      if (idle_cycles < 100) idle_cycles++;
    end
  end

  // Every dropped frame of the DAQ port is listed in the dump in its place
  // among the packets, so the judge sees where a reset cut the stream.
  task automatic drop_frame(input string kind, input string what);
    dropped_frames++;
    if (PORT == 0) $fdisplay(dump_fd, "daq_dropped %s # %s, %0d ps", kind, what, $time);
    port_error(what);
  endtask

  task automatic take_frame();
    logic [31:0] crc;
    logic [31:0] fcs;
    int n;
    n = capture.size();
    if (error_byte >= 0) begin
      drop_frame("txer", $sformatf("frame of %0d bytes with TX_ER from byte %0d dropped", n, error_byte));
      return;
    end
    if (n < 8 + 64) begin
      drop_frame("damaged", $sformatf("short frame of %0d bytes with preamble", n));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (capture[i] != 8'h55) begin
        drop_frame("damaged", $sformatf("preamble byte %0d is %h", i, capture[i]));
        return;
      end
    if (capture[7] != 8'hD5) begin
      drop_frame("damaged", $sformatf("SFD is %h", capture[7]));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < n - 4; i++) crc = crc32_byte(crc, capture[i]);
    crc = ~crc;
    fcs = {capture[n-1], capture[n-2], capture[n-3], capture[n-4]};
    if (crc != fcs) begin
      drop_frame("damaged", $sformatf("FCS error in a frame of %0d bytes", n));
      return;
    end
    good_frames++;
    frame.delete();
    for (int i = 8; i < n - 4; i++) frame.push_back(capture[i]);
    length = frame.size();
    last_activity_ps = $time;
    parse_frame();
  endtask

  task automatic parse_frame();
    logic [15:0] ethertype;
    if (length < 14) return;
    ethertype = get16(12);
    if (ethertype == 16'h0806) parse_arp();
    else if (ethertype == 16'h0800) parse_ipv4();
    else port_error($sformatf("unexpected ethertype %h", ethertype));
  endtask

  task automatic parse_arp();
    if (get48(0) != HOST_MAC) begin
      port_error($sformatf("ARP frame to %h", get48(0)));
      return;
    end
    if (get16(14) != 16'h0001 || get16(16) != 16'h0800 || get16(18) != 16'h0604 ||
        get16(20) != 16'h0002) begin
      port_error("ARP frame is not a reply for IPv4 on Ethernet");
      return;
    end
    if (get48(6) != board_mac || get48(22) != board_mac || get32(28) != board_ip ||
        get48(32) != HOST_MAC || get32(38) != HOST_IP) begin
      port_error($sformatf("ARP reply %h %h to %h %h", get48(22), get32(28), get48(32), get32(38)));
      return;
    end
    arp_replies++;
    $display("%0t NOTE %s port: ARP reply from %h", $time, name(), get48(22));
  endtask

  task automatic parse_ipv4();
    int header;
    int total;
    int udp;
    int udp_length;
    logic [31:0] pseudo;
    logic [7:0]  version;
    version = get8(14);
    if (version[7:4] != 4'd4 || version[3:0] < 4'd5) begin
      port_error($sformatf("IP version and length byte %h", version));
      return;
    end
    header = 4 * int'(version[3:0]);
    total  = int'(get16(16));
    if (total < header + 8 || 14 + total > length) begin
      port_error($sformatf("IP total length %0d in a frame of %0d bytes", total, length));
      return;
    end
    if (ones_sum(14, header, 0) != 16'hFFFF) begin
      port_error("IP header checksum");
      return;
    end
    if (get8(23) != 8'd17) begin
      port_error($sformatf("IP protocol %0d", get8(23)));
      return;
    end
    if ((get16(20) & 16'h3FFF) != 16'h0000) begin
      port_error("fragmented IP datagram");
      return;
    end
    udp = 14 + header;
    udp_length = int'(get16(udp + 4));
    if (udp_length != total - header) begin
      port_error($sformatf("UDP length %0d in an IP payload of %0d", udp_length, total - header));
      return;
    end
    if (get16(udp + 6) != 16'h0000) begin
      pseudo = {16'b0, get16(26)} + {16'b0, get16(28)} + {16'b0, get16(30)} + {16'b0, get16(32)} +
               32'd17 + 32'(udp_length);
      if (PORT == 0) port_error("DAQ datagram with a UDP checksum");
      else if (ones_sum(udp, udp_length, pseudo) != 16'hFFFF) begin
        port_error("UDP checksum");
        return;
      end
    end
    if (PORT == 0) take_daq(udp, udp_length);
    else take_reply(udp, udp_length);
  endtask

  task automatic take_reply(input int udp, input int udp_length);
    int n;
    if (get48(0) != HOST_MAC || get48(6) != board_mac || get32(26) != board_ip ||
        get32(30) != HOST_IP) begin
      port_error($sformatf("reply addressed %h %h from %h %h", get48(0), get32(30), get48(6), get32(26)));
      return;
    end
    if (get16(udp) != UDP_CONTROL_PORT || get16(udp + 2) != HOST_CTRL_PORT) begin
      port_error($sformatf("reply from UDP port %0d to %0d", get16(udp), get16(udp + 2)));
      return;
    end
    n = (udp_length - 12) / 8;
    if (udp_length < 12 || (udp_length - 12) % 8 != 0 || get16(udp + 8) != 16'h5352) begin
      port_error($sformatf("reply of %0d bytes with magic %h", udp_length - 8, get16(udp + 8)));
      return;
    end
    if (get16(udp + 10) != request_sequence) begin
      port_error($sformatf("reply with sequence %h, request %h", get16(udp + 10), request_sequence));
      return;
    end
    if (n != command_count) begin
      port_error($sformatf("reply with %0d entries for %0d commands", n, command_count));
      return;
    end
    for (int i = 0; i < n; i++) begin
      reply_op[i]      = get8(udp + 12 + 8 * i);
      reply_status[i]  = get8(udp + 13 + 8 * i);
      reply_address[i] = get16(udp + 14 + 8 * i);
      reply_data[i]    = get32(udp + 16 + 8 * i);
      if (reply_op[i] != command_op[i] || reply_address[i] != command_address[i])
        port_error($sformatf("reply entry %0d is %h at %h for command %h at %h", i, reply_op[i],
                             reply_address[i], command_op[i], command_address[i]));
    end
    reply_count = n;
    reply_sequence = get16(udp + 10);
    replies++;
  endtask

  // ==========================================================================
  // DAQ packets and fragment reassembly
  // ==========================================================================
  logic [15:0] fragment_words [$];
  logic        fragment_open = 1'b0;
  logic [23:0] fragment_event;
  int          fragment_index;
  logic        sequence_known = 1'b0;
  logic [15:0] last_sequence;
  int          packets = 0;

  // Resets, resyncs and a cleared DAQ_ENABLE may cost packets or the rest of
  // a fragment, as the testbench is told below. Such a gap or break is noted,
  // not counted, until the stream shows it has recovered. After a core reset
  // the sequence must restart at 0.
  logic   gap_allowed     = 1'b0;
  logic   restart_allowed = 1'b0;
  logic   break_allowed   = 1'b0;
  longint break_since     = 0;
  longint fragment_start  = 0;

  task automatic allow_gap();
    gap_allowed = 1'b1;
  endtask

  task automatic allow_restart();
    restart_allowed = 1'b1;
  endtask

  task automatic allow_break();
    break_allowed = 1'b1;
    break_since   = $time;
  endtask

  task automatic take_daq(input int udp, input int udp_length);
    logic        last;
    logic [3:0]  index;
    logic [23:0] event_number;
    logic [15:0] packet_sequence;
    int          bytes;
    int          data;
    logic [15:0] first_word;
    if (get48(0) != dest_mac || get48(6) != board_mac || get32(26) != board_ip ||
        get32(30) != dest_ip) begin
      port_error($sformatf("DAQ datagram addressed %h %h from %h %h", get48(0), get32(30),
                           get48(6), get32(26)));
      return;
    end
    if (get16(udp) != UDP_DAQ_PORT || get16(udp + 2) != dest_port) begin
      port_error($sformatf("DAQ datagram from UDP port %0d to %0d", get16(udp), get16(udp + 2)));
      return;
    end
    if (udp_length < 16) begin
      port_error($sformatf("DAQ datagram of %0d bytes", udp_length));
      return;
    end
    packets++;
    first_word   = get16(udp + 8);
    last         = first_word[15];
    index        = first_word[11:8];
    event_number = {first_word[7:0], get16(udp + 10)};
    packet_sequence     = get16(udp + 12);
    bytes        = int'(get16(udp + 14));
    data         = udp + 16;

    // packet header
    if (first_word[14:12] != 3'b000)
      port_error($sformatf("packet header word 0 is %h", first_word));
    if (bytes != udp_length - 16 || bytes % 2 != 0 || bytes > 1464 || bytes == 0) begin
      port_error($sformatf("packet of %0d fragment bytes in a datagram of %0d", bytes, udp_length));
      return;
    end
    if (get16(18) != 16'h0000 || get16(20) != 16'h4000 || get8(22) != 8'd64)
      port_error($sformatf("DAQ datagram with identification %h, flags %h, TTL %0d", get16(18), get16(20),
                           get8(22)));
    if (sequence_known && packet_sequence != last_sequence + 16'd1) begin
      if (restart_allowed && packet_sequence == 16'd0)
        $display("%0t NOTE daq port: sequence restarts at 0 after a core reset", $time);
      else if (gap_allowed)
        $display("%0t NOTE daq port: sequence %0d after %0d, allowed here", $time, packet_sequence,
                 last_sequence);
      else
        port_error($sformatf("packet sequence %0d after %0d", packet_sequence, last_sequence));
    end
    $fdisplay(dump_fd, "daq_packet %0d %0d %0d %0d %0d # %0d ps", event_number, index, last, packet_sequence,
              bytes, $time);
    if (!sequence_known || packet_sequence != last_sequence + 16'd1) restart_allowed = 1'b0;
    if (!tolerate) gap_allowed = 1'b0;
    sequence_known = 1'b1;
    last_sequence  = packet_sequence;

    // reassembly
    if (index == 4'd0) begin
      if (fragment_open) broken_fragment("a new fragment started");
      fragment_open  = 1'b1;
      fragment_start = $time;
      fragment_event = event_number;
      fragment_index = 0;
      fragment_words.delete();
    end else if (!fragment_open) begin
      broken_fragment($sformatf("packet %0d of event %0d without its first packet", index, event_number));
      return;
    end else if (event_number != fragment_event || int'(index) != fragment_index + 1) begin
      broken_fragment($sformatf("packet %0d of event %0d after packet %0d of event %0d", index,
                                event_number, fragment_index, fragment_event));
      fragment_open = 1'b0;
      return;
    end
    fragment_index = int'(index);
    for (int i = 0; i < bytes; i += 2) fragment_words.push_back(get16(data + i));
    if (last) finish_fragment();
  endtask

  // The packets that did arrive of a broken fragment are dumped for the
  // judge, which compares them with the words the case expects.
  task automatic broken_fragment(input string what);
    string line;
    if (fragment_open) begin
      line = $sformatf("partial %0d %0d %0d", fragment_event, fragment_index + 1, fragment_words.size());
      foreach (fragment_words[i]) line = {line, $sformatf(" %h", fragment_words[i])};
      $fdisplay(dump_fd, "%s # %s, %0d ps", line, what, $time);
    end
    if (break_allowed)
      $display("%0t NOTE daq port: incomplete fragment of event %0d dropped, %s, allowed here",
               $time, fragment_event, what);
    else
      port_error($sformatf("incomplete fragment of event %0d, %s", fragment_event, what));
  endtask

  task automatic finish_fragment();
    string line;
    fragment_open = 1'b0;
    if (fragment_start > break_since) break_allowed = 1'b0;
    fragments++;
    line = $sformatf("fragment %0d %0d", fragment_event, fragment_words.size());
    foreach (fragment_words[i]) line = {line, $sformatf(" %h", fragment_words[i])};
    $fdisplay(dump_fd, "%s # %0d ps", line, $time);
  endtask

endmodule
