// ============================================================================
// tb_top.sv : self-checking board testbench
// ============================================================================

`timescale 1ps/1ps

module tb_top;
  import tb_pkg::*;

  // ==========================================================================
  // Case settings
  // ==========================================================================
  string  case_dir;
  longint end_ps           = 0;
  longint lock_timeout_ps  = 1_000_000_000;
  logic   lock_wait        = 1'b1;
  longint reply_timeout_ps = 20_000_000;
  int     expected_fragments = 0;
  int     expected_neighbor  = 0;
  int     expected_replies   = 0;

  logic [6*16-1:0] group_skew [4];
  int     group_drift [4] = '{30000, -25000, 15000, -40000};
  int     lane_phase [5]  = '{700, 1900, 3100, 400, 2600};
  int     rx_drift [2]    = '{200000, -200000};
  longint strobe_delay_ps = 2_000;
  logic [4:0] no_cable    = '0;
  longint poll_period_ps  = 0;
  logic   clock_start_check = 1'b0;
  logic   map_guard_check   = 1'b0;
  logic   daq_head_check    = 1'b0;
  logic   daq_head_armed    = 1'b0;
  logic   daq_head_seen     = 1'b0;
  logic   latency_check     = 1'b0;

  int     fd_fragments;
  int     fd_neighbor;
  int     fd_replies;
  int     fd_poll = 0;
  int     fd_throttle = 0;

  // lane cuts, played after T0
  int     cut_lane [$];
  longint cut_start [$];
  longint cut_length [$];

  initial begin
    int     fd;
    string  key;
    longint a;
    longint b;
    longint c;
    for (int g = 0; g < 4; g++) group_skew[g] = '0;
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      $display("ERROR no +case_dir given");
      $finish;
    end
    fd = $fopen({case_dir, "/settings.txt"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot read %s/settings.txt", case_dir);
      $finish;
    end
    while ($fscanf(fd, "%s %d %d %d", key, a, b, c) >= 2) begin
      if      (key == "end")          end_ps = a;
      else if (key == "lock_timeout") lock_timeout_ps = a;
      else if (key == "lock_wait")    lock_wait = (a != 0);
      else if (key == "skew")         group_skew[a / 6][16 * (a % 6) +: 16] = 16'(b);
      else if (key == "phase")        lane_phase[a - 24] = int'(b);
      else if (key == "drift")        group_drift[a] = int'(b);
      else if (key == "rx_drift")     rx_drift[a] = int'(b);
      else if (key == "strobe_delay") strobe_delay_ps = a;
      else if (key == "no_cable")     no_cable[a - 24] = 1'b1;
      else if (key == "clock_start_check") clock_start_check = (a != 0);
      else if (key == "map_guard_check")   map_guard_check = (a != 0);
      else if (key == "daq_head_check")    daq_head_check = (a != 0);
      else if (key == "latency_check")     latency_check = (a != 0);
      else if (key == "poll")         poll_period_ps = a;
      else if (key == "cut") begin
        cut_lane.push_back(int'(a));
        cut_start.push_back(b);
        cut_length.push_back(c);
      end
      else if (key == "expect") begin
        expected_fragments = int'(a);
        expected_neighbor  = int'(b);
        expected_replies   = int'(c);
      end else $display("ERROR unknown setting %s", key);
    end
    $fclose(fd);
    fd_fragments = $fopen({case_dir, "/received_fragments.txt"}, "w");
    fd_neighbor  = $fopen({case_dir, "/received_neighbor.txt"}, "w");
    fd_replies   = $fopen({case_dir, "/received_reg.txt"}, "w");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Machine clock edges fall on multiples of 25 ns, so every edge is a BX
  // boundary of absolute time.
  logic machine_clk = 1'b0;
  logic osc_clk     = 1'b0;
  logic machine_stop = 1'b0;
  logic osc_stop     = 1'b0;
  logic [3:0] group_stop = '0;
  logic [1:0] rx_stop    = '0;

  initial forever begin
    #(25_000 - $time % 25_000);
    if (!machine_stop) machine_clk = 1'b1;
    #12_500;
    machine_clk = 1'b0;
  end

  initial forever begin
    #(8_000 - ($time + 1_234) % 8_000);
    if (!osc_stop) osc_clk = 1'b1;
    #4_000;
    osc_clk = 1'b0;
  end

  // ==========================================================================
  // Board
  // ==========================================================================
  logic        accept = 1'b0;
  logic        bc0    = 1'b0;
  logic        resync = 1'b0;
  logic        trigger_accept;
  logic        trigger_bc0;
  logic [3:0]  frame_clk;
  logic [23:0] frame_lane;
  logic [23:0] frame_source;
  logic [28:0] lane_cut = '0;
  logic        flag_lane;
  logic [3:0]  neighbor_in;
  logic [3:0]  neighbor_out;
  logic        throttle_warning, throttle_busy, throttle_oos, throttle_error;
  logic [1:0]  rgmii_rxc;
  logic [1:0][3:0] rgmii_rxd;
  logic [1:0]  rgmii_rx_ctl;
  logic [1:0]  rgmii_txc;
  logic [1:0][3:0] rgmii_txd;
  logic [1:0]  rgmii_tx_ctl;
  logic [1:0]  phy_mdc;
  wire  [1:0]  phy_mdio;
  logic [1:0]  phy_reset_n;

  pullup (phy_mdio[0]);
  pullup (phy_mdio[1]);

  ardeer_srp_top u_dut (
    .machine_clk      (machine_clk),
    .osc_clk          (osc_clk),
    .frame_clk        (frame_clk),
    .frame_lane       (frame_lane),
    .flag_lane        (flag_lane),
    .neighbor_in      (neighbor_in),
    .neighbor_out     (neighbor_out),
    .accept           (accept | trigger_accept),
    .bc0              (bc0 | trigger_bc0),
    .resync           (resync),
    .throttle_warning (throttle_warning),
    .throttle_busy    (throttle_busy),
    .throttle_oos     (throttle_oos),
    .throttle_error   (throttle_error),
    .rgmii_rxc        (rgmii_rxc),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_txc        (rgmii_txc),
    .rgmii_txd        (rgmii_txd),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .phy_mdc          (phy_mdc),
    .phy_mdio         (phy_mdio),
    .phy_reset_n      (phy_reset_n)
  );

  // ==========================================================================
  // Lane sources
  // ==========================================================================
  logic   started = 1'b0;
  longint t0_ps   = 0;
  logic [3:0] group_done;
  logic [4:0] meso_done;

  for (genvar g = 0; g < 4; g++) begin : g_group
    tb_frame_group #(.GROUP(g)) u_group (
      .started    (started),
      .t0_ps      (t0_ps),
      .drift_mppm (group_drift[g]),
      .skew_ps    (group_skew[g]),
      .stop       (group_stop[g]),
      .fwd_clk    (frame_clk[g]),
      .lane       (frame_source[6*g +: 6]),
      .done       (group_done[g])
    );
  end

  logic [4:0] meso_serial;

  tb_meso_lane #(.LANE(24)) u_flag (
    .machine_clk (machine_clk),
    .started     (started),
    .t0_ps       (t0_ps),
    .phase_ps    (lane_phase[0]),
    .serial      (meso_serial[0]),
    .done        (meso_done[0])
  );

  for (genvar n = 0; n < 4; n++) begin : g_neighbor_in
    tb_meso_lane #(.LANE(25 + n)) u_lane (
      .machine_clk (machine_clk),
      .started     (started),
      .t0_ps       (t0_ps),
      .phase_ps    (lane_phase[1 + n]),
      .serial      (meso_serial[1 + n]),
      .done        (meso_done[1 + n])
    );
  end

  // a lane without a cable stays low, and so does a cut lane
  assign frame_lane  = frame_source & ~lane_cut[23:0];
  assign flag_lane   = meso_serial[0] & ~no_cable[0] & ~lane_cut[24];
  assign neighbor_in = meso_serial[4:1] & ~no_cable[4:1] & ~lane_cut[28:25];

  // ==========================================================================
  // Closed-loop trigger
  // ==========================================================================
  // Active only when the run folder holds candidates.txt. The lane sources
  // then send the messages of each accepted event. The synthesized netlist
  // keeps no internal names, so its run ties the probes off and never
  // closes the loop.
  logic        probe_clk_core, probe_ev_accept, probe_map_valid;
  logic [15:0] probe_slot_busy;
  logic [3:0]  probe_map_slot;

`ifdef GATE_NETLIST
  assign probe_clk_core  = 1'b0;
  assign probe_ev_accept = 1'b0;
  assign probe_slot_busy = '0;
  assign probe_map_valid = 1'b0;
  assign probe_map_slot  = '0;
`else
  assign probe_clk_core  = u_dut.clk_core;
  assign probe_ev_accept = u_dut.ev_accept;
  assign probe_slot_busy = u_dut.slot_busy;
  assign probe_map_valid = u_dut.map_valid;
  assign probe_map_slot  = u_dut.map_slot;
`endif

  tb_trigger u_trigger (
    .started     (started),
    .t0_ps       (t0_ps),
    .busy        (throttle_busy),
    .warning     (throttle_warning),
    .out_of_sync (throttle_oos),
    .error       (throttle_error),
    .clk_core    (probe_clk_core),
    .ev_accept   (probe_ev_accept),
    .slot_busy   (probe_slot_busy),
    .map_valid   (probe_map_valid),
    .map_slot    (probe_map_slot),
    .daq_txc     (rgmii_txc[0]),
    .daq_tx_ctl  (rgmii_tx_ctl[0]),
    .accept      (trigger_accept),
    .bc0         (trigger_bc0)
  );

  // ==========================================================================
  // Neighbor outputs
  // ==========================================================================
  logic   tolerate;
  int     neighbor_messages [4];
  longint neighbor_last [4];
  logic [3:0] neighbor_busy;

  tb_serial_monitor #(.NAME("nbr_n")) u_monitor_n (
    .serial (neighbor_out[0]), .checking (started), .tolerate (tolerate), .dump_fd (fd_neighbor),
    .messages (neighbor_messages[0]), .last_message_ps (neighbor_last[0]), .busy (neighbor_busy[0]));
  tb_serial_monitor #(.NAME("nbr_e")) u_monitor_e (
    .serial (neighbor_out[1]), .checking (started), .tolerate (tolerate), .dump_fd (fd_neighbor),
    .messages (neighbor_messages[1]), .last_message_ps (neighbor_last[1]), .busy (neighbor_busy[1]));
  tb_serial_monitor #(.NAME("nbr_s")) u_monitor_s (
    .serial (neighbor_out[2]), .checking (started), .tolerate (tolerate), .dump_fd (fd_neighbor),
    .messages (neighbor_messages[2]), .last_message_ps (neighbor_last[2]), .busy (neighbor_busy[2]));
  tb_serial_monitor #(.NAME("nbr_w")) u_monitor_w (
    .serial (neighbor_out[3]), .checking (started), .tolerate (tolerate), .dump_fd (fd_neighbor),
    .messages (neighbor_messages[3]), .last_message_ps (neighbor_last[3]), .busy (neighbor_busy[3]));

  // ==========================================================================
  // Ethernet ports
  // ==========================================================================
  // Shadow of the system registers that name addresses. A system reset
  // restores the defaults.
  logic [47:0] daq_mac   = DEFAULT_DAQ_MAC;
  logic [31:0] daq_ip    = DEFAULT_DAQ_IP;
  logic [47:0] ctrl_mac  = DEFAULT_CTRL_MAC;
  logic [31:0] ctrl_ip   = DEFAULT_CTRL_IP;
  logic [47:0] dest_mac  = DEFAULT_DEST_MAC;
  logic [31:0] dest_ip   = DEFAULT_DEST_IP;
  logic [15:0] dest_port = DEFAULT_DEST_PORT;
  int          fragments;
  longint      daq_last;

  task automatic restore_addresses();
    daq_mac   = DEFAULT_DAQ_MAC;
    daq_ip    = DEFAULT_DAQ_IP;
    ctrl_mac  = DEFAULT_CTRL_MAC;
    ctrl_ip   = DEFAULT_CTRL_IP;
    dest_mac  = DEFAULT_DEST_MAC;
    dest_ip   = DEFAULT_DEST_IP;
    dest_port = DEFAULT_DEST_PORT;
  endtask

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data);
    case (address)
      16'h0004: daq_mac[47:32]  = data[15:0];
      16'h0005: daq_mac[31:0]   = data;
      16'h0006: daq_ip          = data;
      16'h0007: ctrl_mac[47:32] = data[15:0];
      16'h0008: ctrl_mac[31:0]  = data;
      16'h0009: ctrl_ip         = data;
      16'h000A: dest_mac[47:32] = data[15:0];
      16'h000B: dest_mac[31:0]  = data;
      16'h000C: dest_ip         = data;
      16'h000D: dest_port       = data[15:0];
      default: ;
    endcase
  endtask

  tb_eth_port #(.PORT(0)) u_daq (
    .rx_mppm      (rx_drift[0]),
    .stop         (rx_stop[0]),
    .tolerate     (tolerate),
    .rgmii_rxc    (rgmii_rxc[0]),
    .rgmii_rxd    (rgmii_rxd[0]),
    .rgmii_rx_ctl (rgmii_rx_ctl[0]),
    .rgmii_txc    (rgmii_txc[0]),
    .rgmii_txd    (rgmii_txd[0]),
    .rgmii_tx_ctl (rgmii_tx_ctl[0]),
    .board_mac    (daq_mac),
    .board_ip     (daq_ip),
    .dest_mac     (dest_mac),
    .dest_ip      (dest_ip),
    .dest_port    (dest_port),
    .dump_fd      (fd_fragments),
    .fragments    (fragments),
    .last_activity_ps (daq_last)
  );

  tb_eth_port #(.PORT(1)) u_ctrl (
    .rx_mppm      (rx_drift[1]),
    .stop         (rx_stop[1]),
    .tolerate     (tolerate),
    .rgmii_rxc    (rgmii_rxc[1]),
    .rgmii_rxd    (rgmii_rxd[1]),
    .rgmii_rx_ctl (rgmii_rx_ctl[1]),
    .rgmii_txc    (rgmii_txc[1]),
    .rgmii_txd    (rgmii_txd[1]),
    .rgmii_tx_ctl (rgmii_tx_ctl[1]),
    .board_mac    (ctrl_mac),
    .board_ip     (ctrl_ip),
    .dest_mac     (dest_mac),
    .dest_ip      (dest_ip),
    .dest_port    (dest_port),
    .dump_fd      (0),
    .fragments    (),
    .last_activity_ps ()
  );

  // ==========================================================================
  // Control outputs after reset
  // ==========================================================================
  // Only a four-state simulator can see X or Z here. The check starts 1 us
  // after both the core and the system reset of the board are released.
  logic [23:0] control_outputs;
  longint      xcheck_from = -1;
  int          xcheck_errors = 0;

  assign control_outputs = {throttle_warning, throttle_busy, throttle_oos, throttle_error,
                            neighbor_out, rgmii_txc, rgmii_txd, rgmii_tx_ctl, phy_mdc, phy_reset_n};

  logic core_reset_seen = 1'b0;
  logic sys_reset_seen  = 1'b0;

  always @(posedge u_dut.rst_core) core_reset_seen = 1'b1;
  always @(posedge u_dut.rst_sys)  sys_reset_seen  = 1'b1;

  initial begin
    while (!(core_reset_seen && sys_reset_seen && u_dut.rst_core === 1'b0 && u_dut.rst_sys === 1'b0)) begin
      if (u_dut.rst_core === 1'b1) core_reset_seen = 1'b1;
      if (u_dut.rst_sys === 1'b1)  sys_reset_seen  = 1'b1;
      #(100_000);
    end
    #(1_000_000);
    xcheck_from = $time;
    check_outputs();
  end

  always @(control_outputs) check_outputs();

  task automatic check_outputs();
    if (xcheck_from >= 0 && $isunknown(control_outputs)) begin
      xcheck_errors++;
      if (xcheck_errors <= 10)
        tb_error($sformatf("control output unknown: warning %b busy %b oos %b error %b neighbor_out %b txc %b txd %b tx_ctl %b mdc %b phy_reset_n %b",
                           throttle_warning, throttle_busy, throttle_oos, throttle_error, neighbor_out,
                           rgmii_txc, rgmii_txd, rgmii_tx_ctl, phy_mdc, phy_reset_n));
    end
  endtask

  // board resets, for the log
  always @(u_dut.rst_core) $display("%0t NOTE board core reset %b", $time, u_dut.rst_core);
  always @(u_dut.rst_sys)  $display("%0t NOTE board system reset %b", $time, u_dut.rst_sys);

  // ==========================================================================
  // Error count and end of run
  // ==========================================================================
  int     errors = 0;
  int     replies_logged = 0;
  int     max_outstanding = -1;
  int     status_reads = 0;
  longint busy_since = 0;

  task automatic tb_error(input string what);
    errors++;
    $display("%0t ERROR %s", $time, what);
  endtask

  // time of the configuration writes, and each lane's start-up messages
  // sent before them
  longint configured_ps = -1;
  int     setup_base [4];

  task automatic finish(input string reason);
    int fd;
    fd = $fopen({case_dir, "/status.txt"}, "w");
    $fdisplay(fd, "reason %s", reason);
    $fdisplay(fd, "t0_ps %0d", t0_ps);
    $fdisplay(fd, "end_ps %0d", $time);
    $fdisplay(fd, "max_outstanding %0d", max_outstanding);
    $fdisplay(fd, "status_reads %0d", status_reads);
    $fdisplay(fd, "xcheck_from_ps %0d", xcheck_from);
    $fdisplay(fd, "configured_ps %0d", configured_ps);
    $fclose(fd);
    $fclose(fd_fragments);
    $fclose(fd_neighbor);
    $fclose(fd_replies);
    if (fd_throttle != 0) $fclose(fd_throttle);
    if (fd_poll != 0) $fclose(fd_poll);
    $display("%0t NOTE run ends: %s", $time, reason);
    $finish;
  endtask

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // Line errors, lost packets and broken frames from the board are noted but
  // not counted inside a window around every reset that the case causes.
  int tolerate_count = 0;
  int windows_opened = 0;

  assign tolerate = tolerate_count > 0;

  task automatic window_player();
    int     fd;
    longint first;
    longint last;
    fd = $fopen({case_dir, "/windows.txt"}, "r");
    if (fd == 0) return;
    while ($fscanf(fd, "%d %d", first, last) == 2) begin
      wait_until(t0_ps + first);
      tolerate_count++;
      windows_opened++;
      fork
        automatic longint stop_end = t0_ps + last;
        begin
          wait_until(stop_end);
          tolerate_count--;
        end
      join_none
    end
    $fclose(fd);
  endtask

  task automatic wait_until(input longint target);
    if (target > $time) #(target - $time);
  endtask

  // ==========================================================================
  // Control requests
  // ==========================================================================
  localparam int REQUEST_CASE  = 0;
  localparam int REQUEST_RESET = 1;
  localparam int REQUEST_POLL  = 2;
  localparam int REQUEST_SETUP = 3;
  localparam int REQUEST_UNTIL = 4;

  // A core register command takes about 0.4 us, so a request of 64 commands
  // needs more than the base time-out
  localparam longint COMMAND_PS = 1_000_000;

  // The case requests and the counter polls share the control port, and the
  // command table of the port model is filled before each request, so each
  // holds the port from its first command to its reply.
  logic control_held = 1'b0;

  task automatic control_acquire();
    while (control_held) @(control_held);
    control_held = 1'b1;
  endtask

  task automatic control_release();
    control_held = 1'b0;
  endtask

  // A request that meets a reset window may be lost with the port in reset,
  // so it is sent again, as a host would. Outside the windows a missing reply
  // is final.
  task automatic run_request(input int kind, output logic answered);
    int windows_before;
    logic in_window;
    longint sent;
    for (int attempt = 0; attempt < 4; attempt++) begin
      windows_before = windows_opened;
      sent = $time;
      in_window = tolerate;
      u_ctrl.transact(reply_timeout_ps + COMMAND_PS * u_ctrl.command_count, attempt > 0, answered);
      if (answered) break;
      in_window = in_window || tolerate || windows_opened != windows_before;
      $display("%0t NOTE no reply to control request %h%s", $time, u_ctrl.request_sequence,
               in_window ? ", sent again" : "");
      if (!in_window) break;
    end
    if (!answered) return;
    for (int i = 0; i < u_ctrl.reply_count; i++) begin
      if (kind == REQUEST_CASE) begin
        $fdisplay(fd_replies, "reg %h %h %h # %0d ps", u_ctrl.reply_address[i], u_ctrl.reply_status[i],
                  u_ctrl.reply_data[i], $time);
        replies_logged++;
      end
      if (kind == REQUEST_UNTIL)
        $fdisplay(fd_replies, "poll %h %h %h # %0d ps, sent %0d ps", u_ctrl.reply_address[i],
                  u_ctrl.reply_status[i], u_ctrl.reply_data[i], $time, sent);
      if (u_ctrl.reply_status[i] == 8'h00 && u_ctrl.reply_op[i] == 8'h02 &&
          u_ctrl.reply_address[i] < 16'h1000)
        shadow_write(u_ctrl.reply_address[i], u_ctrl.reply_data[i]);
      if (u_ctrl.reply_op[i] == 8'h02 && u_ctrl.reply_address[i] == 16'h000E && !u_ctrl.reply_data[i][0])
        u_daq.allow_gap();
      if (u_ctrl.reply_status[i] == 8'h00 && u_ctrl.reply_op[i] == 8'h01 &&
          u_ctrl.reply_address[i] == 16'h1040) begin
        status_reads++;
        if (int'(u_ctrl.reply_data[i][4:0]) > max_outstanding)
          max_outstanding = int'(u_ctrl.reply_data[i][4:0]);
      end
      if ((kind == REQUEST_RESET || kind == REQUEST_SETUP) && u_ctrl.reply_status[i] != 8'h00)
        tb_error($sformatf("control write to %h answered with status %h", u_ctrl.reply_address[i],
                           u_ctrl.reply_status[i]));
    end
  endtask

  task automatic set_command(input int i, input logic [7:0] op, input logic [15:0] address,
                             input logic [31:0] data);
    u_ctrl.command_op[i]      = op;
    u_ctrl.command_address[i] = address;
    u_ctrl.command_data[i]    = data;
  endtask

  // Requests are played in time order, one at a time, because the board
  // answers a request before it takes the next. Case accesses that fall due
  // while a request is out are sent together in the next request, in order,
  // so a run of closely spaced accesses is not delayed by a round trip each.
  // A STATUS poll that falls due behind them is left out.
  longint      plan_time [$];
  int          plan_kind [$];
  int          plan_count [$];
  logic [7:0]  plan_op [$];
  logic [15:0] plan_address [$];
  logic [31:0] plan_data [$];

  task automatic control_player();
    int     fd;
    longint time_ps;
    int     kind;
    int     count;
    logic [7:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    logic        answered;
    int     next;
    int     command;
    int     batch;
    fd = $fopen({case_dir, "/control.txt"}, "r");
    if (fd == 0) return;
    while ($fscanf(fd, "%d %d %d", time_ps, kind, count) == 3) begin
      plan_time.push_back(time_ps);
      plan_kind.push_back(kind);
      plan_count.push_back(count);
      for (int i = 0; i < count; i++) begin
        void'($fscanf(fd, "%h %h %h", op, address, data));
        plan_op.push_back(op);
        plan_address.push_back(address);
        plan_data.push_back(data);
      end
    end
    $fclose(fd);

    next = 0;
    command = 0;
    while (next < plan_time.size()) begin
      wait_until(t0_ps + plan_time[next]);
      control_acquire();
      kind  = plan_kind[next];
      batch = 0;

      // this request, then the case requests already due behind it
      do begin
        for (int i = 0; i < plan_count[next]; i++) begin
          set_command(batch, plan_op[command], plan_address[command], plan_data[command]);
          batch++;
          command++;
        end
        next++;
      end while (kind == REQUEST_CASE && next < plan_time.size() && plan_kind[next] == REQUEST_CASE &&
                 t0_ps + plan_time[next] <= $time && batch + plan_count[next] <= 64);

      if (kind == REQUEST_POLL && $time > t0_ps + plan_time[next - 1] + 2_000_000) begin
        control_release();
        continue;
      end
      u_ctrl.command_count = batch;
      if (kind == REQUEST_RESET) begin
        u_daq.allow_restart();
        u_daq.allow_break();
      end
      run_request(kind, answered);

      // a poll is sent again at once while the core is down
      while (kind == REQUEST_UNTIL && answered && u_ctrl.reply_status[0] == 8'h02) begin
        u_ctrl.command_count = batch;
        run_request(kind, answered);
      end
      control_release();
    end
  endtask

  // ==========================================================================
  // Counter polls
  // ==========================================================================
  // With a poll period set, the registers listed in poll.txt are read every
  // period while the trigger of a closed-loop run sends accepts, and once
  // more after the last expected item. Each poll is one request, logged with
  // its send and reply times in received_poll.txt.
  logic [15:0] poll_address [$];
  int          polls = 0;

  // A poll reads up to 64 registers, most through the register bridge, so
  // its reply may take longer than the case timeout.
  localparam longint POLL_TIMEOUT_PS = 200_000_000;

  task automatic counter_poll();
    logic   answered;
    longint sent;
    longint reply;
    longint case_timeout;
    control_acquire();
    foreach (poll_address[i]) set_command(i, 8'h01, poll_address[i], 32'h0);
    u_ctrl.command_count = poll_address.size();
    sent = $time;
    case_timeout = reply_timeout_ps;
    reply_timeout_ps = POLL_TIMEOUT_PS;
    run_request(REQUEST_POLL, answered);
    reply_timeout_ps = case_timeout;
    reply = answered ? longint'($time) : -1;
    $fdisplay(fd_poll, "poll %0d %0d %0d %0d", polls, sent, reply, answered ? u_ctrl.reply_count : 0);
    if (answered)
      for (int i = 0; i < u_ctrl.reply_count; i++)
        $fdisplay(fd_poll, "reg %h %h %h", u_ctrl.reply_address[i], u_ctrl.reply_status[i],
                  u_ctrl.reply_data[i]);
    $fflush(fd_poll);
    polls++;
    control_release();
  endtask

  // ==========================================================================
  // Lane reads after the final poll
  // ==========================================================================
  // lane_reads.txt lists requests, each as its read count and addresses. They
  // are sent back to back after the final poll and logged in
  // received_lanes.txt as the polls are.
  int fd_lanes = 0;

  task automatic lane_reads();
    int          fd;
    int          count;
    int          request;
    logic [15:0] address;
    logic        answered;
    longint      sent;
    longint      case_timeout;
    fd = $fopen({case_dir, "/lane_reads.txt"}, "r");
    if (fd == 0) return;
    fd_lanes = $fopen({case_dir, "/received_lanes.txt"}, "w");
    request = 0;
    while ($fscanf(fd, "%d", count) == 1) begin
      if (count < 1 || count > 64) begin
        tb_error($sformatf("lane_reads.txt request of %0d reads, 1 to 64 allowed", count));
        break;
      end
      control_acquire();
      for (int i = 0; i < count; i++) begin
        void'($fscanf(fd, "%h", address));
        set_command(i, 8'h01, address, 32'h0);
      end
      u_ctrl.command_count = count;
      sent = $time;
      case_timeout = reply_timeout_ps;
      reply_timeout_ps = POLL_TIMEOUT_PS;
      run_request(REQUEST_POLL, answered);
      reply_timeout_ps = case_timeout;
      $fdisplay(fd_lanes, "read %0d %0d %0d %0d", request, sent, answered ? longint'($time) : -1,
                answered ? u_ctrl.reply_count : 0);
      if (answered)
        for (int i = 0; i < u_ctrl.reply_count; i++)
          $fdisplay(fd_lanes, "reg %h %h %h", u_ctrl.reply_address[i], u_ctrl.reply_status[i],
                    u_ctrl.reply_data[i]);
      request++;
      control_release();
    end
    $fclose(fd);
    $fclose(fd_lanes);
    fd_lanes = 0;
  endtask

  task automatic poll_player();
    int          fd;
    logic [15:0] address;
    if (poll_period_ps <= 0) return;
    fd = $fopen({case_dir, "/poll.txt"}, "r");
    if (fd == 0) begin
      tb_error("poll period set without poll.txt");
      return;
    end
    while ($fscanf(fd, "%h", address) == 1) poll_address.push_back(address);
    $fclose(fd);
    if (poll_address.size() == 0 || poll_address.size() > 64) begin
      tb_error($sformatf("poll.txt lists %0d addresses, 1 to 64 allowed", poll_address.size()));
      poll_address.delete();
      return;
    end
    fd_poll = $fopen({case_dir, "/received_poll.txt"}, "w");
    while (u_trigger.active && tb_long_pkg::accept_ps.size() < u_trigger.target_events) begin
      wait_until($time + poll_period_ps);
      counter_poll();
    end
  endtask

  // ==========================================================================
  // Lane cuts
  // ==========================================================================
  // A cut lane is held low from its start for its length, after T0, while
  // its source runs on, so the words sent meanwhile are lost.
  task automatic cut_player();
    foreach (cut_lane[i]) begin
      fork
        automatic int     lane   = cut_lane[i];
        automatic longint first  = t0_ps + cut_start[i];
        automatic longint last   = t0_ps + cut_start[i] + cut_length[i];
        begin
          wait_until(first);
          lane_cut[lane] = 1'b1;
          $display("%0t NOTE lane %0d cut for %0d ns", $time, lane, (last - first) / 1000);
          wait_until(last);
          lane_cut[lane] = 1'b0;
          $display("%0t NOTE lane %0d restored", $time, lane);
        end
      join_none
    end
  endtask

  // ==========================================================================
  // Trigger strobes
  // ==========================================================================
  // Strobes change strobe_delay_ps after the rising edge of the machine
  // clock, 2 ns unless the case sets it, and last one BX.
  localparam longint BX_PS = 25_000;
  localparam longint WORD_GRID_PS = 250_000;

  always @(posedge throttle_busy) busy_since = $time;

  task automatic strobe_player();
    int     fd;
    logic   have;
    longint bx;
    int     kind;
    longint current;
    logic   next_accept, next_bc0, next_resync;
    fd = $fopen({case_dir, "/strobes.txt"}, "r");
    if (fd == 0) return;
    have = $fscanf(fd, "%d %d", bx, kind) == 2;
    while (have) begin
      current = bx;
      next_accept = 1'b0;
      next_bc0    = 1'b0;
      next_resync = 1'b0;
      while (have && bx == current) begin
        case (kind)
          0:       next_accept = 1'b1;
          1:       next_bc0    = 1'b1;
          default: next_resync = 1'b1;
        endcase
        have = $fscanf(fd, "%d %d", bx, kind) == 2;
      end
      wait_until(t0_ps + current * BX_PS + strobe_delay_ps);
      if (next_accept && throttle_busy && $time - busy_since > 240 * BX_PS)
        tb_error($sformatf("case error: accept at BX %0d after busy has been asserted for %0d BX",
                           current, ($time - busy_since) / BX_PS));
      accept = next_accept;
      bc0    = next_bc0;
      resync = next_resync;
      if (next_resync) u_daq.allow_break();
      if (!have || bx != current + 1) begin
        wait_until(t0_ps + (current + 1) * BX_PS + strobe_delay_ps);
        accept = 1'b0;
        bc0    = 1'b0;
        resync = 1'b0;
      end
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Clock stops and PAUSE frames
  // ==========================================================================
  localparam int STOP_OSC      = 4;
  localparam int STOP_MACHINE  = 5;
  localparam int STOP_RX0      = 6;
  localparam int STOP_OSC_HEAD = 8;

  task automatic set_stop(input int target, input logic value);
    if (target < STOP_OSC) group_stop[target] = value;
    else if (target == STOP_OSC) osc_stop = value;
    else if (target == STOP_MACHINE) machine_stop = value;
    else rx_stop[target - STOP_RX0] = value;
  endtask

  task automatic clock_player();
    int     fd;
    longint time_ps;
    int     target;
    longint length_ps;
    fd = $fopen({case_dir, "/clocks.txt"}, "r");
    if (fd == 0) return;
    while ($fscanf(fd, "%d %d %d", time_ps, target, length_ps) == 3) begin
      wait_until(t0_ps + time_ps);

      // the oscillator stop waits for the DAQ port's next head read, which
      // the bound check tb_daq_head_check marks
      if (target == STOP_OSC_HEAD) begin
        daq_head_armed = 1'b1;
        wait (daq_head_seen);
        daq_head_armed = 1'b0;
        target = STOP_OSC;
      end
      $display("%0t NOTE clock %0d stopped for %0d ns", $time, target, length_ps / 1000);
      set_stop(target, 1'b1);

      // a system reset restores the address registers and ends any PAUSE
      if (target == STOP_OSC) begin
        restore_addresses();
        u_daq.pause_until = 0;
        u_daq.allow_gap();
      end
      if (target == STOP_MACHINE) u_daq.allow_restart();
      u_daq.allow_break();

      fork
        automatic int     stopped = target;
        automatic longint stop_end   = $time + length_ps;
        begin
          wait_until(stop_end);
          set_stop(stopped, 1'b0);
          $display("%0t NOTE clock %0d restarted", $time, stopped);
        end
      join_none
    end
    $fclose(fd);
  endtask

  task automatic pause_player();
    int     fd;
    longint time_ps;
    int     quanta;
    fd = $fopen({case_dir, "/pause.txt"}, "r");
    if (fd == 0) return;
    while ($fscanf(fd, "%d %d", time_ps, quanta) == 2) begin
      wait_until(t0_ps + time_ps);
      u_daq.send_pause(16'(quanta));
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic start_failed(input string what);
    tb_error(what);
    finish("start-up failed");
  endtask

  task automatic arp_check(input int port, output logic answered);
    int     prior;
    longint deadline;
    if (port == 0) begin
      prior = u_daq.arp_replies;
      u_daq.send_arp_request();
    end else begin
      prior = u_ctrl.arp_replies;
      u_ctrl.send_arp_request();
    end
    deadline = $time + 10_000_000;
    answered = 1'b0;
    while (!answered && $time < deadline) begin
      #(100_000);
      answered = (port == 0) ? u_daq.arp_replies != prior : u_ctrl.arp_replies != prior;
    end
  endtask

  task automatic configure();
    int          fd;
    int          count;
    logic [15:0] address;
    logic [31:0] data;
    logic        answered;
    logic        have;
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) return;
    have = $fscanf(fd, "%h %h", address, data) == 2;
    while (have) begin
      count = 0;
      while (have && count < 64) begin
        set_command(count, 8'h02, address, data);
        count++;
        have = $fscanf(fd, "%h %h", address, data) == 2;
      end
      u_ctrl.command_count = count;
      run_request(REQUEST_SETUP, answered);
      if (!answered) start_failed("no reply to the configuration writes");
    end
    $fclose(fd);
  endtask

  // Before run enable the board must have sent a configuration message on
  // each output since the configuration writes, and each neighbor lane with
  // a start-up message must have sent it whole since the lock, so that the
  // board holds it.
  localparam longint CONFIG_WAIT_PS = 40_000_000;

  function automatic longint output_config_start(input int lane);
    case (lane)
      0:       return u_monitor_n.config_start_ps;
      1:       return u_monitor_e.config_start_ps;
      2:       return u_monitor_s.config_start_ps;
      default: return u_monitor_w.config_start_ps;
    endcase
  endfunction

  function automatic int setup_count(input int lane);
    case (lane)
      0:       return g_neighbor_in[0].u_lane.u_source.setup_sent;
      1:       return g_neighbor_in[1].u_lane.u_source.setup_sent;
      2:       return g_neighbor_in[2].u_lane.u_source.setup_sent;
      default: return g_neighbor_in[3].u_lane.u_source.setup_sent;
    endcase
  endfunction

  function automatic logic setup_pending(input int lane);
    case (lane)
      0:       return g_neighbor_in[0].u_lane.u_source.setup_tokens.size() != 0;
      1:       return g_neighbor_in[1].u_lane.u_source.setup_tokens.size() != 0;
      2:       return g_neighbor_in[2].u_lane.u_source.setup_tokens.size() != 0;
      default: return g_neighbor_in[3].u_lane.u_source.setup_tokens.size() != 0;
    endcase
  endfunction

  task automatic wait_for_configuration();
    longint deadline;
    logic   ready;
    deadline = $time + CONFIG_WAIT_PS;
    do begin
      ready = 1'b1;
      for (int l = 0; l < 4; l++) begin
        if (output_config_start(l) <= configured_ps) ready = 1'b0;
        if (setup_pending(l) && !no_cable[1 + l] && setup_count(l) <= setup_base[l]) ready = 1'b0;
      end
      if (!ready) #(100_000);
    end while (!ready && $time < deadline);
    for (int l = 0; l < 4; l++) begin
      if (output_config_start(l) <= configured_ps)
        tb_error($sformatf("no configuration message on neighbor output %0d within %0d us of the configuration",
                           l, CONFIG_WAIT_PS / 1_000_000));
      if (setup_pending(l) && !no_cable[1 + l] && setup_count(l) <= setup_base[l])
        tb_error($sformatf("start-up message of neighbor lane %0d not sent", l));
    end
    if (ready) $display("%0t NOTE configuration messages seen on every output", $time);
  endtask

  // The players start with join_none and are counted down. Verilator 5.046
  // with line coverage split the long sequencer block between a fork's join
  // counter and its join, which did not compile.
  int players_left = 0;

  task automatic run_players();
    players_left = 6;
    fork
      begin strobe_player();  players_left--; end
      begin control_player(); players_left--; end
      begin clock_player();   players_left--; end
      begin pause_player();   players_left--; end
      begin window_player();  players_left--; end
      begin poll_player();    players_left--; end
    join_none
    wait (players_left == 0);
  endtask

  logic players_done = 1'b0;

  initial begin : sequencer
    logic answered;
    logic locked;
    logic [79:0] lock_seen;
    logic [4:0]  links_expected;
    #1;

    // Control port up. The PHY models do not wait for phy_reset_n, which the
    // board holds low for 16 ms after a system reset, far beyond a case.
    #(5_000_000);
    answered = 1'b0;
    while (!answered && $time < lock_timeout_ps) arp_check(1, answered);
    if (!answered) start_failed("no ARP reply on the control port");
    arp_check(0, answered);
    if (!answered) tb_error("no ARP reply on the DAQ port");

    // Without the lock wait, core registers are polled until the core is out
    // of its reset and the clearing of the threshold table, which answer
    // Core down.
    locked = lock_wait;
    while (!locked && $time < lock_timeout_ps) begin
      set_command(0, 8'h01, 16'h1000, 32'h0);
      u_ctrl.command_count = 1;
      run_request(REQUEST_POLL, answered);
      locked = answered && u_ctrl.reply_status[0] == 8'h00;
      if (!locked) #(1_000_000);
    end
    if (!locked) start_failed("core registers answer Core down");

    // lanes locked
    // LINK_STATUS bit 0 is the flag lane, bits 4 to 1 the neighbor lanes
    links_expected = ~no_cable;
    locked = 1'b0;
    lock_seen = '0;
    while (lock_wait && !locked && $time < lock_timeout_ps) begin
      set_command(0, 8'h01, 16'h1042, 32'h0);
      set_command(1, 8'h01, 16'h1043, 32'h0);
      u_ctrl.command_count = 2;
      run_request(REQUEST_POLL, answered);
      locked = answered && u_ctrl.reply_status[0] == 8'h00 && u_ctrl.reply_status[1] == 8'h00 &&
               u_ctrl.reply_data[0][23:0] == 24'hFFFFFF && u_ctrl.reply_data[1][4:0] == links_expected;
      if (answered && {u_ctrl.reply_status[0], u_ctrl.reply_data[0], u_ctrl.reply_status[1],
                       u_ctrl.reply_data[1]} != lock_seen) begin
        lock_seen = {u_ctrl.reply_status[0], u_ctrl.reply_data[0], u_ctrl.reply_status[1], u_ctrl.reply_data[1]};
        $display("%0t NOTE FRAME_LOCKED %h LINK_STATUS %h, status %h %h", $time, u_ctrl.reply_data[0],
                 u_ctrl.reply_data[1], u_ctrl.reply_status[0], u_ctrl.reply_status[1]);
      end
      if (!locked) #(2_000_000);
    end
    if (lock_wait && !locked)
      start_failed($sformatf("lanes not locked by %0d us: FRAME_LOCKED %h LINK_STATUS %h status %h %h",
                             lock_timeout_ps / 1_000_000, u_ctrl.reply_data[0], u_ctrl.reply_data[1],
                             u_ctrl.reply_status[0], u_ctrl.reply_status[1]));
    if (locked) $display("%0t NOTE all lanes locked", $time);

    // neighbor boards' start-up messages, configuration, then run enable
    for (int l = 0; l < 4; l++) setup_base[l] = setup_count(l);
    setup_messages_on = lock_wait;
    configure();
    configured_ps = $time;
    if (lock_wait) wait_for_configuration();
    set_command(0, 8'h02, 16'h1000, 32'h1);
    u_ctrl.command_count = 1;
    run_request(REQUEST_SETUP, answered);
    if (!answered) start_failed("no reply to the RUN_CONTROL write");

    // T0 on a machine clock edge after a short wait. The 240 Mb/s lanes
    // start their words on the first edge at 25 ns, so an edge 25 ns after
    // a multiple of 250 ns starts a word on every lane, and every lane
    // word then falls at a known time after T0.
    #(1_000_000);
    t0_ps = ($time / WORD_GRID_PS + 1) * WORD_GRID_PS + BX_PS;
    started = 1'b1;
    $display("%0t NOTE T0 is %0d ps, phy_reset_n %b", $time, t0_ps, phy_reset_n);

    cut_player();
    run_players();
    players_done = 1'b1;
  end

  // ==========================================================================
  // Throttle line record
  // ==========================================================================
  // Every change of the four lines from the start of the run, in ps after T0,
  // for the level and sample-edge checks of the case.

  task automatic log_throttle(input string name, input logic value);
    if (fd_throttle != 0) $fdisplay(fd_throttle, "throttle %s %0d %0d", name, value, longint'($time) - t0_ps);
  endtask

  initial begin
    wait (started);
    fd_throttle = $fopen({case_dir, "/received_throttle.txt"}, "w");
    log_throttle("warning", throttle_warning);
    log_throttle("busy", throttle_busy);
    log_throttle("oos", throttle_oos);
    log_throttle("error", throttle_error);
  end

  always @(throttle_warning) log_throttle("warning", throttle_warning);
  always @(throttle_busy)    log_throttle("busy", throttle_busy);
  always @(throttle_oos)     log_throttle("oos", throttle_oos);
  always @(throttle_error)   log_throttle("error", throttle_error);

  // ==========================================================================
  // End of run
  // ==========================================================================
  localparam longint QUIET_PS = 20_000_000;

  initial begin : watcher
    longint last;
    int     neighbor_total;
    wait (started);
    forever begin
      #(1_000_000);
      if ($time >= t0_ps + end_ps) finish("end time reached");
      last = daq_last;
      neighbor_total = 0;
      for (int i = 0; i < 4; i++) begin
        neighbor_total += neighbor_messages[i];
        if (neighbor_last[i] > last) last = neighbor_last[i];
      end
      if (players_done && &group_done && &meso_done && fragments >= expected_fragments &&
          neighbor_total >= expected_neighbor && replies_logged >= expected_replies &&
          neighbor_busy == 4'b0 && !u_daq.in_frame && $time - last >= QUIET_PS) begin
        if (poll_address.size() != 0) begin
          counter_poll();
          lane_reads();
        end
        finish("all expected items received");
      end
    end
  end

endmodule
