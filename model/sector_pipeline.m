-- Sector pipeline, cycle by cycle

const
  ATOMICS : 3;
  SECTORS : 2;
  ENTRIES : 2;
  CHANNELS : 2;
  VALUES : 4;
  -- Latencies are cut from RL 10 and WL 4, because only their parity and
  -- their order (RL above WL) matter to the ordering rules
  READ_LATENCY : 4;
  WRITE_LATENCY : 2;

  -- Forward rule: 0 merge slot only, 1 forward to every chained atomic,
  -- 2 forward only to the next ALU job
  FORWARD_RULE : 2;

  -- Rule switches, all true for the plan as fixed
  CLOSE_AT_SCHEDULE : true;
  NEW_ENTRY_AT_CLOSED : true;
  HOLD_READ_BEHIND_WRITE : true;
  WRITE_WAITS_FOR_JOINS : true;
  SEND_AFTER_SCHEDULE : true;
  WRITE_FROM_MERGE_SLOT : true;
  PARTIAL_WRITE_GROUPS : true;

type
  atomic_t : 0..ATOMICS - 1;
  sector_t : 0..SECTORS - 1;
  entry_t : 0..ENTRIES - 1;
  channel_t : 0..CHANNELS - 1;
  value_t : 0..VALUES - 1;
  count_t : 0..ATOMICS;
  generation_t : 0..1;
  opcode_t : enum { ADD, SWAP };
  progress_t : enum { QUEUED, FRONT, MEMBER, DONE };
  entry_state_t : enum { FREE, HELD, READ_QUEUED, READING, OPEN, CLOSED };
  source_t : enum { READ_DATA, MERGE_SLOT, FORWARD };
  action_t : enum { JOIN, NEW_ENTRY };

  request_t : record
    sector : sector_t;
    opcode : opcode_t;
    operand : value_t;
    rank : count_t;
    expected : value_t;
  end;

  entry_record_t : record
    state : entry_state_t;
    sector : sector_t;
    generation : generation_t;
    newest : boolean;
    members : count_t;
    member : array [atomic_t] of atomic_t;
    started : count_t;
    applied : count_t;
    countdown : 0..READ_LATENCY - 1;
    read_value : value_t;
  end;

  merge_slot_t : record
    valid : boolean;
    applied : count_t;
    value : value_t;
  end;

  burst_t : record
    pending : boolean;
    channel : channel_t;
    sector : sector_t;
    value : value_t;
    countdown : 0..WRITE_LATENCY - 1;
  end;

  stage_t : record
    valid : boolean;
    atomic : atomic_t;
  end;

  match_t : record
    valid : boolean;
    atomic : atomic_t;
    action : action_t;
    entry : entry_t;
    generation : generation_t;
  end;

  job_t : record
    valid : boolean;
    atomic : atomic_t;
    entry : entry_t;
    position : atomic_t;
    source : source_t;
    value : value_t;
  end;

  computed_t : record
    valid : boolean;
    entry : entry_t;
    position : atomic_t;
    value : value_t;
  end;

  result_t : record
    fresh : boolean;
    entry : entry_t;
    position : atomic_t;
    value : value_t;
  end;

var
  odd : boolean;
  request : array [atomic_t] of request_t;
  progress : array [atomic_t] of progress_t;
  completed : array [sector_t] of count_t;
  channel_of : array [sector_t] of channel_t;
  final_value : array [sector_t] of value_t;
  dram : array [sector_t] of value_t;
  reads : array [sector_t] of count_t;
  writes : array [sector_t] of count_t;

  pick1 : stage_t;
  pick2 : stage_t;
  issue_stage : stage_t;
  match_stage : match_t;

  entry : array [entry_t] of entry_record_t;
  merge : array [channel_t] of array [entry_t] of array [generation_t] of merge_slot_t;
  burst : array [entry_t] of burst_t;

  slot_job : job_t;
  stage2 : computed_t;
  result : result_t;

-- Operation and decode

function apply(opcode : opcode_t; operand : value_t; old : value_t) : value_t;
begin
  if opcode = ADD then
    return (old + operand) % VALUES;
  end;
  return operand;
end;

function entry_channel(e : entry_t) : channel_t;
begin
  return channel_of[entry[e].sector];
end;

function holds_sector(e : entry_t; s : sector_t) : boolean;
begin
  return entry[e].state != FREE & entry[e].sector = s;
end;

-- Pick and issue

function oldest_of_sector(a : atomic_t) : boolean;
begin
  return !(exists b : atomic_t do
    b < a & progress[b] = QUEUED & request[b].sector = request[a].sector
  end);
end;

function pick_allowed(pick : 0..ATOMICS) : boolean;
begin
  if pick = ATOMICS then
    return true;
  end;
  return odd & !pick1.valid & progress[pick] = QUEUED & oldest_of_sector(pick);
end;

function free_entries() : count_t;
var
  count : count_t;
begin
  count := 0;
  for e : entry_t do
    if entry[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function issue_allowed() : boolean;
begin
  return odd & pick2.valid & !issue_stage.valid;
end;

-- Read commands and returns

function read_return() : 0..ENTRIES;
begin
  if odd then
    for e : entry_t do
      if entry[e].state = READING & entry[e].countdown = 0 then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function burst_pending(c : channel_t) : boolean;
begin
  return exists e : entry_t do burst[e].pending & burst[e].channel = c end;
end;

-- Reads leave on odd cycles, so the data returns in an odd ALU slot, and
-- only one leaves in a cycle, which books that slot for it.
function read_allowed(read : 0..ENTRIES) : boolean;
begin
  if read = ENTRIES then
    return true;
  end;
  return odd & entry[read].state = READ_QUEUED & !burst_pending(entry_channel(read));
end;

-- ALU slots

function chain_ready(e : entry_t) : boolean;
begin
  return (entry[e].state = OPEN | entry[e].state = CLOSED)
    & entry[e].started >= 1 & entry[e].started < entry[e].members;
end;

function any_chain_ready() : boolean;
begin
  return exists e : entry_t do chain_ready(e) end;
end;

function chain_taken(chain : entry_t) : boolean;
begin
  return odd & read_return() = ENTRIES & chain_ready(chain);
end;

function chain_allowed(chain : entry_t) : boolean;
begin
  if odd & read_return() = ENTRIES & any_chain_ready() then
    return chain_ready(chain);
  end;
  return chain = 0;
end;

function chain_source(e : entry_t) : source_t;
begin
  if FORWARD_RULE = 0 then
    return MERGE_SLOT;
  end;
  if FORWARD_RULE = 1 then
    return FORWARD;
  end;
  if stage2.valid & stage2.entry = e & stage2.position + 1 = entry[e].started then
    return FORWARD;
  end;
  return MERGE_SLOT;
end;

function merge_read_channel(chain : entry_t) : 0..CHANNELS;
begin
  if chain_taken(chain) & chain_source(chain) = MERGE_SLOT then
    return entry_channel(chain);
  end;
  return CHANNELS;
end;

function merge_write_channel() : 0..CHANNELS;
begin
  if result.fresh then
    return entry_channel(result.entry);
  end;
  return CHANNELS;
end;

-- Write scheduling and write commands

function chain_done(e : entry_t) : boolean;
begin
  return entry[e].started = entry[e].members & entry[e].applied = entry[e].members;
end;

function schedule_allowed(schedule : 0..ENTRIES) : boolean;
begin
  if schedule = ENTRIES then
    return true;
  end;
  if !PARTIAL_WRITE_GROUPS & (exists e : entry_t do entry[e].state != OPEN end) then
    return false;
  end;
  return entry[schedule].state = OPEN & chain_done(schedule);
end;

-- A write command reads its burst from the merge macro in the same cycle,
-- so it waits for a cycle with no ALU write or chained read on that macro.
function send_allowed(send : 0..ENTRIES; schedule : 0..ENTRIES; chain : entry_t;
                      read : 0..ENTRIES) : boolean;
var
  c : channel_t;
begin
  if send = ENTRIES then
    return true;
  end;
  if entry[send].state != CLOSED & (SEND_AFTER_SCHEDULE | schedule != send) then
    return false;
  end;

  -- An atomic matched before the schedule can still join in the schedule
  -- cycle, so the command also waits until every member is applied.
  if WRITE_WAITS_FOR_JOINS & !chain_done(send) then
    return false;
  end;
  c := entry_channel(send);
  if read != ENTRIES then
    if entry_channel(read) = c then
      return false;
    end;
  end;
  return merge_write_channel() != c & merge_read_channel(chain) != c;
end;

-- Completion

function finished() : boolean;
begin
  return (forall a : atomic_t do progress[a] = DONE end)
    & !slot_job.valid & !stage2.valid & !result.fresh
    & (forall e : entry_t do entry[e].state = FREE & !burst[e].pending end);
end;

-- Table updates

procedure free_entry(e : entry_t);
var
  generation : generation_t;
begin
  generation := entry[e].generation;
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].generation := generation;
end;

procedure allocate(a : atomic_t; held : boolean);
var
  f : 0..ENTRIES;
  s : sector_t;
begin
  f := ENTRIES;
  for e : entry_t do
    if f = ENTRIES & entry[e].state = FREE then
      f := e;
    end;
  end;

  s := request[a].sector;
  for e : entry_t do
    if holds_sector(e, s) then
      entry[e].newest := false;
    end;
  end;

  if held & HOLD_READ_BEHIND_WRITE then
    entry[f].state := HELD;
  else
    entry[f].state := READ_QUEUED;
  end;
  entry[f].sector := s;
  entry[f].generation := 1 - entry[f].generation;
  entry[f].newest := true;
  entry[f].members := 1;
  entry[f].member[0] := a;
  entry[f].started := 0;
  entry[f].applied := 0;
  progress[a] := MEMBER;
end;

procedure join(e : entry_t; a : atomic_t);
begin
  entry[e].member[entry[e].members] := a;
  entry[e].members := entry[e].members + 1;
  progress[a] := MEMBER;
end;

-- Starting states, one per request sequence and channel map

-- Operands are 1, 2 and 3 in arrival order, so after an exchange the value
-- names the atomic that wrote it and a wrong source cannot go unseen.
ruleset sector1 : sector_t; sector2 : sector_t; channel1 : channel_t;
        opcode0 : opcode_t; opcode1 : opcode_t; opcode2 : opcode_t do
startstate "requests"
var
  current : array [sector_t] of value_t;
  seen : array [sector_t] of count_t;
  s : sector_t;
begin
  -- Build the request sequence
  request[0].sector := 0;
  request[1].sector := sector1;
  request[2].sector := sector2;
  request[0].opcode := opcode0;
  request[1].opcode := opcode1;
  request[2].opcode := opcode2;
  for a : atomic_t do
    request[a].operand := a + 1;
  end;
  channel_of[0] := 0;
  channel_of[1] := channel1;

  -- Apply in arrival order for the expected values
  for t : sector_t do
    current[t] := 0;
    seen[t] := 0;
    dram[t] := 0;
    completed[t] := 0;
    reads[t] := 0;
    writes[t] := 0;
  end;
  for a : atomic_t do
    s := request[a].sector;
    request[a].rank := seen[s];
    request[a].expected := current[s];
    current[s] := apply(request[a].opcode, request[a].operand, current[s]);
    seen[s] := seen[s] + 1;
    progress[a] := QUEUED;
  end;
  for t : sector_t do
    final_value[t] := current[t];
  end;

  -- Clear the pipeline and tables
  odd := true;
  undefine pick1;
  pick1.valid := false;
  undefine pick2;
  pick2.valid := false;
  undefine issue_stage;
  issue_stage.valid := false;
  undefine match_stage;
  match_stage.valid := false;
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].generation := 0;
    undefine burst[e];
    burst[e].pending := false;
  end;
  for c : channel_t do
    for e : entry_t do
      for g : generation_t do
        undefine merge[c][e][g];
        merge[c][e][g].valid := false;
      end;
    end;
  end;
  undefine slot_job;
  slot_job.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine result;
  result.fresh := false;
end;
end;

-- One core cycle

ruleset pick : 0..ATOMICS; read : 0..ENTRIES; schedule : 0..ENTRIES; send : 0..ENTRIES;
        chain : entry_t do
rule "cycle"
  !finished()
  & pick_allowed(pick) & read_allowed(read) & schedule_allowed(schedule)
  & chain_allowed(chain) & send_allowed(send, schedule, chain, read)
==>
var
  returning : 0..ENTRIES;
  chained : boolean;
  source : source_t;
  merge_value : value_t;
  issuing : boolean;
  was_state : array [entry_t] of entry_state_t;
  was_sector : array [entry_t] of sector_t;
  last_result : result_t;
  last_stage2 : computed_t;
  last_job : job_t;
  last_match : match_t;
  a : atomic_t;
  e : entry_t;
  s : sector_t;
  c : channel_t;
  g : generation_t;
  old : value_t;
  owned : boolean;
  held : boolean;
  closing : boolean;
  hit : 0..ENTRIES;
begin
  -- Take every decision from the registers at the start of the cycle
  returning := read_return();
  chained := chain_taken(chain);
  issuing := issue_allowed();
  if chained then
    source := chain_source(chain);
    if source = MERGE_SLOT then
      c := entry_channel(chain);
      g := entry[chain].generation;
      assert merge[c][chain][g].valid
        & merge[c][chain][g].applied = entry[chain].started
        "chained read finds the merge slot without its predecessor's result";
      merge_value := merge[c][chain][g].value;
    end;
  end;
  for f : entry_t do
    was_state[f] := entry[f].state;
    if entry[f].state != FREE then
      was_sector[f] := entry[f].sector;
    end;
  end;
  last_result := result;
  last_stage2 := stage2;
  last_job := slot_job;
  last_match := match_stage;

  -- Match the header against the in-flight table
  if !odd & issue_stage.valid then
    a := issue_stage.atomic;
    s := request[a].sector;
    hit := ENTRIES;
    for f : entry_t do
      if holds_sector(f, s) & entry[f].newest then
        hit := f;
      end;
    end;
    if hit != ENTRIES then
      closing := CLOSE_AT_SCHEDULE & (entry[hit].state = CLOSED | schedule = hit);
    end;

    if hit != ENTRIES & !closing then
      match_stage.valid := true;
      match_stage.atomic := a;
      match_stage.action := JOIN;
      match_stage.entry := hit;
      match_stage.generation := entry[hit].generation;
      undefine issue_stage;
      issue_stage.valid := false;
    elsif hit != ENTRIES & !NEW_ENTRY_AT_CLOSED then
      progress[a] := QUEUED;
      undefine issue_stage;
      issue_stage.valid := false;
    elsif free_entries() > 0 then
      match_stage.valid := true;
      match_stage.atomic := a;
      match_stage.action := NEW_ENTRY;
      undefine issue_stage;
      issue_stage.valid := false;
    end;
  end;

  -- Land write bursts in DRAM
  for f : entry_t do
    if burst[f].pending then
      if burst[f].countdown = 0 then
        dram[burst[f].sector] := burst[f].value;
        undefine burst[f];
        burst[f].pending := false;
      else
        burst[f].countdown := burst[f].countdown - 1;
      end;
    end;
  end;

  -- Count down reads in flight
  for f : entry_t do
    if entry[f].state = READING & entry[f].countdown > 0 then
      entry[f].countdown := entry[f].countdown - 1;
    end;
  end;

  -- Send a read command
  if read != ENTRIES then
    s := entry[read].sector;
    entry[read].state := READING;
    entry[read].countdown := READ_LATENCY - 1;
    entry[read].read_value := dram[s];
    reads[s] := reads[s] + 1;
  end;

  -- Write the ALU result to its merge slot
  if last_result.fresh then
    e := last_result.entry;
    c := entry_channel(e);
    g := entry[e].generation;
    merge[c][e][g].valid := true;
    merge[c][e][g].applied := last_result.position + 1;
    merge[c][e][g].value := last_result.value;
    entry[e].applied := entry[e].applied + 1;
  end;

  -- Load the result register from stage 2
  if last_stage2.valid then
    result.fresh := true;
    result.entry := last_stage2.entry;
    result.position := last_stage2.position;
    result.value := last_stage2.value;
  elsif FORWARD_RULE != 1 then
    undefine result;
    result.fresh := false;
  else
    result.fresh := false;
  end;

  -- Compute in stage 1 and check the old value
  if last_job.valid then
    a := last_job.atomic;
    s := request[a].sector;
    if last_job.source = FORWARD then
      old := last_result.value;
    else
      old := last_job.value;
    end;
    assert request[a].rank = completed[s] "sector completes out of arrival order";
    assert old = request[a].expected "old value differs from the arrival-order result";
    completed[s] := completed[s] + 1;
    progress[a] := DONE;
    stage2.valid := true;
    stage2.entry := last_job.entry;
    stage2.position := last_job.position;
    stage2.value := apply(request[a].opcode, request[a].operand, old);
  else
    undefine stage2;
    stage2.valid := false;
  end;

  -- Fill the ALU slot, read return first
  if returning != ENTRIES then
    e := returning;
    slot_job.valid := true;
    slot_job.atomic := entry[e].member[0];
    slot_job.entry := e;
    slot_job.position := 0;
    slot_job.source := READ_DATA;
    slot_job.value := entry[e].read_value;
    entry[e].state := OPEN;
    entry[e].started := 1;
    undefine entry[e].countdown;
    if WRITE_FROM_MERGE_SLOT then
      undefine entry[e].read_value;
    end;
  elsif chained then
    e := chain;
    if source = MERGE_SLOT & last_stage2.valid then
      cover "merge slot read after another sector's job" was_sector[last_stage2.entry] != entry[e].sector;
    end;
    slot_job.valid := true;
    slot_job.atomic := entry[e].member[entry[e].started];
    slot_job.entry := e;
    slot_job.position := entry[e].started;
    slot_job.source := source;
    cover "chained atomic takes the forwarded result" source = FORWARD;
    if source = MERGE_SLOT then
      slot_job.value := merge_value;
    else
      undefine slot_job.value;
    end;
    entry[e].started := entry[e].started + 1;
  else
    undefine slot_job;
    slot_job.valid := false;
  end;

  -- Commit the registered match
  if odd & last_match.valid then
    a := last_match.atomic;
    s := request[a].sector;
    if last_match.action = JOIN then
      e := last_match.entry;
      owned := was_state[e] != FREE & was_sector[e] = s
        & entry[e].generation = last_match.generation;
      assert owned & send != e "chained atomic joins an entry whose write has left";
      cover "atomic joins in the cycle its entry's write is scheduled" schedule = e;
      join(e, a);
    else
      held := exists f : entry_t do was_state[f] != FREE & was_sector[f] = s end;
      if send != ENTRIES then
        cover "held entry allocated as the old write leaves" held & was_sector[send] = s;
      end;
      allocate(a, held);
    end;
    undefine match_stage;
    match_stage.valid := false;
  end;

  -- Schedule a write
  if schedule != ENTRIES & schedule != send then
    entry[schedule].state := CLOSED;
  end;

  -- Send a write command and free its entry
  if send != ENTRIES then
    e := send;
    c := entry_channel(e);
    g := entry[e].generation;
    s := entry[e].sector;
    assert merge[c][e][g].valid & merge[c][e][g].applied = entry[e].members
      "write burst reads an incomplete merge slot";
    burst[e].pending := true;
    burst[e].channel := c;
    burst[e].sector := s;
    if WRITE_FROM_MERGE_SLOT then
      burst[e].value := merge[c][e][g].value;
    else
      burst[e].value := entry[e].read_value;
    end;
    burst[e].countdown := WRITE_LATENCY - 1;
    undefine merge[c][e][g];
    merge[c][e][g].valid := false;
    writes[s] := writes[s] + 1;
    free_entry(e);
  end;

  -- Release a held read once the sector's old write command has left
  for f : entry_t do
    if was_state[f] = HELD then
      if !(exists h : entry_t do h != f & was_state[h] != FREE & was_sector[h] = was_sector[f] end) then
        cover "held read released" true;
        entry[f].state := READ_QUEUED;
      end;
    end;
  end;

  -- Issue from pick stage 2
  if issuing then
    issue_stage := pick2;
    undefine pick2;
    pick2.valid := false;
  end;

  -- Advance the pick
  if !odd & pick1.valid & !pick2.valid then
    pick2 := pick1;
    undefine pick1;
    pick1.valid := false;
  end;
  if pick != ATOMICS then
    pick1.valid := true;
    pick1.atomic := pick;
    progress[pick] := FRONT;
  end;

  odd := !odd;
end;
end;

rule "idle after completion"
  finished()
==>
begin
end;

-- Properties

invariant "one entry owns a sector's data, with one write per read"
  forall s : sector_t do
    writes[s] <= reads[s] & reads[s] <= writes[s] + 1
    & forall e : entry_t do
        forall f : entry_t do
          (e != f & holds_sector(e, s) & holds_sector(f, s))
            -> (entry[e].state = HELD | entry[f].state = HELD)
        end
      end
  end;

invariant "DRAM ends with the arrival-order result"
  finished() -> (forall s : sector_t do dram[s] = final_value[s] end);

liveness "every atomic completes and is written back"
  finished();
