-- ===========================================================================
-- exchange.m : neighbor flag exchange and corner relay protocol
-- ===========================================================================
--
-- Boards: west, centre, east and the north neighbor of the centre. The
-- centre is modelled in full: its flag lane, the receivers of its west, east
-- and north lanes, the transmitters of its east, west and north lanes with
-- their shared release, the deadlines and the map. The north board runs the
-- receiver and the map of its south lane. The west and east boards, and the
-- north board's own transmitter, are sources that send one message per event
-- in order. Their receivers are not modelled, so the centre's east and west
-- bodies only take their turn at the release. The absent masks agree, so
-- the north board sends both corners invalid and the centre takes its NW and
-- NE parts as absent.
--
-- Data is carried as the identity of its source (board and event), so a part
-- taken from the wrong event or board is caught when the map is made. Every
-- counter only grows and every fault uses up the budget, so a state from
-- which no rule fires is a run that never makes all its maps, and stuck-state
-- detection checks that every map is made.
--
-- Faults hit the west lane, the relayed lane and the centre's flag lane, and
-- closes hit the centre's held messages, at most FAULTS of them in one run.
-- A close may come at any time, which covers both of its causes. Each
-- deadline fires at any time after the accept, on all boards together and in
-- event order.
--
-- A release round takes no time. Steps asked in one cycle are taken back to
-- back, because a lane cannot ask again within the round: its message still
-- has at least three words to send, against two core cycles a pick. The east
-- and west bodies of an event are asked together and taken in one round, so
-- they share one count.

const
  EVENTS      : 2;        -- events accepted in one run
  STALE       : 3;        -- tag of an event from before the run
  QUEUE       : 3;        -- messages on the relayed lane, one of them stale
  FAULTS      : 2;        -- CRC errors, losses, unlocks, stale messages, closes
  DEADLINES   : true;     -- relay and map deadlines may fire
  SILENT_LOSS : true;     -- a message may vanish without a trace
  ALIASING    : false;    -- a stale message may carry a pending event's tag

  -- design choices, each of which a broken copy shows to matter
  RELAY_ON_DECIDED    : true;  -- corners go once decided, not once present
  BAD_TAKES_OLDEST    : true;  -- a bad message decides the oldest open event
  BODIES_FIRST        : true;  -- east and west bodies ahead of the north steps
  ROWS_BEFORE_CORNERS : true;  -- the corner step waits for the own rows
  CLOSE_DROPS_REQUEST : true;  -- a close withdraws the lane's request

  WEST   : 0;
  CENTRE : 1;
  EAST   : 2;
  NORTH  : 3;
  NOBODY : 4;

  TX_SIDES : 0;
  TX_NORTH : 1;

type
  board_t    : 0..3;
  board_opt_t: 0..4;
  lane_t     : 0..3;      -- 0 north, 1 east, 2 south, 3 west
  link_t     : 0..3;      -- west to centre, east to centre, centre to north, north to centre
  link_opt_t : 0..4;      -- 4 is no link
  event_t    : 0..EVENTS-1;
  count_t    : 0..EVENTS;
  tag_t      : 0..3;
  fault_t    : 0..FAULTS;
  depth_t    : 0..QUEUE;
  slot_t     : 0..QUEUE-1;
  tx_t       : 0..1;      -- the centre's east and west pair, and north
  decision_t : enum { UNDECIDED, PRESENT, MISSING };
  step_t     : enum { ROWS_HELD, CORNERS_HELD };

  ident_t : record
    board : board_t;
    tag   : tag_t;
  end;

  part_t : record
    valid : boolean;
    id    : ident_t;
  end;

  message_t : record
    bad  : boolean;
    tag  : tag_t;
    own  : part_t;
    west : part_t;
    east : part_t;
  end;

  queue_t : record
    count : depth_t;
    entry : array [slot_t] of message_t;
  end;

var
  accepted   : count_t;
  relay_due  : count_t;
  map_due    : count_t;
  faults     : fault_t;
  own        : array [event_t] of decision_t;
  flag_sent  : count_t;
  flag_up    : boolean;
  in_state   : array [board_t] of array [lane_t] of array [event_t] of decision_t;
  in_store   : array [board_t] of array [lane_t] of array [event_t] of message_t;
  maps_made  : array [board_t] of count_t;
  sent       : array [link_t] of count_t;
  lane       : array [link_t] of queue_t;
  link_up    : array [link_t] of boolean;

  -- the centre's transmitters
  side_sent  : count_t;
  north_step : step_t;
  north_own  : boolean;

-- ===========================================================================
-- Topology
-- ===========================================================================

function in_link(b : board_t; l : lane_t) : link_opt_t;
begin
  if b = CENTRE & l = 3 then return 0; endif;
  if b = CENTRE & l = 1 then return 1; endif;
  if b = NORTH  & l = 2 then return 2; endif;
  if b = CENTRE & l = 0 then return 3; endif;
  return 4;
end;

function link_source(k : link_t) : board_t;
begin
  switch k
    case 0: return WEST;
    case 1: return EAST;
    case 2: return CENTRE;
  else
    return NORTH;
  endswitch;
end;

function link_dest(k : link_t) : board_t;
begin
  if k = 2 then return NORTH; endif;
  return CENTRE;
end;

function link_dest_lane(k : link_t) : lane_t;
begin
  switch k
    case 0: return 3;
    case 1: return 1;
    case 2: return 2;
  else
    return 0;
  endswitch;
end;

-- board that sends on lane l of board b, as far as the model has it
function neighbor(b : board_opt_t; l : lane_t) : board_opt_t;
begin
  if b = CENTRE then
    switch l
      case 0: return NORTH;
      case 1: return EAST;
      case 3: return WEST;
    else
      return NOBODY;
    endswitch;
  endif;
  if b = NORTH & l = 2 then return CENTRE; endif;
  if b = WEST  & l = 1 then return CENTRE; endif;
  if b = EAST  & l = 3 then return CENTRE; endif;
  return NOBODY;
end;

function connected(b : board_t; l : lane_t) : boolean;
begin
  return in_link(b, l) != 4;
end;

function north_south(l : lane_t) : boolean;
begin
  return l = 0 | l = 2;
end;

function has_map(b : board_t) : boolean;
begin
  return b = CENTRE | b = NORTH;
end;

-- ===========================================================================
-- Decisions
-- ===========================================================================

function lane_decided(b : board_t; l : lane_t; k : event_t) : boolean;
begin
  return !connected(b, l) | in_state[b][l][k] != UNDECIDED;
end;

-- The north board's own flags are not modelled and count as decided.
function all_decided(b : board_t; k : event_t) : boolean;
begin
  return (b != CENTRE | own[k] != UNDECIDED) &
         forall l : lane_t do lane_decided(b, l, k) endforall;
end;

procedure mark_oldest(b : board_t; l : lane_t);
var done : boolean;
begin
  done := false;
  for k : event_t do
    if !done & k < accepted & in_state[b][l][k] = UNDECIDED then
      in_state[b][l][k] := MISSING;
      done := true;
    endif;
  endfor;
end;

procedure mark_all(b : board_t; l : lane_t);
begin
  for k : event_t do
    if k < accepted & in_state[b][l][k] = UNDECIDED then
      in_state[b][l][k] := MISSING;
    endif;
  endfor;
end;

-- ===========================================================================
-- Release conditions
-- ===========================================================================

function rows_due(k : event_t) : boolean;
begin
  return own[k] != UNDECIDED | relay_due > k;
end;

function corners_decided(k : event_t) : boolean;
begin
  if !RELAY_ON_DECIDED then
    return in_state[CENTRE][1][k] = PRESENT & in_state[CENTRE][3][k] = PRESENT;
  endif;
  return lane_decided(CENTRE, 1, k) & lane_decided(CENTRE, 3, k);
end;

-- At the relay deadline both steps are due, and one release carries both.
function corners_due(k : event_t) : boolean;
begin
  if relay_due > k then
    return true;
  endif;
  return (north_step = CORNERS_HELD | !ROWS_BEFORE_CORNERS) & corners_decided(k);
end;

function tx_due(t : tx_t) : boolean;
begin
  if t = TX_SIDES then
    return side_sent < accepted & rows_due(side_sent);
  endif;
  if sent[2] >= accepted then
    return false;
  endif;
  return (north_step = ROWS_HELD & rows_due(sent[2])) | corners_due(sent[2]);
end;

-- ===========================================================================
-- Messages
-- ===========================================================================

procedure corner(side : lane_t; k : event_t; var p : part_t);
begin
  undefine p;
  p.valid := false;
  if in_state[CENTRE][side][k] = PRESENT then
    if in_store[CENTRE][side][k].own.valid then
      p := in_store[CENTRE][side][k].own;
    endif;
  endif;
end;

procedure source_message(s : board_t; k : event_t; valid : boolean; var m : message_t);
begin
  undefine m;
  m.bad := false;
  m.tag := k;
  m.own.valid := valid;
  if valid then
    m.own.id.board := s;
    m.own.id.tag := k;
  endif;
  if s = NORTH then
    m.west.valid := false;
    m.east.valid := false;
  endif;
end;

procedure pop(k : link_t; i : slot_t);
begin
  for j : slot_t do
    if j >= i & j + 1 < lane[k].count then
      lane[k].entry[j] := lane[k].entry[j + 1];
    endif;
  endfor;
  undefine lane[k].entry[lane[k].count - 1];
  lane[k].count := lane[k].count - 1;
end;

procedure push(k : link_t; m : message_t);
begin
  if lane[k].count = QUEUE then
    error "lane queue overflow";
  endif;
  lane[k].entry[lane[k].count] := m;
  lane[k].count := lane[k].count + 1;
end;

procedure send(k : link_t; m : message_t);
begin
  if link_up[k] then
    push(k, m);
  endif;
  sent[k] := sent[k] + 1;
end;

-- Every case of the receiver is listed. A message that no case expects
-- stops the check.
procedure receive(k : link_t; m : message_t);
var b : board_t;
var l : lane_t;
var t : tag_t;
begin
  b := link_dest(k);
  l := link_dest_lane(k);

  if m.bad then
    if BAD_TAKES_OLDEST then
      mark_oldest(b, l);
    endif;
    return;
  endif;

  t := m.tag;
  if t = STALE then
    return;
  endif;
  if t >= accepted then
    error "message for an event not yet accepted";
  endif;

  switch in_state[b][l][t]
    case PRESENT:
      error "second message for one event on one lane";
    case MISSING:
      return;
    case UNDECIDED:
      for j : event_t do
        if j > t & j < accepted & in_state[b][l][j] = PRESENT then
          error "messages out of event order";
        endif;
        if j < t & in_state[b][l][j] = UNDECIDED then
          in_state[b][l][j] := MISSING;
        endif;
      endfor;
      in_state[b][l][t] := PRESENT;
      in_store[b][l][t] := m;
  endswitch;
end;

-- ===========================================================================
-- Map
-- ===========================================================================

-- A stored message is idle once the map is made and, at the centre, the
-- corners have gone. Clearing it keeps such states apart only where they
-- differ.
procedure release(k : event_t);
begin
  if maps_made[NORTH] > k then
    undefine in_store[NORTH][2][k];
  endif;
  if maps_made[CENTRE] > k then
    undefine in_store[CENTRE][0][k];
    if sent[2] > k then
      undefine in_store[CENTRE][1][k];
      undefine in_store[CENTRE][3][k];
    endif;
  endif;
end;

procedure check_part(p : part_t; source : board_opt_t; k : event_t);
begin
  if p.valid then
    if source = NOBODY then
      error "valid part from an absent board";
    endif;
    if p.id.board != source | p.id.tag != k then
      error "map uses data of another event or board";
    endif;
  endif;
end;

procedure make_map(b : board_t);
var k : event_t;
var s : board_opt_t;
begin
  k := maps_made[b];
  for l : lane_t do
    if connected(b, l) & in_state[b][l][k] = PRESENT then
      s := neighbor(b, l);
      check_part(in_store[b][l][k].own, s, k);
      if north_south(l) then
        check_part(in_store[b][l][k].west, neighbor(s, 3), k);
        check_part(in_store[b][l][k].east, neighbor(s, 1), k);
      endif;
    endif;
  endfor;

  -- undecided inputs are missing from now on
  if b = CENTRE & own[k] = UNDECIDED then
    own[k] := MISSING;
  endif;
  for l : lane_t do
    if connected(b, l) & in_state[b][l][k] = UNDECIDED then
      in_state[b][l][k] := MISSING;
    endif;
  endfor;
  maps_made[b] := maps_made[b] + 1;
  release(k);
end;

-- ===========================================================================
-- Centre's north message
-- ===========================================================================

-- Parts not yet sent go out invalid when the message is closed.
procedure end_north(corners : boolean);
var m : message_t;
var k : event_t;
begin
  k := sent[2];
  undefine m;
  m.bad := false;
  m.tag := k;
  m.own.valid := north_step = CORNERS_HELD & north_own;
  if m.own.valid then
    m.own.id.board := CENTRE;
    m.own.id.tag := k;
  endif;
  if corners then
    corner(3, k, m.west);
    corner(1, k, m.east);
  else
    m.west.valid := false;
    m.east.valid := false;
  endif;
  north_step := ROWS_HELD;
  undefine north_own;
  send(2, m);
  release(k);
end;

procedure release_north();
var k : event_t;
begin
  if !tx_due(TX_NORTH) then
    error "release of a step that is not due";
  endif;
  k := sent[2];
  if north_step = ROWS_HELD then
    if !rows_due(k) then
      error "corner words ahead of the own rows";
    endif;
    north_step := CORNERS_HELD;
    north_own := own[k] = PRESENT;
    if !corners_due(k) then
      return;
    endif;
  endif;
  end_north(true);
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "idle"
begin
  accepted := 0;
  relay_due := 0;
  map_due := 0;
  faults := 0;
  flag_sent := 0;
  flag_up := true;
  for k : event_t do
    own[k] := UNDECIDED;
  endfor;
  for b : board_t do
    maps_made[b] := 0;
    for l : lane_t do
      for k : event_t do
        in_state[b][l][k] := UNDECIDED;
        undefine in_store[b][l][k];
      endfor;
    endfor;
  endfor;
  for k : link_t do
    sent[k] := 0;
    lane[k].count := 0;
    undefine lane[k].entry;
    link_up[k] := true;
  endfor;
  side_sent := 0;
  north_step := ROWS_HELD;
  undefine north_own;
end;

-- ===========================================================================
-- Trigger and the centre's flag lane
-- ===========================================================================

-- Every board takes the accept in the same bunch crossing.
rule "accept"
  accepted < EVENTS
==>
var k : event_t;
begin
  k := accepted;
  if !flag_up then
    own[k] := MISSING;
  endif;
  for b : board_t do
    for l : lane_t do
      if connected(b, l) & !link_up[in_link(b, l)] then
        in_state[b][l][k] := MISSING;
      endif;
    endfor;
  endfor;
  accepted := accepted + 1;
end;

rule "flags good"
  flag_sent < accepted
==>
var k : event_t;
begin
  k := flag_sent;
  flag_sent := flag_sent + 1;
  if flag_up then
    if own[k] = PRESENT then
      error "second flags message for one event";
    endif;
    if own[k] = UNDECIDED then
      for j : event_t do
        if j < k & own[j] = UNDECIDED then
          own[j] := MISSING;
        endif;
      endfor;
      own[k] := PRESENT;
    endif;
  endif;
end;

rule "flags bad"
  flag_sent < accepted & faults < FAULTS
==>
var done : boolean;
begin
  faults := faults + 1;
  flag_sent := flag_sent + 1;
  done := false;
  if flag_up then
    for j : event_t do
      if !done & j < accepted & own[j] = UNDECIDED then
        own[j] := MISSING;
        done := true;
      endif;
    endfor;
  endif;
end;

rule "flags lost"
  SILENT_LOSS & flag_sent < accepted & faults < FAULTS
==>
begin
  faults := faults + 1;
  flag_sent := flag_sent + 1;
end;

rule "flag lane unlocks"
  flag_up & faults < FAULTS
==>
begin
  faults := faults + 1;
  flag_up := false;
  for j : event_t do
    if j < accepted & own[j] = UNDECIDED then
      own[j] := MISSING;
    endif;
  endfor;
end;

rule "flag lane relocks"
  !flag_up
==>
begin
  flag_up := true;
end;

-- ===========================================================================
-- Centre's transmitters
-- ===========================================================================

-- One store read per pick. Steps asked in the same cycle are taken in one
-- round, east and west bodies first, then the north step. The broken copy
-- takes the lowest lane first, as the release of the previous format did.
rule "release round"
  tx_due(TX_SIDES) | tx_due(TX_NORTH)
==>
var north_asked : boolean;
begin
  north_asked := tx_due(TX_NORTH);

  if !BODIES_FIRST & north_asked then
    release_north();
    north_asked := false;
    if tx_due(TX_SIDES) then
      error "side body waits behind a second release";
    endif;
  endif;

  -- the west body waits for the east body and for nothing else
  if tx_due(TX_SIDES) then
    side_sent := side_sent + 1;
  endif;

  if north_asked then
    release_north();
  endif;
end;

-- A held message whose event is overwritten in the ring, or that a resync
-- leaves behind, is closed with the rest of its words. The broken copy keeps
-- the north request, which the next pick then grants to the next message.
ruleset k : event_t do
  rule "close"
    faults < FAULTS & k < accepted & (sent[2] = k | side_sent = k)
  ==>
  var north_asked : boolean;
  begin
    faults := faults + 1;
    if side_sent = k then
      side_sent := side_sent + 1;
    endif;
    if sent[2] = k then
      north_asked := tx_due(TX_NORTH);
      end_north(false);
      if north_asked & !CLOSE_DROPS_REQUEST then
        release_north();
      endif;
    endif;
  end;
endruleset;

-- The west, east and north boards are sources that send in event order.
-- Their send time is not visible, so each message is sent and received in
-- one step, and only the relayed lane keeps a queue. The west board sends
-- its own part valid or not. The east board mirrors it and the north
-- board's own part only feeds the centre's map, so both send it valid.
ruleset k : link_t do
  ruleset valid : boolean do
    rule "neighbor message"
      k != 2 & sent[k] < accepted & (valid | k = 0)
    ==>
    var m : message_t;
    begin
      source_message(link_source(k), sent[k], valid, m);
      sent[k] := sent[k] + 1;
      if link_up[k] then
        receive(k, m);
      endif;
    end;
  endruleset;

  rule "neighbor message bad"
    k = 0 & sent[k] < accepted & faults < FAULTS
  ==>
  var m : message_t;
  begin
    faults := faults + 1;
    sent[k] := sent[k] + 1;
    undefine m;
    m.bad := true;
    if link_up[k] then
      receive(k, m);
    endif;
  end;

  rule "neighbor message lost"
    SILENT_LOSS & k = 0 & sent[k] < accepted & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    sent[k] := sent[k] + 1;
  end;
endruleset;

-- ===========================================================================
-- Map
-- ===========================================================================

ruleset b : board_t do
  rule "map complete"
    has_map(b) & maps_made[b] < accepted & all_decided(b, maps_made[b])
  ==>
  begin
    make_map(b);
  end;
endruleset;

-- ===========================================================================
-- Deadlines
-- ===========================================================================

-- Every board runs the same deadlines from the same accept, so each one
-- fires on all boards together.
rule "relay deadline"
  DEADLINES & relay_due < accepted
==>
begin
  relay_due := relay_due + 1;
end;

rule "map deadline"
  DEADLINES & map_due < accepted
==>
begin
  map_due := map_due + 1;
  for b : board_t do
    if has_map(b) & maps_made[b] < map_due then
      make_map(b);
    endif;
  endfor;
end;

-- ===========================================================================
-- Neighbor lanes
-- ===========================================================================

rule "deliver"
  link_up[2] & lane[2].count > 0
==>
var m : message_t;
begin
  m := lane[2].entry[0];
  pop(2, 0);
  receive(2, m);
end;

ruleset i : slot_t do
  rule "crc error"
    faults < FAULTS & i < lane[2].count & !lane[2].entry[i].bad
  ==>
  begin
    faults := faults + 1;
    undefine lane[2].entry[i];
    lane[2].entry[i].bad := true;
  end;

  rule "message lost"
    SILENT_LOSS & faults < FAULTS & i < lane[2].count
  ==>
  begin
    faults := faults + 1;
    pop(2, i);
  end;
endruleset;

ruleset k : link_t do

  rule "lane unlocks"
    (k = 0 | k = 2) & link_up[k] & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    link_up[k] := false;
    lane[k].count := 0;
    undefine lane[k].entry;
    mark_all(link_dest(k), link_dest_lane(k));
  end;

  rule "lane relocks"
    !link_up[k]
  ==>
  begin
    link_up[k] := true;
  end;

  ruleset t : tag_t do
    rule "stale message"
      (k = 0 | k = 2) & faults < FAULTS & link_up[k] &
      (t = STALE | (ALIASING & t < accepted)) &
      (k != 2 | lane[2].count + EVENTS - sent[2] < QUEUE)
    ==>
    var m : message_t;
    begin
      faults := faults + 1;
      undefine m;
      m.bad := false;
      m.tag := t;
      m.own.valid := true;
      m.own.id.board := link_source(k);
      m.own.id.tag := STALE;
      m.west.valid := false;
      m.east.valid := false;
      if k = 2 then
        push(2, m);
      else
        receive(k, m);
      endif;
    end;
  endruleset;

endruleset;

-- ===========================================================================
-- Properties
-- ===========================================================================

function finished() : boolean;
begin
  return accepted = EVENTS &
         forall b : board_t do !has_map(b) | maps_made[b] = EVENTS endforall &
         forall k : link_t do sent[k] = EVENTS & lane[k].count = 0 endforall &
         side_sent = EVENTS;
end;

rule "run finished"
  finished()
==>
begin
end;

invariant "maps follow the accepts and the map deadline"
  forall b : board_t do
    maps_made[b] <= accepted & (!has_map(b) | maps_made[b] >= map_due)
  endforall;

invariant "messages follow the accepts"
  forall k : link_t do sent[k] <= accepted endforall;
