// ============================================================================
// mdio_phy_model.sv : clause 22 management slave for the testbench
// ============================================================================

`timescale 1ps / 1ps

module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic mdc,
  inout  wire  mdio
);

  // The model answers reads with the value last written to the same
  // register (reset value 16'h1000 + register), drives 20 ns after the
  // rising edge of MDC and checks the turnaround of writes.
  logic [15:0] registers [32];
  logic        drive, value;
  int          ones, bit_count, errors, writes, reads;
  logic [13:0] header;
  logic [17:0] tail;
  bit          active, reading;

  assign mdio = drive ? value : 1'bz;

  initial begin
    for (int i = 0; i < 32; i++) registers[i] = 16'h1000 + 16'(i);
    drive  = 1'b0;
    value  = 1'b1;
    ones   = 0;
    active = 1'b0;
    errors = 0;
    writes = 0;
    reads  = 0;
  end

  always @(posedge mdc) begin
    logic sample;
    sample = (mdio === 1'b0) ? 1'b0 : 1'b1;
    if (!active) begin
      if (sample) begin
        ones++;
      end else if (ones >= 32) begin
        active    = 1'b1;
        bit_count = 1;
        header    = '0;
      end else begin
        ones = 0;
      end
    end else begin
      bit_count++;
      if (bit_count <= 14) header = {header[12:0], sample};
      if (bit_count == 14) begin
        if (header[13:12] != 2'b01) begin
          $display("[%0t] mdio model: bad start", $time);
          errors++;
        end
        reading = header[11:10] == 2'b10;
        tail    = '0;
      end
      if (bit_count > 14) tail = {tail[16:0], sample};

      if (reading && header[9:5] == ADDRESS) begin
        if (bit_count == 15) begin
          #20000 drive = 1'b1; value = 1'b0;
        end else if (bit_count >= 16 && bit_count <= 31) begin
          #20000 value = registers[header[4:0]][31 - bit_count];
        end else if (bit_count == 32) begin
          #20000 drive = 1'b0;
          reads++;
          active = 1'b0;
          ones   = 0;
        end
      end else if (bit_count == 32) begin
        if (!reading && header[9:5] == ADDRESS) begin
          if (tail[17:16] != 2'b10) begin
            $display("[%0t] mdio model: bad write turnaround", $time);
            errors++;
          end
          registers[header[4:0]] = tail[15:0];
          writes++;
        end
        active = 1'b0;
        ones   = 0;
      end
    end
  end

endmodule
