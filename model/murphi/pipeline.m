-- ============================================================================
-- pipeline.m : one layer's matcher and readout, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WORDS     : 4;       -- hit buffer words, one kept free
  OPEN_MAX  : 2;       -- windows that the matcher compares
  SLOTS     : 3;       -- open and queued windows
  TRIGGERS  : 3;       -- windows in one run
  HITS      : 6;       -- hits offered in one run
  HIT_LAST  : 4;       -- hit times run from 1 to HIT_LAST
  WINDOW    : 2;       -- crossings in a window
  TIME_END  : HIT_LAST + WINDOW - 1;

  -- Speculative address. With false the matcher issues rp' + 1 whenever
  -- the read in flight is rp', valid or not.
  SPECULATE_ON_CHECKED : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  addr_t    : 0..WORDS-1;
  time_t    : 0..TIME_END+1;
  hit_t     : 0..HITS-1;
  hits_t    : 0..HITS;
  trig_t    : 0..TRIGGERS-1;
  trigs_t   : 0..TRIGGERS;
  owner_t   : enum { MATCHER, READOUT };
  phase_t   : enum { IDLE, READING, DRAINING };

  read_t : record
    valid   : boolean;
    owner   : owner_t;
    checked : boolean;    -- address written before the issue cycle
    addr    : addr_t;
    data    : hit_t;
    window  : trig_t;     -- readout reads only
    last    : boolean;    -- last read of a readout window
  end;

  window_t : record
    id    : trig_t;
    start : time_t;
    truncated : boolean;  -- found the table full, holds no hit
    has   : boolean;      -- a hit of this layer is recorded
    first : addr_t;
    last  : addr_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  trig        : time_t;   -- time_trig_t of the applied entry
  release     : time_t;   -- crossing that the reorder stage now releases
  written     : hits_t;
  dropped     : hits_t;
  hit_time    : array [hit_t] of time_t;
  mem         : array [addr_t] of hit_t;
  wp          : addr_t;
  rp          : addr_t;
  compared    : hits_t;

  macro_read  : read_t;   -- address registered in the macro
  pin_read    : read_t;   -- data registered at the pins

  open_count  : 0..SLOTS;
  open        : array [0..SLOTS-1] of window_t;
  queue_count : 0..SLOTS;
  queue       : array [0..SLOTS-1] of window_t;
  phase       : phase_t;
  read_addr   : addr_t;

  triggers    : trigs_t;
  next_out    : trigs_t;
  delivered   : array [trig_t] of array [hit_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(origin : addr_t; target : addr_t) : addr_t;
begin
  return (target + WORDS - origin) % WORDS;
end;

function covers(w : window_t; t : time_t) : boolean;
begin
  return w.start <= t & t <= w.start + WINDOW - 1;
end;

function window_end(w : window_t) : time_t;
begin
  return w.start + WINDOW - 1;
end;

function hit_in(h : hit_t; w : window_t) : boolean;
begin
  return h < written & !w.truncated & covers(w, hit_time[h]);
end;

function discard_pointer() : addr_t;
begin
  for i : 0..SLOTS-1 do
    if i < queue_count then
      if queue[i].has then
        return queue[i].first;
      end;
    end;
  end;
  for i : 0..SLOTS-1 do
    if i < open_count then
      if open[i].has then
        return open[i].first;
      end;
    end;
  end;
  return rp;
end;

function matching() : 0..OPEN_MAX;
var count : 0..OPEN_MAX;
begin
  count := 0;
  for i : 0..SLOTS-1 do
    if i < open_count then
      if !open[i].truncated then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

-- Scoreboard of a window that has left the readout
procedure window_out(w : window_t);
begin
  if w.id != next_out then
    error "window leaves the readout out of trigger order";
  end;
  for h : hit_t do
    if hit_in(h, w) != delivered[w.id][h] then
      error "readout of a window differs from its hits";
    end;
    delivered[w.id][h] := false;
  end;
  next_out := next_out + 1;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  trig := 0;
  release := 1;
  written := 0;
  dropped := 0;
  undefine hit_time;
  undefine mem;
  wp := 0;
  rp := 0;
  compared := 0;
  clear_read(macro_read);
  clear_read(pin_read);
  open_count := 0;
  undefine open;
  queue_count := 0;
  undefine queue;
  phase := IDLE;
  undefine read_addr;
  triggers := 0;
  next_out := 0;
  for k : trig_t do
    for h : hit_t do
      delivered[k][h] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a hit from the reorder stage, the reorder stage
-- finishing its crossing, a time entry with or without a trigger, and a
-- readout credit.
ruleset hit : boolean; advance : boolean; entry : boolean; trigger : boolean;
        credit : boolean do
rule "cycle"
  (!hit | (written + dropped < HITS & release <= HIT_LAST))
  & (!advance | release <= TIME_END)
  & (!entry | (trig < TIME_END & trig + 1 <= release - 1))
  & (!trigger | (entry & triggers < TRIGGERS & trig + 1 <= HIT_LAST
                 & open_count + queue_count < SLOTS))
  & (!credit | (queue_count > 0 & phase != DRAINING))
==>
var
  usable       : boolean;
  hit_id       : hit_t;
  hit_t_now    : time_t;
  due          : boolean;
  complete     : boolean;
  next_rp      : addr_t;
  dp           : addr_t;
  readout_uses : boolean;
  readout_last : boolean;
  issue        : read_t;
  head         : window_t;
  closing      : window_t;
  freed        : boolean;
begin

  -- Compare stage
  usable := false;
  if pin_read.valid then
    if pin_read.owner = MATCHER & pin_read.checked & pin_read.addr = rp then
      usable := true;
    end;
  end;

  due := false;
  if usable then
    hit_id := pin_read.data;
    if hit_id != compared then
      error "matcher compares a hit out of order";
    end;
    hit_t_now := hit_time[hit_id];
    due := hit_t_now <= trig;
  end;

  if due then
    for i : 0..SLOTS-1 do
      if i < open_count then
        if !open[i].truncated & covers(open[i], hit_t_now) then
          if !open[i].has then
            open[i].has := true;
            open[i].first := rp;
          end;
          open[i].last := rp;
        end;
      end;
    end;
  end;

  -- Oldest window complete in the layer
  complete := false;
  if open_count > 0 then
    if open[0].truncated then
      complete := true;
    elsif usable then
      complete := hit_t_now > window_end(open[0]);
    else
      complete := rp = wp & release - 1 >= window_end(open[0]);
    end;
  end;

  if due then
    next_rp := (rp + 1) % WORDS;
  else
    next_rp := rp;
  end;

  -- Port B, readout first
  readout_uses := false;
  readout_last := false;
  clear_read(issue);
  if queue_count > 0 then
    head := queue[0];
    if head.has & credit then
      readout_uses := true;
      issue.valid := true;
      issue.owner := READOUT;
      issue.checked := true;
      if phase = READING then
        issue.addr := read_addr;
      else
        issue.addr := head.first;
      end;
      issue.window := head.id;
      readout_last := issue.addr = head.last;
      issue.last := readout_last;
    end;
  end;

  if !readout_uses then
    issue.valid := true;
    issue.owner := MATCHER;
    issue.addr := next_rp;
    if macro_read.valid then
      if macro_read.owner = MATCHER & macro_read.addr = next_rp
         & (macro_read.checked | !SPECULATE_ON_CHECKED) then
        issue.addr := (next_rp + 1) % WORDS;
      end;
    end;
    issue.checked := distance(next_rp, issue.addr) < distance(next_rp, wp);
  end;

  -- The macro returns the word held before this cycle's write
  if issue.checked & !isundefined(mem[issue.addr]) then
    issue.data := mem[issue.addr];
  end;

  -- Write port
  dp := discard_pointer();
  if hit then
    if distance(dp, wp) = WORDS - 1 then
      dropped := dropped + 1;
    else
      if issue.checked & issue.addr = wp then
        error "checked read meets a write";
      end;
      for i : 0..SLOTS-1 do
        if i < queue_count then
          if queue[i].has & distance(queue[i].first, wp) <= distance(queue[i].first, queue[i].last) then
            error "write over a word of a queued window";
          end;
        end;
      end;
      for i : 0..SLOTS-1 do
        if i < open_count then
          if open[i].has & distance(open[i].first, wp) <= distance(open[i].first, open[i].last) then
            error "write over a word of an open window";
          end;
        end;
      end;
      mem[wp] := written;
      hit_time[written] := release;
      written := written + 1;
      wp := (wp + 1) % WORDS;
    end;
  end;
  if advance then
    release := release + 1;
  end;

  -- Readout data at the pins
  freed := false;
  if pin_read.valid then
    if pin_read.owner = READOUT then
      if delivered[pin_read.window][pin_read.data] then
        error "hit read out twice for one window";
      end;
      delivered[pin_read.window][pin_read.data] := true;
      if pin_read.last then
        freed := true;
      end;
    end;
  end;
  if queue_count > 0 then
    if !queue[0].has then
      freed := true;
    end;
  end;

  -- Read pipeline
  pin_read := macro_read;
  macro_read := issue;
  if !macro_read.checked then
    undefine macro_read.data;
  end;

  -- Readout queue, a window freed once its last read is back
  if readout_uses then
    if readout_last then
      phase := DRAINING;
      undefine read_addr;
    else
      phase := READING;
      read_addr := (issue.addr + 1) % WORDS;
    end;
  end;
  if freed then
    window_out(queue[0]);
    for i : 0..SLOTS-1 do
      if i + 1 < SLOTS then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    phase := IDLE;
  end;

  -- Matcher pointer
  rp := next_rp;
  if due then
    compared := compared + 1;
  end;

  -- Close the oldest window
  if complete then
    closing := open[0];
    for i : 0..SLOTS-1 do
      if i + 1 < SLOTS then
        open[i] := open[i + 1];
      end;
    end;
    open_count := open_count - 1;
    undefine open[open_count];
    if queue_count = SLOTS then
      error "readout queue overflow";
    end;
    queue[queue_count] := closing;
    queue_count := queue_count + 1;
  end;

  -- Install the entry's trigger
  if entry then
    trig := trig + 1;
  end;
  -- A trigger that finds the table full keeps its place in order
  if trigger then
    open[open_count].id := triggers;
    open[open_count].start := trig;
    open[open_count].truncated := matching() = OPEN_MAX;
    open[open_count].has := false;
    undefine open[open_count].first;
    undefine open[open_count].last;
    open_count := open_count + 1;
    triggers := triggers + 1;
  end;

  -- Words outside the buffer hold nothing that is read
  dp := discard_pointer();
  for a : addr_t do
    if distance(dp, a) >= distance(dp, wp) then
      undefine mem[a];
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "windows and unread hits lie inside the buffer"
  distance(discard_pointer(), rp) <= distance(discard_pointer(), wp)
  & forall i : 0..SLOTS-1 do
      i < queue_count -> (queue[i].has ->
        distance(discard_pointer(), queue[i].last) < distance(discard_pointer(), wp))
    end
  & forall i : 0..SLOTS-1 do
      i < open_count -> (open[i].has ->
        distance(discard_pointer(), open[i].last) < distance(discard_pointer(), wp))
    end;

liveness "drained"
  trig = TIME_END
  & release = TIME_END + 1
  & open_count = 0
  & queue_count = 0
  & rp = wp
  & compared = written
  & phase = IDLE;
