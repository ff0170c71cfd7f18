-- ============================================================================
-- group_messages.m        Message model of the group protocol
-- ============================================================================

-- Time advances in steps of one word. The status and command transports
-- each take one step, and the lanes make the store visible at once, so the
-- model checks the order of messages and leaves the cycle timing to the
-- pipeline model. A message that a state does not expect is an error.

const
  MEMBERS       : 2;       -- 8 in the design
  MIN_GROUP     : 1;       -- 5 in the design
  FRAME         : 6;       -- words per multiframe
  MFNS          : 4;       -- MFN modulo
  SKEW          : 2;       -- largest lead of one live member, in words
  STORE         : 10;
  DROP_LIMIT    : 8;       -- store less the words in flight
  RELEASE_LIMIT : 3;       -- words since the common marker at release
  GUARD         : 1;       -- words left before the next marker
  LOCK_MARKERS  : 2;
  LOSS_MARKERS  : 2;
  ADMIT_MARKERS : 4;       -- two more than the markers that lock takes
  PRIME_DELAY   : 1;
  STALL_LIMIT   : 8;       -- steps without a strobe in a healthy group
  FAULTS        : 1;

  -- Protocol variants that the model has shown to fail
  NAME_AT_ONCE       : false;  -- name N without waiting for the admitted lock
  NO_GUARD           : false;  -- name one past the largest MFN in every case
  SWITCH_ADMITTED    : false;  -- send the switch to admitted members too
  TIMEOUT_AT_COMMIT  : false;  -- count admit markers from the commit on
  FEWER_ADMIT_MARKERS : false; -- time out after LOCK_MARKERS + 1 markers
  NAME_ON_MISSED_MARKER : false; -- name N while a member has missed a marker

  SEQUENCE      : FRAME * MFNS;
  STEPS         : MEMBERS + 3;

type
  member_t   : 0..MEMBERS-1;
  set_t      : array [member_t] of boolean;
  sequence_t : 0..SEQUENCE-1;
  mfn_t      : 0..MFNS-1;
  ids_t      : 0..1;
  map_t      : 0..1;
  age_t      : 0..STORE;
  since_t    : 0..FRAME;
  count_t    : 0..DROP_LIMIT+1;
  good_t     : 0..LOCK_MARKERS;
  bad_t      : 0..LOSS_MARKERS;
  markers_t  : 0..ADMIT_MARKERS;
  delay_t    : 0..PRIME_DELAY;
  step_index_t : 0..STEPS;
  stall_t    : 0..STALL_LIMIT;
  pattern_t  : 0..3;
  signed_t   : -SEQUENCE..SEQUENCE;
  words_t    : array [member_t] of sequence_t;

  link_state_t : enum { LINK_GOOD, LINK_UNLOCKED, LINK_DEAD };
  lock_t       : enum { HUNT, PRESYNC, LOCKED };
  command_t    : enum { COMMAND_NONE, COMMAND_RELEASE, COMMAND_STOP, COMMAND_SWITCH };
  write_t      : enum { WRITE_NONE, WRITE_ENABLE, WRITE_DISABLE, WRITE_SIZES,
                        WRITE_IDS, WRITE_NEXT_IDS };
  group_t      : enum { IDLE, RUNNING };
  step_t       : enum { NO_COMMIT, IDLE_SETTINGS, ADMIT_SETTINGS, ADMIT_LOCK,
                        SWITCH_SETTINGS, AWAIT_SWITCH, RETIRE_SETTINGS,
                        TIMEOUT_SETTINGS };
  result_t     : enum { RESULT_NONE, RESULT_APPLIED, RESULT_INVALID,
                        RESULT_ADMIT_TIMEOUT, RESULT_REFUSED };

  -- Far end of one member
  link_t : record
    state     : link_state_t;
    next      : sequence_t;                  -- next word sent
    ids       : ids_t;                       -- IDs in its markers
    armed     : boolean;                     -- changes IDs at marker armed_mfn
    armed_mfn : mfn_t;
    next_ids  : ids_t;
  end;

  lane_t : record
    enable       : boolean;
    ids          : ids_t;
    next_ids     : ids_t;
    lock         : lock_t;
    good         : good_t;
    bad          : bad_t;
    armed        : boolean;
    armed_mfn    : mfn_t;
    record_valid : boolean;                  -- last good marker in the store
    record_mfn   : mfn_t;
    record_age   : age_t;
    running      : boolean;
    read         : sequence_t;
    unread       : age_t;
    release_error : boolean;
  end;

  status_t : record
    word          : boolean;
    marker        : boolean;
    mfn           : mfn_t;
    lock          : boolean;
    id_error      : boolean;
    release_error : boolean;
  end;

  control_t : record
    strobe  : set_t;
    map     : map_t;
    command : array [member_t] of command_t;
    mfn     : array [member_t] of mfn_t;
    write   : write_t;
    data    : ids_t;
    mask    : set_t;
  end;

  settings_t : record
    enable : set_t;
    ids    : array [member_t] of ids_t;
    sizes  : boolean;                        -- frame sizes change
  end;

  engine_t : record
    group      : group_t;
    active     : set_t;
    map        : map_t;
    lock       : set_t;
    seen       : set_t;
    last_mfn   : array [member_t] of mfn_t;
    since      : array [member_t] of since_t;
    counted    : set_t;
    count      : array [member_t] of count_t;
    delay      : array [member_t] of delay_t;
    position   : sequence_t;                 -- next word of the common strobe
    step       : step_t;
    index      : step_index_t;
    held       : settings_t;
    target     : set_t;
    markers    : markers_t;
    switch_mfn : mfn_t;
    switch_sent : boolean;
    primed     : set_t;
    request    : boolean;                    -- after the synchronizer
    seen_low   : boolean;
    ack        : boolean;
    result     : result_t;
  end;

  -- What the block owes at its outputs
  inputs_t : array [member_t] of status_t;

  oracle_t : record
    valid        : boolean;                  -- a word has been read since release
    next         : sequence_t;
    group        : set_t;
    map          : map_t;
    switching    : boolean;
    switch_mfn   : mfn_t;
    switch_group : set_t;
    switch_map   : map_t;
    healthy      : set_t;                    -- link good since the commit
    stall        : stall_t;
  end;

var
  link     : array [member_t] of link_t;
  lane     : array [member_t] of lane_t;
  status   : inputs_t;
  control  : control_t;
  engine   : engine_t;
  oracle   : oracle_t;
  bank     : settings_t;                     -- held bank, cfg_clk side
  request  : boolean;
  pending  : boolean;
  ack_seen : boolean;
  last_result : result_t;
  faults   : 0..FAULTS;

-- ============================================================================
-- Arithmetic
-- ============================================================================

function offset_of(s : sequence_t) : 0..FRAME-1;
begin
  return s % FRAME;
end;

function mfn_of(s : sequence_t) : mfn_t;
begin
  return s / FRAME;
end;

function next_sequence(s : sequence_t) : sequence_t;
begin
  return (s + 1) % SEQUENCE;
end;

-- Signed distance from b to a, for sequences less than half a lap apart
function lead(a : sequence_t; b : sequence_t) : signed_t;
var d : signed_t;
begin
  d := (a + SEQUENCE - b) % SEQUENCE;
  if d > SEQUENCE / 2 then
    return d - SEQUENCE;
  end;
  return d;
end;

function bit_of(p : pattern_t; m : member_t) : boolean;
var v : pattern_t;
begin
  v := p;
  for i : member_t do
    if i < m then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function live(m : member_t) : boolean;
begin
  return link[m].state != LINK_DEAD;
end;

function latest(m : member_t) : boolean;
begin
  return forall k : member_t do
    live(k) -> lead(link[m].next, link[k].next) <= 0
  end;
end;

function admitted(m : member_t) : boolean;
begin
  return engine.target[m] & !engine.active[m];
end;

function remaining(m : member_t) : boolean;
begin
  return engine.target[m] & engine.active[m];
end;

function resize_step() : boolean;
begin
  return engine.step = ADMIT_SETTINGS | engine.step = ADMIT_LOCK
       | engine.step = SWITCH_SETTINGS | engine.step = AWAIT_SWITCH;
end;

-- ============================================================================
-- Clearing of idle fields
-- ============================================================================

procedure clear_status(var s : status_t);
begin
  s.word := false;
  s.marker := false;
  undefine s.mfn;
  s.lock := false;
  s.id_error := false;
  s.release_error := false;
end;

procedure clear_control(var c : control_t);
begin
  for m : member_t do
    c.strobe[m] := false;
    c.command[m] := COMMAND_NONE;
    undefine c.mfn[m];
    c.mask[m] := false;
  end;
  undefine c.map;
  c.write := WRITE_NONE;
  undefine c.data;
end;

procedure clear_record(m : member_t);
begin
  lane[m].record_valid := false;
  undefine lane[m].record_mfn;
  undefine lane[m].record_age;
end;

procedure stop_lane(m : member_t);
begin
  lane[m].running := false;
  undefine lane[m].read;
  undefine lane[m].unread;
end;

procedure disarm_lane(m : member_t);
begin
  lane[m].armed := false;
  undefine lane[m].armed_mfn;
end;

procedure clear_lock(m : member_t);
begin
  lane[m].lock := HUNT;
  lane[m].good := 0;
  lane[m].bad := 0;
end;

procedure forget_member(m : member_t);
begin
  engine.counted[m] := false;
  undefine engine.count[m];
  undefine engine.delay[m];
  engine.primed[m] := false;
end;

procedure forget_marker(m : member_t);
begin
  engine.seen[m] := false;
  undefine engine.last_mfn[m];
  undefine engine.since[m];
end;

procedure end_commit(result : result_t);
begin
  engine.step := NO_COMMIT;
  undefine engine.index;
  undefine engine.held;
  for m : member_t do engine.target[m] := false; end;
  undefine engine.markers;
  undefine engine.switch_mfn;
  engine.switch_sent := false;
  engine.ack := true;
  engine.result := result;
  oracle.switching := false;
  undefine oracle.switch_mfn;
  undefine oracle.switch_group;
  undefine oracle.switch_map;
  for m : member_t do oracle.healthy[m] := false; end;
end;

-- ============================================================================
-- Lane
-- ============================================================================

-- Settings write, then command, then strobe, as the partition takes them
procedure lane_control(m : member_t; c : control_t; var word : sequence_t);
begin
  if c.mask[m] then
    switch c.write
    case WRITE_ENABLE:
      if !lane[m].enable then
        lane[m].enable := true;
        clear_lock(m);
      end;
    case WRITE_DISABLE:
      lane[m].enable := false;
      clear_lock(m);
      clear_record(m);
      stop_lane(m);
      disarm_lane(m);
    case WRITE_SIZES:
      assert !lane[m].enable "frame sizes written to an enabled lane";
    case WRITE_IDS:
      lane[m].ids := c.data;
    case WRITE_NEXT_IDS:
      lane[m].next_ids := c.data;
    else
      error "write strobe without a write";
    end;
  end;

  lane[m].release_error := false;
  switch c.command[m]
  case COMMAND_NONE:
  case COMMAND_RELEASE:
    assert lane[m].enable "release to a disabled lane";
    if lane[m].record_valid & lane[m].record_mfn = c.mfn[m] then
      lane[m].running := true;
      lane[m].read := c.mfn[m] * FRAME;
      lane[m].unread := lane[m].record_age + 1;
    else
      lane[m].release_error := true;
      stop_lane(m);
    end;
  case COMMAND_STOP:
    stop_lane(m);
    disarm_lane(m);
  case COMMAND_SWITCH:
    assert lane[m].enable "switch to a disabled lane";
    assert !lane[m].armed "switch to a lane with a switch armed";
    lane[m].armed := true;
    lane[m].armed_mfn := c.mfn[m];
  end;

  undefine word;
  if c.strobe[m] then
    assert lane[m].running "strobe to a lane that is not released";
    assert lane[m].unread > 0 "strobe finds no word in the store";
    word := lane[m].read;
    lane[m].read := next_sequence(lane[m].read);
    lane[m].unread := lane[m].unread - 1;
  end;
end;

-- One word from the far end, captured and checked
procedure lane_word(m : member_t; var s : status_t);
var w    : sequence_t;
var good : boolean;
begin
  w := link[m].next;
  link[m].next := next_sequence(w);

  -- Far end changes its IDs at its own marker N
  if offset_of(w) = 0 & link[m].armed & link[m].armed_mfn = mfn_of(w) then
    link[m].ids := link[m].next_ids;
    link[m].armed := false;
    undefine link[m].armed_mfn;
    undefine link[m].next_ids;
  end;

  if lane[m].enable then
    s.word := true;

    -- Store
    if lane[m].running then
      assert lane[m].unread < STORE "a word is written over before it is read";
      lane[m].unread := lane[m].unread + 1;
    end;
    if lane[m].record_valid then
      if lane[m].record_age = STORE - 1 then
        clear_record(m);
      else
        lane[m].record_age := lane[m].record_age + 1;
      end;
    end;

    -- Marker check at the expected position
    if offset_of(w) = 0 then
      if lane[m].armed & lane[m].armed_mfn = mfn_of(w) then
        lane[m].ids := lane[m].next_ids;
        disarm_lane(m);
      end;
      good := link[m].state = LINK_GOOD & link[m].ids = lane[m].ids;
      switch lane[m].lock
      case HUNT:
        if good then
          lane[m].good := 1;
          lane[m].lock := (LOCK_MARKERS = 1) ? LOCKED : PRESYNC;
        end;
      case PRESYNC:
        if good then
          lane[m].good := lane[m].good + 1;
          if lane[m].good = LOCK_MARKERS then
            lane[m].lock := LOCKED;
          end;
        else
          clear_lock(m);
        end;
      case LOCKED:
        if good then
          lane[m].bad := 0;
        else
          if link[m].state = LINK_GOOD then
            s.id_error := true;
          end;
          lane[m].bad := lane[m].bad + 1;
          if lane[m].bad = LOSS_MARKERS then
            clear_lock(m);
          end;
        end;
      end;
      if good then
        s.marker := true;
        s.mfn := mfn_of(w);
        lane[m].record_valid := true;
        lane[m].record_mfn := mfn_of(w);
        lane[m].record_age := 0;
      end;

      -- A legal resize raises no ID alarm in the group or among the admitted
      if s.id_error & engine.group = RUNNING then
        assert !(engine.active[m] | (resize_step() & engine.target[m]))
               "ID alarm in a member of a legal resize";
      end;
    end;
  end;
end;

-- ============================================================================
-- Output
-- ============================================================================

-- Every strobe reads one word of the same position from each member of the
-- applied group, and the words follow each other.
procedure check_output(strobed : set_t; words : words_t; map : map_t);
var any  : boolean;
var word : sequence_t;
begin
  any := false;
  undefine word;
  for m : member_t do
    if strobed[m] then
      if any then
        assert words[m] = word "members read words of different positions";
      end;
      word := words[m];
      any := true;
    end;
  end;
  if any then
    if oracle.valid then
      assert word = oracle.next "a word is lost or read twice";
    else
      assert offset_of(word) = 0 "a released group starts off its marker";
    end;
    if oracle.switching & word = oracle.switch_mfn * FRAME then
      oracle.group := oracle.switch_group;
      oracle.map := oracle.switch_map;
      oracle.switching := false;
    end;
    for m : member_t do
      assert strobed[m] = oracle.group[m] "a strobe misses the applied group";
    end;
    assert map = oracle.map "the map changes off the switch word";
    oracle.valid := true;
    oracle.next := next_sequence(word);
  end;
end;

-- ============================================================================
-- Pointer engine
-- ============================================================================

function reference() : member_t;
var r : member_t;
begin
  undefine r;
  for m : member_t do
    if engine.active[m] & isundefined(r) then
      r := m;
    end;
  end;
  return r;
end;

-- N is one past the largest MFN of the group, or two past it when a member
-- that reported it is within the guard of its next marker.
function name_switch() : mfn_t;
var r       : member_t;
var largest : mfn_t;
var near    : boolean;
begin
  r := reference();
  largest := engine.last_mfn[r];
  for m : member_t do
    if engine.active[m] then
      if (engine.last_mfn[m] + MFNS - engine.last_mfn[r]) % MFNS = 1 then
        largest := engine.last_mfn[m];
      end;
    end;
  end;
  near := false;
  for m : member_t do
    if engine.active[m] & engine.last_mfn[m] = largest
       & FRAME - engine.since[m] <= GUARD then
      near := true;
    end;
  end;
  if near & !NO_GUARD then
    return (largest + 2) % MFNS;
  end;
  return (largest + 1) % MFNS;
end;

function marker_missed() : boolean;
begin
  return exists m : member_t do
    engine.active[m] & engine.since[m] = FRAME
  end;
end;

function group_size(s : set_t) : 0..MEMBERS;
var n : 0..MEMBERS;
begin
  n := 0;
  for m : member_t do
    if s[m] then n := n + 1; end;
  end;
  return n;
end;

procedure start_idle_settings();
begin
  engine.step := IDLE_SETTINGS;
  engine.index := 0;
  engine.group := IDLE;
  undefine engine.position;
  engine.switch_sent := false;
  undefine engine.switch_mfn;
  for m : member_t do
    forget_member(m);
    -- The far end is set up as the bank says while no group runs
    link[m].ids := engine.held.ids[m];
    link[m].armed := false;
    undefine link[m].armed_mfn;
    undefine link[m].next_ids;
  end;
  oracle.valid := false;
  undefine oracle.next;
  oracle.switching := false;
  undefine oracle.switch_mfn;
  undefine oracle.switch_group;
  undefine oracle.switch_map;
end;

procedure accept_commit();
var running : boolean;
begin
  engine.seen_low := false;
  engine.held := bank;
  engine.target := bank.enable;
  running := engine.group = RUNNING;
  if group_size(bank.enable) != 0 & group_size(bank.enable) < MIN_GROUP then
    end_commit(RESULT_INVALID);
  elsif running & bank.sizes then
    end_commit(RESULT_REFUSED);
  elsif !running | group_size(bank.enable) = 0 then
    start_idle_settings();
  else
    for m : member_t do
      oracle.healthy[m] := link[m].state = LINK_GOOD;
      if admitted(m) then
        -- The far end brings an admitted member up with its new IDs
        link[m].ids := bank.ids[m];
      end;
    end;
    engine.index := 0;
    engine.markers := 0;
    engine.switch_sent := false;
    for m : member_t do engine.primed[m] := false; end;
    engine.step := SWITCH_SETTINGS;
    for m : member_t do
      if admitted(m) then engine.step := ADMIT_SETTINGS; end;
    end;
  end;
end;

procedure engine_edge(input : inputs_t);
var c       : control_t;
var drop    : boolean;
var release : boolean;
var common  : mfn_t;
var any     : boolean;
var ready   : boolean;
var locked  : boolean;
var faulty  : boolean;
var r       : member_t;
var strobe  : boolean;
var group   : set_t;
var n       : mfn_t;
var i       : member_t;
var healthy : boolean;
begin
  clear_control(c);

  -- Status from the lanes
  for m : member_t do
    if input[m].marker then
      engine.seen[m] := true;
      engine.last_mfn[m] := input[m].mfn;
      engine.since[m] := 1;
    elsif input[m].word & engine.seen[m] then
      if engine.since[m] < FRAME then
        engine.since[m] := engine.since[m] + 1;
      end;
    end;
    engine.lock[m] := input[m].lock;
    if engine.counted[m] & input[m].word then
      engine.count[m] := engine.count[m] + 1;
    end;
    if engine.counted[m] then
      if engine.delay[m] > 0 then
        engine.delay[m] := engine.delay[m] - 1;
      end;
    end;
  end;

  -- Ack falls with the request
  if engine.ack & !engine.request then
    engine.ack := false;
    engine.result := RESULT_NONE;
  end;

  -- Drop on a lost lock or a count past the limit
  drop := false;
  if engine.group = RUNNING then
    for m : member_t do
      if engine.active[m] & !engine.lock[m] then drop := true; end;
      if engine.switch_sent & admitted(m) & !engine.lock[m] then drop := true; end;
      if engine.counted[m] then
        if engine.count[m] > DROP_LIMIT then drop := true; end;
      end;
      -- A failed release or prime leaves the member without its words
      if input[m].release_error then drop := true; end;
    end;
  end;
  if drop then
    faulty := false;
    for m : member_t do
      if link[m].state != LINK_GOOD
         & (engine.active[m] | (engine.switch_sent & admitted(m))) then
        faulty := true;
      end;
    end;
    assert faulty "a healthy group is dropped";
    for m : member_t do
      c.command[m] := COMMAND_STOP;
      forget_member(m);
    end;
    engine.group := IDLE;
    undefine engine.position;
    oracle.valid := false;
    undefine oracle.next;
    if resize_step() then
      start_idle_settings();
    end;
    control := c;
    return;
  end;

  -- Commit acceptance
  if engine.step = NO_COMMIT & engine.request & engine.seen_low & !engine.ack then
    accept_commit();
  end;

  -- Commit steps
  switch engine.step
  case NO_COMMIT:

  case IDLE_SETTINGS:
    if engine.index = 0 then
      for m : member_t do
        c.command[m] := COMMAND_STOP;
        c.mask[m] := engine.held.sizes | !engine.held.enable[m];
      end;
      c.write := WRITE_DISABLE;
    elsif engine.index = 1 then
      if engine.held.sizes then
        for m : member_t do c.mask[m] := true; end;
        c.write := WRITE_SIZES;
      end;
    elsif engine.index < MEMBERS + 2 then
      i := engine.index - 2;
      c.mask[i] := true;
      c.write := WRITE_IDS;
      c.data := engine.held.ids[i];
    else
      c.mask := engine.held.enable;
      c.write := WRITE_ENABLE;
    end;
    if engine.index = MEMBERS + 2 then
      engine.active := engine.held.enable;
      engine.map := 1 - engine.map;
      for m : member_t do forget_marker(m); end;
      end_commit(RESULT_APPLIED);
    else
      engine.index := engine.index + 1;
    end;

  case ADMIT_SETTINGS:
    if engine.index < MEMBERS then
      i := engine.index;
      if admitted(i) then
        c.mask[i] := true;
        c.write := WRITE_IDS;
        c.data := engine.held.ids[i];
      end;
      engine.index := engine.index + 1;
    else
      for m : member_t do c.mask[m] := admitted(m); end;
      c.write := WRITE_ENABLE;
      engine.step := ADMIT_LOCK;
      undefine engine.index;
      if !TIMEOUT_AT_COMMIT then
        engine.markers := 0;
      end;
    end;
    if TIMEOUT_AT_COMMIT then
      r := reference();
      if input[r].marker then engine.markers := engine.markers + 1; end;
    end;

  case ADMIT_LOCK:
    locked := true;
    for m : member_t do
      if admitted(m) & !engine.lock[m] then locked := false; end;
    end;
    r := reference();
    if input[r].marker then
      engine.markers := engine.markers + 1;
    end;
    if locked | NAME_AT_ONCE then
      engine.step := SWITCH_SETTINGS;
      engine.index := 0;
      undefine engine.markers;
    elsif engine.markers = (FEWER_ADMIT_MARKERS ? LOCK_MARKERS + 1 : ADMIT_MARKERS) then
      faulty := false;
      for m : member_t do
        if admitted(m) & !oracle.healthy[m] then faulty := true; end;
      end;
      assert faulty "a healthy admitted member times out";
      engine.step := TIMEOUT_SETTINGS;
    end;

  case SWITCH_SETTINGS:
    if engine.index < MEMBERS then
      i := engine.index;
      if engine.target[i] then
        c.mask[i] := true;
        c.write := WRITE_NEXT_IDS;
        c.data := engine.held.ids[i];
      end;
      engine.index := engine.index + 1;
    elsif marker_missed() & !NAME_ON_MISSED_MARKER then
      -- Wait for the missed marker to come good or for the drop
    else
      n := name_switch();
      -- A dead member's last MFN is stale, and the drop that follows stops
      -- every lane, so the rule is checked in live groups only.
      healthy := forall k : member_t do engine.active[k] -> live(k) end;
      for m : member_t do
        if remaining(m) then
          assert !healthy | lead(link[m].next, n * FRAME) <= 0
                 "N is named after a member has captured its marker N";
          link[m].armed := true;
          link[m].armed_mfn := n;
          link[m].next_ids := engine.held.ids[m];
        end;
        if remaining(m) | (SWITCH_ADMITTED & admitted(m)) then
          c.command[m] := COMMAND_SWITCH;
          c.mfn[m] := n;
        end;
      end;
      engine.switch_mfn := n;
      engine.switch_sent := true;
      undefine engine.index;
      engine.step := AWAIT_SWITCH;
      oracle.switching := true;
      oracle.switch_mfn := n;
      oracle.switch_group := engine.target;
      oracle.switch_map := 1 - engine.map;
    end;

  case AWAIT_SWITCH:
    -- Prime each admitted member whose marker N has arrived
    for m : member_t do
      if admitted(m) & !engine.primed[m] & engine.seen[m]
         & engine.last_mfn[m] = engine.switch_mfn then
        c.command[m] := COMMAND_RELEASE;
        c.mfn[m] := engine.switch_mfn;
        engine.primed[m] := true;
        engine.counted[m] := true;
        engine.count[m] := engine.since[m];
        engine.delay[m] := PRIME_DELAY;
      end;
    end;

  case RETIRE_SETTINGS:
    for m : member_t do c.mask[m] := !engine.target[m] & !engine.held.enable[m]; end;
    c.write := WRITE_DISABLE;
    end_commit(RESULT_APPLIED);

  case TIMEOUT_SETTINGS:
    for m : member_t do c.mask[m] := admitted(m); end;
    c.write := WRITE_DISABLE;
    end_commit(RESULT_ADMIT_TIMEOUT);
  end;

  -- Release of an idle group at a common marker
  if engine.group = IDLE & engine.step != IDLE_SETTINGS then
    release := true;
    any := false;
    undefine common;
    for m : member_t do
      if engine.active[m] then
        release := release & engine.lock[m] & engine.seen[m];
        if release then
          if !any then common := engine.last_mfn[m]; end;
          release := release & engine.last_mfn[m] = common
                     & engine.since[m] <= RELEASE_LIMIT;
        end;
        any := true;
      end;
    end;
    if release & any then
      for m : member_t do
        if engine.active[m] then
          c.command[m] := COMMAND_RELEASE;
          c.mfn[m] := common;
          engine.counted[m] := true;
          engine.count[m] := engine.since[m];
          engine.delay[m] := PRIME_DELAY;
        end;
      end;
      engine.group := RUNNING;
      engine.position := common * FRAME;
      oracle.valid := false;
      undefine oracle.next;
      oracle.group := engine.active;
      oracle.map := engine.map;
    end;
  end;

  -- Common strobe, from the counts only
  strobe := false;
  if engine.group = RUNNING then
    if engine.step = AWAIT_SWITCH & engine.position = engine.switch_mfn * FRAME then
      group := engine.target;
    else
      group := engine.active;
    end;
    ready := true;
    for m : member_t do
      if group[m] then
        if engine.counted[m] then
          ready := ready & engine.delay[m] = 0 & engine.count[m] > 0;
        else
          ready := false;
        end;
      end;
    end;
    strobe := ready;
  end;
  if strobe then
    if engine.step = AWAIT_SWITCH & engine.position = engine.switch_mfn * FRAME then
      -- Switch strobe: the new group, map and readiness test from here on
      for m : member_t do
        if engine.active[m] & !engine.target[m] then
          c.command[m] := COMMAND_STOP;
          forget_member(m);
        end;
      end;
      engine.active := engine.target;
      engine.map := 1 - engine.map;
      engine.step := RETIRE_SETTINGS;
      engine.switch_sent := false;
    end;
    for m : member_t do
      if group[m] then
        c.strobe[m] := true;
        engine.count[m] := engine.count[m] - 1;
      end;
    end;
    c.map := engine.map;
    engine.position := next_sequence(engine.position);
  end;

  -- A healthy running group never stalls for long
  if engine.group = RUNNING & !strobe then
    faulty := false;
    for m : member_t do
      if link[m].state != LINK_GOOD & (engine.active[m] | admitted(m)) then
        faulty := true;
      end;
    end;
    if !faulty then
      assert oracle.stall < STALL_LIMIT "a healthy group stalls";
      oracle.stall := oracle.stall + 1;
    end;
  else
    oracle.stall := 0;
  end;

  control := c;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset lead : 0..SKEW; dark : boolean do
startstate "reset"
begin
  for m : member_t do
    link[m].state := LINK_GOOD;
    link[m].ids := 0;
    link[m].armed := false;
    undefine link[m].armed_mfn;
    undefine link[m].next_ids;

    lane[m].enable := false;
    lane[m].ids := 0;
    lane[m].next_ids := 0;
    clear_lock(m);
    disarm_lane(m);
    clear_record(m);
    stop_lane(m);
    lane[m].release_error := false;

    clear_status(status[m]);

    engine.active[m] := false;
    engine.lock[m] := false;
    forget_marker(m);
    forget_member(m);
    engine.target[m] := false;
    oracle.healthy[m] := false;
    undefine oracle.group[m];
  end;
  for m : member_t do
    link[m].next := (m = 0) ? 0 : lead;
  end;
  if dark then
    link[MEMBERS-1].state := LINK_UNLOCKED;
  end;
  clear_control(control);

  engine.group := IDLE;
  engine.map := 0;
  undefine engine.position;
  engine.step := NO_COMMIT;
  undefine engine.index;
  undefine engine.held;
  undefine engine.markers;
  undefine engine.switch_mfn;
  engine.switch_sent := false;
  engine.request := false;
  engine.seen_low := true;
  engine.ack := false;
  engine.result := RESULT_NONE;

  oracle.valid := false;
  undefine oracle.next;
  undefine oracle.map;
  oracle.switching := false;
  undefine oracle.switch_mfn;
  undefine oracle.switch_group;
  undefine oracle.switch_map;
  oracle.stall := 0;

  undefine bank;
  request := false;
  pending := false;
  ack_seen := false;
  last_result := RESULT_NONE;
  faults := FAULTS;
end;
end;

-- ============================================================================
-- One step of time
-- ============================================================================

ruleset pattern : pattern_t do
rule "step"
  -- The latest live member always sends, and no member leads by more than
  -- the skew.
  forall m : member_t do
    (bit_of(pattern, m) -> live(m)) & ((live(m) & latest(m)) -> bit_of(pattern, m))
  end
  & forall m : member_t do forall k : member_t do
      (live(m) & live(k))
      -> lead((link[m].next + (bit_of(pattern, m) ? 1 : 0)) % SEQUENCE,
              (link[k].next + (bit_of(pattern, k) ? 1 : 0)) % SEQUENCE) <= SKEW
    end end
==>
var words   : words_t;
var strobed : set_t;
var fresh   : inputs_t;
var taken   : control_t;
begin
  taken := control;
  for m : member_t do
    lane_control(m, taken, words[m]);
    strobed[m] := taken.strobe[m];
  end;
  check_output(strobed, words, taken.map);

  for m : member_t do
    clear_status(fresh[m]);
    if bit_of(pattern, m) then
      lane_word(m, fresh[m]);
    end;
    fresh[m].lock := lane[m].enable & lane[m].lock = LOCKED;
    fresh[m].release_error := lane[m].release_error;
    lane[m].release_error := false;
  end;

  -- The handshake crosses in one step each way
  engine.request := request;
  if !request then
    engine.seen_low := true;
  end;
  engine_edge(status);
  status := fresh;
  if ack_seen != engine.ack then
    ack_seen := engine.ack;
    if ack_seen then
      assert pending "an answer without a commit";
      last_result := engine.result;
      pending := false;
      request := false;
      undefine bank;
    end;
  end;
end;
end;

-- ============================================================================
-- Commit handshake
-- ============================================================================

-- A renumbering commit gives every member the other instance ID.
ruleset enable : pattern_t; renumber : boolean; sizes : boolean do
rule "commit"
  !pending & !request & !ack_seen
==>
begin
  for m : member_t do
    bank.enable[m] := bit_of(enable, m);
    bank.ids[m] := renumber ? 1 - link[m].ids : link[m].ids;
  end;
  bank.sizes := sizes;
  request := true;
  pending := true;
end;
end;

-- ============================================================================
-- Link faults
-- ============================================================================

ruleset m : member_t do
rule "link loses its markers"
  faults > 0 & link[m].state = LINK_GOOD
==>
begin
  link[m].state := LINK_UNLOCKED;
  oracle.healthy[m] := false;
  faults := faults - 1;
end;

rule "link goes dark"
  faults > 0 & link[m].state = LINK_GOOD
==>
begin
  link[m].state := LINK_DEAD;
  oracle.healthy[m] := false;
  faults := faults - 1;
end;

rule "link locks late"
  faults > 0 & link[m].state = LINK_UNLOCKED
==>
begin
  link[m].state := LINK_GOOD;
  faults := faults - 1;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a member is read only while released and in the group"
  forall m : member_t do
    control.strobe[m] -> (lane[m].enable & engine.active[m])
  end;

invariant "no lane holds a switch once the commit has ended"
  forall m : member_t do
    engine.step = NO_COMMIT -> !lane[m].armed
  end;

liveness "every commit is answered"
  !pending;
