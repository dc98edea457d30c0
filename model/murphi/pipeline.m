-- Dispatcher and crossbar pipeline

const
  LANES: 2;
  ROWS: 3;
  BANKS: 2;
  QUEUE: 6;

  -- ctl_start and ctl_abort pass a top flop and a lane input flop
  CTL_DELAY: 2;

  -- cycles of the deadlock condition before the error, 1,024 in the design
  DEADLOCK_COUNT: 4;

  -- host aborts, in a second run of the model
  ABORTS: true;

  -- protocol rules, each switched off only to show that a check catches it
  HOLD_READS: true;
  DROP_READS_IN_DRAIN: true;

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  bank_t: 0..BANKS-1;
  count_t: 0..ROWS;
  read_t: 0..ROWS;
  queue_count_t: 0..QUEUE;
  mask_t: 0..7;
  perm_t: 0..5;
  delay_t: 1..CTL_DELAY;
  deadlock_count_t: 0..DEADLOCK_COUNT;
  stage_t: 1..2;

  value_t: enum { INPUT, SOLVED };
  phase_t: enum { IDLE, WAIT, RUN, DRAIN };
  lane_phase_t: enum { LANE_IDLE, LANE_RUN, LANE_TAIL };

  command_t: record
    depends: mask_t;
    assign: mask_t;
    perm: array [lane_t] of perm_t;
  end;

  request_t: record
    row: row_t;
    hold: boolean;
  end;

  access_t: record
    write: boolean;
    lane: lane_t;
    row: row_t;
  end;

  data_t: record
    lane: lane_t;
    row: row_t;
    value: value_t;
  end;

  response_t: record
    row: row_t;
    value: value_t;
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
    rows: array [row_t] of row_t;
    read_out: request_t;
    write_out: row_t;
    response_in: response_t;
  end;

var
  -- command
  phase: phase_t;
  command: command_t;
  start_delay: delay_t;
  abort_delay: delay_t;

  -- store and scoreboard
  store: array [row_t] of value_t;
  ready: array [row_t] of boolean;
  update: array [bank_t] of row_t;
  deadlock: boolean;
  deadlock_count: deadlock_count_t;

  -- lanes
  lanes: array [lane_t] of lane_state_t;

  -- dispatcher and crossbar
  queue: array [lane_t] of array [0..QUEUE-1] of request_t;
  queued: array [lane_t] of queue_count_t;
  write_in: array [lane_t] of row_t;
  write_ready: array [lane_t] of boolean;
  access: array [bank_t] of access_t;
  read_data: array [bank_t] of array [stage_t] of data_t;
  response: array [lane_t] of response_t;
  read_turn: array [bank_t] of lane_t;
  write_turn: array [bank_t] of lane_t;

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

-- lane status, as the lane's sts outputs give it

function reads_outstanding(l: lane_t): boolean;
begin
  return lanes[l].take_row < lanes[l].issue_row
       | (lanes[l].take_row = lanes[l].issue_row & lanes[l].take_read < lanes[l].issue_read);
end;

function lane_done(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_RUN & lanes[l].tlast & lanes[l].written = lanes[l].count
       & isundefined(lanes[l].write_out);
end;

function lane_stalled(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_RUN
       & lanes[l].written < lanes[l].beats
       & lanes[l].take_row = lanes[l].written
       & reads_outstanding(l)
       & isundefined(lanes[l].response_in.row)
       & isundefined(lanes[l].write_out);
end;

function row_ready(r: row_t): boolean;
begin
  return !isundefined(ready[r]) & ready[r];
end;

function head_parked(l: lane_t): boolean;
begin
  return queued[l] > 0 & queue[l][0].hold & !row_ready(queue[l][0].row);
end;

function lane_idle(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_IDLE;
end;

function writes_in_flight(): boolean;
begin
  return (exists l: lane_t do !isundefined(lanes[l].write_out) | !isundefined(write_in[l]) end)
       | (exists b: bank_t do
            (!isundefined(access[b].row) & access[b].write) | !isundefined(update[b])
          end);
end;

function crossbar_empty(): boolean;
begin
  return !writes_in_flight()
       & (forall l: lane_t do
            queued[l] = 0 & isundefined(response[l].row) & isundefined(lanes[l].read_out.row)
          end)
       & (forall b: bank_t do
            isundefined(access[b].row) & forall s: stage_t do isundefined(read_data[b][s].row) end
          end);
end;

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
  return phase = IDLE & crossbar_empty() & forall l: lane_t do lane_idle(l) end;
end;

-- inputs that can matter in this cycle

function beat_possible(l: lane_t): boolean;
begin
  return (lanes[l].phase = LANE_RUN | lanes[l].phase = LANE_TAIL) & !lanes[l].tlast;
end;

-- the FMA array has finished row `written` and writeback may load its flop
function finish_possible(l: lane_t): boolean;
begin
  return lanes[l].phase = LANE_RUN
       & lanes[l].written < lanes[l].beats
       & lanes[l].take_row > lanes[l].written
       & isundefined(lanes[l].write_out);
end;

function read_eligible(l: lane_t; b: bank_t): boolean;
begin
  return queued[l] > 0
       & bank_of(queue[l][0].row) = b
       & (!queue[l][0].hold | row_ready(queue[l][0].row) | !HOLD_READS);
end;

function write_eligible(l: lane_t; b: bank_t): boolean;
begin
  return !isundefined(write_in[l]) & bank_of(write_in[l]) = b;
end;

-- lane steps

procedure lane_to_tail(l: lane_t);
begin
  undefine lanes[l].issue_row;
  undefine lanes[l].issue_read;
  undefine lanes[l].take_row;
  undefine lanes[l].take_read;
  undefine lanes[l].written;
  undefine lanes[l].read_out;
  undefine lanes[l].write_out;
  undefine lanes[l].response_in;
  if lanes[l].tlast then
    undefine lanes[l];
    lanes[l].phase := LANE_IDLE;
  else
    lanes[l].phase := LANE_TAIL;
  end;
end;

procedure lane_start(l: lane_t);
begin
  assert lanes[l].phase = LANE_IDLE "ctl_start to a busy lane";
  lanes[l].phase := LANE_RUN;
  lanes[l].count := plan_count(command.assign, l);
  for i: row_t do
    if i < lanes[l].count then
      lanes[l].rows[i] := plan_row(command.assign, command.perm[l], l, i);
    end;
  end;
  lanes[l].beats := 0;
  lanes[l].tlast := false;
  lanes[l].issue_row := 0;
  lanes[l].issue_read := 0;
  lanes[l].take_row := 0;
  lanes[l].take_read := 0;
  lanes[l].written := 0;
end;

-- the lane checks the response in its input flop
procedure lane_take(l: lane_t);
var expected: row_t; r: row_t;
begin
  r := lanes[l].rows[lanes[l].take_row];
  assert reads_outstanding(l) "response that the lane did not request";
  expected := read_row(r, lanes[l].take_read);
  assert lanes[l].response_in.row = expected "response out of request order";
  if lanes[l].take_read = 0 then
    assert lanes[l].response_in.value = INPUT "read of b(r) returned a solved value";
  else
    assert lanes[l].response_in.value = SOLVED "read of x(c) returned a value that is not x(c)";
  end;

  if lanes[l].take_read = dep_count(r) then
    lanes[l].take_row := lanes[l].take_row + 1;
    lanes[l].take_read := 0;
  else
    lanes[l].take_read := lanes[l].take_read + 1;
  end;
  undefine lanes[l].response_in;
end;

-- fetch loads its request flop with the next read of a received row
procedure lane_fetch(l: lane_t);
var r: row_t;
begin
  if lanes[l].issue_row < lanes[l].beats then
    r := lanes[l].rows[lanes[l].issue_row];
    lanes[l].read_out.row := read_row(r, lanes[l].issue_read);
    lanes[l].read_out.hold := lanes[l].issue_read > 0;
    if lanes[l].issue_read = dep_count(r) then
      lanes[l].issue_row := lanes[l].issue_row + 1;
      lanes[l].issue_read := 0;
    else
      lanes[l].issue_read := lanes[l].issue_read + 1;
    end;
  end;
end;

-- host: start a command and pick its plan

ruleset mask: mask_t; assign: mask_t; p0: perm_t; p1: perm_t do
  rule "start"
    phase = IDLE
    & p0 <= perm_last(plan_count(assign, 0))
    & p1 <= perm_last(plan_count(assign, 1))
    & plan_valid(mask, assign, p0, p1)
  ==>
  begin
    command.depends := mask;
    command.assign := assign;
    command.perm[0] := p0;
    command.perm[1] := p1;
    phase := WAIT;
  end;
end;

-- one clock edge, with this cycle's stream beats, row completions and abort

ruleset beat0: boolean; beat1: boolean; finish0: boolean; finish1: boolean; abort: boolean do
  rule "clock"
    !system_idle()
    & (!beat0 | beat_possible(0)) & (!beat1 | beat_possible(1))
    & (!finish0 | finish_possible(0)) & (!finish1 | finish_possible(1))
    & (!abort | (ABORTS & (phase = WAIT | phase = RUN)))
  ==>
  var
    grant: array [bank_t] of access_t;
    read_accept: array [lane_t] of boolean;
    write_accept: array [lane_t] of boolean;
    beat: array [lane_t] of boolean;
    finish: array [lane_t] of boolean;
    condition: boolean;
    wait_over: boolean;
    run_over: boolean;
    l: lane_t;
    r: row_t;
  begin
    beat[0] := beat0;
    beat[1] := beat1;
    finish[0] := finish0;
    finish[1] := finish1;

    -- sample this cycle's decisions from the registers
    condition := phase = RUN & deadlock_condition();
    wait_over := phase = WAIT & !abort & crossbar_empty() & forall k: lane_t do lane_idle(k) end;
    run_over := phase = RUN & all_ready();
    for k: lane_t do
      read_accept[k] := !isundefined(lanes[k].read_out.row);
      write_accept[k] := !isundefined(lanes[k].write_out) & write_ready[k];
    end;

    -- bank arbiters: writes first, round robin within writes and within reads
    undefine grant;
    for b: bank_t do
      l := write_turn[b];
      if !write_eligible(l, b) then
        l := (l + 1) % LANES;
      end;
      if write_eligible(l, b) then
        grant[b].write := true;
        grant[b].lane := l;
        grant[b].row := write_in[l];
      else
        l := read_turn[b];
        if !read_eligible(l, b) then
          l := (l + 1) % LANES;
        end;
        if read_eligible(l, b) then
          grant[b].write := false;
          grant[b].lane := l;
          grant[b].row := queue[l][0].row;
        end;
      end;
    end;

    -- scoreboard: ready(r) the cycle after the write is performed
    for b: bank_t do
      if !isundefined(update[b]) then
        assert store[update[b]] = SOLVED "ready set before the write is in the bank";
        if phase = RUN | phase = DRAIN then
          ready[update[b]] := true;
        end;
        undefine update[b];
      end;
    end;

    -- lanes take the responses in their input flops
    for k: lane_t do
      if !isundefined(lanes[k].response_in.row) then
        lane_take(k);
      end;
    end;

    -- response path: top response flop to lane input flop, read data to top response flop
    for k: lane_t do
      if !isundefined(response[k].row) & lanes[k].phase = LANE_RUN then
        lanes[k].response_in := response[k];
      end;
      undefine response[k];
    end;
    for b: bank_t do
      if !isundefined(read_data[b][2].row) then
        assert isundefined(response[read_data[b][2].lane].row) "two responses to one lane in a cycle";
        response[read_data[b][2].lane].row := read_data[b][2].row;
        response[read_data[b][2].lane].value := read_data[b][2].value;
      end;
      read_data[b][2] := read_data[b][1];
      undefine read_data[b][1];
    end;

    -- banks perform last cycle's grants
    for b: bank_t do
      if !isundefined(access[b].row) then
        r := access[b].row;
        if access[b].write then
          if phase = RUN then
            assert lane_of(command.assign, r) = access[b].lane "write by a lane that does not own the row";
            assert store[r] = INPUT & !ready[r] "second write of a row in one pass";
            assert !deadlock "write after the deadlock error was raised";
          end;
          store[r] := SOLVED;
          update[b] := r;
        else
          read_data[b][1].lane := access[b].lane;
          read_data[b][1].row := r;
          read_data[b][1].value := store[r];
        end;
      end;
      undefine access[b];
    end;

    -- register the grants, pop the winners and move the round-robin pointers
    for b: bank_t do
      if !isundefined(grant[b].row) then
        access[b] := grant[b];
        l := grant[b].lane;
        if grant[b].write then
          undefine write_in[l];
          write_turn[b] := (l + 1) % LANES;
        else
          for i := 0 to QUEUE - 2 do
            queue[l][i] := queue[l][i + 1];
          end;
          undefine queue[l][QUEUE - 1];
          queued[l] := queued[l] - 1;
          read_turn[b] := (l + 1) % LANES;
        end;
      end;
    end;

    -- lane port transfers into the park queues and write input flops
    for k: lane_t do
      if read_accept[k] then
        if !(DROP_READS_IN_DRAIN & phase = DRAIN) then
          assert queued[k] < QUEUE "park queue overflow";
          queue[k][queued[k]] := lanes[k].read_out;
          queued[k] := queued[k] + 1;
        end;
        undefine lanes[k].read_out;
      end;
      if write_accept[k] then
        write_in[k] := lanes[k].write_out;
        undefine lanes[k].write_out;
      end;
      write_ready[k] := isundefined(write_in[k]);
    end;

    -- lanes: stream beats, fetch and writeback
    for k: lane_t do
      if beat[k] then
        if lanes[k].count > 0 then
          lanes[k].beats := lanes[k].beats + 1;
        end;
        if lanes[k].count = 0 | lanes[k].beats = lanes[k].count then
          lanes[k].tlast := true;
          if lanes[k].phase = LANE_TAIL then
            lane_to_tail(k);
          end;
        end;
      end;
      if lanes[k].phase = LANE_RUN then
        if isundefined(lanes[k].read_out.row) then
          lane_fetch(k);
        end;
        if finish[k] then
          lanes[k].write_out := lanes[k].rows[lanes[k].written];
          lanes[k].written := lanes[k].written + 1;
        end;
      end;
    end;

    -- ctl_start and ctl_abort reach the lanes
    if !isundefined(start_delay) then
      if start_delay = 1 then
        undefine start_delay;
        for k: lane_t do
          lane_start(k);
        end;
      else
        start_delay := start_delay - 1;
      end;
    end;
    if !isundefined(abort_delay) then
      if abort_delay = 1 then
        undefine abort_delay;
        for k: lane_t do
          lane_to_tail(k);
        end;
      else
        abort_delay := abort_delay - 1;
      end;
    end;

    -- deadlock count
    if phase = RUN & !deadlock then
      if condition then
        if deadlock_count + 1 = DEADLOCK_COUNT then
          deadlock := true;
          undefine deadlock_count;
        else
          deadlock_count := deadlock_count + 1;
        end;
      else
        deadlock_count := 0;
      end;
    end;

    -- command
    if abort then
      if phase = WAIT then
        phase := IDLE;
        undefine command;
      else
        for k: lane_t do
          undefine queue[k];
          queued[k] := 0;
        end;
        abort_delay := CTL_DELAY;
        undefine deadlock_count;
        phase := DRAIN;
      end;
    elsif wait_over then
      for q: row_t do
        store[q] := INPUT;
        ready[q] := false;
      end;
      for b: bank_t do
        read_turn[b] := 0;
        write_turn[b] := 0;
      end;
      deadlock := false;
      deadlock_count := 0;
      start_delay := CTL_DELAY;
      phase := RUN;
    elsif run_over then
      for k: lane_t do
        lane_to_tail(k);
      end;
      undefine command;
      undefine ready;
      undefine deadlock_count;
      phase := IDLE;
    elsif phase = DRAIN & isundefined(abort_delay) & forall k: lane_t do lane_idle(k) end then
      undefine command;
      undefine ready;
      phase := IDLE;
    end;
  end;
end;

startstate
begin
  phase := IDLE;
  undefine command;
  undefine start_delay;
  undefine abort_delay;
  for r: row_t do
    store[r] := INPUT;
  end;
  undefine ready;
  undefine update;
  deadlock := false;
  undefine deadlock_count;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].phase := LANE_IDLE;
    undefine queue[l];
    queued[l] := 0;
    undefine write_in[l];
    write_ready[l] := true;
    undefine response[l];
  end;
  undefine access;
  undefine read_data;
  for b: bank_t do
    read_turn[b] := 0;
    write_turn[b] := 0;
  end;
end;

-- properties

invariant "valid order never deadlocks"
  !(phase = RUN & deadlock);

invariant "ready only after the write is in the bank"
  phase = RUN -> forall r: row_t do ready[r] -> store[r] = SOLVED end;

invariant "no read stays parked outside a run"
  phase != RUN -> forall l: lane_t do queued[l] = 0 end;

cover "a pass ends"
  phase = RUN & all_ready();

cover "an abort drains"
  !ABORTS | phase = DRAIN;
