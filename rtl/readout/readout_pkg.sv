// ============================================================================
// readout_pkg.sv : readout sizes, gather commands and slice buses
// ============================================================================

package readout_pkg;

  import srp_pkg::*;

  // ==========================================================================
  // Event buffer bank
  // ==========================================================================
  // One row is four consecutive frame words, one per block RAM lane.
  localparam int LANES          = 4;
  localparam int ROW_BITS       = 6;
  localparam int BANK_ADDR_BITS = SLOT_BITS + ROW_BITS;   // 1,024 rows
  localparam int FIRST_SAMPLE_ROW = 1;
  localparam int LAST_SAMPLE_ROW  = 63;
  localparam int LAST_FRAME_WORD  = FRAME_WORDS - 1;      // 253
  localparam int READ_LATENCY     = 2;                    // output register used

  // ==========================================================================
  // Gather pipeline
  // ==========================================================================
  // A token issued by the builder in cycle t passes the command register,
  // the side stages, the slice input register, the bank read, the slice
  // output register, the side stages and the centre merge, so its word is
  // seen by the builder in cycle t + GATHER_LATENCY.
  localparam int DOWN_STAGES    = 2;
  localparam int UP_STAGES      = 2;
  localparam int SLICE_LATENCY  = READ_LATENCY + 1;
  localparam int GATHER_LATENCY = 1 + DOWN_STAGES + 1 + SLICE_LATENCY + UP_STAGES + 1;

  localparam int GROUP_UNITS = 4;
  localparam int SIDE_UNITS  = UNITS / 2;
  localparam int SIDE_GROUPS = SIDE_UNITS / GROUP_UNITS;

  localparam logic [1:0] GATHER_NONE   = 2'd0;
  localparam logic [1:0] GATHER_START  = 2'd1;
  localparam logic [1:0] GATHER_POP    = 2'd2;
  localparam logic [1:0] GATHER_REPORT = 2'd3;

  typedef struct packed {
    logic [1:0]           op;
    logic [4:0]           unit;
    logic [SLOT_BITS-1:0] slot;
    logic                 suppressed;
  } gather_cmd_t;

  // ==========================================================================
  // Hub to slice broadcast
  // ==========================================================================
  // The probe walks the slots, one per cycle, with the reservation, event
  // number and frame timeout of each, so a bank writer needs no slot
  // multiplexer of its own.
  typedef struct packed {
    logic                    resync;
    logic [SLOTS-1:0]        reserved;
    logic [SLOTS-1:0]        new_reservation;
    logic [SLOT_BITS-1:0]    oldest;
    logic [SLOT_BITS-1:0]    probe_slot;
    logic                    probe_valid;
    logic [11:0]             probe_event;     // event bits 15 to 4
    logic                    probe_expired;
    logic                    map_valid;
    logic [SLOT_BITS-1:0]    map_slot;
    map_entry_t [TOWERS-1:0] map;
    gather_cmd_t             cmd;
  } slice_down_t;

  // report word returned for GATHER_REPORT
  localparam int REPORT_DECIDED = 15;
  localparam int REPORT_MISSING = 14;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Index  Event
  //   0    frame written and decided present
  //   1    good frame dropped (stale, duplicate or already decided)
  //   2    event missing by a bad-frame marker
  //   3    event missing by a frame of a later event
  //   4    event missing by lane unlocked
  //   5    event missing by frame timeout
  //   6    filter run completed
  //   7    malformed entry sequence abandoned
  //   8    fragment built and slot released
  //   9    packet committed to the DAQ buffer
  //  10    fragment with at least one missing unit
  //  11    fragment with primitives missing
  //  12    fragment cut into more than one packet
  //  13    microsecond with the builder stalled by the DAQ buffer
  //  14    fragment abandoned by resync
  //  15    unreserved slot skipped by the builder
  localparam int SLICE_COUNTS   = 8;
  localparam int BUILDER_COUNTS = 8;

  localparam int COUNT_WRITTEN   = 0;
  localparam int COUNT_DROPPED   = 1;
  localparam int COUNT_MARKER    = 2;
  localparam int COUNT_LATER     = 3;
  localparam int COUNT_UNLOCK    = 4;
  localparam int COUNT_TIMEOUT   = 5;
  localparam int COUNT_FILTER    = 6;
  localparam int COUNT_MALFORMED = 7;

  localparam int COUNT_FRAGMENT  = 0;
  localparam int COUNT_PACKET    = 1;
  localparam int COUNT_UNIT_MISS = 2;
  localparam int COUNT_PRIM_MISS = 3;
  localparam int COUNT_SPLIT     = 4;
  localparam int COUNT_STALL_US  = 5;
  localparam int COUNT_ABANDON   = 6;
  localparam int COUNT_SKIPPED   = 7;

  // ==========================================================================
  // Fragment layout
  // ==========================================================================
  localparam int TOWER_WORDS       = TOWERS;
  localparam int FIXED_WORDS       = FRAGMENT_HEADER_WORDS + TOWER_WORDS + FRAGMENT_MAP_WORDS + 1;
  localparam int FULL_SECTION      = 1 + FRAME_WORDS;   // 255
  localparam int PACKET_WORDS      = PACKET_PAYLOAD_BYTES / 2;   // 732
  localparam int FRAGMENT_LEN_BITS = 13;
  localparam int DAQ_ADDR_BITS     = 12;

  localparam logic [1:0] SECTION_NONE = 2'b00;

  // ==========================================================================
  // Short counters
  // ==========================================================================
  // Increment by an AND prefix. Yosys maps any adder wider than four bits
  // to a carry chain, and nextpnr adds about five cells to every chain, so
  // counters of up to eight bits are cheaper this way.
  function automatic logic [7:0] count_up(input logic [7:0] value);
    logic [7:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < 8; i++) carry[i] = carry[i-1] & value[i-1];
    return value ^ carry;
  endfunction

endpackage
