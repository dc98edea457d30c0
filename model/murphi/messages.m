-- Dispatcher and store messages

const
  LANES: 2;
  ROWS: 3;
  BANKS: 2;
  QUEUE: 6;

  -- host orders
  INVALID_ORDERS: false;

  -- protocol rules, each switched off only to show that a check catches it
  HOLD_READS: true;
  IN_ORDER_GRANT: true;
  WAIT_FOR_WRITE_PATH: true;

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  bank_t: 0..BANKS-1;
  count_t: 0..ROWS;
  read_t: 0..ROWS;
  queue_count_t: 0..QUEUE;
  mask_t: 0..7;
  perm_t: 0..5;

  value_t: enum { INPUT, SOLVED };
  phase_t: enum { IDLE, WAIT, LOAD, RUN, DRAIN };
  lane_phase_t: enum { LANE_IDLE, LANE_RUN, LANE_TAIL };
  pending_t: enum { NONE, CURRENT, STALE };

  command_t: record
    depends: mask_t;
    assign: mask_t;
    perm: array [lane_t] of perm_t;
    valid: boolean;
  end;

  request_t: record
    row: row_t;
    hold: boolean;
  end;

  response_t: record
    row: row_t;
    value: value_t;
  end;

  write_t: record
    row: row_t;
    stale: boolean;
  end;

  lane_state_t: record
    phase: lane_phase_t;
    count: count_t;
    beats: count_t;
    tlast: boolean;
    issue_row: count_t;
    issue_read: read_t;
    take_row: count_t;
    take_read: read_t;
    written: count_t;
  end;

var
  -- command
  phase: phase_t;
  command: command_t;
  loaded: array [row_t] of boolean;
  load_discard: boolean;
  unload_active: boolean;
  unload_row: row_t;

  -- store and scoreboard
  store: array [row_t] of value_t;
  ready: array [row_t] of boolean;
  ready_pending: array [row_t] of pending_t;
  deadlock: boolean;

  -- lanes and dispatcher
  lanes: array [lane_t] of lane_state_t;
  queue: array [lane_t] of array [0..QUEUE-1] of request_t;
  queued: array [lane_t] of queue_count_t;
  returning: array [lane_t] of array [0..QUEUE-1] of response_t;
  returned: array [lane_t] of queue_count_t;
  write_slot: array [lane_t] of write_t;

-- plans: dependencies as a mask, rows to lanes as a mask, order in a lane as a permutation

function bank_of(r: row_t): bank_t;
begin
  return r % BANKS;
end;

function depends_on(mask: mask_t; r: row_t; c: row_t): boolean;
begin
  if r = 1 & c = 0 then
    return mask % 2 = 1;
  elsif r = 2 & c = 0 then
    return (mask / 2) % 2 = 1;
  elsif r = 2 & c = 1 then
    return (mask / 4) % 2 = 1;
  else
    return false;
  end;
end;

function lane_of(assign: mask_t; r: row_t): lane_t;
begin
  return (assign / (r = 0 ? 1 : (r = 1 ? 2 : 4))) % 2;
end;

function plan_count(assign: mask_t; l: lane_t): count_t;
var n: count_t;
begin
  n := 0;
  for r: row_t do
    if lane_of(assign, r) = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function perm_pick(n: count_t; p: perm_t; i: count_t): count_t;
begin
  if n = 2 then
    if p = 0 then return i; else return 1 - i; end;
  elsif n = 3 then
    switch p
      case 0: return i;
      case 1: if i = 0 then return 0; elsif i = 1 then return 2; else return 1; end;
      case 2: if i = 0 then return 1; elsif i = 1 then return 0; else return 2; end;
      case 3: if i = 0 then return 1; elsif i = 1 then return 2; else return 0; end;
      case 4: if i = 0 then return 2; elsif i = 1 then return 0; else return 1; end;
    else
      return 2 - i;
    end;
  else
    return i;
  end;
end;

function perm_last(n: count_t): perm_t;
begin
  if n = 3 then
    return 5;
  elsif n = 2 then
    return 1;
  else
    return 0;
  end;
end;

-- row at position i of lane l's stream
function plan_row(assign: mask_t; p: perm_t; l: lane_t; i: count_t): row_t;
var k: count_t; n: count_t;
begin
  k := perm_pick(plan_count(assign, l), p, i);
  n := 0;
  for r: row_t do
    if lane_of(assign, r) = l then
      if n = k then
        return r;
      end;
      n := n + 1;
    end;
  end;
  error "row position out of range";
end;

-- valid when one global order respects every dependency and every lane's stream
function plan_valid(mask: mask_t; assign: mask_t; p0: perm_t; p1: perm_t): boolean;
var
  position: array [row_t] of count_t;
  ok: boolean;
  p: perm_t;
begin
  for g: perm_t do
    for r: row_t do
      position[perm_pick(ROWS, g, r)] := r;
    end;
    ok := true;
    for r: row_t do
      for c: row_t do
        if depends_on(mask, r, c) & position[c] > position[r] then
          ok := false;
        end;
      end;
    end;
    for l: lane_t do
      p := (l = 0 ? p0 : p1);
      for i: row_t do
        if i + 1 < plan_count(assign, l) then
          if position[plan_row(assign, p, l, i)] > position[plan_row(assign, p, l, i + 1)] then
            ok := false;
          end;
        end;
      end;
    end;
    if ok then
      return true;
    end;
  end;
  return false;
end;

-- reads of the running pass

function lane_row(l: lane_t; i: count_t): row_t;
begin
  return plan_row(command.assign, command.perm[l], l, i);
end;

function dep_count(r: row_t): read_t;
var n: read_t;
begin
  n := 0;
  for c: row_t do
    if depends_on(command.depends, r, c) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- read k of row r: b(r) first, then x(c) for each block in column order
function read_row(r: row_t; k: read_t): row_t;
var n: read_t;
begin
  if k = 0 then
    return r;
  end;
  n := 0;
  for c: row_t do
    if depends_on(command.depends, r, c) then
      n := n + 1;
      if n = k then
        return c;
      end;
    end;
  end;
  error "read index out of range";
end;

-- lane status

function lane_done(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_RUN & lanes[l].tlast & lanes[l].written = lanes[l].count;
end;

function reads_outstanding(l: lane_t): boolean;
begin
  return lanes[l].take_row < lanes[l].issue_row
       | (lanes[l].take_row = lanes[l].issue_row & lanes[l].take_read < lanes[l].issue_read);
end;

-- unfinished row waits for a response and nothing of the lane is in flight
function lane_stalled(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_RUN
       & lanes[l].written < lanes[l].beats
       & lanes[l].take_row = lanes[l].written
       & reads_outstanding(l);
end;

function head_parked(l: lane_t): boolean;
begin
  return queued[l] > 0 & queue[l][0].hold & !ready[queue[l][0].row];
end;

function lane_idle(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_IDLE;
end;

function responses_idle(): boolean;
begin
  return forall l: lane_t do returned[l] = 0 end;
end;

function reads_in_flight(): boolean;
begin
  return !responses_idle() | exists l: lane_t do queued[l] > 0 end;
end;

function writes_in_flight(): boolean;
begin
  return (exists l: lane_t do !isundefined(write_slot[l].row) end)
       | (exists r: row_t do ready_pending[r] != NONE end);
end;

-- the deadlock rule of the dispatcher
function deadlock_condition(): boolean;
begin
  return !writes_in_flight()
       & (exists l: lane_t do lane_stalled(l) & head_parked(l) end)
       & (forall l: lane_t do (lane_stalled(l) & head_parked(l)) | lane_done(l) end);
end;

function all_ready(): boolean;
begin
  return forall r: row_t do ready[r] end;
end;

function system_idle(): boolean;
begin
  return phase = IDLE & !unload_active & !reads_in_flight() & !writes_in_flight()
       & forall l: lane_t do lane_idle(l) end;
end;

-- steps a pass can take without the host

function can_request_read(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_RUN & lanes[l].issue_row < lanes[l].beats & queued[l] < QUEUE;
end;

function can_request_write(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_RUN
       & lanes[l].written < lanes[l].beats
       & lanes[l].take_row > lanes[l].written
       & isundefined(write_slot[l].row);
end;

function write_waits(b: bank_t): boolean;
begin
  return exists w: lane_t do
           !isundefined(write_slot[w].row) & bank_of(write_slot[w].row) = b
         end;
end;

-- the head read wins its bank when hold allows and no write waits there
function can_grant(l: lane_t): boolean;
begin
  return queued[l] > 0
       & (!queue[l][0].hold | ready[queue[l][0].row] | !HOLD_READS)
       & !write_waits(bank_of(queue[l][0].row));
end;

-- responses leave in grant order, or per bank when that rule is off
function can_return(l: lane_t; i: 0..QUEUE-1): boolean;
begin
  return i < returned[l]
       & (i = 0 | (!IN_ORDER_GRANT
                   & forall k: 0..QUEUE-1 do
                       k >= i | bank_of(returning[l][k].row) != bank_of(returning[l][i].row)
                     end));
end;

function can_move(): boolean;
begin
  return (exists l: lane_t do
            can_request_read(l) | can_request_write(l) | can_grant(l) | returned[l] > 0
          end)
       | (exists b: bank_t do write_waits(b) end)
       | (exists r: row_t do ready_pending[r] != NONE end)
       | (phase = RUN & all_ready());
end;

function beats_left(): boolean;
begin
  return exists l: lane_t do lanes[l].phase = LANE_RUN & !lanes[l].tlast end;
end;

-- command steps

procedure clear_lane_work(l: lane_t);
begin
  undefine lanes[l].issue_row;
  undefine lanes[l].issue_read;
  undefine lanes[l].take_row;
  undefine lanes[l].take_read;
  undefine lanes[l].written;
end;

-- a lane without work takes stream beats through tlast, then is idle
procedure lane_to_tail(l: lane_t);
begin
  clear_lane_work(l);
  if lanes[l].tlast then
    undefine lanes[l];
    lanes[l].phase := LANE_IDLE;
  else
    lanes[l].phase := LANE_TAIL;
  end;
end;

procedure start_run(load: boolean);
begin
  assert !unload_active "run started before the previous unload sent tlast";
  if load then
    assert forall r: row_t do loaded[r] end "run started before the load took tlast";
  end;

  -- take the store contents as this pass's input and clear the scoreboard
  for r: row_t do
    store[r] := INPUT;
    ready[r] := false;
    if ready_pending[r] = CURRENT then
      ready_pending[r] := STALE;
    end;
  end;

  -- mark writes left over from an aborted pass
  for l: lane_t do
    if !isundefined(write_slot[l].row) then
      write_slot[l].stale := true;
    end;
  end;

  for l: lane_t do
    assert lanes[l].phase = LANE_IDLE "ctl_start to a busy lane";
    lanes[l].phase := LANE_RUN;
    lanes[l].count := plan_count(command.assign, l);
    lanes[l].beats := 0;
    lanes[l].tlast := false;
    lanes[l].issue_row := 0;
    lanes[l].issue_read := 0;
    lanes[l].take_row := 0;
    lanes[l].take_read := 0;
    lanes[l].written := 0;
  end;

  undefine loaded;
  undefine load_discard;
  deadlock := false;
  phase := RUN;
end;

procedure end_command();
begin
  phase := IDLE;
  undefine ready;
  undefine command;
  undefine loaded;
  undefine load_discard;
end;

-- response from a bank to a lane, dropped by a lane that is not running
procedure deliver(l: lane_t; r: row_t; v: value_t);
var expected: row_t;
begin
  if lanes[l].phase != LANE_RUN then
    return;
  end;
  assert reads_outstanding(l) "response that the lane did not request";

  expected := read_row(lane_row(l, lanes[l].take_row), lanes[l].take_read);
  assert r = expected "response out of request order";
  if lanes[l].take_read = 0 then
    assert v = INPUT "read of b(r) returned a solved value";
  else
    assert v = SOLVED "read of x(c) returned a value that is not x(c)";
  end;

  if lanes[l].take_read = dep_count(lane_row(l, lanes[l].take_row)) then
    lanes[l].take_row := lanes[l].take_row + 1;
    lanes[l].take_read := 0;
  else
    lanes[l].take_read := lanes[l].take_read + 1;
  end;
end;

-- host: start a command, possibly during the previous unload, and pick its plan

rule "start"
  phase = IDLE
==>
begin
  phase := WAIT;
end;

ruleset mask: mask_t; assign: mask_t; p0: perm_t; p1: perm_t do
  rule "plan"
    phase = WAIT & isundefined(command.depends)
    & p0 <= perm_last(plan_count(assign, 0))
    & p1 <= perm_last(plan_count(assign, 1))
    & (INVALID_ORDERS | plan_valid(mask, assign, p0, p1))
  ==>
  begin
    command.depends := mask;
    command.assign := assign;
    command.perm[0] := p0;
    command.perm[1] := p1;
    command.valid := plan_valid(mask, assign, p0, p1);
  end;
end;

-- load and run wait for the previous unload's tlast and for idle lanes, banks and write path

ruleset load: boolean do
  rule "wait ends"
    phase = WAIT
    & !isundefined(command.depends)
    & !unload_active
    & (forall l: lane_t do lane_idle(l) end)
    & responses_idle()
    & (!WAIT_FOR_WRITE_PATH | !writes_in_flight())
  ==>
  begin
    if load then
      phase := LOAD;
      for r: row_t do
        loaded[r] := false;
      end;
      load_discard := false;
    else
      start_run(false);
    end;
  end;
end;

-- host: right-hand side beats in any row order

ruleset r: row_t do
  rule "load beat"
    (phase = LOAD | phase = DRAIN) & !isundefined(load_discard) & !loaded[r]
  ==>
  begin
    if !load_discard then
      assert phase = LOAD "load write outside the load phase";
      assert !unload_active "load write during an unfinished unload";
      assert !reads_in_flight() & !writes_in_flight() "load write while lanes use the store";
      store[r] := INPUT;
    end;
    loaded[r] := true;

    if forall c: row_t do loaded[c] end then
      if load_discard then
        undefine loaded;
        undefine load_discard;
      else
        start_run(true);
      end;
    end;
  end;
end;

-- host: solution beats, rows in order, sol_tready may pause

rule "unload beat"
  unload_active
==>
begin
  assert phase != RUN "unload during a run";
  assert store[unload_row] = SOLVED "unload returned a value that is not x(r)";
  if unload_row = ROWS - 1 then
    unload_active := false;
    undefine unload_row;
  else
    unload_row := unload_row + 1;
  end;
end;

-- host: abort ends a pending command, a load or a run

rule "abort"
  (phase = WAIT | phase = LOAD | phase = RUN) & !isundefined(command.depends)
==>
begin
  switch phase
    case WAIT:
      end_command();
    case LOAD:
      load_discard := true;
      phase := DRAIN;
  else
    for l: lane_t do
      lane_to_tail(l);

      -- flush parked reads
      undefine queue[l];
      queued[l] := 0;
    end;
    phase := DRAIN;
  end;
end;

rule "drain ends"
  phase = DRAIN
  & isundefined(load_discard)
  & (forall l: lane_t do lane_idle(l) end)
==>
begin
  end_command();
end;

-- run ends at the last ready bit, with or without an unload

ruleset unload: boolean do
  rule "run ends"
    phase = RUN & all_ready()
  ==>
  begin
    if unload then
      unload_active := true;
      unload_row := 0;
    end;
    for l: lane_t do
      lane_to_tail(l);
    end;
    end_command();
  end;
end;

-- lanes

ruleset l: lane_t do
  -- matrix stream: one beat stands for a row, a lane without rows gets a nop beat
  rule "matrix beat"
    (lanes[l].phase = LANE_RUN | lanes[l].phase = LANE_TAIL) & !lanes[l].tlast
  ==>
  begin
    if lanes[l].count > 0 then
      lanes[l].beats := lanes[l].beats + 1;
    end;
    if lanes[l].count = 0 | lanes[l].beats = lanes[l].count then
      lanes[l].tlast := true;
      if lanes[l].phase = LANE_TAIL then
        lane_to_tail(l);
      end;
    end;
  end;

  -- fetch issues b(r) then x(c) for every block of a received row
  rule "read request"
    can_request_read(l)
  ==>
  var r: row_t;
  begin
    r := lane_row(l, lanes[l].issue_row);
    queue[l][queued[l]].row := read_row(r, lanes[l].issue_read);
    queue[l][queued[l]].hold := lanes[l].issue_read > 0;
    queued[l] := queued[l] + 1;

    if lanes[l].issue_read = dep_count(r) then
      lanes[l].issue_row := lanes[l].issue_row + 1;
      lanes[l].issue_read := 0;
    else
      lanes[l].issue_read := lanes[l].issue_read + 1;
    end;
  end;

  -- writeback sends x(r) once every response of the row is taken
  rule "write request"
    can_request_write(l)
  ==>
  begin
    write_slot[l].row := lane_row(l, lanes[l].written);
    write_slot[l].stale := false;
    lanes[l].written := lanes[l].written + 1;
  end;

  -- dispatcher: the head read leaves the park queue and its bank reads the word
  rule "grant read"
    can_grant(l)
  ==>
  var r: row_t;
  begin
    r := queue[l][0].row;
    returning[l][returned[l]].row := r;
    returning[l][returned[l]].value := store[r];
    returned[l] := returned[l] + 1;
    for i := 0 to QUEUE - 2 do
      queue[l][i] := queue[l][i + 1];
    end;
    undefine queue[l][QUEUE - 1];
    queued[l] := queued[l] - 1;
  end;

  -- crossbar: a response reaches the lane
  ruleset i: 0..QUEUE-1 do
    rule "response"
      can_return(l, i)
    ==>
    var answer: response_t;
    begin
      answer := returning[l][i];
      for k := i to QUEUE - 2 do
        returning[l][k] := returning[l][k + 1];
      end;
      undefine returning[l][QUEUE - 1];
      returned[l] := returned[l] - 1;
      deliver(l, answer.row, answer.value);
    end;
  end;
end;

-- banks: a waiting write goes before any read of its bank

ruleset l: lane_t do
  rule "bank write"
    !isundefined(write_slot[l].row)
  ==>
  var r: row_t;
  begin
    r := write_slot[l].row;
    assert !write_slot[l].stale "write of an aborted pass reached the store in a later pass";
    assert phase != LOAD "lane write during a load";
    if phase = RUN | phase = DRAIN then
      assert lane_of(command.assign, r) = l "write by a lane that does not own the row";
      assert store[r] = INPUT & !ready[r] & ready_pending[r] = NONE "second write of a row in one pass";
      assert !deadlock "write after the deadlock error was raised";
    end;
    store[r] := SOLVED;
    ready_pending[r] := CURRENT;
    undefine write_slot[l];
  end;
end;

-- scoreboard: ready(r) follows the write in the bank

ruleset r: row_t do
  rule "set ready"
    ready_pending[r] != NONE
  ==>
  begin
    assert ready_pending[r] = CURRENT "ready bit of an aborted pass set in a later pass";
    assert store[r] = SOLVED "ready set before the write is in the bank";
    ready_pending[r] := NONE;

    -- the bits mean nothing between runs and are cleared at the next start
    if phase = RUN | phase = DRAIN then
      ready[r] := true;
    end;
  end;
end;

-- deadlock detector: the specification's condition once no response is on its way

-- The condition also holds for a few cycles while a stalled lane's responses are in the
-- crossbar. The count of 1,024 rides that out; with no cycles here, the rule waits instead.
rule "deadlock detected"
  phase = RUN & !deadlock & deadlock_condition() & responses_idle()
==>
begin
  deadlock := true;
end;

startstate
begin
  phase := IDLE;
  undefine command;
  undefine loaded;
  undefine load_discard;
  unload_active := false;
  undefine unload_row;
  for r: row_t do
    store[r] := INPUT;
    ready_pending[r] := NONE;
  end;
  undefine ready;
  deadlock := false;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].phase := LANE_IDLE;
    undefine queue[l];
    queued[l] := 0;
    undefine write_slot[l];
  end;
  undefine returning;
  for l: lane_t do
    returned[l] := 0;
  end;
end;

-- properties

invariant "valid order never deadlocks"
  (phase = RUN & deadlock) -> !command.valid;

invariant "a valid pass always has a next step once its streams are in"
  (phase = RUN & command.valid & !beats_left()) -> can_move();

invariant "every stuck pass is reported"
  (phase = RUN & !beats_left() & !can_move()) -> deadlock_condition();

invariant "ready only after the write is in the bank"
  phase = RUN -> forall r: row_t do ready[r] -> store[r] = SOLVED end;

invariant "lane never ahead of its stream"
  forall l: lane_t do
    lanes[l].phase = LANE_RUN -> (lanes[l].issue_row <= lanes[l].beats & lanes[l].written <= lanes[l].take_row)
  end;

cover "deadlock reported"
  !INVALID_ORDERS | deadlock;

cover "next command waits for the unload"
  unload_active & phase = WAIT;

liveness "every state returns to idle"
  system_idle();
