// ============================================================================
// exchange_order.sv : per-lane event decisions in event order
// ============================================================================
// The pointer is the oldest entry of the event ring that is still undecided
// on this lane. Every entry before it is decided, present or missing, and
// every entry from it to the tail is undecided, so the pointer alone holds
// the decisions. The pointer passes one entry at a time, and advance_present
// tells the caller whether the entry passed now is present. A message is
// matched by walking the pointer forward, and pointer_tag is the event tag
// of the pointer's entry.
//
// Each event has six primitives messages, so a bad one cannot simply be
// charged to the pointer's entry. It belongs to the due entry, the oldest
// one with fewer than six messages seen, and walks with that entry's tag
// (due_tag). It then decides the due entry and any older open one missing,
// or nothing when the due entry is decided already.

module exchange_order #(
  // primitives expire on their own timeout and may need several messages,
  // every other kind is ended by the map
  parameter logic PRIMITIVES = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             locked,

  // event ring
  input  logic             alloc,
  input  logic [4:0]       tail,
  input  logic [11:0]      pointer_tag,
  input  logic [11:0]      newest_tag,
  input  logic [4:0]       history,

  // message from the lane
  input  logic             msg_valid,
  input  logic             msg_good,
  input  logic [11:0]      msg_tag,          // steady from a cycle before msg_valid
  input  logic             hit_completes,    // sampled with the pointer's tag
  input  logic [11:0]      due_tag,          // primitives only

  // decisions taken elsewhere
  input  logic             finalize,
  input  logic [4:0]       finalize_entry,
  input  logic             expire,

  output logic [4:0]       pointer,
  output logic [4:0]       due,
  output logic             advance,
  output logic             advance_present,
  output logic             hit,
  output logic [3:0]       hit_entry,
  output logic             drop_stale,
  output logic             drop_late,
  output logic             busy
);

  // ==========================================================================
  // Message being walked
  // ==========================================================================
  // Each step takes two cycles: the tag of the pointer's entry is compared
  // and registered, then the pointer acts on the result. The tag register
  // follows msg_tag between walks, so the first comparison is made in the
  // cycle of the message's end. A walk of up to sixteen entries ends well
  // inside the 40 cycles before the lane can deliver its next payload.
  logic        walking, good, judged;
  logic [11:0] tag;

  assign busy = walking;

  // ==========================================================================
  // Position of the tag against the pointer and the newest entry
  // ==========================================================================
  logic        open, blocked, at_finalize;
  logic [11:0] behind_newest;
  logic        equal, newer, future, recent;
  logic        was_open, was_equal, was_newer, was_future, was_recent, was_completes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        was_due;                    // primitives only
  /* verilator lint_on UNUSEDSIGNAL */
  logic        act, ends, bad_retag, due_open;

  assign behind_newest = newest_tag - tag;
  assign equal         = tag == pointer_tag;
  assign newer         = tag - pointer_tag < 12'd2048;
  assign future        = behind_newest[11] || history == '0;
  assign recent        = !future && behind_newest < 12'(history);

  // A decision taken elsewhere on the pointer's entry goes first. An expiry
  // is registered with the pointer it was seen for and counts only while
  // the pointer stays there.
  //
  // Whether the pointer is open and whether it sits on the finalize entry
  // are registered, each picked from its value for a pointer that moves and
  // one that stays, which keeps the compares off the advance path. The
  // finalize entry cannot move in the cycle before a finalize, because the
  // map never finalizes in two cycles running.
  logic       expire_held, moving, moving_present;
  logic [4:0] pointer_next;

  assign pointer_next = pointer + 5'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      expire_held <= 1'b0;
      open        <= 1'b0;
      at_finalize <= 1'b0;
    end else begin
      expire_held <= expire && open && !clear && !advance;
      open        <= !clear && (alloc || (moving ? pointer_next != tail : pointer != tail));
      at_finalize <= advance ? finalize_entry == pointer_next : finalize_entry == pointer;
    end
  end

  assign blocked = PRIMITIVES ? expire_held : finalize && open && at_finalize;
  assign act     = walking && judged && locked && !blocked;
  assign ends    = (was_open && was_equal) || !(was_open && was_newer && !was_future);

  // A bad primitives message is judged again on the due entry's tag, a
  // cycle after its end. With no entry due it is dropped at once.
  assign due_open  = !PRIMITIVES || due != tail;
  assign bad_retag = PRIMITIVES && !walking && msg_valid && !msg_good;

  always_comb begin
    hit        = 1'b0;
    drop_stale = 1'b0;
    drop_late  = 1'b0;
    if (act && good) begin
      if (was_open && was_equal) begin
        hit = 1'b1;
      end else if (!(was_open && !was_equal && was_newer && !was_future)) begin
        drop_late  = was_recent;
        drop_stale = !was_recent;
      end
    end
  end

  assign hit_entry = pointer[3:0];

  // ==========================================================================
  // Pointer
  // ==========================================================================
  // An unlocked lane passes every open entry as missing, one per cycle. An
  // accept and a resync act last, so the ring's inputs reach the registers
  // through a single gate.
  always_comb begin
    moving         = 1'b0;
    moving_present = 1'b0;
    if (!locked || blocked) begin
      moving = open;
    end else if (act) begin
      if (!good && !PRIMITIVES) begin
        // a bad message belongs to the oldest undecided entry
        moving = was_open;
      end else if (!good) begin
        // a bad primitives message, walked as one of the due entry
        moving = was_open && (was_equal || !ends);
      end else if (was_open && was_equal) begin
        moving         = was_completes;
        moving_present = was_completes;
      end else begin
        // a later event's message: this entry's message is not coming
        moving = was_open && was_newer && !was_future;
      end
    end
  end

  assign advance         = moving && !clear;
  assign advance_present = moving_present && !clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      walking       <= 1'b0;
      good          <= 1'b0;
      judged        <= 1'b0;
      tag           <= '0;
      was_open      <= 1'b0;
      was_equal     <= 1'b0;
      was_newer     <= 1'b0;
      was_future    <= 1'b0;
      was_recent    <= 1'b0;
      was_completes <= 1'b0;
      was_due       <= 1'b0;
      pointer       <= '0;
    end else if (clear) begin
      walking <= 1'b0;
      judged  <= 1'b0;
      pointer <= '0;
    end else begin
      // Between walks the comparison is made every cycle and kept only
      // for a message, so msg_valid reaches no enable.
      if (!walking) begin
        tag     <= bad_retag ? due_tag : msg_tag;
        good    <= msg_good;
        walking <= msg_valid && !(bad_retag && !due_open);
      end

      // judge, unless the pointer or the ring moves under the comparison
      if (!walking || !judged) begin
        judged        <= (walking || msg_valid) && !blocked && !alloc && !bad_retag;
        was_open      <= open;
        was_equal     <= equal;
        was_newer     <= newer;
        was_future    <= future;
        was_recent    <= recent;
        was_completes <= hit_completes || !PRIMITIVES;
        was_due       <= tag == due_tag;
      end

      if (advance) pointer <= pointer + 5'd1;

      if (!locked) begin
        walking <= 1'b0;
      end else if (blocked) begin
        judged <= 1'b0;
      end else if (act) begin
        judged <= 1'b0;
        if ((!good && !PRIMITIVES) || ends)
          walking <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Primitives due in lane order
  // ==========================================================================
  // A message is counted for the due entry when its walk ends on it: a bad
  // one always, a good one when it hits or is dropped with the due tag. A
  // hit on another entry moves the due entry there. An unlocked lane loses
  // its messages, so the due entry follows the pointer. An accept that
  // reuses the due entry's place in the ring pushes it on by one.
  if (PRIMITIVES) begin : g_due
    logic [2:0] due_seen;
    logic [4:0] due_step;
    logic       counted, jump, overrun;

    // Every term comes from registers, and the next due entry is one of the
    // due entry, the one after it and the pointer, which keeps this off
    // the core clock's critical path.
    assign due_step = due + 5'd1;
    assign counted  = act && ends && due_open &&
                      (!good || (hit && due == pointer) || ((drop_stale || drop_late) && was_due));
    assign jump     = act && hit && due != pointer;
    assign overrun  = alloc && due[3:0] == tail[3:0] && due[4] != tail[4];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        due      <= '0;
        due_seen <= '0;
      end else if (clear) begin
        due      <= '0;
        due_seen <= '0;
      end else if (!locked) begin
        due      <= pointer;
        due_seen <= '0;
      end else if (jump) begin
        due      <= pointer;
        due_seen <= 3'd1;
      end else if ((counted && due_seen == 3'd5) || overrun) begin
        due      <= due_step;
        due_seen <= '0;
      end else if (counted) begin
        due_seen <= due_seen + 3'd1;
      end
    end
  end else begin : g_no_due
    assign due = '0;
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && open != (pointer != tail))
      $error("exchange_order: registered open differs from the pointer");
    if (checking && !PRIMITIVES && finalize && at_finalize != (finalize_entry == pointer))
      $error("exchange_order: finalize entry moved in the cycle before a finalize");
    if (checking && !clear && msg_valid && walking)
      $error("exchange_order: message while the previous one is walked");
    if (checking && !clear && alloc && open && pointer[3:0] == tail[3:0])
      $error("exchange_order: entry overwritten while undecided");
  end
`endif

endmodule
