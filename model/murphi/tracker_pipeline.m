-- command tracker pipeline, one rule per clock edge, against the specification

const
  QUEUE_SIZE: 2;
  READ_LATENCY: 2;
  WRITE_LATENCY: 3;
  LATENCY_MAX: 3;
  WCK_PRE: 1;
  WCK_IDLE: 2;
  DUE_MODULUS: 8;
  MISSED_MODULUS: 2;

type
  cycle_t: 0..DUE_MODULUS-1;
  latency_t: 1..LATENCY_MAX;
  count_t: 0..255;
  missed_t: 0..MISSED_MODULUS-1;
  sync_t: enum { UNKNOWN, OFF, STARTING, SYNCED };
  command_t: enum { NONE, RD, WR, SYNC, STOP };
  pair_write_t: enum { PAIR_KEEP, PAIR_SET, PAIR_CLEAR };

  context_t: record
    write: boolean;
    bank: 0..1;
  end;

  result_t: record
    context_valid: boolean;
    context: context_t;
    no_cmd: boolean;
    sync: sync_t;
  end;

  spec_entry_t: record
    due: cycle_t;
    context: context_t;
  end;

  rtl_entry_t: record
    valid: boolean;
    due: cycle_t;
    context: context_t;
  end;

var
  -- inputs held by the register file
  pair_en: boolean;
  read_latency: latency_t;
  write_latency: latency_t;

  -- specification state, relative due
  spec_reset_last: boolean;
  spec_pair_last: boolean;
  spec_settle: 0..LATENCY_MAX+2;
  spec_count: 0..QUEUE_SIZE;
  spec_queue: array [0..QUEUE_SIZE-1] of spec_entry_t;
  spec_sync: sync_t;
  spec_sync_count: count_t;
  spec_overflow: boolean;
  spec_missed: missed_t;
  expected: array [0..1] of result_t;

  -- input registers
  reset_q: boolean;
  in_command: command_t;
  in_context: context_t;
  in_first: boolean;
  in_pair: boolean;
  in_read_latency: latency_t;
  in_write_latency: latency_t;

  -- examination stage
  cycle: cycle_t;
  pair_last: boolean;
  settle_count: 0..LATENCY_MAX+1;
  queue: array [0..QUEUE_SIZE-1] of rtl_entry_t;
  sync: sync_t;
  sync_count: count_t;
  overflow: boolean;
  missed: missed_t;
  stage: result_t;

  -- output registers
  output: result_t;

function zero_context(): context_t;
var
  value: context_t;
begin
  value.write := false;
  value.bank := 0;
  return value;
end;

function idle_result(state: sync_t): result_t;
var
  value: result_t;
begin
  value.context_valid := false;
  value.context := zero_context();
  value.no_cmd := false;
  value.sync := state;
  return value;
end;

function larger(a: latency_t; b: latency_t): latency_t;
begin
  if a > b then
    return a;
  else
    return b;
  end;
end;

-- sync update of the specification
procedure next_sync(var state: sync_t; var count: count_t; stop: boolean; start: boolean; activity: boolean);
begin
  if stop then
    state := OFF;
  elsif start then
    if state = SYNCED then
      count := WCK_IDLE;
    else
      state := STARTING;
      count := WCK_PRE;
    end;
  elsif state = STARTING then
    if count = 0 then
      state := SYNCED;
      count := WCK_IDLE;
    else
      count := count - 1;
    end;
  elsif state = SYNCED then
    if activity then
      count := WCK_IDLE;
    elsif count = 0 then
      state := OFF;
    else
      count := count - 1;
    end;
  end;
  if state = OFF | state = UNKNOWN then
    undefine count;
  end;
end;

procedure spec_reset();
begin
  spec_pair_last := false;
  spec_settle := 0;
  spec_count := 0;
  undefine spec_queue;
  spec_sync := UNKNOWN;
  undefine spec_sync_count;
  spec_overflow := false;
  spec_missed := 0;
end;

procedure spec_remove_head();
begin
  for i := 0 to QUEUE_SIZE-2 do
    spec_queue[i] := spec_queue[i+1];
  end;
  undefine spec_queue[QUEUE_SIZE-1];
  spec_count := spec_count - 1;
end;

-- one pin cycle of the specification; returns what the outputs show three cycles later
function spec_cycle(command: command_t; context: context_t; first: boolean; reset_now: boolean): result_t;
var
  result: result_t;
  in_reset: boolean;
  settling: boolean;
  paired: boolean;
begin
  in_reset := reset_now | spec_reset_last;
  spec_reset_last := reset_now;
  if in_reset then
    spec_reset();
    return idle_result(UNKNOWN);
  end;

  if !pair_en then
    spec_count := 0;
    undefine spec_queue;
    spec_settle := 0;
  elsif !spec_pair_last then
    spec_settle := larger(read_latency, write_latency) + 2;
  end;
  spec_pair_last := pair_en;
  settling := spec_settle > 0;

  result := idle_result(spec_sync);

  paired := false;
  if spec_count > 0 then
    if spec_queue[0].due = 0 & first then
      result.context_valid := true;
      result.context := spec_queue[0].context;
      paired := true;
      spec_remove_head();
    elsif spec_queue[0].due > DUE_MODULUS / 2 then
      spec_missed := (spec_missed + 1) % MISSED_MODULUS;
      spec_remove_head();
    end;
  end;
  result.no_cmd := first & !paired & pair_en & !settling;

  if pair_en & (command = RD | command = WR) then
    if spec_count < QUEUE_SIZE then
      if command = WR then
        spec_queue[spec_count].due := write_latency;
      else
        spec_queue[spec_count].due := read_latency;
      end;
      spec_queue[spec_count].context := context;
      spec_count := spec_count + 1;
    else
      spec_overflow := true;
    end;
  end;

  next_sync(spec_sync, spec_sync_count, command = STOP, command = SYNC, command = RD | command = WR | first);

  for i := 0 to QUEUE_SIZE-1 do
    if i < spec_count then
      spec_queue[i].due := (spec_queue[i].due + DUE_MODULUS - 1) % DUE_MODULUS;
    end;
  end;
  if spec_settle > 0 then
    spec_settle := spec_settle - 1;
  end;
  return result;
end;

-- examination stage of the RTL: head, queue write, sync state, counters
procedure rtl_stage();
var
  head_valid: boolean;
  age: cycle_t;
  pair: boolean;
  drop: boolean;
  pop: boolean;
  push: boolean;
  accept: boolean;
  rise: boolean;
  settling: boolean;
  next_queue: array [0..QUEUE_SIZE-1] of rtl_entry_t;
  fresh: rtl_entry_t;
  enable: boolean;
  next_stage: result_t;
  tail: 0..QUEUE_SIZE;
begin
  if !reset_q then
    cycle := 0;
    pair_last := false;
    settle_count := 0;
    for i := 0 to QUEUE_SIZE-1 do
      queue[i].valid := false;
      undefine queue[i].due;
      undefine queue[i].context;
    end;
    sync := UNKNOWN;
    undefine sync_count;
    overflow := false;
    missed := 0;
    stage := idle_result(UNKNOWN);
    return;
  end;

  -- settling window
  rise := in_pair & !pair_last;
  settling := in_pair & (rise | settle_count != 0);

  -- head examination
  head_valid := queue[0].valid & in_pair;
  pair := false;
  drop := false;
  if head_valid then
    age := (cycle + DUE_MODULUS - queue[0].due) % DUE_MODULUS;
    pair := age = 0 & in_first;
    drop := age >= 1 & age < DUE_MODULUS / 2;
  end;
  pop := pair | drop;

  -- stage register
  next_stage := idle_result(sync);
  if pair then
    next_stage.context_valid := true;
    next_stage.context := queue[0].context;
  end;
  next_stage.no_cmd := in_first & !pair & in_pair & !settling;

  -- queue write, removal ahead of insertion
  push := in_pair & (in_command = RD | in_command = WR);
  accept := push & (!queue[QUEUE_SIZE-1].valid | pop);
  undefine fresh;
  if push then
    fresh.valid := true;
    if in_command = WR then
      fresh.due := (cycle + in_write_latency) % DUE_MODULUS;
    else
      fresh.due := (cycle + in_read_latency) % DUE_MODULUS;
    end;
    fresh.context := in_context;
  end;

  for i := 0 to QUEUE_SIZE-1 do
    next_queue[i] := queue[i];
    if pop then
      if i < QUEUE_SIZE-1 then
        next_queue[i] := queue[i+1];
      else
        next_queue[i].valid := false;
      end;
    end;
  end;
  tail := 0;
  for i := 0 to QUEUE_SIZE-1 do
    if next_queue[i].valid then
      tail := i + 1;
    end;
  end;
  if accept then
    next_queue[tail] := fresh;
  end;
  if !in_pair then
    for i := 0 to QUEUE_SIZE-1 do
      next_queue[i].valid := false;
    end;
  end;
  for i := 0 to QUEUE_SIZE-1 do
    if !next_queue[i].valid then
      undefine next_queue[i].due;
      undefine next_queue[i].context;
    end;
  end;

  -- clock gate of the queue
  enable := pop | accept | (!in_pair & queue[0].valid);
  if enable then
    queue := next_queue;
  elsif queue != next_queue then
    error "queue change lost behind a shut clock gate";
  end;

  if push & !accept then
    overflow := true;
  end;
  if drop then
    missed := (missed + 1) % MISSED_MODULUS;
  end;

  if rise then
    settle_count := larger(in_read_latency, in_write_latency) + 1;
  elsif settle_count != 0 then
    settle_count := settle_count - 1;
  end;
  if !in_pair then
    settle_count := 0;
  end;
  pair_last := in_pair;

  next_sync(sync, sync_count, in_command = STOP, in_command = SYNC, in_command = RD | in_command = WR | in_first);
  stage := next_stage;
  cycle := (cycle + 1) % DUE_MODULUS;
end;

procedure clock(command: command_t; bank: 0..1; first: boolean; reset_now: boolean);
var
  context: context_t;
  result: result_t;
  spec_overflow_last: boolean;
  spec_missed_last: missed_t;
begin
  context.write := command = WR;
  context.bank := bank;
  spec_overflow_last := spec_overflow;
  spec_missed_last := spec_missed;

  result := spec_cycle(command, context, first, reset_now);

  -- output registers, then the examination stage, then the input registers
  if reset_q then
    output := stage;
  else
    output := idle_result(UNKNOWN);
  end;
  rtl_stage();
  if output != expected[1] then
    error "tracker outputs differ from the specification";
  end;
  if reset_q & (overflow != spec_overflow_last | missed != spec_missed_last) then
    error "tracker status differs from the specification";
  end;
  -- a reset discards the result of the cycle before it as well
  if reset_now then
    expected[1] := idle_result(UNKNOWN);
  else
    expected[1] := expected[0];
  end;
  expected[0] := result;

  in_command := NONE;
  in_first := false;
  in_pair := false;
  if reset_q then
    in_command := command;
    in_first := first;
    in_pair := pair_en;
  end;
  in_context := context;
  if !(in_command = RD | in_command = WR) then
    undefine in_context;
  end;
  in_read_latency := read_latency;
  in_write_latency := write_latency;
  reset_q := !reset_now;
end;

-- inputs of a reset cycle other than the CA pins are left out to save states
ruleset command: command_t; bank: 0..1; first: boolean; reset_now: boolean; pair_write: pair_write_t do
  rule "clock"
    (command = RD | bank = 0) &
    (pair_write = PAIR_SET -> !pair_en) &
    (pair_write = PAIR_CLEAR -> pair_en) &
    (reset_now -> pair_write = PAIR_KEEP & !first)
  ==>
  begin
    if pair_write = PAIR_SET then
      pair_en := true;
    elsif pair_write = PAIR_CLEAR then
      pair_en := false;
    end;
    clock(command, bank, first, reset_now);
    if reset_now then
      pair_en := false;
    end;
  end;
end;

startstate "power up"
begin
  pair_en := false;
  read_latency := READ_LATENCY;
  write_latency := WRITE_LATENCY;
  spec_reset_last := true;
  spec_reset();
  expected[0] := idle_result(UNKNOWN);
  expected[1] := idle_result(UNKNOWN);
  reset_q := false;
  in_command := NONE;
  undefine in_context;
  in_first := false;
  in_pair := false;
  in_read_latency := READ_LATENCY;
  in_write_latency := WRITE_LATENCY;
  rtl_stage();
  output := idle_result(UNKNOWN);
end;

invariant "queue valid bits are contiguous"
  forall i: 1..QUEUE_SIZE-1 do
    !queue[i].valid | queue[i-1].valid
  end;
