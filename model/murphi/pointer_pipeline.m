-- ============================================================================
-- pointer_pipeline.m      Cycle model of the engine and lane pipelines
-- ============================================================================

-- The pipeline depths are those of the design. The store, the multiframe,
-- the skew and the limits derived from them are scaled down.

const
  MEMBERS         : 2;
  FRAME_SHORT     : 11;      -- multiframe of the any-pattern runs, odd
  FRAME_LONG      : 33;      -- multiframe of the resize runs, odd
  MFN_SHORT       : 4;       -- MFN values of the any-pattern runs
  MFN_LONG        : 4;
  STORE           : 44;      -- words of store; divides both sequences
  SKEW            : 2;       -- largest lead of one live member, in words
  GAPS            : 1;       -- extra idle cycles of the moving member
  IDLE_PERIOD     : 3;       -- resize runs leave every third cycle empty
  PRIME_DELAY     : 6;
  RELEASE_SHORT   : 3;       -- release limits, at least 8 words short of
  RELEASE_LONG    : 14;      -- the multiframe and 14 short of the drop limit
  DROP_LIMIT      : 28;      -- store less 16 words in flight
  GUARD           : 8;
  BACKLOG_LIMIT   : 8;
  RELEASE_BACKLOG : 4;       -- an idle release needs one member this close
  BACKLOG_LEAD    : 8;       -- lead of the admitted member, backlog runs
  ADMIT_MARKERS   : 2;
  ADMIT_WRITES    : 1;
  SWITCH_WRITES   : 1;
  RETIRE_WRITES   : 1;
  IDLE_WRITES     : 1;

  -- Protocol choices, as built. The common strobe fails unless admitted
  -- members are primed at the boundary and retired ones stopped before it.
  COMMON_STROBE      : false;  -- one strobe bit to every lane
  PRIME_AT_BOUNDARY  : false;  -- prime only once the group has read up to N
  STOP_BEFORE_SWITCH : false;  -- stop retired lanes before the switch strobe
  DRAIN_BEFORE_NAME  : false;  -- name N only once the backlog has drained
  FRESH_RELEASE      : true;   -- release only at a marker that is still fresh

  SEQUENCE        : FRAME_LONG * MFN_LONG;
  MEMBER_ANCHOR   : 0;
  MEMBER_MOVING   : 1;

type
  member_t   : 0..MEMBERS-1;
  bank_t     : 0..1;
  sequence_t : 0..SEQUENCE-1;
  mfn_t      : 0..MFN_SHORT-1;
  address_t  : 0..STORE-1;
  count_t    : 0..DROP_LIMIT;
  since_t    : 0..FRAME_LONG;
  frame_t    : FRAME_SHORT..FRAME_LONG;
  delay_t    : 0..PRIME_DELAY;
  writes_t   : 0..8;
  markers_t  : 0..ADMIT_MARKERS;
  fill_t     : 0..2;
  skew_t     : -SKEW..SKEW;
  set_t      : array [member_t] of boolean;
  signed_t   : -SEQUENCE..SEQUENCE;

  command_t  : enum { COMMAND_NONE, COMMAND_RELEASE, COMMAND_STOP, COMMAND_SWITCH };
  group_t    : enum { IDLE, RUNNING };
  step_t     : enum { NO_COMMIT, IDLE_SETTINGS, ADMIT_SETTINGS, ADMIT_LOCK,
                      SWITCH_SETTINGS, NAME, SEND_SWITCH, AWAIT_SWITCH,
                      RETIRE_SETTINGS };
  request_t  : enum { NO_REQUEST, ADMIT, RETIRE };
  environment_t : enum { ANY_PATTERN, RESIZE, BACKLOG };

  word_t : record
    valid    : boolean;
    sequence : sequence_t;
  end;

  entry_t : record
    valid    : boolean;
    address  : address_t;
    sequence : sequence_t;
  end;

  stored_t : record
    pending  : boolean;                      -- written and not yet read
    sequence : sequence_t;
  end;

  staging_t : record
    fill : fill_t;
    head : sequence_t;
    tail : sequence_t;
  end;

  status_t : record
    word   : boolean;
    marker : boolean;
    mfn    : mfn_t;
    lock   : boolean;
  end;

  control_t : record
    strobe  : boolean;
    group   : set_t;                         -- lanes meant to take the strobe
    command : array [member_t] of command_t;
    mfn     : array [member_t] of mfn_t;
  end;

  link_t : record
    next : sequence_t;
    dark : boolean;
  end;

  lane_t : record
    capture       : word_t;
    check         : word_t;                  -- marker check and sts_ register
    holding       : array [bank_t] of entry_t;
    write_address : address_t;
    written_address : address_t;             -- after the last word in the SRAM
    memory        : array [address_t] of stored_t;
    marker_lost   : boolean;                 -- marker word written over
    marker        : entry_t;                 -- last good marker
    lock          : boolean;
    running       : boolean;
    fetch         : array [bank_t] of address_t;
    read_data     : array [bank_t] of word_t;
    staging       : array [bank_t] of staging_t;
    next_bank     : bank_t;
    strobe        : boolean;                 -- command register
    command       : command_t;
    command_mfn   : mfn_t;
    armed         : boolean;
    armed_mfn     : mfn_t;
    checked       : boolean;                 -- a marker has been checked
    checked_mfn   : mfn_t;
    out           : word_t;
    last_out      : word_t;
  end;

  engine_t : record
    group      : group_t;
    active     : set_t;
    counted    : set_t;                      -- released or primed
    count      : array [member_t] of count_t;
    since      : array [member_t] of since_t;
    last_mfn   : array [member_t] of mfn_t;
    seen       : set_t;
    lock       : set_t;
    delay      : array [member_t] of delay_t;
    position   : sequence_t;                 -- next word of the common strobe
    step       : step_t;
    writes     : writes_t;
    target     : set_t;
    markers    : markers_t;
    switch_mfn : mfn_t;
    primed     : set_t;
    request    : request_t;
  end;

var
  environment : environment_t;
  frame    : frame_t;
  mfns     : MFN_LONG..MFN_SHORT;
  release_limit : RELEASE_SHORT..RELEASE_LONG;
  gaps     : 0..GAPS;
  period   : 0..IDLE_PERIOD-1;
  link     : array [member_t] of link_t;
  lane     : array [member_t] of lane_t;
  engine   : engine_t;
  status   : array [1..2] of array [member_t] of status_t;
  decision : control_t;
  control  : array [1..2] of control_t;
  lane_group : set_t;                        -- group of the strobe in the command registers
  write_slot : boolean;                      -- the coming edge is a write slot
  commit_held : boolean;                     -- an idle commit has not ended

-- ============================================================================
-- Arithmetic
-- ============================================================================

function next_sequence(s : sequence_t) : sequence_t;
begin
  return (s + 1) % (frame * mfns);
end;

function offset_of(s : sequence_t) : 0..FRAME_LONG-1;
begin
  return s % frame;
end;

function mfn_of(s : sequence_t) : mfn_t;
begin
  return s / frame;
end;

function next_address(a : address_t; step : 1..2) : address_t;
begin
  return (a + step) % STORE;
end;

-- Signed distance from b to a, for sequences less than half a lap apart
function lead(a : sequence_t; b : sequence_t) : signed_t;
var d : signed_t;
var n : signed_t;
begin
  n := frame * mfns;
  d := (a + n - b) % n;
  if d > n / 2 then
    return d - n;
  end;
  return d;
end;

function within_skew(a : sequence_t; b : sequence_t) : boolean;
var d : signed_t;
begin
  d := lead(a, b);
  return -SKEW <= d & d <= SKEW;
end;

function advance(m : member_t; sends : boolean) : sequence_t;
begin
  if sends then
    return next_sequence(link[m].next);
  end;
  return link[m].next;
end;

function live(m : member_t) : boolean;
begin
  return !link[m].dark;
end;

-- ============================================================================
-- Clearing
-- ============================================================================

procedure clear_word(var w : word_t);
begin
  w.valid := false;
  undefine w.sequence;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.address;
  undefine e.sequence;
end;

procedure clear_staging(var s : staging_t);
begin
  s.fill := 0;
  undefine s.head;
  undefine s.tail;
end;

procedure clear_control(var c : control_t);
begin
  c.strobe := false;
  for m : member_t do
    c.group[m] := false;
    c.command[m] := COMMAND_NONE;
    undefine c.mfn[m];
  end;
end;

procedure clear_status(var s : status_t);
begin
  s.word := false;
  s.marker := false;
  undefine s.mfn;
  s.lock := false;
end;

procedure stop_read_side(var l : lane_t);
begin
  l.running := false;
  for b : bank_t do
    undefine l.fetch[b];
    clear_word(l.read_data[b]);
    clear_staging(l.staging[b]);
  end;
  undefine l.next_bank;
  clear_word(l.last_out);
end;

procedure forget_member(m : member_t);
begin
  engine.counted[m] := false;
  engine.primed[m] := false;
  undefine engine.count[m];
  engine.delay[m] := 0;
end;

-- ============================================================================
-- Lane: one edge
-- ============================================================================

procedure push(var s : staging_t; value : sequence_t);
begin
  assert s.fill < 2 "staging overflow";
  if s.fill = 0 then
    s.head := value;
  else
    s.tail := value;
  end;
  s.fill := s.fill + 1;
end;

procedure pop(var s : staging_t; var value : sequence_t);
begin
  value := s.head;
  if s.fill = 2 then
    s.head := s.tail;
  else
    undefine s.head;
  end;
  undefine s.tail;
  s.fill := s.fill - 1;
end;

-- A release keeps only the words written since the recorded marker.
procedure start_read_side(var l : lane_t);
var distance : address_t;
var window   : address_t;
begin
  assert !l.marker_lost "released marker word is no longer in the store";
  window := (l.written_address + STORE - l.marker.address) % STORE;
  for a : address_t do
    distance := (a + STORE - l.marker.address) % STORE;
    l.memory[a].pending := distance < window;
  end;
  l.running := true;
  l.next_bank := l.marker.address % 2;
  l.fetch[l.marker.address % 2] := l.marker.address;
  l.fetch[1 - l.marker.address % 2] := next_address(l.marker.address, 1);
  for b : bank_t do
    clear_word(l.read_data[b]);
    clear_staging(l.staging[b]);
  end;
  clear_word(l.last_out);
end;

procedure lane_edge(m : member_t; old : lane_t; sent : word_t;
                    named : boolean; switch_mfn : mfn_t;
                    var l : lane_t);
var taken   : boolean;
var popped  : array [bank_t] of boolean;
var bank    : bank_t;
var value   : sequence_t;
var released : boolean;
begin
  l := old;

  -- Command register: a running lane takes every strobe, then the command acts
  taken := false;
  for b : bank_t do popped[b] := false; end;
  clear_word(l.out);
  released := false;
  if old.strobe & old.running then
    bank := old.next_bank;
    assert l.staging[bank].fill > 0 "strobe finds staging empty";
    pop(l.staging[bank], value);
    popped[bank] := true;
    l.out.valid := true;
    l.out.sequence := value;
    l.next_bank := 1 - bank;
    taken := true;
  end;
  if old.command = COMMAND_STOP then
    stop_read_side(l);
  elsif old.command = COMMAND_RELEASE then
    if old.marker.valid & mfn_of(old.marker.sequence) = old.command_mfn then
      start_read_side(l);
      released := true;
    else
      error "release names a marker that is not the last in the store";
    end;
  elsif old.command = COMMAND_SWITCH then
    l.armed := true;
    l.armed_mfn := old.command_mfn;
  end;

  -- Read data lands in staging
  for b : bank_t do
    if old.read_data[b].valid & !released & l.running then
      push(l.staging[b], old.read_data[b].sequence);
    end;
    clear_word(l.read_data[b]);
  end;

  -- Store slots
  if write_slot then
    for b : bank_t do
      if old.holding[b].valid then
        assert !(l.running & l.memory[old.holding[b].address].pending)
               "store overrun: an unread word is written over";
        l.memory[old.holding[b].address].pending := l.running;
        l.memory[old.holding[b].address].sequence := old.holding[b].sequence;
        if old.marker.valid & old.holding[b].address = old.marker.address
           & old.holding[b].sequence != old.marker.sequence then
          l.marker_lost := true;
        end;
        if !old.holding[1 - b].valid
           | next_address(old.holding[1 - b].address, 1) = old.holding[b].address then
          l.written_address := next_address(old.holding[b].address, 1);
        end;
        clear_entry(l.holding[b]);
      end;
    end;
  elsif old.running & !released & old.command != COMMAND_STOP then
    -- Room counts the entry that this edge's strobe frees.
    for b : bank_t do
      if old.memory[old.fetch[b]].pending
         & old.staging[b].fill - (popped[b] ? 1 : 0) + 1 <= 2 then
        l.read_data[b].valid := true;
        l.read_data[b].sequence := old.memory[old.fetch[b]].sequence;
        l.memory[old.fetch[b]].pending := false;
        l.fetch[b] := next_address(old.fetch[b], 2);
      end;
    end;
  end;

  -- Holding registers
  if old.check.valid then
    bank := old.write_address % 2;
    assert !l.holding[bank].valid "holding register still busy";
    l.holding[bank].valid := true;
    l.holding[bank].address := old.write_address;
    l.holding[bank].sequence := old.check.sequence;
    l.write_address := next_address(old.write_address, 1);
    if offset_of(old.check.sequence) = 0 then
      l.marker.valid := true;
      l.marker.address := old.write_address;
      l.marker.sequence := old.check.sequence;
      l.marker_lost := false;
    end;
  end;

  -- Marker check, with the armed switch applied first
  if old.capture.valid & offset_of(old.capture.sequence) = 0 then
    if named & mfn_of(old.capture.sequence) = switch_mfn then
      assert old.armed & old.armed_mfn = switch_mfn
             "marker N is checked before its switch is armed";
    end;
    if old.armed & old.armed_mfn = mfn_of(old.capture.sequence) then
      l.armed := false;
      undefine l.armed_mfn;
    end;
    l.checked := true;
    l.checked_mfn := mfn_of(old.capture.sequence);
    l.lock := l.lock | live(m);
  end;
  l.check := old.capture;

  -- Capture registers
  l.capture := sent;

  -- Order of each lane's words
  if l.out.valid then
    if old.last_out.valid then
      assert l.out.sequence = next_sequence(old.last_out.sequence)
             "a lane's words are read out of order";
    else
      assert offset_of(l.out.sequence) = 0 "a released lane starts off its marker";
    end;
    l.last_out := l.out;
  end;

  -- Command register loads
  l.strobe := control[2].strobe & (COMMON_STROBE | control[2].group[m]);
  l.command := control[2].command[m];
  if l.command = COMMAND_RELEASE | l.command = COMMAND_SWITCH then
    l.command_mfn := control[2].mfn[m];
  else
    undefine l.command_mfn;
  end;
end;

-- ============================================================================
-- Engine: one edge
-- ============================================================================

function ready(m : member_t) : boolean;
begin
  return engine.counted[m] & engine.delay[m] = 0 & engine.count[m] > 0;
end;

function at_boundary() : boolean;
begin
  return engine.group = RUNNING & engine.step = AWAIT_SWITCH
         & engine.position = engine.switch_mfn * frame;
end;

-- Largest MFN reported by an active member, and the multiframe to name
function name_switch() : mfn_t;
var largest : mfn_t;
var near    : boolean;
begin
  largest := engine.last_mfn[MEMBER_ANCHOR];
  for m : member_t do
    if engine.active[m] & engine.last_mfn[m] = (largest + 1) % mfns then
      largest := engine.last_mfn[m];
    end;
  end;
  near := false;
  for m : member_t do
    if engine.active[m] & engine.last_mfn[m] = largest
       & frame - engine.since[m] <= GUARD then
      near := true;
    end;
  end;
  if near then
    return (largest + 2) % mfns;
  end;
  return (largest + 1) % mfns;
end;

procedure engine_edge(input : array [member_t] of status_t; gate : boolean);
var outgoing : control_t;
var strobe   : boolean;
var group    : set_t;
var drop     : boolean;
var release  : boolean;
var common   : mfn_t;
var any      : boolean;
var admitted : boolean;
var primes   : set_t;
var k        : mfn_t;
var boundary : boolean;
var backlog  : boolean;
var fresh    : boolean;
begin
  boundary := at_boundary();
  clear_control(outgoing);
  strobe := false;
  for m : member_t do group[m] := false; primes[m] := false; end;

  -- Common strobe, from the registered counts only
  if engine.group = RUNNING then
    if boundary then
      -- Retired lanes are stopped before the switch strobe, since a running
      -- lane takes every strobe.
      strobe := true;
      for m : member_t do
        if engine.target[m] then
          strobe := strobe & ready(m);
          group[m] := true;
        elsif engine.counted[m] & STOP_BEFORE_SWITCH then
          strobe := false;
        end;
      end;
    else
      any := false;
      strobe := true;
      for m : member_t do
        if engine.active[m] then
          strobe := strobe & ready(m);
          group[m] := true;
          any := true;
        end;
      end;
      strobe := strobe & any;
    end;
    strobe := strobe & gate;
    if !strobe then
      for m : member_t do group[m] := false; end;
    end;
  end;

  -- Drop on a lost lock or a count that would pass the limit
  drop := false;
  if engine.group = RUNNING then
    for m : member_t do
      if engine.active[m] & !engine.lock[m] then
        drop := true;
      end;
      if engine.counted[m]
         & engine.count[m] + (input[m].word ? 1 : 0) - (group[m] ? 1 : 0) > DROP_LIMIT then
        drop := true;
      end;
    end;
  end;

  -- Release of an idle group at a common marker that one member has just
  -- reported, so that the backlog of the group stays small
  release := false;
  if engine.group = IDLE & engine.step != IDLE_SETTINGS & !commit_held then
    release := true;
    any := false;
    fresh := !FRESH_RELEASE;
    common := 0;
    for m : member_t do
      if engine.active[m] then
        if !any & engine.seen[m] then common := engine.last_mfn[m]; end;
        any := true;
        release := release & engine.lock[m] & engine.seen[m]
                   & engine.last_mfn[m] = common
                   & engine.since[m] <= release_limit;
        if engine.since[m] <= RELEASE_BACKLOG then
          fresh := true;
        end;
      end;
    end;
    release := release & any & fresh;
  end;

  -- Prime of each admitted member whose marker N has arrived
  if engine.group = RUNNING & engine.step = AWAIT_SWITCH & !drop
     & (!PRIME_AT_BOUNDARY | boundary) then
    for m : member_t do
      if engine.target[m] & !engine.active[m] & !engine.primed[m]
         & engine.seen[m] & engine.last_mfn[m] = engine.switch_mfn then
        primes[m] := true;
      end;
    end;
  end;

  -- A group of live members is never dropped in the resize and backlog runs.
  if drop & environment != ANY_PATTERN then
    assert link[MEMBER_MOVING].dark "a group of live members is dropped";
  end;

  -- Decision register
  if drop then
    for m : member_t do
      outgoing.command[m] := COMMAND_STOP;
    end;
  else
    outgoing.strobe := strobe;
    outgoing.group := group;
    if release then
      for m : member_t do
        if engine.active[m] then
          outgoing.command[m] := COMMAND_RELEASE;
          outgoing.mfn[m] := common;
        end;
      end;
    end;
    for m : member_t do
      if primes[m] then
        outgoing.command[m] := COMMAND_RELEASE;
        outgoing.mfn[m] := engine.switch_mfn;
      end;
    end;
    if engine.group = RUNNING & engine.step = SEND_SWITCH then
      for m : member_t do
        if engine.target[m] then
          outgoing.command[m] := COMMAND_SWITCH;
          outgoing.mfn[m] := engine.switch_mfn;
        end;
      end;
    end;
    if boundary then
      for m : member_t do
        if engine.active[m] & !engine.target[m] & engine.counted[m]
           & (STOP_BEFORE_SWITCH | strobe) then
          outgoing.command[m] := COMMAND_STOP;
        end;
      end;
    end;
  end;

  -- Marker and word tracking
  for m : member_t do
    if input[m].marker then
      engine.since[m] := 1;
      engine.last_mfn[m] := input[m].mfn;
      engine.seen[m] := true;
    elsif input[m].word then
      assert engine.since[m] < frame "words since marker pass the multiframe";
      engine.since[m] := engine.since[m] + 1;
    end;
    engine.lock[m] := input[m].lock;
  end;

  -- Counts
  for m : member_t do
    if engine.counted[m] & !drop then
      engine.count[m] := engine.count[m] + (input[m].word ? 1 : 0) - (group[m] ? 1 : 0);
    end;
    if engine.delay[m] > 0 then
      engine.delay[m] := engine.delay[m] - 1;
    end;
  end;
  if release & !drop then
    for m : member_t do
      if engine.active[m] then
        engine.counted[m] := true;
        engine.count[m] := engine.since[m];
        engine.delay[m] := PRIME_DELAY;
      end;
    end;
    engine.group := RUNNING;
    engine.position := common * frame;
  end;
  for m : member_t do
    if primes[m] & !drop then
      engine.counted[m] := true;
      engine.primed[m] := true;
      engine.count[m] := engine.since[m];
      engine.delay[m] := PRIME_DELAY;
    end;
  end;
  if strobe & !drop then
    engine.position := next_sequence(engine.position);
  end;
  if boundary & !drop then
    for m : member_t do
      if engine.active[m] & !engine.target[m] & engine.counted[m]
         & (STOP_BEFORE_SWITCH | strobe) then
        forget_member(m);
      end;
    end;
  end;

  -- Commit steps
  if drop then
    engine.group := IDLE;
    for m : member_t do forget_member(m); end;
    undefine engine.position;
    if engine.step != NO_COMMIT & engine.step != IDLE_SETTINGS then
      engine.active := engine.target;
      engine.step := IDLE_SETTINGS;
      engine.writes := IDLE_WRITES;
      undefine engine.switch_mfn;
      engine.markers := 0;
    end;
  elsif strobe & boundary then
    for m : member_t do
      if engine.active[m] & !engine.target[m] then
        forget_member(m);
      end;
      engine.primed[m] := false;
    end;
    engine.active := engine.target;
    engine.step := RETIRE_SETTINGS;
    engine.writes := RETIRE_WRITES;
    undefine engine.switch_mfn;
  else
    switch engine.step
    case NO_COMMIT:
      if engine.request != NO_REQUEST then
        for m : member_t do
          engine.target[m] := engine.active[m];
        end;
        engine.target[MEMBER_MOVING] := (engine.request = ADMIT);
        engine.request := NO_REQUEST;
        if engine.group = IDLE then
          engine.active := engine.target;
          engine.step := IDLE_SETTINGS;
          engine.writes := IDLE_WRITES;
        else
          admitted := engine.target[MEMBER_MOVING] & !engine.active[MEMBER_MOVING];
          engine.markers := 0;
          if admitted then
            engine.step := ADMIT_SETTINGS;
            engine.writes := ADMIT_WRITES;
          else
            engine.step := SWITCH_SETTINGS;
            engine.writes := SWITCH_WRITES;
          end;
        end;
      end;
    case IDLE_SETTINGS:
      -- The idle commit also stops every lane, sent with its first write.
      if engine.writes = IDLE_WRITES then
        for m : member_t do outgoing.command[m] := COMMAND_STOP; end;
        outgoing.strobe := false;
      end;
      if engine.writes = 1 then
        engine.step := NO_COMMIT;
        undefine engine.target;
      end;
      engine.writes := engine.writes - 1;
    case ADMIT_SETTINGS:
      engine.writes := engine.writes - 1;
      if engine.writes = 0 then
        engine.step := ADMIT_LOCK;
      end;
    case ADMIT_LOCK:
      if input[MEMBER_ANCHOR].marker then
        engine.markers := engine.markers + 1;
      end;
      if engine.lock[MEMBER_MOVING] then
        engine.step := SWITCH_SETTINGS;
        engine.writes := SWITCH_WRITES;
        engine.markers := 0;
      elsif engine.markers = ADMIT_MARKERS then
        engine.step := NO_COMMIT;
        undefine engine.target;
        engine.markers := 0;
      end;
    case SWITCH_SETTINGS:
      engine.writes := engine.writes - 1;
      if engine.writes = 0 then
        engine.step := NAME;
      end;
    case NAME:
      -- N is named once the latest member's backlog has drained.
      backlog := false;
      for m : member_t do
        if engine.active[m] & engine.count[m] <= BACKLOG_LIMIT then
          backlog := true;
        end;
      end;
      if backlog | !DRAIN_BEFORE_NAME then
      k := name_switch();
      -- No remaining member may have checked marker N already.
      for m : member_t do
        if engine.active[m] & engine.target[m] then
          assert !(lane[m].checked & lane[m].checked_mfn = k)
                 "N is named after a remaining member checked its marker";
        end;
      end;
      engine.switch_mfn := k;
      engine.step := SEND_SWITCH;
      end;
    case SEND_SWITCH:
      engine.step := AWAIT_SWITCH;
    case AWAIT_SWITCH:
    case RETIRE_SETTINGS:
      engine.writes := engine.writes - 1;
      if engine.writes = 0 then
        engine.step := NO_COMMIT;
        undefine engine.target;
      end;
    end;
  end;

  decision := outgoing;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure reset_lane(m : member_t);
begin
  clear_word(lane[m].capture);
  clear_word(lane[m].check);
  for b : bank_t do clear_entry(lane[m].holding[b]); end;
  lane[m].write_address := 0;
  lane[m].written_address := 0;
  lane[m].marker_lost := false;
  for a : address_t do
    lane[m].memory[a].pending := false;
    undefine lane[m].memory[a].sequence;
  end;
  clear_entry(lane[m].marker);
  lane[m].lock := false;
  stop_read_side(lane[m]);
  lane[m].strobe := false;
  lane[m].command := COMMAND_NONE;
  undefine lane[m].command_mfn;
  lane[m].armed := false;
  undefine lane[m].armed_mfn;
  lane[m].checked := false;
  undefine lane[m].checked_mfn;
  clear_word(lane[m].out);
end;

procedure edge(valid : set_t; gate : boolean);
var old_lane : array [member_t] of lane_t;
var sent     : word_t;
var input    : array [member_t] of status_t;
var named    : set_t;
var switch_mfn : mfn_t;
begin
  -- Remaining members must arm the switch before they check marker N.
  switch_mfn := 0;
  for m : member_t do
    named[m] := false;
    if engine.step = SEND_SWITCH | engine.step = AWAIT_SWITCH then
      named[m] := engine.active[m] & engine.target[m];
      switch_mfn := engine.switch_mfn;
    end;
  end;
  for m : member_t do
    input[m] := status[2][m];
  end;
  old_lane := lane;

  -- Lanes
  for m : member_t do
    if valid[m] & live(m) then
      sent.valid := true;
      sent.sequence := link[m].next;
      link[m].next := next_sequence(link[m].next);
    else
      clear_word(sent);
    end;
    lane_edge(m, old_lane[m], sent, named[m], switch_mfn, lane[m]);
  end;

  -- Lanes that take the strobe are those of its group
  for m : member_t do
    assert lane[m].out.valid = lane_group[m]
           "a strobe is taken by a lane outside its group, or missed by one inside";
  end;
  for m : member_t do
    lane_group[m] := control[2].strobe & control[2].group[m];
  end;
  for a : member_t do
    for b : member_t do
      if lane[a].out.valid & lane[b].out.valid then
        assert lane[a].out.sequence = lane[b].out.sequence
               "one strobe reads words of different positions";
      end;
    end;
  end;

  -- Command transport
  control[2] := control[1];
  control[1] := decision;

  -- Status transport
  status[2] := status[1];
  for m : member_t do
    status[1][m].word := old_lane[m].check.valid;
    status[1][m].marker := old_lane[m].check.valid & offset_of(old_lane[m].check.sequence) = 0;
    if status[1][m].marker then
      status[1][m].mfn := mfn_of(old_lane[m].check.sequence);
    else
      undefine status[1][m].mfn;
    end;
    status[1][m].lock := old_lane[m].lock;
  end;

  -- Engine
  engine_edge(input, gate);

  write_slot := !write_slot;

  -- A dark lane that has lost lock and left the group is reset, because
  -- nothing reads its state again before it locks.
  if link[MEMBER_MOVING].dark & !lane[MEMBER_MOVING].lock
     & !engine.lock[MEMBER_MOVING] & !engine.counted[MEMBER_MOVING]
     & !lane[MEMBER_MOVING].capture.valid & !lane[MEMBER_MOVING].check.valid
     & !lane[MEMBER_MOVING].holding[0].valid & !lane[MEMBER_MOVING].holding[1].valid
     & !status[1][MEMBER_MOVING].word & !status[2][MEMBER_MOVING].word
     & !status[1][MEMBER_MOVING].lock & !status[2][MEMBER_MOVING].lock
     & !lane[MEMBER_MOVING].running & lane[MEMBER_MOVING].command = COMMAND_NONE
     & control[1].command[MEMBER_MOVING] = COMMAND_NONE
     & control[2].command[MEMBER_MOVING] = COMMAND_NONE
     & decision.command[MEMBER_MOVING] = COMMAND_NONE then
    reset_lane(MEMBER_MOVING);
    link[MEMBER_MOVING].next := 0;
    engine.seen[MEMBER_MOVING] := false;
    engine.since[MEMBER_MOVING] := 0;
    undefine engine.last_mfn[MEMBER_MOVING];
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset start_environment : environment_t; start_lead : skew_t; slot : boolean;
        start_dark : boolean do
startstate "reset"
  environment := start_environment;
  gaps := GAPS;
  period := 0;
  frame := (environment = ANY_PATTERN ? FRAME_SHORT : FRAME_LONG);
  mfns := (environment = ANY_PATTERN ? MFN_SHORT : MFN_LONG);
  release_limit := (environment = ANY_PATTERN ? RELEASE_SHORT : RELEASE_LONG);
  for m : member_t do
    link[m].dark := m = MEMBER_MOVING
                    & (environment = ANY_PATTERN | environment = RESIZE & start_dark);
  end;
  link[MEMBER_ANCHOR].next := 0;
  if environment = RESIZE then
    link[MEMBER_MOVING].next := (frame * mfns + start_lead) % (frame * mfns);
  elsif environment = BACKLOG then
    link[MEMBER_MOVING].next := BACKLOG_LEAD;
  else
    link[MEMBER_MOVING].next := 0;
  end;
  commit_held := environment = BACKLOG;
  for m : member_t do
    reset_lane(m);
    clear_status(status[1][m]);
    clear_status(status[2][m]);
    lane_group[m] := false;
  end;
  clear_control(decision);
  clear_control(control[1]);
  clear_control(control[2]);

  engine.group := IDLE;
  for m : member_t do
    engine.active[m] := (m = MEMBER_ANCHOR);
    engine.seen[m] := false;
    engine.lock[m] := false;
    engine.since[m] := 0;
    undefine engine.last_mfn[m];
    forget_member(m);
  end;
  undefine engine.position;
  engine.step := NO_COMMIT;
  engine.writes := 0;
  undefine engine.target;
  engine.markers := 0;
  undefine engine.switch_mfn;
  engine.request := NO_REQUEST;
  write_slot := slot;
end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- With any pattern, the one live member sends a word or not in each cycle,
-- and the rest of the group is ready or not.
ruleset v0 : boolean; gate : boolean do
rule "clock, any pattern"
  environment = ANY_PATTERN
==>
var valid : set_t;
begin
  valid[MEMBER_ANCHOR] := v0;
  valid[MEMBER_MOVING] := false;
  edge(valid, gate);
end;
end;

-- In a resize both members leave every IDLE_PERIOD-th cycle empty, the
-- anchor sends in every other cycle that keeps the skew, and the moving
-- member leaves at most GAPS more cycles empty.
ruleset v1 : boolean do
rule "clock, resize"
  environment = RESIZE
  & (period = IDLE_PERIOD - 1 ? !v1 : (v1 | gaps > 0 | link[MEMBER_MOVING].dark))
==>
var valid : set_t;
begin
  valid[MEMBER_MOVING] := v1;
  if period = IDLE_PERIOD - 1 then
    valid[MEMBER_ANCHOR] := false;
  else
    valid[MEMBER_ANCHOR] := link[MEMBER_MOVING].dark
      | within_skew(advance(MEMBER_MOVING, v1), advance(MEMBER_ANCHOR, true));
    if !v1 & !link[MEMBER_MOVING].dark then
      gaps := gaps - 1;
    end;
  end;
  assume link[MEMBER_MOVING].dark
    | within_skew(advance(MEMBER_MOVING, v1), advance(MEMBER_ANCHOR, valid[MEMBER_ANCHOR]));
  period := (period + 1) % IDLE_PERIOD;
  edge(valid, true);
end;
end;

-- In the backlog runs both members send in every cycle, so that no idle
-- cycle drains the backlog, and the idle commit that lets the anchor
-- release ends at any cycle.
rule "clock, backlog"
  environment = BACKLOG
==>
var valid : set_t;
begin
  for m : member_t do
    valid[m] := true;
  end;
  edge(valid, true);
end;

rule "the idle commit ends"
  environment = BACKLOG & commit_held
==>
  commit_held := false;
end;

rule "commit admits the moving member"
  (environment = RESIZE | environment = BACKLOG & engine.group = RUNNING)
  & engine.request = NO_REQUEST & engine.step = NO_COMMIT & !engine.active[MEMBER_MOVING]
==>
  engine.request := ADMIT;
end;

rule "commit retires the moving member"
  environment = RESIZE
  & engine.request = NO_REQUEST & engine.step = NO_COMMIT & engine.active[MEMBER_MOVING]
==>
  engine.request := RETIRE;
end;


-- ============================================================================
-- Properties
-- ============================================================================

-- The resize runs reach each kind of switch strobe.
cover "a member is admitted"
  environment = RESIZE & engine.step = RETIRE_SETTINGS & engine.active[MEMBER_MOVING];

cover "a member is retired"
  environment = RESIZE & engine.step = RETIRE_SETTINGS & !engine.active[MEMBER_MOVING];

cover "an admit of a dark member times out"
  environment = RESIZE & link[MEMBER_MOVING].dark & engine.markers = ADMIT_MARKERS - 1
  & engine.step = ADMIT_LOCK;

cover "a member is admitted into a group with a backlog"
  environment = BACKLOG & engine.step = RETIRE_SETTINGS & engine.active[MEMBER_MOVING];

cover "a group is released at the backlog bound"
  environment = BACKLOG & engine.counted[MEMBER_ANCHOR]
  & engine.delay[MEMBER_ANCHOR] = PRIME_DELAY
  & engine.count[MEMBER_ANCHOR] = RELEASE_BACKLOG;

cover "an admitted member holds its lead and the backlog"
  environment = BACKLOG & engine.primed[MEMBER_MOVING]
  & engine.count[MEMBER_MOVING] >= BACKLOG_LEAD + RELEASE_BACKLOG;

cover "a stalled count reaches the drop limit"
  environment = ANY_PATTERN & engine.counted[MEMBER_ANCHOR]
  & engine.count[MEMBER_ANCHOR] = DROP_LIMIT;
