// ============================================================================
// eth_control.sv : control protocol engine and reply source
// ============================================================================

module eth_control
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  // request from the parser
  input  logic        start,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  input  logic [15:0] udp_length,
  output logic        ready,
  input  logic        payload_valid,
  input  logic [7:0]  payload_byte,
  input  logic        payload_end,
  output logic        payload_take,
  output logic        done,

  // register bus
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [7:0]  reg_status,
  input  logic [31:0] reg_rdata,

  // reply frame
  output logic        frame_request,
  output logic [10:0] frame_length,
  input  logic        grant,
  input  logic        byte_strobe,
  input  logic [10:0] byte_index,
  output logic [7:0]  byte_data,
  input  logic        frame_done,

  output logic        answered_pulse,
  output logic        dropped_pulse,
  output logic        error_pulse
);

  localparam int HEADER_BYTES = 42;
  localparam int REPLY_START  = HEADER_BYTES + 4;

  typedef enum logic [3:0] {
    IDLE,
    HEAD,
    COMMAND,
    EXECUTE,
    WAIT,
    STORE,
    FINISH,
    PREPARE,
    SEND
  } state_t;

  state_t      state;
  logic [47:0] reply_mac, local_mac;
  logic [31:0] reply_ip, local_ip;
  logic [15:0] reply_port, request_length, magic, sequence_word;
  logic [15:0] command_bytes;
  logic [6:0]  commands, entries;
  logic [2:0]  byte_count;
  logic [7:0]  operation, status;
  logic [31:0] result;
  logic        truncated, length_good;
  logic        header_ready;

  // ==========================================================================
  // Request length
  // ==========================================================================
  // The UDP payload must be the four header bytes plus a whole number of
  // eight-byte commands, at most CONTROL_MAX_COMMANDS of them. The verdicts
  // are registered, they are needed only after the fourth payload byte.
  logic no_commands, magic_good;

  assign command_bytes = request_length - 16'd12;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      length_good <= 1'b0;
      no_commands <= 1'b0;
      magic_good  <= 1'b0;
    end else begin
      magic_good  <= magic == CONTROL_MAGIC;
      length_good <= request_length >= 16'd12 && command_bytes[2:0] == 3'd0
                     && command_bytes[15:3] <= 13'(CONTROL_MAX_COMMANDS);
      no_commands <= command_bytes == '0;
    end
  end

  // payload_take comes from the state alone, which keeps the parser's FIFO
  // read off any path through this module. A byte is taken when the parser
  // also shows it valid.
  logic take;

  assign ready        = state == IDLE;
  assign payload_take = state == HEAD || state == COMMAND;
  assign take         = payload_take && payload_valid;

  // ==========================================================================
  // Reply entry store
  // ==========================================================================
  // One byte per address, CONTROL_MAX_COMMANDS entries of eight bytes,
  // which fills one block RAM in its 2,048 x 9 shape. The store is written
  // only before SEND and read only in it, so no_rw_check drops the bypass
  // that synthesis would put behind the slow block RAM output.
  (* no_rw_check *)
  logic [7:0] reply_ram [512];
  logic [8:0] ram_write_address, ram_read_address;
  logic [7:0] ram_write_byte, ram_read_byte;
  logic       ram_write;

  always_comb begin
    case (byte_count)
      3'd0:    ram_write_byte = operation;
      3'd1:    ram_write_byte = status;
      3'd2:    ram_write_byte = reg_address[15:8];
      3'd3:    ram_write_byte = reg_address[7:0];
      3'd4:    ram_write_byte = result[31:24];
      3'd5:    ram_write_byte = result[23:16];
      3'd6:    ram_write_byte = result[15:8];
      default: ram_write_byte = result[7:0];
    endcase
  end

  assign ram_write         = state == STORE;
  assign ram_write_address = {entries[5:0], byte_count};

  // The MAC asks for bytes in order, so the read address simply counts the
  // strobes. It runs one byte ahead, which leaves a whole cycle for the slow
  // block RAM output to reach a register. The index is compared with
  // constants as functions of its low six bits, off carry chains.
  localparam logic [63:0] BELOW_HEADER = 64'((65'd1 << HEADER_BYTES) - 1);
  localparam logic [63:0] BELOW_REPLY  = 64'((65'd1 << REPLY_START) - 1);
  localparam logic [63:0] BELOW_READ   = 64'((65'd1 << (REPLY_START - 1)) - 1);

  logic index_high, in_header, in_fixed, reading;

  assign index_high = byte_index[10:6] != '0;
  assign in_header  = !index_high && BELOW_HEADER[byte_index[5:0]];
  assign in_fixed   = !index_high && BELOW_REPLY[byte_index[5:0]];
  assign reading    = index_high || !BELOW_READ[byte_index[5:0]];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_read_address <= '0;
    end else if (state != SEND) begin
      ram_read_address <= '0;
    end else if (grant && byte_strobe && reading) begin
      ram_read_address <= ram_read_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_write) reply_ram[ram_write_address] <= ram_write_byte;
    ram_read_byte <= reply_ram[ram_read_address];
  end

  // ==========================================================================
  // Command sequencing
  // ==========================================================================
  // The last entry is known ahead, because entries and commands stay still
  // for the eight cycles of STORE.
  logic entry_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) entry_last <= 1'b0;
    else     entry_last <= entries + 7'd1 == commands;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      reply_mac      <= '0;
      reply_ip       <= '0;
      reply_port     <= '0;
      local_mac      <= '0;
      local_ip       <= '0;
      request_length <= '0;
      magic          <= '0;
      sequence_word  <= '0;
      commands       <= '0;
      entries        <= '0;
      byte_count     <= '0;
      operation      <= '0;
      status         <= '0;
      result         <= '0;
      truncated      <= 1'b0;
      reg_request    <= 1'b0;
      reg_write      <= 1'b0;
      reg_address    <= '0;
      reg_wdata      <= '0;
      frame_request  <= 1'b0;
    end else begin
      reg_request <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            reply_mac      <= peer_mac;
            reply_ip       <= peer_ip;
            reply_port     <= peer_port;
            local_mac      <= own_mac;
            local_ip       <= own_ip;
            request_length <= udp_length;
            entries        <= '0;
            byte_count     <= '0;
            truncated      <= 1'b0;
            state          <= HEAD;
          end
        end

        HEAD: begin
          if (take) begin
            byte_count <= byte_count + 3'd1;
            if (byte_count[1]) sequence_word <= {sequence_word[7:0], payload_byte};
            else               magic         <= {magic[7:0], payload_byte};
            if (byte_count == 3'd3) begin
              byte_count <= '0;
              commands   <= 7'(command_bytes[15:3]);
              if (!magic_good || !length_good) state <= IDLE;
              else if (no_commands)                        state <= FINISH;
              else                                         state <= COMMAND;
            end
          end else if (payload_end) begin
            state <= IDLE;
          end
        end

        COMMAND: begin
          if (take) begin
            byte_count <= byte_count + 3'd1;
            case (byte_count)
              3'd0:    operation   <= payload_byte;
              3'd1:    ;
              3'd2:    reg_address <= {payload_byte, reg_address[7:0]};
              3'd3:    reg_address <= {reg_address[15:8], payload_byte};
              default: reg_wdata   <= {reg_wdata[23:0], payload_byte};
            endcase
            if (byte_count == 3'd7) state <= EXECUTE;
          end else if (payload_end) begin
            // a request cut short is answered with the entries done so far
            truncated <= 1'b1;
            state     <= FINISH;
          end
        end

        EXECUTE: begin
          if (operation == OP_READ || operation == OP_WRITE) begin
            reg_request <= 1'b1;
            reg_write   <= operation == OP_WRITE;
            state       <= WAIT;
          end else begin
            status <= STATUS_BAD_OP;
            result <= '0;
            state  <= STORE;
          end
        end

        WAIT: begin
          if (reg_done) begin
            status <= reg_status;
            result <= reg_rdata;
            state  <= STORE;
          end
        end

        STORE: begin
          byte_count <= byte_count + 3'd1;
          if (byte_count == 3'd7) begin
            entries <= entries + 7'd1;
            if (entry_last) state <= FINISH;
            else            state <= COMMAND;
          end
        end

        FINISH: begin
          state <= PREPARE;
        end

        PREPARE: begin
          if (header_ready) begin
            frame_request <= 1'b1;
            state         <= SEND;
          end
        end

        SEND: begin
          if (grant) frame_request <= 1'b0;
          if (grant && frame_done) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The parser drains the rest of the frame once the request has been read.
  assign done = state == FINISH
                || (state == HEAD && take && byte_count == 3'd3
                    && (!magic_good || !length_good))
                || (state == HEAD && !take && payload_end);

  assign answered_pulse = state == SEND && grant && frame_done;
  assign dropped_pulse  = (done && state == HEAD) || (state == FINISH && truncated);
  assign error_pulse    = state == STORE && byte_count == 3'd0 && status != STATUS_OK;

  // ==========================================================================
  // Reply header
  // ==========================================================================
  logic [7:0]  header_byte;
  logic [15:0] reply_udp_length;

  // A package constant goes through a local one, because Icarus takes a
  // package constant on a port connection as one bit wide.
  localparam logic [15:0] SOURCE_PORT = UDP_PORT_CONTROL;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_length     <= '0;
      reply_udp_length <= '0;
    end else begin
      frame_length     <= 11'(REPLY_START) + {1'b0, entries, 3'd0};
      reply_udp_length <= 16'd12 + {6'd0, entries, 3'd0};
    end
  end

  eth_udp_header u_header (
    .clk         (clk),
    .rst         (rst),
    .dst_mac     (reply_mac),
    .src_mac     (local_mac),
    .src_ip      (local_ip),
    .dst_ip      (reply_ip),
    .src_port    (SOURCE_PORT),
    .dst_port    (reply_port),
    .udp_length  (reply_udp_length),
    .start       (state == FINISH),
    .ready       (header_ready),
    .index       (byte_index[5:0]),
    .header_byte (header_byte)
  );

  // ==========================================================================
  // Reply bytes
  // ==========================================================================
  // Two-cycle source: table, fixed bytes or the block RAM byte read a cycle
  // earlier, then the region select.
  logic [1:0] region;
  logic [7:0] fixed_byte, ram_byte;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      region     <= '0;
      fixed_byte <= '0;
      ram_byte   <= '0;
      byte_data  <= '0;
    end else begin
      ram_byte <= ram_read_byte;

      if (in_header)     region <= 2'd0;
      else if (in_fixed) region <= 2'd1;
      else               region <= 2'd2;

      case (byte_index[1:0])
        2'd2:    fixed_byte <= magic[15:8];
        2'd3:    fixed_byte <= magic[7:0];
        2'd0:    fixed_byte <= sequence_word[15:8];
        default: fixed_byte <= sequence_word[7:0];
      endcase

      case (region)
        2'd0:    byte_data <= header_byte;
        2'd1:    byte_data <= fixed_byte;
        default: byte_data <= ram_byte;
      endcase
    end
  end

endmodule
