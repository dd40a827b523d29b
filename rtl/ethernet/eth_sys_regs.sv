// ============================================================================
// eth_sys_regs.sv : system-domain registers and counters
// ============================================================================

module eth_sys_regs
  import srp_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 2_000_000,
  parameter int MDIO_DIVIDER     = 32
) (
  input  logic        clk_sys,
  input  logic        rst_sys,

  // register bus from the control engine
  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [7:0]  status,
  output logic [31:0] rdata,

  // core registers, through the bridge
  output logic        core_request,
  input  logic        core_done,
  input  logic [7:0]  core_status,
  input  logic [31:0] core_rdata,

  // settings
  output logic [47:0] daq_mac,
  output logic [31:0] daq_ip,
  output logic [47:0] ctrl_mac,
  output logic [31:0] ctrl_ip,
  output logic [47:0] dest_mac,
  output logic [31:0] dest_ip,
  output logic [15:0] dest_port,
  output logic        daq_enable,

  // status and pulses
  input  logic [6:0]  clock_status,
  input  logic [1:0]  receive_running,
  input  logic [15:0] count_pulse,
  output logic        core_reset_request,

  // PHY management
  output logic [1:0]  phy_mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_enable,
  input  logic [1:0]  mdio_in,
  output logic [1:0]  phy_reset_n
);

  // ==========================================================================
  // Address decode
  // ==========================================================================
  // A local access takes three cycles: decode, write, answer. The control
  // engine holds address and data until the answer. A write to a read-only
  // register is answered as a bad address and changes nothing.
  // RESET_CONTROL reads as zero.
  logic        local_known, local_writable, local_good;
  logic        mdio_start, mdio_busy;
  logic        accepted, answering, counter_hit;
  logic [7:0]  decoded_status, local_status;
  logic [15:0] write_select;

  assign local_known    = address < REG_SYS_COUNTERS + 16'd16;
  assign local_writable = address == REG_RESET_CONTROL
                          || (address >= REG_DAQ_MAC_HI && address <= REG_MDIO_ACCESS);
  assign local_good     = local_known && (!write || local_writable);

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      core_request   <= 1'b0;
      accepted       <= 1'b0;
      counter_hit    <= 1'b0;
      answering      <= 1'b0;
      decoded_status <= '0;
      local_status   <= '0;
      write_select   <= '0;
    end else begin
      core_request   <= request && address >= CORE_BASE;
      accepted       <= request && address < CORE_BASE;
      counter_hit    <= !write && address[15:4] == REG_SYS_COUNTERS[15:4];
      answering      <= accepted;
      decoded_status <= local_good ? STATUS_OK : STATUS_BAD_ADDRESS;
      local_status   <= decoded_status;
      write_select   <= '0;
      if (request && write && local_good) write_select[address[3:0]] <= 1'b1;
    end
  end

  // A write to MDIO_ACCESS while a cycle runs is ignored.
  assign mdio_start = write_select[REG_MDIO_ACCESS[3:0]] && !mdio_busy;

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [15:0] mdio_rdata;
  logic        clear_counters;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      daq_mac            <= 48'h0200_0000_5300;
      daq_ip             <= 32'hC0A8_3502;
      ctrl_mac           <= 48'h0200_0000_5301;
      ctrl_ip            <= 32'hC0A8_3501;
      dest_mac           <= 48'hFFFF_FFFF_FFFF;
      dest_ip            <= 32'hC0A8_3564;
      dest_port          <= UDP_PORT_DAQ;
      daq_enable         <= 1'b1;
      core_reset_request <= 1'b0;
      clear_counters     <= 1'b0;
    end else begin
      core_reset_request <= write_select[REG_RESET_CONTROL[3:0]] && wdata[0];
      clear_counters     <= write_select[REG_RESET_CONTROL[3:0]] && wdata[1];
      if (write_select[REG_DAQ_MAC_HI[3:0]])  daq_mac[47:32]  <= wdata[15:0];
      if (write_select[REG_DAQ_MAC_LO[3:0]])  daq_mac[31:0]   <= wdata;
      if (write_select[REG_DAQ_IP[3:0]])      daq_ip          <= wdata;
      if (write_select[REG_CTRL_MAC_HI[3:0]]) ctrl_mac[47:32] <= wdata[15:0];
      if (write_select[REG_CTRL_MAC_LO[3:0]]) ctrl_mac[31:0]  <= wdata;
      if (write_select[REG_CTRL_IP[3:0]])     ctrl_ip         <= wdata;
      if (write_select[REG_DEST_MAC_HI[3:0]]) dest_mac[47:32] <= wdata[15:0];
      if (write_select[REG_DEST_MAC_LO[3:0]]) dest_mac[31:0]  <= wdata;
      if (write_select[REG_DEST_IP[3:0]])     dest_ip         <= wdata;
      if (write_select[REG_DEST_PORTS[3:0]])  dest_port       <= wdata[15:0];
      if (write_select[REG_DAQ_ENABLE[3:0]])  daq_enable      <= wdata[0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // The 16 counters live in a small RAM and are brought up to date by a
  // scan that visits one counter per cycle and adds the pulses it collected
  // since the last visit (at most 3, every source is far slower). A register
  // read takes the scan's read port for one cycle. The scan writes zeros
  // for one full round after reset and after a clear.
  logic [31:0] counter_ram [16];
  logic [15:0][1:0] waiting;
  logic [3:0]  scan, update_address, read_address;
  logic [4:0]  clear_left;
  logic [1:0]  update_amount;
  logic        update, update_clear, counter_read;
  logic [31:0] counter_value;

  // The counter address is decoded with the request, so the scan sees a
  // registered flag. The control engine holds the address meanwhile.
  assign counter_read = accepted && counter_hit;
  assign read_address = counter_read ? address[3:0] : scan;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      waiting        <= '0;
      scan           <= '0;
      update         <= 1'b0;
      update_clear   <= 1'b0;
      update_amount  <= '0;
      update_address <= '0;
      clear_left     <= 5'd16;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (count_pulse[i] && waiting[i] != 2'd3) waiting[i] <= waiting[i] + 2'd1;
      end

      update <= 1'b0;
      if (!counter_read) begin
        scan           <= scan + 4'd1;
        update         <= 1'b1;
        update_address <= scan;
        update_clear   <= clear_left != '0;
        update_amount  <= waiting[scan];
        waiting[scan]  <= 2'(count_pulse[scan]);
        if (clear_left != '0) clear_left <= clear_left - 5'd1;
      end
      if (clear_counters) clear_left <= 5'd16;
    end
  end

  always_ff @(posedge clk_sys) begin
    counter_value <= counter_ram[read_address];
    if (update) begin
      counter_ram[update_address] <= update_clear ? 32'd0 : counter_value + 32'(update_amount);
    end
  end

  // ==========================================================================
  // Clock status
  // ==========================================================================
  logic [6:0] clock_status_sync;

  cdc_sync #(.WIDTH(7)) u_clock_sync (
    .clk (clk_sys),
    .rst (rst_sys),
    .d   (clock_status),
    .q   (clock_status_sync)
  );

  // ==========================================================================
  // Read back
  // ==========================================================================
  // The answer is taken after the write cycle, so the data of a write is the
  // value after the write. Only the low address bits select, because the
  // decode above has already refused every other address.
  logic [15:0][31:0] local_value;
  logic [31:0]       read_value;

  assign local_value = {
    {mdio_busy, 15'd0, mdio_rdata},                    // F MDIO_ACCESS
    {31'd0, daq_enable},                               // E DAQ_ENABLE
    {16'd0, dest_port},                                // D DEST_PORTS
    dest_ip,                                           // C DEST_IP
    dest_mac[31:0],                                    // B DEST_MAC_LO
    {16'd0, dest_mac[47:32]},                          // A DEST_MAC_HI
    ctrl_ip,                                           // 9 CTRL_IP
    ctrl_mac[31:0],                                    // 8 CTRL_MAC_LO
    {16'd0, ctrl_mac[47:32]},                          // 7 CTRL_MAC_HI
    daq_ip,                                            // 6 DAQ_IP
    daq_mac[31:0],                                     // 5 DAQ_MAC_LO
    {16'd0, daq_mac[47:32]},                           // 4 DAQ_MAC_HI
    {23'd0, receive_running, clock_status_sync},       // 3 CLOCK_STATUS
    32'd0,                                             // 2 RESET_CONTROL
    VERSION_CODE,                                      // 1 VERSION
    BOARD_ID_CODE                                      // 0 ID
  };

  assign read_value = address[4] ? counter_value : local_value[address[3:0]];

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      done   <= 1'b0;
      status <= '0;
      rdata  <= '0;
    end else begin
      done <= 1'b0;
      if (answering) begin
        done   <= 1'b1;
        status <= local_status;
        rdata  <= local_status == STATUS_OK ? read_value : '0;
      end else if (core_done) begin
        done   <= 1'b1;
        status <= core_status;
        rdata  <= core_rdata;
      end
    end
  end

  // ==========================================================================
  // MDIO master
  // ==========================================================================
  eth_mdio #(.DIVIDER(MDIO_DIVIDER)) u_mdio (
    .clk         (clk_sys),
    .rst         (rst_sys),
    .start       (mdio_start),
    .port        (wdata[31]),
    .write       (wdata[30]),
    .phy         (wdata[29:25]),
    .register    (wdata[20:16]),
    .wdata       (wdata[15:0]),
    .busy        (mdio_busy),
    .rdata       (mdio_rdata),
    .mdc         (phy_mdc),
    .mdio_out    (mdio_out),
    .mdio_enable (mdio_enable),
    .mdio_in     (mdio_in)
  );

  // ==========================================================================
  // PHY reset
  // ==========================================================================
  // Held low through the system reset and PHY_RESET_CYCLES after it (16 ms
  // at 125 MHz), longer than the usual 10 ms reset pulse of a PHY.
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] reset_wait;

  always_ff @(posedge clk_sys or posedge rst_sys) begin
    if (rst_sys) begin
      reset_wait  <= '0;
      phy_reset_n <= '0;
    end else if (reset_wait != $bits(reset_wait)'(PHY_RESET_CYCLES)) begin
      reset_wait <= reset_wait + 1'b1;
    end else begin
      phy_reset_n <= '1;
    end
  end

endmodule
