-- ============================================================================
-- group_messages.m        Message model of commit, lock, release and switch
-- ============================================================================

-- Time advances in ticks of a quarter multiframe. A tick is longer than the
-- status and command transports together, so a message sent in one tick is
-- handled in the next.

const
  MEMBERS         : 3;
  TICKS           : 4;       -- ticks per multiframe
  MFN_COUNT       : 4;
  GUARD           : 1;       -- ticks before a marker in which N skips it
  LOCK_GOOD       : 3;       -- good markers in a row, the hunt marker included
  LOSS_BAD        : 3;
  ADMIT_MARKERS   : 5;
  QUEUE           : 8;

  -- Protocol variants that the model has shown to fail
  SWITCH_ADMITTED : false;   -- send the switch to admitted members too
  LATE_SETTINGS   : false;   -- write the next IDs after N is named
  STOP_KEEPS_SWITCH : false; -- a stop leaves an armed switch in place
  STALE_STATUS    : false;   -- trust status in flight after a settings write

type
  member_t   : 0..MEMBERS-1;
  mfn_t      : 0..MFN_COUNT-1;
  tick_t     : 0..TICKS*MFN_COUNT-1;
  since_t    : 0..TICKS;
  offset_t   : 0..1;
  id_t       : 0..3;
  set_t      : array [member_t] of boolean;
  ids_t      : array [member_t] of id_t;

  configuration_t : enum { BRING_UP, ADMIT, RETIRE_RENUMBER, EMPTY, INVALID, NEW_FRAME };
  result_t   : enum { NO_RESULT, APPLIED, INVALIDATED, CANCELLED, ADMIT_TIMEOUT, REFUSED };
  group_t    : enum { IDLE, RUNNING };
  step_t     : enum { NO_COMMIT, ADMIT_LOCK, NAME, AWAIT_BOUNDARY, PRIMING };
  lock_t     : enum { HUNT, PRESYNC, LOCKED };
  read_t     : enum { STOPPED, RUNNING_READ };

  command_t  : enum { SET_ENABLE, SET_DISABLE, SET_FRAME, SET_IDS, SET_NEXT_IDS,
                      RELEASE, STOP, SWITCH_AT, READ };
  report_t   : enum { MARKER, ID_ERROR, RELEASE_ERROR };

  command_message_t : record
    kind  : command_t;
    mfn   : mfn_t;
    ident : id_t;
    frame : boolean;
  end;

  report_message_t : record
    kind : report_t;
    mfn  : mfn_t;
  end;

  command_queue_t : record
    length  : 0..QUEUE;
    message : array [1..QUEUE] of command_message_t;
  end;

  report_queue_t : record
    length  : 0..QUEUE;
    message : array [1..QUEUE] of report_message_t;
  end;

  settings_t : record
    active   : set_t;
    ident    : ids_t;
    frame    : boolean;
    valid    : boolean;
  end;

  link_t : record
    offset  : offset_t;
    dark    : boolean;
    ident   : id_t;                          -- instance ID the far end sends
    next    : id_t;                          -- from the switch marker on
    switching : boolean;
    switch_mfn : mfn_t;
  end;

  lane_t : record
    enabled   : boolean;
    frame     : boolean;
    ident     : id_t;
    next      : id_t;
    armed     : boolean;
    armed_mfn : mfn_t;
    lock      : lock_t;
    good      : 0..LOCK_GOOD;
    bad       : 0..LOSS_BAD;
    marker    : boolean;                     -- a good marker is in the store
    marker_mfn : mfn_t;
    read      : read_t;
    read_mfn  : mfn_t;                       -- next marker the read side reads
    stored    : 0..4;                        -- markers arrived and not read
  end;

  view_t : record
    lock     : boolean;
    seen     : boolean;
    last_mfn : mfn_t;
    since    : since_t;                      -- ticks since the reported marker
    reported : boolean;                      -- a marker was reported this tick
    settle   : boolean;                      -- status in flight is stale
    counted  : boolean;
    ahead    : 0..3;                         -- markers arrived and not read
  end;

  engine_t : record
    group     : group_t;
    applied   : settings_t;
    target    : settings_t;
    step      : step_t;
    markers   : 0..ADMIT_MARKERS;
    late_written : boolean;
    switch_mfn : mfn_t;
    read_mfn  : mfn_t;
    view      : array [member_t] of view_t;
  end;

  config_side_t : record
    pending  : boolean;
    result   : result_t;
  end;

var
  tick      : tick_t;
  link      : array [member_t] of link_t;
  lane      : array [member_t] of lane_t;
  engine    : engine_t;
  config    : config_side_t;
  command   : array [member_t] of command_queue_t;
  report    : array [member_t] of report_queue_t;
  request   : boolean;                       -- commit crossing to the core
  requested : configuration_t;
  answer    : boolean;                       -- result crossing back
  answered  : result_t;
  resets    : 0..1;
  lock_level : set_t;                        -- sts_lock after its transport

-- ============================================================================
-- Queues
-- ============================================================================

procedure send(m : member_t; kind : command_t; mfn : mfn_t; ident : id_t; frame : boolean);
var c : command_message_t;
begin
  assert command[m].length < QUEUE "command queue overflow";
  undefine c;
  c.kind := kind;
  if kind = RELEASE | kind = SWITCH_AT | kind = READ then
    c.mfn := mfn;
  end;
  if kind = SET_IDS | kind = SET_NEXT_IDS then
    c.ident := ident;
  end;
  if kind = SET_FRAME then
    c.frame := frame;
  end;
  command[m].length := command[m].length + 1;
  command[m].message[command[m].length] := c;
end;

procedure post(m : member_t; kind : report_t; mfn : mfn_t);
var r : report_message_t;
begin
  assert report[m].length < QUEUE "report queue overflow";
  undefine r;
  r.kind := kind;
  if kind = MARKER | kind = RELEASE_ERROR then
    r.mfn := mfn;
  end;
  report[m].length := report[m].length + 1;
  report[m].message[report[m].length] := r;
end;

procedure clear_commands(m : member_t);
begin
  command[m].length := 0;
  undefine command[m].message;
end;

procedure clear_reports(m : member_t);
begin
  report[m].length := 0;
  undefine report[m].message;
end;

-- ============================================================================
-- Settings
-- ============================================================================

function settings_of(c : configuration_t) : settings_t;
var s : settings_t;
begin
  for m : member_t do
    s.active[m] := false;
    s.ident[m] := m;
  end;
  s.frame := false;
  s.valid := true;
  switch c
  case BRING_UP:
    s.active[0] := true;
    s.active[1] := true;
  case ADMIT:
    s.active[0] := true;
    s.active[1] := true;
    s.active[2] := true;
  case RETIRE_RENUMBER:
    -- Member 1 leaves and member 2 takes its instance ID.
    s.active[0] := true;
    s.active[2] := true;
    s.ident[2] := 1;
  case EMPTY:
  case INVALID:
    s.active[0] := true;
    s.valid := false;
  case NEW_FRAME:
    s.active[0] := true;
    s.active[1] := true;
    s.frame := true;
  end;
  return s;
end;

function anchor() : member_t;
var a : member_t;
begin
  a := MEMBERS - 1;
  for m := MEMBERS - 1 to 0 by -1 do
    if engine.applied.active[m] then
      a := m;
    end;
  end;
  return a;
end;

function position(m : member_t) : 0..TICKS-1;
begin
  return (tick + link[m].offset) % TICKS;
end;

function mfn_now(m : member_t) : mfn_t;
begin
  return ((tick + link[m].offset) / TICKS) % MFN_COUNT;
end;

function remaining(m : member_t) : boolean;
begin
  return engine.applied.active[m] & engine.target.active[m];
end;

function admitted(m : member_t) : boolean;
begin
  return !engine.applied.active[m] & engine.target.active[m];
end;

function retired(m : member_t) : boolean;
begin
  return engine.applied.active[m] & !engine.target.active[m];
end;

-- ============================================================================
-- Partition
-- ============================================================================

procedure lose_lock(m : member_t);
begin
  lane[m].lock := HUNT;
  lane[m].good := 0;
  lane[m].bad := 0;
end;

procedure stop_lane(m : member_t);
begin
  lane[m].read := STOPPED;
  undefine lane[m].read_mfn;
  lane[m].stored := 0;
end;

procedure lane_command(m : member_t; c : command_message_t);
begin
  switch c.kind
  case SET_ENABLE:
    lane[m].enabled := true;
  case SET_DISABLE:
    lane[m].enabled := false;
    lose_lock(m);
    stop_lane(m);
    lane[m].marker := false;
    undefine lane[m].marker_mfn;
    lane[m].armed := false;
    undefine lane[m].armed_mfn;
  case SET_FRAME:
    assert !lane[m].enabled "frame sizes written to an enabled lane";
    lane[m].frame := c.frame;
  case SET_IDS:
    assert lane[m].read = STOPPED "expected IDs written under a running read side";
    lane[m].ident := c.ident;
  case SET_NEXT_IDS:
    assert !lane[m].armed "next IDs written while a switch is armed";
    lane[m].next := c.ident;
  case RELEASE:
    assert lane[m].enabled "release of a disabled lane";
    if lane[m].marker & lane[m].marker_mfn = c.mfn then
      lane[m].read := RUNNING_READ;
      lane[m].read_mfn := c.mfn;
      lane[m].stored := 1;
    else
      stop_lane(m);
      post(m, RELEASE_ERROR, c.mfn);
    end;
  case STOP:
    -- A stop also disarms a switch, so that none is left from a dropped commit.
    stop_lane(m);
    if !STOP_KEEPS_SWITCH then
      lane[m].armed := false;
      undefine lane[m].armed_mfn;
    end;
  case SWITCH_AT:
    assert lane[m].enabled "switch to a disabled lane";
    lane[m].armed := true;
    lane[m].armed_mfn := c.mfn;
  case READ:
    -- The strobe is common, so every running lane takes it.
    if lane[m].read = RUNNING_READ then
      assert lane[m].read_mfn = c.mfn "a lane reads a multiframe out of order";
      assert lane[m].stored > 0 "a strobe finds no word in the lane";
      lane[m].stored := lane[m].stored - 1;
      lane[m].read_mfn := (c.mfn + 1) % MFN_COUNT;
    end;
  end;
end;

-- Marker check at the expected position of multiframe k
procedure lane_marker(m : member_t; k : mfn_t);
var good : boolean;
begin
  if !lane[m].enabled then
    return;
  end;
  if lane[m].armed & lane[m].armed_mfn = k then
    lane[m].ident := lane[m].next;
    lane[m].armed := false;
    undefine lane[m].armed_mfn;
  end;
  good := !link[m].dark & link[m].ident = lane[m].ident;
  switch lane[m].lock
  case HUNT:
    if good then
      lane[m].lock := PRESYNC;
      lane[m].good := 1;
    end;
  case PRESYNC:
    if good then
      lane[m].good := lane[m].good + 1;
      if lane[m].good = LOCK_GOOD then
        lane[m].lock := LOCKED;
        lane[m].good := 0;
      end;
    else
      lose_lock(m);
    end;
  case LOCKED:
    if good then
      lane[m].bad := 0;
    else
      if !link[m].dark then
        post(m, ID_ERROR, k);
      end;
      lane[m].bad := lane[m].bad + 1;
      if lane[m].bad = LOSS_BAD then
        lose_lock(m);
      end;
    end;
  end;
  if good then
    lane[m].marker := true;
    lane[m].marker_mfn := k;
    post(m, MARKER, k);
    if lane[m].read = RUNNING_READ then
      assert lane[m].stored < 4 "lane store overflows";
      lane[m].stored := lane[m].stored + 1;
    end;
  end;
end;

-- ============================================================================
-- Engine
-- ============================================================================

procedure forget(m : member_t);
begin
  engine.view[m].counted := false;
  engine.view[m].ahead := 0;
end;

procedure finish(r : result_t);
begin
  assert !answer "a second result before the first was taken";
  answer := true;
  answered := r;
  engine.step := NO_COMMIT;
  undefine engine.target;
  engine.markers := 0;
  engine.late_written := false;
  undefine engine.switch_mfn;
end;

-- Status that left a lane before its new settings arrived is not trusted.
procedure distrust(m : member_t);
begin
  if !STALE_STATUS then
    engine.view[m].lock := false;
    engine.view[m].seen := false;
    undefine engine.view[m].last_mfn;
    engine.view[m].since := TICKS;
    engine.view[m].settle := true;
  end;
end;

-- An idle group takes the settings at once.
procedure apply_idle(s : settings_t);
begin
  for m : member_t do
    send(m, STOP, 0, 0, false);
    if s.frame != engine.applied.frame then
      send(m, SET_DISABLE, 0, 0, false);
      send(m, SET_FRAME, 0, 0, s.frame);
    end;
    send(m, SET_IDS, 0, s.ident[m], false);
    send(m, SET_NEXT_IDS, 0, s.ident[m], false);
    if s.active[m] then
      send(m, SET_ENABLE, 0, 0, false);
    else
      send(m, SET_DISABLE, 0, 0, false);
    end;
    forget(m);
    -- The far end of an idle group is reconfigured with it.
    link[m].ident := s.ident[m];
    link[m].switching := false;
    undefine link[m].next;
    undefine link[m].switch_mfn;
  end;
  for m : member_t do
    distrust(m);
  end;
  engine.applied := s;
  engine.group := IDLE;
  undefine engine.read_mfn;
end;

procedure drop();
begin
  for m : member_t do
    send(m, STOP, 0, 0, false);
    forget(m);
  end;
  engine.group := IDLE;
  undefine engine.read_mfn;
  if engine.step != NO_COMMIT then
    apply_idle(engine.target);
    finish(APPLIED);
  end;
end;

procedure engine_report(m : member_t; r : report_message_t);
begin
  switch r.kind
  case MARKER:
    engine.view[m].seen := true;
    engine.view[m].last_mfn := r.mfn;
    -- The view lags the link by the status transport.
    engine.view[m].since := 0;
    engine.view[m].reported := true;
    if engine.view[m].counted then
      engine.view[m].ahead := engine.view[m].ahead + 1;
    end;
    if engine.step = ADMIT_LOCK & m = anchor() then
      engine.markers := engine.markers + 1;
    end;
  case ID_ERROR:
    assert !(engine.applied.active[m] | engine.step != NO_COMMIT & engine.target.active[m])
           "an ID alarm on a member of the group";
  case RELEASE_ERROR:
    error "a release names a marker that is not the last in the store";
  end;
end;

function near(m : member_t) : boolean;
begin
  return TICKS - 1 - engine.view[m].since <= GUARD;
end;

function name_switch() : mfn_t;
var largest : mfn_t;
var skip    : boolean;
begin
  largest := engine.view[anchor()].last_mfn;
  for m : member_t do
    if engine.applied.active[m] & engine.view[m].last_mfn = (largest + 1) % MFN_COUNT then
      largest := engine.view[m].last_mfn;
    end;
  end;
  skip := false;
  for m : member_t do
    if engine.applied.active[m] & engine.view[m].last_mfn = largest
       & near(m) then
      skip := true;
    end;
  end;
  return (largest + (skip ? 2 : 1)) % MFN_COUNT;
end;

procedure write_next_ids();
begin
  for m : member_t do
    if engine.target.active[m] then
      send(m, SET_NEXT_IDS, 0, engine.target.ident[m], false);
    end;
  end;
end;

procedure engine_tick();
var s          : settings_t;
var release    : boolean;
var common     : mfn_t;
var any        : boolean;
var all_ready  : boolean;
var k          : mfn_t;
var primed     : boolean;
var entering   : boolean;
begin
  entering := false;

  -- Lock level and reports of the last tick
  for m : member_t do
    if !engine.view[m].settle then
      engine.view[m].lock := lock_level[m];
      for i := 1 to QUEUE do
        if i <= report[m].length then
          engine_report(m, report[m].message[i]);
        end;
      end;
    end;
    engine.view[m].settle := false;
    clear_reports(m);
    if engine.view[m].since < TICKS & !engine.view[m].reported then
      engine.view[m].since := engine.view[m].since + 1;
    end;
    engine.view[m].reported := false;
  end;

  -- A lost lock drops a running group.
  for m : member_t do
    if engine.group = RUNNING & engine.applied.active[m] & !engine.view[m].lock then
      assert link[m].dark "a live active member loses lock";
      drop();
    end;
  end;

  -- A store that holds three unread multiframes overflows.
  for m : member_t do
    if engine.group = RUNNING & engine.view[m].counted & engine.view[m].ahead = 3 then
      assert exists n : member_t do
               link[n].dark & (engine.view[n].counted
                               | engine.step != NO_COMMIT & engine.target.active[n])
             endexists
             "a group of live members overflows";
      drop();
    end;
  end;

  -- A commit request
  if request & engine.step = NO_COMMIT & !answer then
    request := false;
    s := settings_of(requested);
    if !s.valid then
      answer := true;
      answered := INVALIDATED;
    elsif engine.group = IDLE then
      apply_idle(s);
      answer := true;
      answered := APPLIED;
    elsif s.frame != engine.applied.frame then
      answer := true;
      answered := REFUSED;
    else
      any := false;
      for m : member_t do any := any | s.active[m]; end;
      if !any then
        apply_idle(s);
        answer := true;
        answered := APPLIED;
      else
        engine.target := s;
        engine.markers := 0;
        engine.step := ADMIT_LOCK;
        for m : member_t do
          if admitted(m) then
            send(m, SET_IDS, 0, s.ident[m], false);
            send(m, SET_NEXT_IDS, 0, s.ident[m], false);
            send(m, SET_ENABLE, 0, 0, false);
            distrust(m);
            -- The far end of an admitted member already sends its new IDs.
            link[m].ident := s.ident[m];
          end;
        end;
      end;
    end;
  end;

  -- Release of an idle group
  if engine.group = IDLE then
    release := true;
    any := false;
    common := 0;
    for m : member_t do
      if engine.applied.active[m] then
        if !any & engine.view[m].seen then common := engine.view[m].last_mfn; end;
        any := true;
        release := release & engine.view[m].lock & engine.view[m].seen
                   & engine.view[m].last_mfn = common
                   & !near(m);
      end;
    end;
    if release & any then
      for m : member_t do
        if engine.applied.active[m] then
          send(m, RELEASE, common, 0, false);
          engine.view[m].counted := true;
          engine.view[m].ahead := 1;
        end;
      end;
      engine.group := RUNNING;
      engine.read_mfn := common;
    end;
    return;
  end;

  -- Commit steps
  switch engine.step
  case ADMIT_LOCK:
    all_ready := true;
    for m : member_t do
      if admitted(m) then
        all_ready := all_ready & engine.view[m].lock;
      end;
    end;
    if all_ready then
      if !LATE_SETTINGS then
        write_next_ids();
      end;
      engine.step := NAME;
    elsif engine.markers = ADMIT_MARKERS then
      assert exists n : member_t do admitted(n) & link[n].dark endexists
             "a live member times out of its admission";
      for m : member_t do
        if admitted(m) then
          send(m, SET_DISABLE, 0, 0, false);
          link[m].ident := m;
        end;
      end;
      finish(ADMIT_TIMEOUT);
    end;
  case NAME:
    k := name_switch();
    for m : member_t do
      if remaining(m) & !link[m].dark then
        assert !(lane[m].marker & lane[m].marker_mfn = k)
               "N is named after a remaining member checked its marker";
      end;
    end;
    engine.switch_mfn := k;
    for m : member_t do
      if remaining(m) | SWITCH_ADMITTED & admitted(m) then
        send(m, SWITCH_AT, k, 0, false);
      end;
      -- The far end of a remaining member switches at the same marker.
      if remaining(m) then
        link[m].switching := true;
        link[m].next := engine.target.ident[m];
        link[m].switch_mfn := k;
      end;
    end;
    engine.step := AWAIT_BOUNDARY;
  case AWAIT_BOUNDARY:
    -- With late settings the next IDs follow the switch over the bus.
    if LATE_SETTINGS & !engine.late_written then
      write_next_ids();
      engine.late_written := true;
    end;
    if engine.read_mfn = engine.switch_mfn then
      -- Retired lanes stop before the switch strobe, admitted lanes are
      -- primed once their marker N has been reported.
      for m : member_t do
        if retired(m) & engine.view[m].counted then
          send(m, STOP, 0, 0, false);
          forget(m);
        end;
      end;
      engine.step := PRIMING;
      entering := true;
    end;
  case PRIMING:
  end;

  if engine.step = PRIMING then
    -- The switch strobe comes at least a tick after the stop of retired
    -- lanes, because a lane takes a strobe that comes with its stop.
    primed := !entering;
    for m : member_t do
      if admitted(m) & !engine.view[m].counted then
        if engine.view[m].seen & engine.view[m].last_mfn = engine.switch_mfn then
          send(m, RELEASE, engine.switch_mfn, 0, false);
          engine.view[m].counted := true;
          engine.view[m].ahead := 1;
        end;
        primed := false;
      end;
    end;
    all_ready := primed;
    for m : member_t do
      if engine.target.active[m] then
        all_ready := all_ready & engine.view[m].ahead > 0;
      end;
    end;
    if all_ready then
      -- Switch strobe
      for m : member_t do
        send(m, READ, engine.read_mfn, 0, false);
        if engine.target.active[m] then
          engine.view[m].ahead := engine.view[m].ahead - 1;
        end;
        if retired(m) then
          send(m, SET_DISABLE, 0, 0, false);
        end;
      end;
      engine.read_mfn := (engine.read_mfn + 1) % MFN_COUNT;
      engine.applied := engine.target;
      finish(APPLIED);
      return;
    end;
  end;

  -- Common strobe of the applied group, up to the boundary
  if engine.step != PRIMING then
    all_ready := true;
    for m : member_t do
      if engine.applied.active[m] then
        all_ready := all_ready & engine.view[m].ahead > 0;
      end;
    end;
    if all_ready & !(engine.step = AWAIT_BOUNDARY & engine.read_mfn = engine.switch_mfn) then
      for m : member_t do
        send(m, READ, engine.read_mfn, 0, false);
        if engine.applied.active[m] then
          engine.view[m].ahead := engine.view[m].ahead - 1;
        end;
      end;
      engine.read_mfn := (engine.read_mfn + 1) % MFN_COUNT;
    end;
  end;
end;

-- ============================================================================
-- One tick
-- ============================================================================

procedure advance();
var c : command_message_t;
begin
  -- Links move on, and markers are checked
  tick := (tick + 1) % (TICKS * MFN_COUNT);
  for m : member_t do
    if position(m) = 0 then
      if link[m].switching & link[m].switch_mfn = mfn_now(m) then
        link[m].ident := link[m].next;
        link[m].switching := false;
        undefine link[m].next;
        undefine link[m].switch_mfn;
      end;
      lane_marker(m, mfn_now(m));
    end;
  end;

  -- Commands sent in the last tick, which may come after a marker
  for m : member_t do
    for i := 1 to QUEUE do
      if i <= command[m].length then
        c := command[m].message[i];
        lane_command(m, c);
      end;
    end;
    clear_commands(m);
  end;

  -- Engine
  engine_tick();

  for m : member_t do
    lock_level[m] := lane[m].lock = LOCKED;
  end;

  -- Result back to the configuration side
  if answer then
    assert config.pending "a result without a pending commit";
    config.pending := false;
    config.result := answered;
    answer := false;
    undefine answered;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset offset1 : offset_t; offset2 : offset_t do
startstate "reset"
  tick := 0;
  for m : member_t do
    link[m].dark := false;
    link[m].ident := m;
    link[m].switching := false;
    undefine link[m].next;
    undefine link[m].switch_mfn;
    lane[m].enabled := false;
    lane[m].frame := false;
    lane[m].ident := m;
    lane[m].next := m;
    lane[m].armed := false;
    undefine lane[m].armed_mfn;
    lose_lock(m);
    lane[m].marker := false;
    undefine lane[m].marker_mfn;
    stop_lane(m);
    engine.view[m].lock := false;
    engine.view[m].seen := false;
    undefine engine.view[m].last_mfn;
    engine.view[m].since := TICKS;
    engine.view[m].reported := false;
    engine.view[m].settle := false;
    lock_level[m] := false;
    forget(m);
    clear_commands(m);
    clear_reports(m);
  end;
  link[0].offset := 0;
  link[1].offset := offset1;
  link[2].offset := offset2;
  engine.group := IDLE;
  for m : member_t do
    engine.applied.active[m] := false;
    engine.applied.ident[m] := m;
  end;
  engine.applied.frame := false;
  engine.applied.valid := true;
  undefine engine.target;
  engine.step := NO_COMMIT;
  engine.markers := 0;
  engine.late_written := false;
  undefine engine.switch_mfn;
  undefine engine.read_mfn;
  config.pending := false;
  config.result := NO_RESULT;
  request := false;
  undefine requested;
  answer := false;
  undefine answered;
  resets := 0;
end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

rule "tick"
  true
==>
  advance();
end;

ruleset c : configuration_t do
rule "commit"
  !config.pending
==>
  config.pending := true;
  request := true;
  requested := c;
end;
end;

rule "member 2 goes dark"
  !link[2].dark
==>
  link[2].dark := true;
end;

-- A core reset clears every core register and cancels a pending commit.
rule "core reset"
  resets = 0
==>
  resets := 1;
  for m : member_t do
    lane[m].enabled := false;
    lane[m].frame := false;
    lane[m].ident := m;
    lane[m].next := m;
    lane[m].armed := false;
    undefine lane[m].armed_mfn;
    lose_lock(m);
    lane[m].marker := false;
    undefine lane[m].marker_mfn;
    stop_lane(m);
    engine.view[m].lock := false;
    engine.view[m].seen := false;
    undefine engine.view[m].last_mfn;
    engine.view[m].since := TICKS;
    engine.view[m].reported := false;
    engine.view[m].settle := false;
    lock_level[m] := false;
    forget(m);
    clear_commands(m);
    clear_reports(m);
    link[m].ident := m;
    link[m].switching := false;
    undefine link[m].next;
    undefine link[m].switch_mfn;
  end;
  engine.group := IDLE;
  for m : member_t do
    engine.applied.active[m] := false;
    engine.applied.ident[m] := m;
  end;
  engine.applied.frame := false;
  undefine engine.target;
  engine.step := NO_COMMIT;
  engine.markers := 0;
  engine.late_written := false;
  undefine engine.switch_mfn;
  undefine engine.read_mfn;
  if config.pending then
    config.pending := false;
    config.result := CANCELLED;
  end;
  request := false;
  undefine requested;
  answer := false;
  undefine answered;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one commit at a time"
  !(request & engine.step != NO_COMMIT);

liveness "every commit ends"
  !config.pending;

liveness "a live group runs"
  engine.group = RUNNING | engine.step != NO_COMMIT | config.pending
  | !exists m : member_t do engine.applied.active[m] endexists
  | exists m : member_t do engine.applied.active[m] & link[m].dark endexists;

cover "a renumbering resize completes"
  engine.applied.active[2] & !engine.applied.active[1] & engine.group = RUNNING
  & config.result = APPLIED;

cover "an admit times out"
  config.result = ADMIT_TIMEOUT;

cover "a member is admitted"
  engine.applied.active[2] & engine.applied.active[1] & engine.group = RUNNING;
