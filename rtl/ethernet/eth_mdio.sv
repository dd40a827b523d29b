// ============================================================================
// eth_mdio.sv : clause 22 MDIO master for two PHYs
// ============================================================================

module eth_mdio #(
  parameter int DIVIDER = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        port,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic [15:0] rdata,

  output logic [1:0]  mdc,
  output logic [1:0]  mdio_out,
  output logic [1:0]  mdio_enable,
  input  logic [1:0]  mdio_in
);

  // ==========================================================================
  // Bit timing
  // ==========================================================================
  // MDC is clk / (2 DIVIDER), 1.95 MHz from 125 MHz. The master changes
  // MDIO while MDC is low, and read data is sampled as MDC rises, which
  // leaves the PHY most of a period after the previous rising edge.
  localparam int FRAME_BITS = 64;
  localparam int DRIVE_READ = 46;

  logic [1:0]  mdio_sync;
  logic [63:0] shift;
  logic [6:0]  bit_count;
  logic [$clog2(DIVIDER)-1:0] tick;
  logic        high, target, writing, tick_end;

  // The bit count is compared with constants as functions of its seven bits
  // rather than on carry chains, and the end of a half period is flagged a
  // cycle ahead, which keeps both off the wide shift enables.
  localparam logic [127:0] DRIVEN = (128'd1 << DRIVE_READ) - 128'd1;
  localparam logic [127:0] SAMPLE = ~((128'd1 << (FRAME_BITS - 16)) - 128'd1);

  cdc_sync #(.WIDTH(2)) u_mdio_sync (
    .clk (clk),
    .rst (rst),
    .d   (mdio_in),
    .q   (mdio_sync)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= 1'b0;
      rdata       <= '0;
      shift       <= '0;
      bit_count   <= '0;
      tick        <= '0;
      tick_end    <= 1'b0;
      high        <= 1'b0;
      target      <= 1'b0;
      writing     <= 1'b0;
      mdc         <= '0;
      mdio_out    <= '1;
      mdio_enable <= '0;
    end else if (!busy) begin
      mdc         <= '0;
      mdio_enable <= '0;
      if (start) begin
        busy      <= 1'b1;
        target    <= port;
        writing   <= write;
        shift     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                      2'b10, write ? wdata : 16'hFFFF};
        bit_count <= '0;
        tick      <= '0;
        tick_end  <= 1'b0;
        high      <= 1'b0;
      end
    end else begin
      tick     <= tick + 1'b1;
      tick_end <= tick == $bits(tick)'(DIVIDER - 2);
      if (tick == '0 && !high) begin
        // falling half: present the next bit, or finish
        if (bit_count == 7'(FRAME_BITS)) begin
          busy        <= 1'b0;
          mdio_enable <= '0;
        end else begin
          mdio_out[target]    <= shift[63];
          mdio_enable[target] <= writing || DRIVEN[bit_count];
        end
      end
      if (tick_end) begin
        high <= !high;
        if (!high) begin
          mdc[target] <= 1'b1;
          shift       <= {shift[62:0], 1'b0};
          if (!writing && SAMPLE[bit_count]) rdata <= {rdata[14:0], mdio_sync[target]};
        end else begin
          mdc[target] <= 1'b0;
          bit_count   <= bit_count + 7'd1;
        end
      end
    end
  end

endmodule
