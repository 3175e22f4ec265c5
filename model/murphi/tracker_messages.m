-- command tracker of one channel against a legal link, message level

const
  QUEUE_SIZE: 2;
  READ_LATENCY: 2;
  WRITE_LATENCY: 3;
  MAX_LATENCY: READ_LATENCY > WRITE_LATENCY ? READ_LATENCY : WRITE_LATENCY;
  WCK_PRE: 1;
  WCK_IDLE: 2;
  DUE_MODULUS: 16;
  FLIGHT_SIZE: 4;
  ID_COUNT: 6;

  -- proposed rules; false gives the specification as written
  LOSE_BURSTS: true;
  CHECK_OVERFLOW: true;
  TIMED_UNKNOWN: true;

type
  due_t: 0..DUE_MODULUS-1;
  wait_t: 0..MAX_LATENCY;
  id_t: 0..ID_COUNT-1;
  count_t: 0..255;
  sync_t: enum { UNKNOWN, OFF, STARTING, SYNCED };
  command_t: enum { NONE, RD, WR, SYNC, STOP };
  pair_write_t: enum { PAIR_KEEP, PAIR_SET, PAIR_CLEAR };

  context_t: record
    write: boolean;
    bank: 0..1;
  end;

  entry_t: record
    due: due_t;
    context: context_t;
    id: id_t;
    lost: boolean;
  end;

  burst_t: record
    wait: wait_t;
    context: context_t;
    id: id_t;
    queued: boolean;
    dropped: boolean;
  end;

var
  pair_en: boolean;
  settle: 0..MAX_LATENCY+2;
  queue_count: 0..QUEUE_SIZE;
  queue: array [0..QUEUE_SIZE-1] of entry_t;
  sync_state: sync_t;
  sync_count: count_t;

  link_state: sync_t;
  link_count: count_t;
  flight_count: 0..FLIGHT_SIZE;
  flight: array [0..FLIGHT_SIZE-1] of burst_t;

-- relative due: (due - t) mod DUE_MODULUS, so 0 is due and the upper half has passed
function passed(due: due_t): boolean;
begin
  return due > DUE_MODULUS / 2 & due < DUE_MODULUS;
end;

-- relative due mapped so that entries due earlier compare lower
function ordered(due: due_t): due_t;
begin
  return (due + DUE_MODULUS / 2 - 1) % DUE_MODULUS;
end;

function latency(write: boolean): wait_t;
begin
  if write then
    return WRITE_LATENCY;
  else
    return READ_LATENCY;
  end;
end;

function id_free(id: id_t): boolean;
begin
  for i := 0 to FLIGHT_SIZE-1 do
    if i < flight_count & flight[i].id = id then
      return false;
    end;
  end;
  for i := 0 to QUEUE_SIZE-1 do
    if i < queue_count & queue[i].id = id then
      return false;
    end;
  end;
  return true;
end;

function new_id(): id_t;
begin
  for id := 0 to ID_COUNT-1 do
    if id_free(id) then
      return id;
    end;
  end;
  error "no free command id";
  return 0;
end;

procedure flush();
begin
  queue_count := 0;
  undefine queue;
  for i := 0 to FLIGHT_SIZE-1 do
    if i < flight_count then
      flight[i].queued := false;
    end;
  end;
end;

procedure remove_head();
begin
  for i := 0 to QUEUE_SIZE-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_SIZE-1];
  queue_count := queue_count - 1;
  if queue_count < QUEUE_SIZE - 1 then
    undefine queue[queue_count];
  end;
end;

procedure mark_lost(id: id_t);
begin
  for i := 0 to QUEUE_SIZE-1 do
    if i < queue_count & queue[i].id = id then
      queue[i].lost := true;
    end;
  end;
end;

procedure reset_tracker();
begin
  pair_en := false;
  settle := 0;
  flush();
  sync_state := UNKNOWN;
  if TIMED_UNKNOWN then
    sync_count := WCK_IDLE + WCK_PRE + 1;
  else
    undefine sync_count;
  end;
end;

-- sync update of the specification, made once a cycle
procedure update_sync(stop: boolean; sync: boolean; activity: boolean);
begin
  if stop then
    sync_state := OFF;
  elsif sync_state = UNKNOWN & TIMED_UNKNOWN then
    if sync then
      sync_count := WCK_IDLE + WCK_PRE + 1;
    elsif activity then
      if sync_count < WCK_IDLE then
        sync_count := WCK_IDLE;
      end;
    elsif sync_count = 0 then
      sync_state := OFF;
    else
      sync_count := sync_count - 1;
    end;
  elsif sync then
    if sync_state = SYNCED then
      sync_count := WCK_IDLE;
    else
      sync_state := STARTING;
      sync_count := WCK_PRE;
    end;
  elsif sync_state = STARTING then
    if sync_count = 0 then
      sync_state := SYNCED;
      sync_count := WCK_IDLE;
    else
      sync_count := sync_count - 1;
    end;
  elsif sync_state = SYNCED then
    if activity then
      sync_count := WCK_IDLE;
    elsif sync_count = 0 then
      sync_state := OFF;
    else
      sync_count := sync_count - 1;
    end;
  end;
  if sync_state = OFF | (sync_state = UNKNOWN & !TIMED_UNKNOWN) then
    undefine sync_count;
  end;
end;

-- the link keeps WCK running while any burst is in flight
procedure update_link(stop: boolean; sync: boolean; activity: boolean);
begin
  if stop then
    link_state := OFF;
    undefine link_count;
  elsif sync then
    if link_state = SYNCED then
      link_count := WCK_IDLE;
    else
      link_state := STARTING;
      link_count := WCK_PRE;
    end;
  elsif link_state = STARTING then
    if link_count = 0 then
      link_state := SYNCED;
      link_count := WCK_IDLE;
    else
      link_count := link_count - 1;
    end;
  elsif link_state = SYNCED then
    if activity then
      link_count := WCK_IDLE;
    elsif link_count > 0 then
      link_count := link_count - 1;
    elsif flight_count = 0 then
      link_state := OFF;
      undefine link_count;
    end;
  end;
end;

procedure cycle(command: command_t; bank: 0..1; lose: boolean; pair_write: pair_write_t; reset: boolean);
var
  at_pins: boolean;
  first: boolean;
  burst: burst_t;
  paired: boolean;
  issue: boolean;
  fresh: burst_t;
begin
  undefine burst;
  undefine fresh;

  -- register write takes effect at the start of the cycle
  if pair_write = PAIR_SET & !pair_en then
    pair_en := true;
    flush();
    settle := MAX_LATENCY + 2;
  elsif pair_write = PAIR_CLEAR & pair_en then
    pair_en := false;
    flush();
    settle := 0;
  end;

  -- burst of the oldest command
  at_pins := flight_count > 0 & flight[0].wait = 0;
  first := at_pins & !lose & !reset;
  if at_pins then
    burst := flight[0];
    for i := 0 to FLIGHT_SIZE-2 do
      flight[i] := flight[i+1];
    end;
    undefine flight[FLIGHT_SIZE-1];
    flight_count := flight_count - 1;
    if lose then
      mark_lost(burst.id);
    end;
    assert link_state = SYNCED "link drives a burst without WCK";
  end;

  if !reset then
    -- sync class at the first half
    if first & link_state = SYNCED then
      if sync_state = OFF then
        error "burst on a running WCK classed NO_SYNC in OFF";
      end;
      if sync_state = STARTING then
        error "burst on a running WCK classed NO_SYNC in STARTING";
      end;
    end;

    -- head examination
    paired := false;
    if queue_count > 0 & pair_en then
      if queue[0].due = 0 & first then
        if queue[0].id != burst.id then
          error "burst paired with another command";
        end;
        if queue[0].context != burst.context then
          error "paired burst takes another context";
        end;
        paired := true;
        remove_head();
      elsif passed(queue[0].due) then
        if !queue[0].lost then
          error "entry counted as missed while its burst is still to come";
        end;
        remove_head();
      end;
    end;

    if first & !paired then
      if burst.queued then
        error "burst of a queued command not paired";
      end;
      if pair_en & settle = 0 & !burst.dropped then
        error "burst of a legal command classed NO_CMD";
      end;
    end;
  end;

  -- command of the cycle
  issue := command = RD | command = WR;
  if issue then
    fresh.wait := latency(command = WR);
    fresh.context.write := command = WR;
    fresh.context.bank := bank;
    fresh.id := new_id();
    fresh.queued := false;
    fresh.dropped := false;
    if pair_en & !reset then
      if queue_count < QUEUE_SIZE then
        queue[queue_count].due := fresh.wait;
        queue[queue_count].context := fresh.context;
        queue[queue_count].id := fresh.id;
        queue[queue_count].lost := false;
        queue_count := queue_count + 1;
        fresh.queued := true;
      else
        fresh.dropped := true;
        if CHECK_OVERFLOW then
          error "queue overflow on a legal link";
        end;
      end;
    end;
    flight[flight_count] := fresh;
    flight_count := flight_count + 1;
  end;

  -- sync updates
  update_link(command = STOP, command = SYNC, issue | (at_pins & !lose));
  if reset then
    reset_tracker();
  else
    update_sync(command = STOP, command = SYNC, issue | first);
  end;

  -- next cycle
  for i := 0 to QUEUE_SIZE-1 do
    if i < queue_count then
      queue[i].due := (queue[i].due + DUE_MODULUS - 1) % DUE_MODULUS;
    end;
  end;
  for i := 0 to FLIGHT_SIZE-1 do
    if i < flight_count then
      flight[i].wait := flight[i].wait - 1;
    end;
  end;
  if settle > 0 then
    settle := settle - 1;
  end;
end;

-- a legal link: bursts in issue order, two cycles apart, WCK running,
-- no stop and no restarted preamble with a burst in flight
function legal(command: command_t; bank: 0..1; lose: boolean): boolean;
var
  last: 0..MAX_LATENCY+2;
begin
  if lose & !(LOSE_BURSTS & flight_count > 0 & flight[0].wait = 0) then
    return false;
  end;
  if (command = NONE | command = SYNC | command = STOP) & bank != 0 then
    return false;
  end;
  if command = RD | command = WR then
    if link_state != SYNCED & link_state != STARTING then
      return false;
    end;
    if flight_count = FLIGHT_SIZE then
      return false;
    end;
    if flight_count > 0 then
      last := flight[flight_count-1].wait + 2;
      if latency(command = WR) < last then
        return false;
      end;
    end;
  end;
  if command = STOP & flight_count > 0 then
    return false;
  end;
  if command = SYNC & link_state = STARTING & flight_count > 0 then
    return false;
  end;
  return true;
end;

ruleset command: command_t; bank: 0..1; lose: boolean; pair_write: pair_write_t; reset: boolean do
  rule "cycle"
    legal(command, bank, lose) & !(reset & pair_write != PAIR_KEEP)
  ==>
  begin
    cycle(command, bank, lose, pair_write, reset);
  end;
end;

startstate "after reset"
begin
  flight_count := 0;
  undefine flight;
  link_state := OFF;
  undefine link_count;
  reset_tracker();
end;

invariant "queue in due order"
  queue_count < 2 | ordered(queue[0].due) < ordered(queue[1].due);

invariant "no entry aliased by the due modulus"
  forall i: 0..QUEUE_SIZE-1 do
    i >= queue_count | queue[i].due <= MAX_LATENCY | queue[i].due > DUE_MODULUS / 2
  end;

liveness "queue drains"
  queue_count = 0;
