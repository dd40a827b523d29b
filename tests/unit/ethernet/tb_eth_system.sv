// ============================================================================
// tb_eth_system.sv : unit testbench of the Ethernet ports and bridge
// ============================================================================

`timescale 1ps / 1ps

module tb_eth_system;

  import srp_pkg::*;

  // ==========================================================================
  // Addresses of the host and the board
  // ==========================================================================
  localparam logic [47:0] HOST_MAC  = 48'h0200_0000_00AA;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_3564;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [47:0] CTRL_MAC  = 48'h0200_0000_5301;
  localparam logic [31:0] CTRL_IP   = 32'hC0A8_3501;
  localparam logic [47:0] DAQ_MAC   = 48'h0200_0000_5300;
  localparam logic [31:0] DAQ_IP    = 32'hC0A8_3502;

  localparam int PHY_RESET_CYCLES = 200;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The resets rise just after time zero, so every flop sees the edge.
  logic clk_sys = 1'b0, clk_sys90 = 1'b0, clk_core = 1'b0;
  logic rst_sys = 1'b0, rst_core = 1'b0;
  bit   core_clock_stopped = 1'b0;

  initial begin
    #1000;
    rst_sys  = 1'b1;
    rst_core = 1'b1;
  end

  always #4000 clk_sys = !clk_sys;
  always @(clk_sys) clk_sys90 <= #2000 clk_sys;

  initial begin
    forever begin
      #4167;
      if (!core_clock_stopped) clk_core = !clk_core;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [1:0]      rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [1:0][3:0] rgmii_rxd, rgmii_txd;
  logic [1:0]      phy_mdc, phy_reset_n;
  wire  [1:0]      phy_mdio;
  logic            daq_packet_ready, daq_read, daq_last;
  logic [15:0]     daq_data;
  logic            creg_req, creg_we, creg_ack;
  logic [15:0]     creg_addr;
  logic [31:0]     creg_wdata, creg_rdata;
  logic [7:0]      creg_status;
  logic            core_reset_request;
  logic [6:0]      clock_status = 7'b1010101;

  pullup (phy_mdio[0]);
  pullup (phy_mdio[1]);

  eth_system #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
    .clk_sys            (clk_sys),
    .clk_sys90          (clk_sys90),
    .rst_sys            (rst_sys),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .phy_mdc            (phy_mdc),
    .phy_mdio           (phy_mdio),
    .phy_reset_n        (phy_reset_n),
    .daq_packet_ready   (daq_packet_ready),
    .daq_read           (daq_read),
    .daq_data           (daq_data),
    .daq_last           (daq_last),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .creg_req           (creg_req),
    .creg_we            (creg_we),
    .creg_addr          (creg_addr),
    .creg_wdata         (creg_wdata),
    .creg_ack           (creg_ack),
    .creg_status        (creg_status),
    .creg_rdata         (creg_rdata),
    .core_clearing      (1'b0),
    .core_reset_request (core_reset_request),
    .clock_status       (clock_status)
  );

  // ==========================================================================
  // PHY models, receive clocks 200 ppm off clk_sys in both directions
  // ==========================================================================
  eth_phy_model #(.PPM(-200.0)) phy0 (
    .rgmii_rxc    (rgmii_rxc[0]),
    .rgmii_rxd    (rgmii_rxd[0]),
    .rgmii_rx_ctl (rgmii_rx_ctl[0]),
    .rgmii_txc    (rgmii_txc[0]),
    .rgmii_txd    (rgmii_txd[0]),
    .rgmii_tx_ctl (rgmii_tx_ctl[0])
  );

  eth_phy_model #(.PPM(200.0)) phy1 (
    .rgmii_rxc    (rgmii_rxc[1]),
    .rgmii_rxd    (rgmii_rxd[1]),
    .rgmii_rx_ctl (rgmii_rx_ctl[1]),
    .rgmii_txc    (rgmii_txc[1]),
    .rgmii_txd    (rgmii_txd[1]),
    .rgmii_tx_ctl (rgmii_tx_ctl[1])
  );

  mdio_phy_model #(.ADDRESS(5'd1)) mdio0 (.mdc(phy_mdc[0]), .mdio(phy_mdio[0]));
  mdio_phy_model #(.ADDRESS(5'd3)) mdio1 (.mdc(phy_mdc[1]), .mdio(phy_mdio[1]));

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  bit plant  = 1'b0;
  bit background_done;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endtask

  // ==========================================================================
  // DAQ buffer model
  // ==========================================================================
  // First-word fall-through. daq_packet_ready follows the packet count one
  // cycle late, as a registered flag in the real buffer would.
  logic [15:0] daq_words[$];
  bit          daq_lasts[$];
  int          daq_packets = 0;

  always @(posedge clk_sys) begin
    if (daq_read) begin
      if (daq_words.size() == 0 || daq_packets == 0) begin
        errors++;
        $display("[%0t] FAIL daq_read with no whole packet in the buffer", $time);
      end else begin
        if (daq_lasts[0]) daq_packets--;
        void'(daq_words.pop_front());
        void'(daq_lasts.pop_front());
      end
    end
    if (rst_sys) begin
      daq_words.delete();
      daq_lasts.delete();
      daq_packets = 0;
    end
    daq_packet_ready <= daq_packets > 0;
    daq_data         <= daq_words.size() > 0 ? daq_words[0] : 16'hDEAD;
    daq_last         <= daq_lasts.size() > 0 ? daq_lasts[0] : 1'b0;
  end

  int daq_sequence = 0;

  task automatic push_packet(input int fragment_bytes, input int seed, output logic [15:0] words[$]);
    words.delete();
    words.push_back({1'b1, 3'b0, 4'd0, 8'(seed >> 16)});
    words.push_back(16'(seed));
    words.push_back(16'(daq_sequence));
    words.push_back(16'(fragment_bytes));
    daq_sequence++;
    for (int i = 0; i < fragment_bytes / 2; i++) words.push_back(16'(seed * 7 + i * 13));
    @(negedge clk_sys);
    foreach (words[i]) begin
      daq_words.push_back(words[i]);
      daq_lasts.push_back(i == words.size() - 1);
    end
    daq_packets++;
  endtask

  // ==========================================================================
  // Core register file model
  // ==========================================================================
  // Answers after core_latency cycles. A write to 0x1001 is refused, and
  // addresses from 0x1200 are unknown. Every request is answered exactly
  // once, and a request that arrives before the previous answer is a bridge
  // error.
  logic [31:0] core_regs [512];
  int          core_latency = 3;
  int          core_countdown;
  bit          core_busy;
  int          core_requests = 0;
  logic        pending_we;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;
  logic        creg_req_last;

  initial for (int i = 0; i < 512; i++) core_regs[i] = 32'hC000_0000 + 32'(i);

  always @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      creg_ack      <= 1'b0;
      creg_status   <= '0;
      creg_rdata    <= '0;
      core_busy     <= 1'b0;
      creg_req_last <= 1'b0;
    end else begin
      creg_ack      <= 1'b0;
      creg_req_last <= creg_req;
      if (creg_req && creg_req_last) begin
        errors++;
        $display("[%0t] FAIL creg_req longer than one cycle", $time);
      end
      if (creg_req && core_busy) begin
        errors++;
        $display("[%0t] FAIL creg_req before the previous answer", $time);
      end
      if (creg_req) begin
        core_requests++;
        core_busy      <= 1'b1;
        core_countdown  = core_latency;
        pending_we     <= creg_we;
        pending_addr   <= creg_addr;
        pending_wdata  <= creg_wdata;
      end else if (core_busy) begin
        core_countdown--;
        if (core_countdown <= 0) begin
          core_busy <= 1'b0;
          creg_ack  <= 1'b1;
          if (pending_addr >= 16'h1200 || pending_addr < 16'h1000) begin
            creg_status <= STATUS_BAD_ADDRESS;
            creg_rdata  <= '0;
          end else if (pending_we && pending_addr == 16'h1001) begin
            creg_status <= STATUS_REFUSED;
            creg_rdata  <= core_regs[pending_addr[8:0]];
          end else begin
            if (pending_we) core_regs[pending_addr[8:0]] = pending_wdata;
            creg_status <= STATUS_OK;
            creg_rdata  <= core_regs[pending_addr[8:0]];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Frame building
  // ==========================================================================
  task automatic put16(inout byte unsigned data[$], input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endtask

  task automatic put32(inout byte unsigned data[$], input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endtask

  task automatic put48(inout byte unsigned data[$], input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endtask

  function automatic logic [15:0] get16(input byte unsigned data[$], input int at);
    return {data[at], data[at+1]};
  endfunction

  function automatic logic [31:0] get32(input byte unsigned data[$], input int at);
    return {data[at], data[at+1], data[at+2], data[at+3]};
  endfunction

  function automatic logic [47:0] get48(input byte unsigned data[$], input int at);
    return {data[at], data[at+1], data[at+2], data[at+3], data[at+4], data[at+5]};
  endfunction

  function automatic logic [15:0] ip_checksum(input byte unsigned data[$], input int at);
    logic [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2) sum += 32'(get16(data, at + i));
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return ~sum[15:0];
  endfunction

  task automatic build_udp(output byte unsigned frame[$], input logic [47:0] dst_mac,
                           input logic [31:0] dst_ip, input logic [15:0] dst_port,
                           input byte unsigned payload[$]);
    logic [15:0] checksum;
    frame.delete();
    put48(frame, dst_mac);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, 16'(28 + payload.size()));
    put16(frame, 16'h1234);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, dst_ip);
    put16(frame, HOST_PORT);
    put16(frame, dst_port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    checksum  = ip_checksum(frame, 14);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
  endtask

  task automatic build_arp(output byte unsigned frame[$], input logic [31:0] target_ip);
    frame.delete();
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    put16(frame, 16'h0604);
    put16(frame, 16'h0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    while (frame.size() < 60) frame.push_back(8'h00);
  endtask

  // ==========================================================================
  // Received frames
  // ==========================================================================
  // idle bytes on port 0 before the frame taken last
  int daq_gap;

  task automatic wait_frame(input int port, input int timeout_ns, output byte unsigned frame[$],
                            output bit found);
    longint limit = $time + longint'(timeout_ns) * 1000;
    found = 1'b0;
    frame.delete();
    while ($time < limit) begin
      if (port == 0 && phy0.received.size() > 0) begin
        frame = phy0.received.pop_front();
        void'(phy0.received_time.pop_front());
        daq_gap = phy0.received_gap.pop_front();
        found = 1'b1;
        return;
      end
      if (port == 1 && phy1.received.size() > 0) begin
        frame = phy1.received.pop_front();
        void'(phy1.received_time.pop_front());
        void'(phy1.received_gap.pop_front());
        found = 1'b1;
        return;
      end
      #100000;
    end
  endtask

  // ==========================================================================
  // Control protocol
  // ==========================================================================
  typedef struct {
    logic [7:0]  operation;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  typedef struct {
    logic [7:0]  operation;
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] data;
  } entry_t;

  logic [15:0] sequence_number = 16'h0100;

  task automatic build_request(output byte unsigned frame[$], input command_t commands[$],
                               input logic [15:0] magic = CONTROL_MAGIC);
    byte unsigned payload[$];
    put16(payload, magic);
    put16(payload, sequence_number);
    foreach (commands[i]) begin
      payload.push_back(commands[i].operation);
      payload.push_back(8'h00);
      put16(payload, commands[i].address);
      put32(payload, commands[i].data);
    end
    build_udp(frame, CTRL_MAC, CTRL_IP, UDP_PORT_CONTROL, payload);
  endtask

  task automatic check_reply(input byte unsigned frame[$], input int expected_entries,
                             output entry_t entries[$]);
    int udp_length;
    entries.delete();
    check(get48(frame, 0) == HOST_MAC, "reply destination MAC");
    check(get48(frame, 6) == CTRL_MAC, "reply source MAC");
    check(get16(frame, 12) == 16'h0800, "reply EtherType");
    check(get16(frame, 14) == 16'h4500, "reply IPv4 version and length");
    check(ip_checksum(frame, 14) == 16'h0000, "reply IPv4 header checksum");
    check(frame[23] == 8'd17, "reply protocol");
    check(get32(frame, 26) == CTRL_IP, "reply source IP");
    check(get32(frame, 30) == HOST_IP, "reply destination IP");
    check(get16(frame, 34) == UDP_PORT_CONTROL, "reply source port");
    check(get16(frame, 36) == HOST_PORT, "reply destination port");
    udp_length = int'(get16(frame, 38));
    check(udp_length == 12 + 8 * expected_entries, $sformatf("reply UDP length %0d", udp_length));
    check(int'(get16(frame, 16)) == udp_length + 20, "reply IPv4 total length");
    check(get16(frame, 42) == CONTROL_MAGIC, "reply magic");
    check(get16(frame, 44) == sequence_number, "reply sequence");
    for (int i = 0; i < (udp_length - 12) / 8; i++) begin
      entry_t entry;
      entry.operation = frame[46 + 8*i];
      entry.status    = frame[47 + 8*i];
      entry.address   = get16(frame, 48 + 8*i);
      entry.data      = get32(frame, 50 + 8*i);
      entries.push_back(entry);
    end
  endtask

  task automatic transact(input command_t commands[$], output entry_t entries[$]);
    byte unsigned frame[$], reply[$];
    bit found;
    sequence_number++;
    build_request(frame, commands);
    phy1.send_frame(frame);
    wait_frame(1, 400000, reply, found);
    check(found, "control reply arrives");
    entries.delete();
    if (found) check_reply(reply, commands.size(), entries);
  endtask

  task automatic access(input logic [7:0] operation, input logic [15:0] address,
                        input logic [31:0] data, output logic [7:0] status,
                        output logic [31:0] result);
    command_t commands[$];
    entry_t   entries[$];
    command_t command;
    command.operation = operation;
    command.address   = address;
    command.data      = data;
    commands.push_back(command);
    transact(commands, entries);
    status = 8'hFF;
    result = 32'hFFFF_FFFF;
    if (entries.size() == 1) begin
      check(entries[0].operation == operation && entries[0].address == address,
            "reply entry echoes operation and address");
      status = entries[0].status;
      result = entries[0].data;
    end
  endtask

  task automatic expect_access(input logic [7:0] operation, input logic [15:0] address,
                               input logic [31:0] data, input logic [7:0] want_status,
                               input logic [31:0] want_data, input string what);
    logic [7:0]  status;
    logic [31:0] result;
    access(operation, address, data, status, result);
    check(status == want_status, $sformatf("%s: status %02h, expected %02h", what, status, want_status));
    check(result == want_data, $sformatf("%s: data %08h, expected %08h", what, result, want_data));
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    logic [7:0] status;
    access(OP_READ, REG_SYS_COUNTERS + 16'(index), 32'h0, status, value);
    check(status == STATUS_OK, $sformatf("counter %0d read status", index));
  endtask

  // ==========================================================================
  // DAQ frame check
  // ==========================================================================
  task automatic check_daq_frame(input byte unsigned frame[$], input logic [15:0] words[$],
                                 input logic [47:0] dest_mac, input logic [31:0] dest_ip,
                                 input logic [15:0] dest_port, input string what);
    int fragment_bytes;
    fragment_bytes = int'(words[3]);
    check(frame.size() >= 60 && frame.size() >= 50 + fragment_bytes, {what, ": frame length"});
    if (frame.size() < 50 + fragment_bytes) return;
    check(get48(frame, 0) == dest_mac, {what, ": destination MAC"});
    check(get48(frame, 6) == DAQ_MAC, {what, ": source MAC"});
    check(get16(frame, 12) == 16'h0800, {what, ": EtherType"});
    check(get16(frame, 14) == 16'h4500, {what, ": IPv4 version"});
    check(int'(get16(frame, 16)) == 36 + fragment_bytes, {what, ": IPv4 total length"});
    check(get16(frame, 20) == 16'h4000, {what, ": IPv4 flags"});
    check(frame[23] == 8'd17, {what, ": protocol"});
    check(ip_checksum(frame, 14) == 16'h0000, {what, ": IPv4 header checksum"});
    check(get32(frame, 26) == DAQ_IP, {what, ": source IP"});
    check(get32(frame, 30) == dest_ip, {what, ": destination IP"});
    check(get16(frame, 34) == UDP_PORT_DAQ, {what, ": source port"});
    check(get16(frame, 36) == dest_port, {what, ": destination port"});
    check(int'(get16(frame, 38)) == 16 + fragment_bytes, {what, ": UDP length"});
    check(get16(frame, 40) == 16'h0000, {what, ": UDP checksum zero"});
    for (int i = 0; i < words.size(); i++) begin
      if (get16(frame, 42 + 2*i) != words[i]) begin
        check(1'b0, $sformatf("%s: payload word %0d is %04h, expected %04h", what, i,
                              get16(frame, 42 + 2*i), words[i]));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Core reset released near a request
  // ==========================================================================
  task automatic release_probe(input int offset);
    logic [7:0]  status;
    logic [31:0] value;
    rst_core        = 1'b1;
    background_done = 1'b0;
    fork
      begin
        #(640000 + offset * 16000);
        rst_core        = 1'b0;
        background_done = 1'b1;
      end
    join_none
    access(OP_READ, 16'h1020 + 16'(offset), 0, status, value);
    wait (background_done);
    check(status == STATUS_CORE_DOWN || (status == STATUS_OK && value == 32'hC000_0020 + 32'(offset)),
          $sformatf("request near a core reset release, offset %0d: %02h %08h", offset, status, value));
  endtask

  // ==========================================================================
  // ARP
  // ==========================================================================
  task automatic test_arp();
    byte unsigned frame[$], reply[$];
    bit           found;

    $display("[%0t] ARP on both ports", $time);
    build_arp(frame, CTRL_IP);
    phy1.send_frame(frame);
    wait_frame(1, 20000, reply, found);
    check(found, "ARP reply on the control port");
    if (found) begin
      check(get48(reply, 0) == HOST_MAC, "ARP reply destination");
      check(get48(reply, 6) == CTRL_MAC, "ARP reply source");
      check(get16(reply, 12) == 16'h0806 && get16(reply, 20) == 16'h0002, "ARP reply opcode");
      check(get48(reply, 22) == CTRL_MAC && get32(reply, 28) == CTRL_IP, "ARP sender fields");
      check(get48(reply, 32) == HOST_MAC && get32(reply, 38) == HOST_IP, "ARP target fields");
    end
    build_arp(frame, DAQ_IP);
    phy0.send_frame(frame);
    wait_frame(0, 20000, reply, found);
    check(found, "ARP reply on the DAQ port");
    if (found) check(get48(reply, 22) == DAQ_MAC && get32(reply, 28) == DAQ_IP, "DAQ port ARP sender");
    build_arp(frame, 32'hC0A8_3577);
    phy1.send_frame(frame);
    build_arp(frame, CTRL_IP);
    phy0.send_frame(frame);
    wait_frame(1, 20000, reply, found);
    check(!found, "no ARP reply for another address");
    wait_frame(0, 1000, reply, found);
    check(!found, "no ARP reply for the other port's address");
  endtask

  // ==========================================================================
  // System registers
  // ==========================================================================
  task automatic test_system_registers();


    $display("[%0t] system registers", $time);
    expect_access(OP_READ, REG_ID, 0, STATUS_OK, plant ? 32'h41524454 : BOARD_ID_CODE, "ID");
    expect_access(OP_READ, REG_VERSION, 0, STATUS_OK, VERSION_CODE, "VERSION");
    expect_access(OP_READ, REG_CLOCK_STATUS, 0, STATUS_OK, 32'h0000_01D5, "CLOCK_STATUS");
    expect_access(OP_READ, REG_DEST_IP, 0, STATUS_OK, 32'hC0A8_3564, "DEST_IP default");
    expect_access(OP_READ, REG_DEST_MAC_HI, 0, STATUS_OK, 32'h0000_FFFF, "DEST_MAC_HI default");
    expect_access(OP_READ, REG_DEST_PORTS, 0, STATUS_OK, 32'd50000, "DEST_PORTS default");
    expect_access(OP_READ, REG_DAQ_ENABLE, 0, STATUS_OK, 32'd1, "DAQ_ENABLE default");
    expect_access(OP_WRITE, REG_DEST_IP, 32'hC0A8_3565, STATUS_OK, 32'hC0A8_3565, "DEST_IP write");
    expect_access(OP_READ, REG_DEST_IP, 0, STATUS_OK, 32'hC0A8_3565, "DEST_IP read back");
    expect_access(OP_WRITE, REG_DEST_MAC_HI, 32'hABCD_0202, STATUS_OK, 32'h0000_0202, "DEST_MAC_HI write");
    expect_access(OP_WRITE, REG_DEST_MAC_LO, 32'h0304_0506, STATUS_OK, 32'h0304_0506, "DEST_MAC_LO write");
    expect_access(OP_WRITE, REG_DEST_PORTS, 32'h0001_C351, STATUS_OK, 32'h0000_C351, "DEST_PORTS write");
    expect_access(OP_READ, 16'h0100, 0, STATUS_BAD_ADDRESS, 0, "unknown system address");
    expect_access(OP_WRITE, REG_ID, 32'h1, STATUS_BAD_ADDRESS, 0, "write to a read-only register");
    expect_access(8'h07, REG_ID, 0, STATUS_BAD_OP, 0, "bad operation");
    expect_access(OP_READ, REG_RESET_CONTROL, 0, STATUS_OK, 0, "RESET_CONTROL reads zero");
  endtask

  // ==========================================================================
  // Register bridge
  // ==========================================================================
  task automatic test_bridge();


    $display("[%0t] core registers through the bridge", $time);
    expect_access(OP_WRITE, 16'h1005, 32'h0000_0250, STATUS_OK, 32'h0000_0250, "core write");
    expect_access(OP_READ, 16'h1005, 0, STATUS_OK, 32'h0000_0250, "core read back");
    expect_access(OP_READ, 16'h1010, 0, STATUS_OK, 32'hC000_0010, "core read");
    expect_access(OP_WRITE, 16'h1001, 32'h55, STATUS_REFUSED, 32'hC000_0001, "core refused write");
    expect_access(OP_READ, 16'h1300, 0, STATUS_BAD_ADDRESS, 0, "core unknown address");

    // timeout, then a late answer that must not be taken for the next request
    core_latency = 1300;
    expect_access(OP_READ, 16'h1006, 0, STATUS_TIMEOUT, 0, "core timeout");
    #12000000;
    core_latency = 3;
    expect_access(OP_READ, 16'h1007, 0, STATUS_OK, 32'hC000_0007, "first access after a timeout");

    // core in reset
    rst_core = 1'b1;
    #1000000;
    expect_access(OP_READ, 16'h1005, 0, STATUS_CORE_DOWN, 0, "core in reset");
    rst_core = 1'b0;
    #1000000;
    expect_access(OP_READ, 16'h1005, 0, STATUS_OK, 32'h0000_0250, "core back from reset");

    // core reset while a request waits for its answer
    core_latency = 600;
    background_done = 1'b0;
    fork
      begin
        wait (creg_req);
        #2000000;
        rst_core = 1'b1;
        #2000000;
        rst_core        = 1'b0;
        background_done = 1'b1;
      end
    join_none
    expect_access(OP_READ, 16'h1008, 0, STATUS_CORE_DOWN, 0, "core reset during a request");
    wait (background_done);
    core_latency = 3;
    expect_access(OP_READ, 16'h1009, 0, STATUS_OK, 32'hC000_0009, "access after a core reset");

    // core clock stopped
    core_clock_stopped = 1'b1;
    #1000000;
    expect_access(OP_READ, 16'h1005, 0, STATUS_CORE_DOWN, 0, "core clock stopped");
    core_clock_stopped = 1'b0;
    #1000000;
    expect_access(OP_READ, 16'h1005, 0, STATUS_OK, 32'h0000_0250, "core clock back");

    // core reset released at many points around a request: every answer is
    // either CORE_DOWN or the right data, never another request's data
    for (int offset = 0; offset < 12; offset++) release_probe(offset);
  endtask

  // ==========================================================================
  // Longest request
  // ==========================================================================
  task automatic test_full_request();
    byte unsigned frame[$], reply[$];
    logic [7:0]   status;
    command_t     commands[$];
    entry_t       entries[$];
    bit           found;

    $display("[%0t] a full request of 64 commands", $time);
    commands.delete();
    for (int i = 0; i < CONTROL_MAX_COMMANDS; i++) begin
      command_t command;
      case (i % 4)
        0:       begin command.operation = OP_WRITE; command.address = 16'h1080 + 16'(i); end
        1:       begin command.operation = OP_READ;  command.address = 16'h1080 + 16'(i - 1); end
        2:       begin command.operation = OP_READ;  command.address = REG_ID; end
        default: begin command.operation = OP_READ;  command.address = 16'h1100 + 16'(i); end
      endcase
      command.data = 32'h5A00_0000 + 32'(i);
      commands.push_back(command);
    end
    transact(commands, entries);
    check(entries.size() == CONTROL_MAX_COMMANDS, "64 reply entries");
    foreach (entries[i]) begin
      logic [31:0] want;
      case (i % 4)
        0:       want = 32'h5A00_0000 + 32'(i);
        1:       want = 32'h5A00_0000 + 32'(i - 1);
        2:       want = BOARD_ID_CODE;
        default: want = 32'hC000_0100 + 32'(i);
      endcase
      check(entries[i].operation == commands[i].operation && entries[i].address == commands[i].address,
            $sformatf("entry %0d echoes its command", i));
      check(entries[i].status == STATUS_OK, $sformatf("entry %0d status", i));
      check(entries[i].data == want, $sformatf("entry %0d data %08h, expected %08h", i, entries[i].data, want));
    end

    // malformed requests are dropped without a reply
    sequence_number++;
    commands.delete();
    for (int i = 0; i < CONTROL_MAX_COMMANDS + 1; i++) begin
      command_t command;
      command.operation = OP_READ;
      command.address   = REG_ID;
      command.data      = 0;
      commands.push_back(command);
    end
    build_request(frame, commands);
    phy1.send_frame(frame);
    commands.delete();
    begin
      command_t command;
      command.operation = OP_READ;
      command.address   = REG_ID;
      command.data      = 0;
      commands.push_back(command);
    end
    build_request(frame, commands, 16'h1234);
    phy1.send_frame(frame);
    build_request(frame, commands);
    phy1.send_frame(frame, 1'b1);
    wait_frame(1, 30000, reply, found);
    check(!found, "no reply to 65 commands, a bad magic or a bad FCS");
  endtask

  // ==========================================================================
  // DAQ stream
  // ==========================================================================
  task automatic test_daq();
    byte unsigned frame[$];
    logic [15:0]  words[$];
    bit           found;

    $display("[%0t] DAQ packets", $time);
    for (int n = 0; n < 4; n++) begin
      int sizes[4] = '{8, 100, 720, PACKET_PAYLOAD_BYTES};
      push_packet(sizes[n], 1000 + n, words);
      wait_frame(0, 40000, frame, found);
      check(found, "DAQ frame sent");
      if (found) check_daq_frame(frame, words, 48'h0202_0304_0506, 32'hC0A8_3565, 16'hC351,
                                 $sformatf("DAQ packet of %0d bytes", sizes[n]));
    end

    // back-to-back packets leave in order with a legal gap
    begin
      logic [15:0] queued[8][$];
      for (int n = 0; n < 8; n++) push_packet(200 + 64 * n, 2000 + n, queued[n]);
      for (int n = 0; n < 8; n++) begin
        wait_frame(0, 40000, frame, found);
        check(found, "queued DAQ frame sent");
        if (found) check_daq_frame(frame, queued[n], 48'h0202_0304_0506, 32'hC0A8_3565, 16'hC351,
                                   $sformatf("queued DAQ packet %0d", n));
        // the port budget counts 12 idle bytes between packets
        if (found && n > 0) check(daq_gap == 12, $sformatf("queued DAQ packet %0d after a gap of %0d bytes",
                                                           n, daq_gap));
      end
    end

    // DAQ_ENABLE clear: packets are read and discarded
    expect_access(OP_WRITE, REG_DAQ_ENABLE, 0, STATUS_OK, 0, "DAQ_ENABLE clear");
    for (int n = 0; n < 3; n++) push_packet(300, 3000 + n, words);
    #20000000;
    check(daq_packets == 0 && daq_words.size() == 0, "packets drained with DAQ_ENABLE clear");
    wait_frame(0, 1000, frame, found);
    check(!found, "no DAQ frame with DAQ_ENABLE clear");
    expect_access(OP_WRITE, REG_DAQ_ENABLE, 1, STATUS_OK, 1, "DAQ_ENABLE set");
  endtask

  // ==========================================================================
  // PAUSE
  // ==========================================================================
  task automatic test_pause();
    byte unsigned frame[$], reply[$];
    logic [15:0]  words[$];
    bit           found;
    longint       pause_end, start_time;

    $display("[%0t] PAUSE on the DAQ port", $time);
    frame.delete();
    put48(frame, 48'h0180_C200_0001);
    put48(frame, HOST_MAC);
    put16(frame, 16'h8808);
    put16(frame, 16'h0001);
    put16(frame, 16'd100);
    while (frame.size() < 60) frame.push_back(8'h00);
    phy0.send_frame(frame);
    push_packet(400, 4000, words);
    wait_frame(0, 100000, reply, found);
    check(found, "DAQ frame after the pause");
    if (found) check_daq_frame(reply, words, 48'h0202_0304_0506, 32'hC0A8_3565, 16'hC351, "paused DAQ packet");

    // timed from the end of the PAUSE frame, before its 12 idle bytes
    frame[17] = 8'd200;
    phy0.send_frame(frame);
    pause_end = $time - 12 * 8000;
    push_packet(64, 4001, words);
    begin
      longint limit = pause_end + 200_000_000;
      while (phy0.received.size() == 0 && $time < limit) #100000;
      check(phy0.received.size() > 0, "DAQ frame after a 200-quanta pause");
      if (phy0.received.size() > 0) begin
        start_time = phy0.received_time[0];
        check(start_time - pause_end >= 200 * 512000,
              $sformatf("pause of 200 quanta honored (%0d ns)", (start_time - pause_end) / 1000));
        check(start_time - pause_end <= 200 * 512000 + 1000000,
              $sformatf("transmission resumes after the pause (%0d ns)", (start_time - pause_end) / 1000));
        wait_frame(0, 1000, reply, found);
        check_daq_frame(reply, words, 48'h0202_0304_0506, 32'hC0A8_3565, 16'hC351, "DAQ packet after the pause");
      end
    end
    // a zero-quanta PAUSE ends a long pause at once
    frame[16] = 8'hFF;
    frame[17] = 8'hFF;
    phy0.send_frame(frame);
    // a MAC may start a frame up to 1,024 bit times after a PAUSE frame
    #1024000;
    push_packet(64, 4002, words);
    #5000000;
    check(phy0.received.size() == 0, "no frame during a long pause");
    frame[16] = 8'h00;
    frame[17] = 8'h00;
    phy0.send_frame(frame);
    wait_frame(0, 5000, reply, found);
    check(found, "zero-quanta PAUSE resumes transmission");
  endtask

  // ==========================================================================
  // Receive clock stop
  // ==========================================================================
  task automatic test_clock_stop();
    byte unsigned frame[$], reply[$];
    logic [31:0]  count_before, count_after;
    command_t     commands[$];
    bit           found;

    $display("[%0t] receive clock stop in the middle of a request", $time);
    read_counter(14, count_before);
    sequence_number++;
    commands.delete();
    for (int i = 0; i < 10; i++) begin
      command_t command;
      command.operation = OP_WRITE;
      command.address   = REG_DEST_PORTS;
      command.data      = 32'h0000_1111;
      commands.push_back(command);
    end
    build_request(frame, commands);
    phy1.send_frame(frame, 1'b0, 60, 3000);
    wait_frame(1, 5000, reply, found);
    check(!found, "no reply to a request cut by a receive clock stop");
    read_counter(14, count_after);
    check(count_after == count_before + 1, "receive clock stop counted");
    expect_access(OP_READ, REG_DEST_PORTS, 0, STATUS_OK, 32'h0000_C351, "cut request had no effect");
    expect_access(OP_READ, REG_CLOCK_STATUS, 0, STATUS_OK, 32'h0000_01D5, "receive clocks running again");

    // the DAQ port recovers too
    background_done = 1'b0;
    fork
      begin
        phy0.stop_clock(5000);
        background_done = 1'b1;
      end
    join_none
    #500000;
    expect_access(OP_READ, REG_CLOCK_STATUS, 0, STATUS_OK, 32'h0000_0155, "DAQ receive clock seen stopped");
    wait (background_done);
    #1000000;
    build_arp(frame, DAQ_IP);
    phy0.send_frame(frame);
    wait_frame(0, 20000, reply, found);
    check(found, "DAQ port answers ARP after a receive clock stop");
  endtask

  // ==========================================================================
  // MDIO
  // ==========================================================================
  task automatic test_mdio();


    $display("[%0t] MDIO", $time);
    expect_access(OP_WRITE, REG_MDIO_ACCESS, {1'b1, 1'b1, 5'd3, 4'd0, 5'd9, 16'hBEEF}, STATUS_OK,
                  32'h8000_0000 | 32'(dut.u_regs.mdio_rdata), "MDIO write starts");
    #200000000;
    check(mdio1.writes == 1 && mdio1.registers[9] == 16'hBEEF, "MDIO write reached PHY 3 on port 1");
    expect_access(OP_WRITE, REG_MDIO_ACCESS, {1'b0, 1'b0, 5'd1, 4'd0, 5'd4, 16'h0}, STATUS_OK,
                  32'h8000_0000 | 32'(dut.u_regs.mdio_rdata), "MDIO read starts");
    #200000000;
    expect_access(OP_READ, REG_MDIO_ACCESS, 0, STATUS_OK, 32'h0000_1004, "MDIO read data");
    check(mdio0.errors == 0 && mdio1.errors == 0, "MDIO frames well formed");
  endtask

  // ==========================================================================
  // Counters and reset pulses
  // ==========================================================================
  task automatic test_counters();
    logic [31:0]  value;

    $display("[%0t] counters and reset pulses", $time);
    read_counter(7, value);
    check(value == 3, $sformatf("ARP replies counted (%0d)", value));
    read_counter(11, value);
    check(value == 15, $sformatf("DAQ packets sent counted (%0d)", value));
    read_counter(12, value);
    check(value == 3, $sformatf("DAQ packets discarded counted (%0d)", value));
    read_counter(6, value);
    check(value == 4, $sformatf("PAUSE frames counted (%0d)", value));
    read_counter(3, value);
    check(value == 1, $sformatf("bad FCS counted on the control port (%0d)", value));
    read_counter(9, value);
    check(value == 2, $sformatf("dropped control requests counted (%0d)", value));
    read_counter(15, value);
    check(value == 1, $sformatf("bridge timeouts counted (%0d)", value));

    background_done = 1'b0;
    fork
      begin
        wait (core_reset_request);
        @(posedge clk_sys);
        #1;
        check(!core_reset_request, "core_reset_request is one cycle long");
        background_done = 1'b1;
      end
    join_none
    expect_access(OP_WRITE, REG_RESET_CONTROL, 32'h3, STATUS_OK, 0, "RESET_CONTROL write");
    wait (background_done);
    read_counter(7, value);
    check(value == 0, "counters cleared");
  endtask

  // ==========================================================================
  // System reset
  // ==========================================================================
  task automatic test_system_reset();
    byte unsigned frame[$];
    logic [15:0]  words[$];
    command_t     commands[$];
    bit           found;
    int           monitor_before, monitor_before_control;

    $display("[%0t] system reset in the middle of traffic", $time);
    monitor_before = phy0.monitor_errors;
    monitor_before_control = phy1.monitor_errors;
    push_packet(PACKET_PAYLOAD_BYTES, 5000, words);
    sequence_number++;
    commands.delete();
    for (int i = 0; i < 40; i++) begin
      command_t command;
      command.operation = OP_READ;
      command.address   = REG_VERSION;
      command.data      = 0;
      commands.push_back(command);
    end
    build_request(frame, commands);
    background_done = 1'b0;
    fork
      begin
        #4000000;
        rst_sys = 1'b1;
        #1000000;
        rst_sys         = 1'b0;
        background_done = 1'b1;
      end
    join_none
    phy1.send_frame(frame);
    wait (background_done);
    #2000000;
    phy0.received.delete();
    phy0.received_time.delete();
    phy0.received_gap.delete();
    phy1.received.delete();
    phy1.received_time.delete();
    phy1.received_gap.delete();
    check(phy0.monitor_errors <= monitor_before + 1 && phy1.monitor_errors <= monitor_before_control + 1,
          "at most the frames cut by the reset are damaged");
    phy0.monitor_errors = monitor_before;
    phy1.monitor_errors = monitor_before_control;
    expect_access(OP_READ, REG_DEST_IP, 0, STATUS_OK, 32'hC0A8_3564, "settings back to defaults");
    push_packet(500, 5001, words);
    wait_frame(0, 40000, frame, found);
    check(found, "DAQ frame after a system reset");
    if (found) check_daq_frame(frame, words, 48'hFFFF_FFFF_FFFF, 32'hC0A8_3564, 16'd50000,
                               "DAQ packet after a system reset");
  endtask

  // ==========================================================================
  // Frames for another station
  // ==========================================================================
  task automatic test_ignored();
    byte unsigned frame[$], reply[$], payload[$];
    bit           found;

    $display("[%0t] frames that are not for the board", $time);
    put16(payload, CONTROL_MAGIC);
    put16(payload, 16'h0BAD);
    payload.push_back(OP_READ);
    payload.push_back(8'h00);
    put16(payload, REG_ID);
    put32(payload, 32'h0);

    build_udp(frame, DAQ_MAC, CTRL_IP, UDP_PORT_CONTROL, payload);
    phy1.send_frame(frame);
    build_udp(frame, CTRL_MAC, 32'hC0A8_3509, UDP_PORT_CONTROL, payload);
    phy1.send_frame(frame);
    build_udp(frame, CTRL_MAC, CTRL_IP, 16'd50002, payload);
    phy1.send_frame(frame);
    build_udp(frame, CTRL_MAC, CTRL_IP, UDP_PORT_CONTROL, payload);
    frame[25] = frame[25] ^ 8'h01;
    phy1.send_frame(frame);
    build_udp(frame, DAQ_MAC, DAQ_IP, UDP_PORT_CONTROL, payload);
    phy0.send_frame(frame);
    wait_frame(1, 20000, reply, found);
    check(!found, "no reply for another MAC, IP, port or a bad header checksum");
    wait_frame(0, 1000, reply, found);
    check(!found, "the DAQ port takes no control requests");
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    if ($test$plusargs("plant")) plant = 1'b1;

    // reset release
    #100000;
    rst_sys  = 1'b0;
    #50000;
    rst_core = 1'b0;
    check(phy_reset_n == 2'b00, "PHY reset held after the system reset");
    #(PHY_RESET_CYCLES * 8000 + 20000);
    check(phy_reset_n == 2'b11, "PHY reset released after its delay");
    #2000000;

    test_arp();
    test_ignored();
    test_system_registers();
    test_bridge();
    test_full_request();
    test_daq();
    test_pause();
    test_clock_stop();
    test_mdio();
    test_counters();
    test_system_reset();

    #1000000;
    check(phy0.monitor_errors == 0 && phy1.monitor_errors == 0, "PHY monitors saw only good frames");
    check(phy0.received.size() == 0 && phy1.received.size() == 0, "no unexpected frames");
    if (errors == 0) $display("PASS tb_eth_system");
    else             $display("FAIL tb_eth_system: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL tb_eth_system: watchdog");
    $finish;
  end

endmodule
