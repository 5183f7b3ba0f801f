-- Sector ordering messages

const
  ATOMICS : 3;
  SECTORS : 2;
  ENTRIES : 2;
  VALUES : 4;
  COMMANDS : 2 * ATOMICS;

  -- Rule switches, all true for the plan as fixed
  HOLD_READ_BEHIND_WRITE : true;
  FREE_AT_WRITE_COMMAND : true;
  READS_WAIT_FOR_WRITES : true;
  WRITE_FROM_MERGE_SLOT : true;
  RESPONSES_IN_ORDER : true;
  PARTIAL_WRITE_GROUPS : true;

type
  atomic_t : 0..ATOMICS - 1;
  sector_t : 0..SECTORS - 1;
  entry_t : 0..ENTRIES - 1;
  value_t : 0..VALUES - 1;
  count_t : 0..ATOMICS;
  command_count_t : 0..COMMANDS;
  generation_t : 0..1;
  opcode_t : enum { ADD, SWAP };
  progress_t : enum { QUEUED, MEMBER, APPLIED, RESPONDED };
  entry_state_t : enum { FREE, HELD, READING, OPEN, CLOSED };
  command_kind_t : enum { RD, WR };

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
    applied : count_t;
    read_value : value_t;
  end;

  slot_record_t : record
    valid : boolean;
    sector : sector_t;
    value : value_t;
  end;

  -- Messages
  command_t : record
    kind : command_kind_t;
    sector : sector_t;
    entry : entry_t;
    generation : generation_t;
  end;

  read_data_t : record
    entry : entry_t;
    generation : generation_t;
    value : value_t;
  end;

  write_data_t : record
    sector : sector_t;
    value : value_t;
  end;

  write_t : record
    entry : entry_t;
    generation : generation_t;
    sector : sector_t;
    read_value : value_t;
  end;

  response_t : record
    atomic : atomic_t;
    value : value_t;
  end;

var
  request : array [atomic_t] of request_t;
  progress : array [atomic_t] of progress_t;
  responded : array [sector_t] of count_t;
  final_value : array [sector_t] of value_t;
  reads : array [sector_t] of count_t;
  writes : array [sector_t] of count_t;

  entry : array [entry_t] of entry_record_t;
  merge : array [entry_t] of array [generation_t] of slot_record_t;

  -- Write group: scheduled writes, then write commands awaiting their burst read
  scheduled : array [atomic_t] of write_t;
  scheduled_count : count_t;
  bursts : array [atomic_t] of write_t;
  burst_count : count_t;

  -- DRAM and its channels
  dram : array [sector_t] of value_t;
  awaiting_data : boolean;
  write_sector : sector_t;
  commands : array [0..COMMANDS - 1] of command_t;
  command_count : command_count_t;
  read_data : array [entry_t] of read_data_t;
  read_data_count : 0..ENTRIES;
  write_data : array [atomic_t] of write_data_t;
  write_data_count : count_t;

  -- Old values on their way to the response link
  responses : array [atomic_t] of response_t;
  response_count : count_t;

-- Operation

function apply(opcode : opcode_t; operand : value_t; old : value_t) : value_t;
begin
  if opcode = ADD then
    return (old + operand) % VALUES;
  end;
  return operand;
end;

-- Table queries

function holds_sector(e : entry_t; s : sector_t) : boolean;
begin
  return entry[e].state != FREE & entry[e].sector = s;
end;

function newest_entry(s : sector_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if holds_sector(e, s) & entry[e].newest then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry_index() : 0..ENTRIES;
begin
  for e : entry_t do
    if entry[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- Receivers accept a message only in a state that expects it. Any other
-- message stays at the head of its channel and ends as a deadlock.
function reading(e : entry_t; g : generation_t) : boolean;
begin
  return entry[e].state = READING & entry[e].generation = g;
end;

function slot_holds(e : entry_t; g : generation_t; s : sector_t) : boolean;
begin
  return merge[e][g].valid & merge[e][g].sector = s;
end;

-- Cover conditions

function burst_waiting(e : entry_t) : boolean;
begin
  return exists k : atomic_t do k < burst_count & bursts[k].entry = e end;
end;

function read_queued(s : sector_t) : boolean;
begin
  return exists k : 0..COMMANDS - 1 do
    k < command_count & commands[k].kind = RD & commands[k].sector = s
  end;
end;

function oldest_of_sector(a : atomic_t) : boolean;
begin
  return !(exists b : atomic_t do
    b < a & progress[b] = QUEUED & request[b].sector = request[a].sector
  end);
end;

function finished() : boolean;
begin
  return (forall a : atomic_t do progress[a] = RESPONDED end)
    & (forall e : entry_t do entry[e].state = FREE end)
    & scheduled_count = 0 & burst_count = 0 & command_count = 0
    & read_data_count = 0 & write_data_count = 0 & !awaiting_data;
end;

-- Channel sends

-- A read carries its entry and generation so that the return can be checked.
procedure send_command(kind : command_kind_t; s : sector_t; e : entry_t; g : generation_t);
begin
  commands[command_count].kind := kind;
  commands[command_count].sector := s;
  if kind = RD then
    commands[command_count].entry := e;
    commands[command_count].generation := g;
  end;
  command_count := command_count + 1;
  if kind = RD then
    reads[s] := reads[s] + 1;
  else
    writes[s] := writes[s] + 1;
  end;
end;

procedure send_read(e : entry_t);
begin
  entry[e].state := READING;
  send_command(RD, entry[e].sector, e, entry[e].generation);
end;

procedure send_response(a : atomic_t; value : value_t);
begin
  responses[response_count].atomic := a;
  responses[response_count].value := value;
  response_count := response_count + 1;
end;

procedure release_entry(e : entry_t);
var
  generation : generation_t;
begin
  generation := entry[e].generation;
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].generation := generation;
end;

-- ALU and merge slot

procedure apply_member(e : entry_t; old : value_t);
var
  a : atomic_t;
  g : generation_t;
begin
  a := entry[e].member[entry[e].applied];
  g := entry[e].generation;
  merge[e][g].valid := true;
  merge[e][g].sector := entry[e].sector;
  merge[e][g].value := apply(request[a].opcode, request[a].operand, old);
  entry[e].applied := entry[e].applied + 1;
  progress[a] := APPLIED;
  send_response(a, old);
end;

-- Starting states, one per request sequence

-- Operands are 1, 2 and 3 in arrival order, so after an exchange the value
-- names the atomic that wrote it and a wrong source cannot go unseen.
ruleset sector1 : sector_t; sector2 : sector_t;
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

  -- Apply in arrival order for the expected values
  for t : sector_t do
    current[t] := 0;
    seen[t] := 0;
    dram[t] := 0;
    responded[t] := 0;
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

  -- Empty the tables and channels
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].generation := 0;
    for g : generation_t do
      undefine merge[e][g];
      merge[e][g].valid := false;
    end;
  end;
  undefine scheduled;
  scheduled_count := 0;
  undefine bursts;
  burst_count := 0;
  awaiting_data := false;
  undefine write_sector;
  undefine commands;
  command_count := 0;
  undefine read_data;
  read_data_count := 0;
  undefine write_data;
  write_data_count := 0;
  undefine responses;
  response_count := 0;
end;
end;

-- Issue: look the sector up and join, allocate or wait

ruleset a : atomic_t do
rule "issue"
  progress[a] = QUEUED & oldest_of_sector(a)
  & (newest_entry(request[a].sector) != ENTRIES
       & entry[newest_entry(request[a].sector)].state != CLOSED
     | free_entry_index() != ENTRIES)
==>
var
  s : sector_t;
  e : 0..ENTRIES;
  f : entry_t;
begin
  s := request[a].sector;
  e := newest_entry(s);

  -- Join an open entry
  if e != ENTRIES then
    if entry[e].state != CLOSED then
      cover "atomic joins an entry whose read is in flight" entry[e].state = READING;
      entry[e].member[entry[e].members] := a;
      entry[e].members := entry[e].members + 1;
      progress[a] := MEMBER;
      return;
    end;
  end;

  -- Allocate, holding the read while the sector's old write has not left
  f := free_entry_index();
  if e != ENTRIES then
    entry[e].newest := false;
  end;
  entry[f].sector := s;
  entry[f].generation := 1 - entry[f].generation;
  entry[f].newest := true;
  entry[f].members := 1;
  entry[f].member[0] := a;
  entry[f].applied := 0;
  progress[a] := MEMBER;
  cover "entry reused while its old burst is pending" burst_waiting(f);
  if e != ENTRIES & HOLD_READ_BEHIND_WRITE then
    entry[f].state := HELD;
  else
    send_read(f);
  end;
end;
end;

-- Held read leaves once no older entry holds the sector

ruleset e : entry_t do
rule "release held read"
  entry[e].state = HELD
  & !(exists f : entry_t do f != e & holds_sector(f, entry[e].sector) end)
==>
begin
  cover "held read released" true;
  send_read(e);
end;
end;

-- DRAM takes its next command

ruleset k : 0..COMMANDS - 1 do
rule "DRAM command"
  k < command_count & !awaiting_data
  & (k = 0 | !READS_WAIT_FOR_WRITES & commands[k].kind = RD)
==>
var
  s : sector_t;
begin
  s := commands[k].sector;
  if commands[k].kind = RD then
    read_data[read_data_count].entry := commands[k].entry;
    read_data[read_data_count].generation := commands[k].generation;
    read_data[read_data_count].value := dram[s];
    read_data_count := read_data_count + 1;
  else
    awaiting_data := true;
    write_sector := s;
  end;
  for j : 0..COMMANDS - 2 do
    if j >= k then
      commands[j] := commands[j + 1];
    end;
  end;
  undefine commands[COMMANDS - 1];
  command_count := command_count - 1;
end;
end;

rule "DRAM write data"
  awaiting_data & write_data_count > 0 & write_data[0].sector = write_sector
==>
begin
  cover "write data lands ahead of a read of its sector" read_queued(write_sector);
  dram[write_sector] := write_data[0].value;
  for k : 0..ATOMICS - 2 do
    write_data[k] := write_data[k + 1];
  end;
  undefine write_data[ATOMICS - 1];
  write_data_count := write_data_count - 1;
  awaiting_data := false;
  undefine write_sector;
end;

-- Read return: match the data to its entry and apply the first member

rule "read return"
  read_data_count > 0 & reading(read_data[0].entry, read_data[0].generation)
==>
var
  e : entry_t;
begin
  e := read_data[0].entry;
  entry[e].state := OPEN;
  if !WRITE_FROM_MERGE_SLOT then
    entry[e].read_value := read_data[0].value;
  end;
  apply_member(e, read_data[0].value);
  for k : 0..ENTRIES - 2 do
    read_data[k] := read_data[k + 1];
  end;
  undefine read_data[ENTRIES - 1];
  read_data_count := read_data_count - 1;
end;

-- Chained atomic: read the merge slot and apply

ruleset e : entry_t do
rule "chained ALU job"
  entry[e].state = OPEN & entry[e].applied < entry[e].members
  & slot_holds(e, entry[e].generation, entry[e].sector)
==>
begin
  apply_member(e, merge[e][entry[e].generation].value);
end;
end;

-- Write scheduling closes the entry to new members

ruleset e : entry_t do
rule "schedule write"
  entry[e].state = OPEN & entry[e].applied = entry[e].members
  & (PARTIAL_WRITE_GROUPS | forall f : entry_t do entry[f].state = OPEN end)
==>
begin
  entry[e].state := CLOSED;
  scheduled[scheduled_count].entry := e;
  scheduled[scheduled_count].generation := entry[e].generation;
  scheduled[scheduled_count].sector := entry[e].sector;
  if !WRITE_FROM_MERGE_SLOT then
    scheduled[scheduled_count].read_value := entry[e].read_value;
  end;
  scheduled_count := scheduled_count + 1;
  if !FREE_AT_WRITE_COMMAND then
    release_entry(e);
  end;
end;
end;

-- Write command leaves and frees the entry

rule "write command"
  scheduled_count > 0
==>
var
  e : entry_t;
begin
  e := scheduled[0].entry;
  if FREE_AT_WRITE_COMMAND then
    release_entry(e);
  end;
  send_command(WR, scheduled[0].sector, e, scheduled[0].generation);
  bursts[burst_count] := scheduled[0];
  burst_count := burst_count + 1;
  for k : 0..ATOMICS - 2 do
    scheduled[k] := scheduled[k + 1];
  end;
  undefine scheduled[ATOMICS - 1];
  scheduled_count := scheduled_count - 1;
end;

-- Write burst reads its merge slot by entry and generation

rule "write burst read"
  burst_count > 0 & slot_holds(bursts[0].entry, bursts[0].generation, bursts[0].sector)
==>
var
  e : entry_t;
  g : generation_t;
begin
  e := bursts[0].entry;
  g := bursts[0].generation;
  write_data[write_data_count].sector := bursts[0].sector;
  if WRITE_FROM_MERGE_SLOT then
    write_data[write_data_count].value := merge[e][g].value;
  else
    write_data[write_data_count].value := bursts[0].read_value;
  end;
  write_data_count := write_data_count + 1;
  undefine merge[e][g];
  merge[e][g].valid := false;
  for k : 0..ATOMICS - 2 do
    bursts[k] := bursts[k + 1];
  end;
  undefine bursts[ATOMICS - 1];
  burst_count := burst_count - 1;
end;

-- Response link takes old values in completion order

ruleset k : atomic_t do
rule "response"
  k < response_count & (k = 0 | !RESPONSES_IN_ORDER)
==>
var
  a : atomic_t;
  s : sector_t;
begin
  a := responses[k].atomic;
  s := request[a].sector;
  assert request[a].rank = responded[s] "sector responds out of arrival order";
  assert responses[k].value = request[a].expected "old value differs from the arrival-order result";
  responded[s] := responded[s] + 1;
  progress[a] := RESPONDED;
  for j : atomic_t do
    if j >= k & j < ATOMICS - 1 then
      responses[j] := responses[j + 1];
    end;
  end;
  undefine responses[ATOMICS - 1];
  response_count := response_count - 1;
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

liveness "every atomic responds and is written back"
  finished();
