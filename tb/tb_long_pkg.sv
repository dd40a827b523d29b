// ============================================================================
// tb_long_pkg.sv : event times shared by the closed-loop trigger runs
// ============================================================================

package tb_long_pkg;

  // accepted events in accept order, with the front ends' BX of each
  longint accept_ps [$];
  int     accept_fe_bx [$];

  // end on the line of each event's flags message and side messages
  longint flags_end_ps [$];
  longint east_end_ps [$];
  longint west_end_ps [$];

  localparam int REF_ACCEPT = 0;
  localparam int REF_FLAGS  = 1;
  localparam int REF_SIDES  = 2;
  localparam int REF_TIME   = 3;   // offset_ps is the time itself

  // Ready time of a message of an event, or -1 while it is not yet known.
  function automatic longint ready_ps(input int event_index, input int reference, input longint offset_ps);
    longint base;
    case (reference)
      REF_TIME: return offset_ps;
      REF_ACCEPT: begin
        if (accept_ps.size() <= event_index) return -1;
        base = accept_ps[event_index];
      end
      REF_FLAGS: begin
        if (flags_end_ps.size() <= event_index) return -1;
        base = flags_end_ps[event_index];
      end
      default: begin
        if (flags_end_ps.size() <= event_index || east_end_ps.size() <= event_index ||
            west_end_ps.size() <= event_index) return -1;
        base = flags_end_ps[event_index];
        if (east_end_ps[event_index] > base) base = east_end_ps[event_index];
        if (west_end_ps[event_index] > base) base = west_end_ps[event_index];
      end
    endcase
    return base + offset_ps;
  endfunction

endpackage
