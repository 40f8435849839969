-- ============================================================================
-- messages.m : time stream, trigger slots and readout messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PARTITIONS    : 2;
  SLOTS         : 2;      -- admitted triggers outstanding, slots per partition
  OPEN_MAX      : 1;      -- open windows, below SLOTS so a full table is reached
  WINDOW        : 1;      -- crossings in a window
  CROSSINGS     : 6;      -- crossings sent in one run
  FIFO_DEPTH    : 2;      -- time-stream crossing FIFO
  STATION_DEPTH : 2;      -- register stations on the way to a partition
  CREDITS       : 1;
  BLOCK_WORDS   : 2;      -- header and trailer of a superlayer block
  EVENTS        : 4;      -- event numbers, modulo
  RESETS        : 1;      -- crossing resets in one run

  -- Where the top admits a trigger. With false, admission is made as the
  -- entry enters the time-stream FIFO, so a crossing reset that clears the
  -- FIFO loses an admitted trigger.
  ADMIT_IN_CORE : true;

  -- How a trigger that finds the table full is closed. With false it goes
  -- straight to the readout queue, ahead of older windows still open.
  TRUNCATED_IN_ORDER : true;

  -- When a partition reacts to a crossing reset. With false it reacts on
  -- its synchronized reset, while entries of the old time base may still
  -- wait in its register stations.
  RESET_IN_STREAM : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  part_t     : 0..PARTITIONS-1;
  base_t     : 0..RESETS;
  event_t    : 0..EVENTS-1;
  crossing_t : 0..CROSSINGS;
  slot_t     : 0..SLOTS;
  open_t     : 0..OPEN_MAX;
  fifo_t     : 0..FIFO_DEPTH;
  station_t  : 0..STATION_DEPTH;
  credit_t   : 0..CREDITS;
  word_t     : 0..BLOCK_WORDS;

  entry_t : record
    trigger  : boolean;   -- a trigger was accepted in this crossing
    base     : base_t;    -- time base, one per crossing reset
    admitted : boolean;
    event    : event_t;
  end;

  window_t : record
    event     : event_t;
    start     : crossing_t;
    truncated : boolean;
  end;

  queued_t : record
    event     : event_t;
    truncated : boolean;
  end;

  word_msg_t : record
    event : event_t;
    last  : boolean;
  end;

  partition_t : record
    applied     : crossing_t;
    open_count  : slot_t;
    open        : array [0..SLOTS-1] of window_t;
    queue_count : slot_t;
    queue       : array [0..SLOTS-1] of queued_t;
    words_sent  : word_t;
    credits     : credit_t;
    base        : base_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  generated     : crossing_t;
  resets        : 0..RESETS;
  next_number   : event_t;
  outstanding   : slot_t;

  fifo_count    : fifo_t;
  fifo          : array [0..FIFO_DEPTH-1] of entry_t;

  station_count : array [part_t] of station_t;
  station       : array [part_t] of array [0..STATION_DEPTH-1] of entry_t;

  part          : array [part_t] of partition_t;

  top_count     : array [part_t] of credit_t;
  top_fifo      : array [part_t] of array [0..CREDITS-1] of word_msg_t;
  credit_return : array [part_t] of credit_t;

  build_event   : event_t;
  build_part    : part_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slots_used(p : part_t) : slot_t;
begin
  return part[p].open_count + part[p].queue_count;
end;

function station_triggers(p : part_t) : station_t;
var count : station_t;
begin
  count := 0;
  for i : 0..STATION_DEPTH-1 do
    if i < station_count[p] then
      if station[p][i].admitted then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function fifo_triggers() : fifo_t;
var count : fifo_t;
begin
  count := 0;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].admitted then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure admit(var entry : entry_t);
begin
  if entry.trigger & outstanding < SLOTS then
    entry.admitted := true;
    entry.event := next_number;
    next_number := (next_number + 1) % EVENTS;
    outstanding := outstanding + 1;
  else
    entry.admitted := false;
    undefine entry.event;
  end;
end;

procedure queue_window(p : part_t; event : event_t; truncated : boolean);
begin
  if part[p].queue_count = SLOTS then
    error "readout queue overflow";
  end;
  part[p].queue[part[p].queue_count].event := event;
  part[p].queue[part[p].queue_count].truncated := truncated;
  part[p].queue_count := part[p].queue_count + 1;
end;

function matching(p : part_t) : open_t;
var count : open_t;
begin
  count := 0;
  for i : 0..SLOTS-1 do
    if i < part[p].open_count then
      if !part[p].open[i].truncated then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure close_oldest(p : part_t; truncated : boolean);
begin
  queue_window(p, part[p].open[0].event, truncated | part[p].open[0].truncated);
  for i : 0..SLOTS-1 do
    if i + 1 < SLOTS then
      part[p].open[i] := part[p].open[i + 1];
    end;
  end;
  part[p].open_count := part[p].open_count - 1;
  undefine part[p].open[part[p].open_count];
end;

procedure reset_reaction(p : part_t);
begin
  while part[p].open_count > 0 do
    close_oldest(p, true);
  end;
  part[p].base := resets;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  generated := 0;
  resets := 0;
  next_number := 0;
  outstanding := 0;
  fifo_count := 0;
  undefine fifo;
  for p : part_t do
    station_count[p] := 0;
    undefine station[p];
    part[p].applied := 0;
    part[p].open_count := 0;
    undefine part[p].open;
    part[p].queue_count := 0;
    undefine part[p].queue;
    part[p].words_sent := 0;
    part[p].credits := CREDITS;
    part[p].base := 0;
    top_count[p] := 0;
    undefine top_fifo[p];
    credit_return[p] := 0;
  end;
  build_event := 0;
  build_part := 0;
end;

-- ----------------------------------------------------------------------------
-- Crossing side of the top
-- ----------------------------------------------------------------------------

-- The FIFO is read faster than it is written, so a full FIFO only delays
-- the next crossing here.
ruleset trigger : boolean do
  rule "crossing"
    generated < CROSSINGS & fifo_count < FIFO_DEPTH
  ==>
  var entry : entry_t;
  begin
    entry.trigger := trigger;
    entry.base := resets;
    if ADMIT_IN_CORE then
      entry.admitted := false;
      undefine entry.event;
    else
      admit(entry);
    end;
    fifo[fifo_count] := entry;
    fifo_count := fifo_count + 1;
    generated := generated + 1;
  end;
end;

-- Clears the time-stream FIFO and starts a new time base. Crossings go on
-- after a reset, so one is always left to send.
rule "crossing reset"
  resets < RESETS & generated < CROSSINGS
==>
begin
  resets := resets + 1;
  fifo_count := 0;
  undefine fifo;
end;

-- ----------------------------------------------------------------------------
-- Time fanout
-- ----------------------------------------------------------------------------

rule "fanout"
  fifo_count > 0 & forall p : part_t do station_count[p] < STATION_DEPTH end
==>
var entry : entry_t;
begin
  entry := fifo[0];
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  if ADMIT_IN_CORE then
    admit(entry);
  end;

  for p : part_t do
    station[p][station_count[p]] := entry;
    station_count[p] := station_count[p] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

ruleset p : part_t do

  -- Apply the time entry and install its trigger. The synchronized reset
  -- reaches a partition before the first entry of the new time base.
  rule "apply entry"
    station_count[p] > 0
    & (RESET_IN_STREAM | station[p][0].base <= part[p].base)
  ==>
  var entry : entry_t;
  begin
    entry := station[p][0];
    if entry.base > part[p].base then
      reset_reaction(p);
    end;
    if entry.base < part[p].base then
      error "entry of the old time base after the reset reaction";
    end;

    for i : 0..STATION_DEPTH-1 do
      if i + 1 < STATION_DEPTH then
        station[p][i] := station[p][i + 1];
      end;
    end;
    station_count[p] := station_count[p] - 1;
    undefine station[p][station_count[p]];

    part[p].applied := part[p].applied + 1;
    if entry.admitted then
      if slots_used(p) = SLOTS then
        error "trigger arrives with no free slot";
      end;
      if matching(p) = OPEN_MAX & !TRUNCATED_IN_ORDER then
        queue_window(p, entry.event, true);
      else
        part[p].open[part[p].open_count].event := entry.event;
        part[p].open[part[p].open_count].start := part[p].applied;
        part[p].open[part[p].open_count].truncated := matching(p) = OPEN_MAX;
        part[p].open_count := part[p].open_count + 1;
      end;
    end;
  end;

  -- Matcher progress closes the oldest window, never before its end. Time
  -- goes on after the last modelled crossing, so then every window may close.
  rule "close window"
    part[p].open_count > 0
    & (part[p].open[0].truncated
       | part[p].applied >= part[p].open[0].start + WINDOW
       | (generated = CROSSINGS & fifo_count = 0 & station_count[p] = 0))
  ==>
  begin
    close_oldest(p, false);
  end;

  rule "crossing reset seen"
    !RESET_IN_STREAM & part[p].base < resets
  ==>
  begin
    reset_reaction(p);
  end;

  -- Send one block word on a credit
  rule "readout word"
    part[p].queue_count > 0 & part[p].credits > 0
  ==>
  var last : boolean;
  begin
    if top_count[p] = CREDITS then
      error "block word arrives at a full builder FIFO";
    end;
    last := part[p].words_sent + 1 = BLOCK_WORDS;
    top_fifo[p][top_count[p]].event := part[p].queue[0].event;
    top_fifo[p][top_count[p]].last := last;
    top_count[p] := top_count[p] + 1;
    part[p].credits := part[p].credits - 1;

    if last then
      for i : 0..SLOTS-1 do
        if i + 1 < SLOTS then
          part[p].queue[i] := part[p].queue[i + 1];
        end;
      end;
      part[p].queue_count := part[p].queue_count - 1;
      undefine part[p].queue[part[p].queue_count];
      part[p].words_sent := 0;
    else
      part[p].words_sent := part[p].words_sent + 1;
    end;
  end;

  rule "credit"
    credit_return[p] > 0
  ==>
  begin
    if part[p].credits = CREDITS then
      error "credit returned with none in use";
    end;
    part[p].credits := part[p].credits + 1;
    credit_return[p] := credit_return[p] - 1;
  end;

end;

-- ----------------------------------------------------------------------------
-- Event builder
-- ----------------------------------------------------------------------------

rule "build word"
  top_count[build_part] > 0
==>
var word : word_msg_t;
begin
  word := top_fifo[build_part][0];
  for i : 0..CREDITS-1 do
    if i + 1 < CREDITS then
      top_fifo[build_part][i] := top_fifo[build_part][i + 1];
    end;
  end;
  top_count[build_part] := top_count[build_part] - 1;
  undefine top_fifo[build_part][top_count[build_part]];
  credit_return[build_part] := credit_return[build_part] + 1;

  if outstanding = 0 then
    error "block word with no admitted trigger";
  end;
  if word.event != build_event then
    error "block word of another event";
  end;

  if word.last then
    if build_part = PARTITIONS-1 then
      build_part := 0;
      build_event := (build_event + 1) % EVENTS;
      outstanding := outstanding - 1;
    else
      build_part := build_part + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every window in a partition, and every admitted trigger on its way to
-- it, is an admitted trigger whose event has not left the builder.
invariant "every admitted trigger has a slot"
  forall p : part_t do
    slots_used(p) + station_triggers(p) + fifo_triggers() <= outstanding
  end;

invariant "builder FIFO within credits"
  forall p : part_t do
    top_count[p] + credit_return[p] + part[p].credits = CREDITS
  end;

liveness "drained"
  generated = CROSSINGS
  & fifo_count = 0
  & outstanding = 0
  & forall p : part_t do
      station_count[p] = 0
      & slots_used(p) = 0
      & part[p].base = resets
      & top_count[p] = 0
    end;
