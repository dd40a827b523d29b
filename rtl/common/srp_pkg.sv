// ============================================================================
// srp_pkg.sv : board-wide sizes, formats and register map
// ============================================================================

package srp_pkg;

  // ==========================================================================
  // Tile geometry
  // ==========================================================================
  // Tower t sits at row t / 6 (eta, row 3 is north) and column t % 6 (phi,
  // column 5 is east). Unit u reads out tower u.
  localparam int ROWS       = 4;
  localparam int COLS       = 6;
  localparam int TOWERS     = 24;
  localparam int UNITS      = 24;
  localparam int CRYSTALS   = 25;
  localparam int SAMPLES    = 10;
  localparam int GROUPS     = 4;
  localparam int GROUP_LANES = 6;

  // neighbor parts, also the bit order of NEIGHBOR_ABSENT and status words
  localparam int PART_N  = 0;
  localparam int PART_NE = 1;
  localparam int PART_E  = 2;
  localparam int PART_SE = 3;
  localparam int PART_S  = 4;
  localparam int PART_SW = 5;
  localparam int PART_W  = 6;
  localparam int PART_NW = 7;

  // neighbor lanes
  localparam int LINK_N = 0;
  localparam int LINK_E = 1;
  localparam int LINK_S = 2;
  localparam int LINK_W = 3;

  // ==========================================================================
  // Link layer
  // ==========================================================================
  // A 16-bit word is two 8b/10b characters, high byte first. Each 10-bit
  // character goes out bit a first.
  localparam logic [15:0] WORD_IDLE = 16'hBC50;   // K28.5 D16.2
  localparam logic [15:0] WORD_SOF  = 16'hF7FB;   // K23.7 K27.7
  localparam logic [15:0] WORD_EOF  = 16'hFDF7;   // K29.7 K23.7
  localparam logic [1:0]  KFLAG_IDLE = 2'b10;
  localparam logic [1:0]  KFLAG_SOF  = 2'b11;
  localparam logic [1:0]  KFLAG_EOF  = 2'b11;

  // message types, tag word = {type, event[11:0]}
  localparam logic [3:0] MSG_FRAME      = 4'h1;
  localparam logic [3:0] MSG_FLAGS      = 4'h2;
  localparam logic [3:0] MSG_PRIMITIVES = 4'h3;
  localparam logic [3:0] MSG_OLD_EW      = 4'h4;   // release 1.1, CRC-32
  localparam logic [3:0] MSG_OLD_NS      = 4'h5;   // release 1.1, CRC-32
  localparam logic [3:0] MSG_CONFIG      = 4'h6;
  localparam logic [3:0] MSG_NEIGHBOR_EW = 4'h8;
  localparam logic [3:0] MSG_NEIGHBOR_NS = 4'h9;

  // configuration message tag = {MSG_CONFIG, CONFIG_FORMAT}
  localparam logic [11:0] CONFIG_FORMAT = 12'h001;

  // payload words between the tag (or frame header) and the CRC
  localparam int FRAME_HEADER_WORDS = 4;
  localparam int FRAME_SAMPLE_WORDS = CRYSTALS * SAMPLES;                     // 250
  localparam int FRAME_WORDS        = FRAME_HEADER_WORDS + FRAME_SAMPLE_WORDS; // 254
  localparam int FLAGS_WORDS        = 5;
  localparam int PRIM_WORDS         = 4;
  localparam int PRIM_MESSAGES      = 6;
  localparam int EW_WORDS           = 2;
  localparam int NS_WORDS           = 5;
  localparam int NS_OWN_WORDS       = 3;   // sent at the own flags decision
  localparam int CONFIG_WORDS       = 4;
  localparam int OLD_EW_WORDS       = 2;
  localparam int OLD_NS_WORDS       = 4;

  // lane FIFO entry kinds, bits [17:16] of an 18-bit entry
  localparam logic [1:0] ENTRY_BODY  = 2'b00;
  localparam logic [1:0] ENTRY_FIRST = 2'b01;
  localparam logic [1:0] ENTRY_LAST  = 2'b10;
  localparam logic [1:0] ENTRY_BAD   = 2'b11;

  // bad-frame reason codes, data of an ENTRY_BAD entry
  localparam logic [15:0] BAD_CRC       = 16'h0001;
  localparam logic [15:0] BAD_LENGTH    = 16'h0002;
  localparam logic [15:0] BAD_CODE      = 16'h0004;
  localparam logic [15:0] BAD_FORMAT    = 16'h0008;
  localparam logic [15:0] BAD_OVERFLOW  = 16'h0010;

  // ==========================================================================
  // Samples and classes
  // ==========================================================================
  // sample word = {2'b00, gain[1:0], adc[11:0]}
  localparam logic [1:0] GAIN_X12 = 2'd1;

  localparam logic [1:0] CLASS_LOW    = 2'd0;
  localparam logic [1:0] CLASS_MEDIUM = 2'd1;
  localparam logic [1:0] CLASS_HIGH   = 2'd2;   // code 3 is read as high

  typedef struct packed {
    logic       forced;
    logic       marked;
    logic [1:0] class_code;
  } map_entry_t;

  // ==========================================================================
  // Event numbering and slots
  // ==========================================================================
  localparam int EVENT_BITS = 24;
  localparam int SLOTS      = 16;
  localparam int SLOT_BITS  = 4;
  localparam int SLOT_WORDS = 256;
  localparam int BX_PER_ORBIT = 3564;

  // ==========================================================================
  // Fragment and packets
  // ==========================================================================
  localparam logic [3:0] FRAGMENT_MARKER  = 4'hE;
  localparam logic [3:0] FRAGMENT_VERSION = 4'h1;
  localparam int FRAGMENT_HEADER_WORDS = 11;
  localparam int FRAGMENT_MAP_WORDS    = 6;
  localparam logic [1:0] SECTION_FULL = 2'b01;
  localparam logic [1:0] SECTION_ZS   = 2'b10;
  localparam int PACKET_HEADER_WORDS   = 4;
  localparam int PACKET_PAYLOAD_BYTES  = 1464;

  localparam logic [15:0] UDP_PORT_DAQ     = 16'd50000;
  localparam logic [15:0] UDP_PORT_CONTROL = 16'd50001;
  localparam logic [15:0] CONTROL_MAGIC    = 16'h5352;
  localparam int CONTROL_MAX_COMMANDS      = 64;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_CORE_DOWN   = 8'h02;
  localparam logic [7:0] STATUS_REFUSED     = 8'h03;
  localparam logic [7:0] STATUS_TIMEOUT     = 8'h04;
  localparam logic [7:0] STATUS_BAD_OP      = 8'h05;

  // ==========================================================================
  // Register map, 16-bit word addresses of 32-bit registers
  // ==========================================================================
  // system domain
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_RESET_CONTROL = 16'h0002;
  localparam logic [15:0] REG_CLOCK_STATUS  = 16'h0003;
  localparam logic [15:0] REG_DAQ_MAC_HI    = 16'h0004;
  localparam logic [15:0] REG_DAQ_MAC_LO    = 16'h0005;
  localparam logic [15:0] REG_DAQ_IP        = 16'h0006;
  localparam logic [15:0] REG_CTRL_MAC_HI   = 16'h0007;
  localparam logic [15:0] REG_CTRL_MAC_LO   = 16'h0008;
  localparam logic [15:0] REG_CTRL_IP       = 16'h0009;
  localparam logic [15:0] REG_DEST_MAC_HI   = 16'h000A;
  localparam logic [15:0] REG_DEST_MAC_LO   = 16'h000B;
  localparam logic [15:0] REG_DEST_IP       = 16'h000C;
  localparam logic [15:0] REG_DEST_PORTS    = 16'h000D;
  localparam logic [15:0] REG_DAQ_ENABLE    = 16'h000E;
  localparam logic [15:0] REG_MDIO_ACCESS   = 16'h000F;
  localparam logic [15:0] REG_SYS_COUNTERS  = 16'h0010;   // 16 counters

  localparam logic [31:0] BOARD_ID_CODE = 32'h41524453;    // "ARDS"
  localparam logic [31:0] VERSION_CODE  = 32'h00010102;

  // core domain, through the register bridge
  localparam logic [15:0] CORE_BASE          = 16'h1000;
  localparam logic [15:0] REG_RUN_CONTROL    = 16'h1000;
  localparam logic [15:0] REG_BOARD_ID       = 16'h1001;
  localparam logic [15:0] REG_NEIGHBOR_ABSENT = 16'h1002;
  localparam logic [15:0] REG_CLASS_TABLE    = 16'h1003;
  localparam logic [15:0] REG_MAP_DEADLINE   = 16'h1004;
  localparam logic [15:0] REG_RELAY_DEADLINE = 16'h1005;
  localparam logic [15:0] REG_THROTTLE       = 16'h1006;
  localparam logic [15:0] REG_BX_PHASE       = 16'h1007;
  localparam logic [15:0] REG_FRAME_TIMEOUT  = 16'h1008;
  localparam logic [15:0] REG_PRIM_TIMEOUT   = 16'h1009;
  localparam logic [15:0] REG_WINDOW         = 16'h100A;
  localparam logic [15:0] REG_GROUP_RESET    = 16'h100B;
  localparam logic [15:0] REG_OFFSET_LIMIT   = 16'h100C;
  localparam logic [15:0] REG_WEIGHT         = 16'h1018;  // weights 0 to 9
  localparam logic [15:0] REG_STATUS         = 16'h1040;
  localparam logic [15:0] REG_EVENT_NUMBER   = 16'h1041;
  localparam logic [15:0] REG_FRAME_LOCKED   = 16'h1042;
  localparam logic [15:0] REG_LINK_STATUS    = 16'h1043;
  localparam logic [15:0] REG_CONFIG_STATUS  = 16'h1044;
  localparam logic [15:0] REG_OFFSET_STATUS  = 16'h1045;
  localparam logic [15:0] REG_OFFSET_RANGE   = 16'h1048;  // least, greatest per lane
  localparam logic [15:0] REG_CORE_COUNTERS  = 16'h1050;  // 48 counters
  localparam logic [15:0] REG_LANE_FRAMES    = 16'h1100;  // 24 counters
  localparam logic [15:0] REG_LANE_ERRORS    = 16'h1120;  // 24 counters
  localparam logic [15:0] REG_THRESHOLD_TABLE = 16'h2000; // + 32 unit + crystal

  // ==========================================================================
  // Core configuration, written only while the run is stopped
  // ==========================================================================
  typedef struct packed {
    logic        run_enable;
    logic [7:0]  board_id;
    logic [7:0]  neighbor_absent;
    logic [15:0] class_table;
    logic [15:0] map_deadline;      // core cycles after the accept
    logic [15:0] relay_deadline;    // core cycles after the accept
    logic [4:0]  warning_level;
    logic [4:0]  busy_level;
    logic [1:0]  bx_phase;
    logic [15:0] frame_timeout;     // microseconds after the accept
    logic [15:0] prim_timeout;      // microseconds after the accept
    logic        window_5x5;
    logic [15:0] offset_limit;      // signed core cycles
    logic [9:0][15:0] weight;       // signed, indexed by sample
  } core_config_t;

  localparam logic [15:0] DEFAULT_CLASS_TABLE    = 16'b10_10_10_10_01_01_00_00;
  localparam logic [15:0] DEFAULT_MAP_DEADLINE   = 16'd728;    // 6.07 us
  localparam logic [15:0] DEFAULT_RELAY_DEADLINE = 16'd605;    // 5.04 us
  localparam logic [4:0]  DEFAULT_WARNING_LEVEL  = 5'd10;
  localparam logic [4:0]  DEFAULT_BUSY_LEVEL     = 5'd12;
  localparam logic [1:0]  DEFAULT_BX_PHASE       = 2'd1;
  localparam logic [15:0] DEFAULT_FRAME_TIMEOUT  = 16'd200;
  localparam logic [15:0] DEFAULT_PRIM_TIMEOUT   = 16'd100;
  localparam logic [15:0] DEFAULT_OFFSET_LIMIT   = 16'd81;     // signed core cycles

  // ==========================================================================
  // Threshold table write bus
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic [4:0]  unit;
    logic [4:0]  crystal;
    logic [31:0] data;              // signed
  } table_write_t;

endpackage
