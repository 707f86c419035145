-- RBF cluster flush protocol between the top and two slices that share write channel 0

const
  -- sizes
  SLICE_COUNT: 2;
  LINE_COUNT: 2;
  CHANNEL_COUNT: 2;
  CREDITS: 1;
  SLOT_LEAD: 1;
  GROUP_COUNT: 1;
  QUEUE_DEPTH: 2;
  FLIGHT_DEPTH: 2;
  EGRESS_DEPTH: 4;
  RECORD_DEPTH: 2;
  PIPE_DEPTH: 4;
  BEAT_MAX: 8;

  -- run
  FLUSH_COUNT: 2;
  FILL_SLICE: 0;
  FILL_LINES: 2;
  OTHER_LINES: 1;
  CREDIT_DELAY: true;

  -- rule variants, all false in the checked design
  HALF_WRITTEN_ALWAYS_HOLDS: false;
  HALF_WRITTEN_UNTIL_WRITE: false;
  WAIT_BY_PENDING: false;

type
  slice_t: 0..SLICE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  half_t: 0..1;
  channel_t: 0..CHANNEL_COUNT-1;
  bank_t: 0..15;
  tag_t: 0..1;
  value_t: 0..FLUSH_COUNT;
  flush_t: 0..FLUSH_COUNT;
  count_t: 0..BEAT_MAX;

  entry_t: record
    line: line_t;
    half: half_t;
    value: value_t;
    wait: boolean;
    pre: boolean;
    completes: boolean;
  end;

  flight_t: record
    line: line_t;
    data: array [half_t] of value_t;
    last: boolean;
  end;

  beat_kind: enum { RAW_BEAT, PACKED_BEAT, RECORD_BEAT };
  beat_t: record
    kind: beat_kind;
    line: line_t;
    half: half_t;
    data: array [half_t] of value_t;
    members: array [line_t] of boolean;
    channel: channel_t;
  end;

  group_t: record
    tag: tag_t;
    bank: bank_t;
    members: array [line_t] of boolean;
  end;

  pipe_kind: enum { GRANT, SENT, RETURNED };
  pipe_t: record
    kind: pipe_kind;
    channel: channel_t;
    beat: beat_t;
  end;

  slice_state: record
    dirty: array [line_t] of boolean;
    pending: array [line_t] of boolean;
    data: array [line_t] of array [half_t] of value_t;
    half_written: boolean;
    half_line: line_t;
    half_before_start: boolean;
    queue: array [0..QUEUE_DEPTH-1] of entry_t;
    queue_count: 0..QUEUE_DEPTH;
    slot_bank: bank_t;
    working_bank: bank_t;
    flight: array [0..FLIGHT_DEPTH-1] of flight_t;
    flight_count: 0..FLIGHT_DEPTH;
    groups: array [0..GROUP_COUNT-1] of group_t;
    group_count: 0..GROUP_COUNT;
    egress: array [0..EGRESS_DEPTH-1] of beat_t;
    egress_count: 0..EGRESS_DEPTH;
    records: array [0..RECORD_DEPTH-1] of beat_t;
    record_count: 0..RECORD_DEPTH;
    head_channel: channel_t;
    record_channel: channel_t;
    outstanding: count_t;
  end;

  source_state: record
    owes: boolean;
    line: line_t;
    epoch: flush_t;
    lines_left: 0..FILL_LINES;
  end;

  view_t: record
    valid: boolean;
    head_channel: channel_t;
    record_channel: channel_t;
  end;

  ghost_state: record
    dirty: array [line_t] of boolean;
    latest: array [line_t] of array [half_t] of value_t;
    flushed: array [line_t] of boolean;
    owned: array [line_t] of array [half_t] of value_t;
    written: array [line_t] of array [half_t] of boolean;
    recorded: array [line_t] of boolean;
  end;

  phase_t: enum { IDLE, RUNNING };

var
  slices: array [slice_t] of slice_state;
  sources: array [slice_t] of source_state;
  ghost: array [slice_t] of ghost_state;

  phase: phase_t;
  flush_number: flush_t;
  slot: bank_t;
  views: array [slice_t] of view_t;
  requests: array [slice_t] of count_t;
  transit: array [slice_t] of count_t;
  credits: array [channel_t] of 0..CREDITS;
  owed: array [channel_t] of 0..CREDITS;
  pipes: array [slice_t] of array [0..PIPE_DEPTH-1] of pipe_t;
  pipe_counts: array [slice_t] of 0..PIPE_DEPTH;

-- line placement

-- Model slice 0 is cluster slice 0. Its lines 0 and 1 lie in bank 0 with
-- different tags, and line 2 in bank 1. Model slice 1 is cluster slice 4,
-- with line 0 in bank 8 and line 1 in bank 9.
function base_bank(s: slice_t): bank_t;
begin
  return 8 * s;
end;

function line_bank(s: slice_t; l: line_t): bank_t;
begin
  if s = 0 then
    return (l = 2 ? 1 : 0);
  end;
  return 8 + (l = 0 ? 0 : 1);
end;

function line_tag(s: slice_t; l: line_t): tag_t;
begin
  if s = 0 & l = 1 then
    return 1;
  end;
  return 0;
end;

function line_channel(s: slice_t; l: line_t): channel_t;
begin
  return line_bank(s, l) % 4;
end;

-- A record beat goes on bank[3:2] of its group, folded onto the model's two
-- channels, so slice 0's bank-1 records and bank-1 lines use different ones.
function record_channel(b: bank_t): channel_t;
begin
  return (b / 4) % CHANNEL_COUNT;
end;

function slot_bank_of(s: slice_t; t: bank_t): bank_t;
begin
  return (base_bank(s) + t) % 16;
end;

-- slice outputs

function held(s: slice_t; l: line_t): boolean;
begin
  return slices[s].half_written & slices[s].half_line = l
       & (slices[s].half_before_start | HALF_WRITTEN_ALWAYS_HOLDS);
end;

function pickable(s: slice_t; l: line_t): boolean;
begin
  return slices[s].pending[l] & !held(s, l);
end;

function pickable_count(s: slice_t; b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for l: line_t do
    if pickable(s, l) & line_bank(s, l) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function any_pending(s: slice_t): boolean;
begin
  return exists l: line_t do slices[s].pending[l] end;
end;

function busy(s: slice_t): boolean;
begin
  return any_pending(s) | slices[s].flight_count > 0 | slices[s].group_count > 0
       | slices[s].egress_count > 0 | slices[s].record_count > 0 | slices[s].outstanding > 0;
end;

function pre_unwritten(s: slice_t): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do
    i < slices[s].queue_count & slices[s].queue[i].pre
  end;
end;

-- A line reserves two data entries and the record beats it can close: an
-- evicted group, and at the end of its bank every open group.
function records_needed(last: boolean): count_t;
begin
  if last then
    return 2 * GROUP_COUNT;
  end;
  return GROUP_COUNT;
end;

function records_reserved(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..FLIGHT_DEPTH-1 do
    if i < slices[s].flight_count then
      n := n + records_needed(slices[s].flight[i].last);
    end;
  end;
  return n;
end;

-- A head with nothing to name is undefined, as its mask bit is then clear.
procedure update_head_channel(s: slice_t);
begin
  if slices[s].egress_count > 0 then
    slices[s].head_channel := slices[s].egress[0].channel;
  elsif slices[s].flight_count > 0 then
    slices[s].head_channel := line_channel(s, slices[s].flight[0].line);
  else
    undefine slices[s].head_channel;
  end;
  if slices[s].record_count > 0 then
    slices[s].record_channel := slices[s].records[0].channel;
  else
    undefine slices[s].record_channel;
  end;
end;

-- queues

procedure pop_queue(s: slice_t);
begin
  alias slice: slices[s] do
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < slice.queue_count then
        slice.queue[i] := slice.queue[i + 1];
      end;
    end;
    slice.queue_count := slice.queue_count - 1;
    undefine slice.queue[slice.queue_count];
  end;
end;

procedure request_beat(s: slice_t);
begin
  slices[s].outstanding := slices[s].outstanding + 1;
  transit[s] := transit[s] + 1;
end;

procedure push_egress(s: slice_t; beat: beat_t);
begin
  alias slice: slices[s] do
    assert slice.egress_count < EGRESS_DEPTH "egress overflow";
    slice.egress[slice.egress_count] := beat;
    slice.egress_count := slice.egress_count + 1;
  end;
end;

procedure push_record(s: slice_t; beat: beat_t);
begin
  alias slice: slices[s] do
    assert slice.record_count < RECORD_DEPTH "record queue overflow";
    slice.records[slice.record_count] := beat;
    slice.record_count := slice.record_count + 1;
  end;
end;

procedure pop_record(s: slice_t);
begin
  alias slice: slices[s] do
    for i: 0..RECORD_DEPTH-1 do
      if i + 1 < slice.record_count then
        slice.records[i] := slice.records[i + 1];
      end;
    end;
    slice.record_count := slice.record_count - 1;
    undefine slice.records[slice.record_count];
  end;
end;

procedure pop_egress(s: slice_t);
begin
  alias slice: slices[s] do
    for i: 0..EGRESS_DEPTH-1 do
      if i + 1 < slice.egress_count then
        slice.egress[i] := slice.egress[i + 1];
      end;
    end;
    slice.egress_count := slice.egress_count - 1;
    undefine slice.egress[slice.egress_count];
  end;
end;

procedure pop_pipe(s: slice_t);
begin
  for i: 0..PIPE_DEPTH-1 do
    if i + 1 < pipe_counts[s] then
      pipes[s][i] := pipes[s][i + 1];
    end;
  end;
  pipe_counts[s] := pipe_counts[s] - 1;
  undefine pipes[s][pipe_counts[s]];
end;

-- record groups

procedure close_group(s: slice_t; index: 0..GROUP_COUNT-1);
var beat: beat_t;
begin
  alias slice: slices[s] do
    undefine beat;
    beat.kind := RECORD_BEAT;
    beat.members := slice.groups[index].members;
    beat.channel := record_channel(slice.groups[index].bank);
    push_record(s, beat);
    request_beat(s);
    for i: 0..GROUP_COUNT-1 do
      if i >= index & i + 1 < slice.group_count then
        slice.groups[i] := slice.groups[i + 1];
      end;
    end;
    slice.group_count := slice.group_count - 1;
    undefine slice.groups[slice.group_count];
  end;
end;

procedure record_line(s: slice_t; l: line_t; last: boolean);
var found: boolean;
begin
  alias slice: slices[s] do
    found := false;
    for i: 0..GROUP_COUNT-1 do
      if !found & i < slice.group_count
         & slice.groups[i].tag = line_tag(s, l) & slice.groups[i].bank = line_bank(s, l) then
        slice.groups[i].members[l] := true;
        found := true;
      end;
    end;

    if !found then
      if slice.group_count = GROUP_COUNT then
        close_group(s, 0);
      end;
      slice.groups[slice.group_count].tag := line_tag(s, l);
      slice.groups[slice.group_count].bank := line_bank(s, l);
      for m: line_t do
        slice.groups[slice.group_count].members[m] := (m = l);
      end;
      slice.group_count := slice.group_count + 1;
    end;

    if last then
      while slice.group_count > 0 do
        close_group(s, 0);
      end;
    end;
  end;
end;

-- start states

-- The slice with the fill port starts with any mix of dirty lines, the
-- other with its first OTHER_LINES lines dirty.
ruleset initial_dirty: 0..(1 << LINE_COUNT) - 1 do
startstate "reset"
begin
  for s: slice_t do
    alias slice: slices[s] do
      undefine slice;
      for l: line_t do
        slice.dirty[l] := (s != FILL_SLICE & l < OTHER_LINES) | (s = FILL_SLICE & ((initial_dirty >> l) & 1) = 1);
        slice.pending[l] := false;
        for h: half_t do
          slice.data[l][h] := 0;
        end;
      end;
      slice.half_written := false;
      slice.queue_count := 0;
      slice.slot_bank := base_bank(s);
      slice.working_bank := base_bank(s);
      slice.flight_count := 0;
      slice.group_count := 0;
      slice.egress_count := 0;
      slice.record_count := 0;
      slice.outstanding := 0;
    end;

    undefine sources[s];
    sources[s].owes := false;
    sources[s].lines_left := (s = FILL_SLICE ? FILL_LINES : 0);

    undefine ghost[s];
    for l: line_t do
      ghost[s].dirty[l] := slices[s].dirty[l];
      for h: half_t do
        ghost[s].latest[l][h] := 0;
      end;
    end;

    undefine views[s];
    views[s].valid := false;
    requests[s] := 0;
    transit[s] := 0;
    undefine pipes[s];
    pipe_counts[s] := 0;
  end;

  for c: channel_t do
    credits[c] := CREDITS;
    owed[c] := 0;
  end;
  phase := IDLE;
  flush_number := 0;
  slot := 0;
end;
end;

-- slice fill path

procedure classify(s: slice_t; l: line_t; h: half_t; v: value_t);
var entry: entry_t;
begin
  alias slice: slices[s] do
    entry.line := l;
    entry.half := h;
    entry.value := v;
    entry.pre := false;
    entry.completes := entry.half = 1 & held(s, entry.line);

    if entry.completes then
      entry.wait := false;
    else
      entry.wait := slice.pending[entry.line];
      slice.dirty[entry.line] := true;
    end;

    if entry.half = 0 then
      assert !slice.half_written | HALF_WRITTEN_UNTIL_WRITE "half-written register already held";
      slice.half_written := true;
      slice.half_line := entry.line;
      slice.half_before_start := false;
    end;

    -- A half 1 whose half 0 went before the snapshot is flagged like an
    -- entry of the flushed context, so the walker holds its reads until it
    -- is written. The register is then free for the next line's half 0.
    if entry.half = 1 & !HALF_WRITTEN_UNTIL_WRITE
       & slice.half_written & slice.half_line = entry.line then
      entry.pre := entry.completes;
      slice.half_written := false;
      undefine slice.half_line;
      undefine slice.half_before_start;
    end;

    assert slice.queue_count < QUEUE_DEPTH "fill queue overflow";
    slice.queue[slice.queue_count] := entry;
    slice.queue_count := slice.queue_count + 1;
  end;
end;

procedure start(s: slice_t);
begin
  alias slice: slices[s] do
    assert !busy(s) "start while the previous flush is busy";
    for l: line_t do
      slice.pending[l] := slice.dirty[l];
      slice.dirty[l] := false;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < slice.queue_count then
        slice.queue[i].pre := true;
      end;
    end;
    if slice.half_written then
      slice.half_before_start := true;
    end;
    slice.working_bank := slice.slot_bank;
  end;
end;


-- fill ports

ruleset s: slice_t; l: line_t do
  rule "fill half 0"
    !sources[s].owes & sources[s].lines_left > 0
    & slices[s].queue_count < QUEUE_DEPTH
    & (phase = RUNNING | flush_number < FLUSH_COUNT)
  ==>
  begin
    classify(s, l, 0, flush_number);
    ghost[s].latest[l][0] := flush_number;
    ghost[s].dirty[l] := true;
    sources[s].owes := true;
    sources[s].line := l;
    sources[s].epoch := flush_number;
    sources[s].lines_left := sources[s].lines_left - 1;
  end;
end;

ruleset s: slice_t do
  rule "fill half 1"
    sources[s].owes & slices[s].queue_count < QUEUE_DEPTH
  ==>
  var l: line_t;
  begin
    l := sources[s].line;
    classify(s, l, 1, flush_number);
    ghost[s].latest[l][1] := flush_number;
    if sources[s].epoch < flush_number then
      -- half 0 went before the command, so this half belongs to the flushed line
      assert sources[s].epoch + 1 = flush_number & ghost[s].flushed[l] "straddle across two commands";
      ghost[s].owned[l][1] := flush_number;
    else
      ghost[s].dirty[l] := true;
    end;
    sources[s].owes := false;
    undefine sources[s].line;
    undefine sources[s].epoch;
  end;
end;

-- context command

-- Fill beats and the start reach a slice with matched fixed delays, so the
-- order of the fill and command rules is the order at the slice. The slot
-- bank settles to slot 0 before the start arrives, because ctx_ready rises
-- only after ctx_done has reset the slot.
rule "command"
  phase = IDLE & flush_number < FLUSH_COUNT
  & forall s: slice_t do slices[s].slot_bank = base_bank(s) end
==>
begin
  flush_number := flush_number + 1;
  phase := RUNNING;
  slot := 0;
  for s: slice_t do
    start(s);
    undefine views[s];
    views[s].valid := false;
    for l: line_t do
      ghost[s].flushed[l] := ghost[s].dirty[l];
      ghost[s].owned[l] := ghost[s].latest[l];
      ghost[s].dirty[l] := false;
      for h: half_t do
        ghost[s].written[l][h] := false;
      end;
      ghost[s].recorded[l] := false;
    end;
  end;
end;

ruleset s: slice_t do
  rule "fill write"
    slices[s].queue_count > 0
    & !(slices[s].queue[0].wait
        & (!WAIT_BY_PENDING | slices[s].pending[slices[s].queue[0].line]))
  ==>
  begin
    alias slice: slices[s]; entry: slices[s].queue[0] do
      slice.data[entry.line][entry.half] := entry.value;
      if HALF_WRITTEN_UNTIL_WRITE & entry.half = 1 & slice.half_written & slice.half_line = entry.line then
        slice.half_written := false;
        undefine slice.half_line;
        undefine slice.half_before_start;
      end;
      pop_queue(s);
    end;
  end;
end;

-- walker

function first_pickable(s: slice_t): line_t;
begin
  for l: line_t do
    if pickable(s, l) & line_bank(s, l) = slices[s].working_bank then
      return l;
    end;
  end;
  error "no pickable line";
end;

function last_in_bank(s: slice_t; pick: line_t): boolean;
begin
  return !exists l: line_t do
    l != pick & slices[s].pending[l] & line_bank(s, l) = line_bank(s, pick)
  end;
end;

function read_allowed(s: slice_t): boolean;
begin
  return exists l: line_t do pickable(s, l) & line_bank(s, l) = slices[s].working_bank end
       & !pre_unwritten(s)
       & slices[s].flight_count < FLIGHT_DEPTH
       & EGRESS_DEPTH - slices[s].egress_count - 2 * slices[s].flight_count >= 2
       & RECORD_DEPTH - slices[s].record_count - records_reserved(s)
           >= records_needed(last_in_bank(s, first_pickable(s)));
end;

ruleset s: slice_t do
  rule "read issue"
    read_allowed(s)
  ==>
  var pick: line_t;
  begin
    alias slice: slices[s] do
      pick := first_pickable(s);
      assert ghost[s].flushed[pick] "read of a line outside the flush";
      for h: half_t do
        assert slice.data[pick][h] = ghost[s].owned[pick][h] "read returns data the flush does not own";
      end;

      slice.pending[pick] := false;
      if !WAIT_BY_PENDING then
        for i: 0..QUEUE_DEPTH-1 do
          if i < slice.queue_count & slice.queue[i].line = pick then
            slice.queue[i].wait := false;
          end;
        end;
      end;

      slice.flight[slice.flight_count].line := pick;
      slice.flight[slice.flight_count].data := slice.data[pick];
      slice.flight[slice.flight_count].last := last_in_bank(s, pick);
      slice.flight_count := slice.flight_count + 1;
      request_beat(s);
      update_head_channel(s);
    end;
  end;

  rule "move bank"
    slices[s].working_bank != slices[s].slot_bank
    & !exists l: line_t do pickable(s, l) & line_bank(s, l) = slices[s].working_bank end
  ==>
  begin
    slices[s].working_bank := slices[s].slot_bank;
  end;

  rule "slot bank arrives"
    slices[s].slot_bank != slot_bank_of(s, slot)
  ==>
  begin
    slices[s].slot_bank := slot_bank_of(s, slot);
  end;
end;

-- packer and record unit

ruleset s: slice_t; raw: boolean do
  rule "format"
    slices[s].flight_count > 0
  ==>
  var beat: beat_t;
      line: flight_t;
  begin
    alias slice: slices[s] do
      line := slice.flight[0];
      for i: 0..FLIGHT_DEPTH-1 do
        if i + 1 < slice.flight_count then
          slice.flight[i] := slice.flight[i + 1];
        end;
      end;
      slice.flight_count := slice.flight_count - 1;
      undefine slice.flight[slice.flight_count];

      undefine beat;
      beat.line := line.line;
      beat.channel := line_channel(s, line.line);
      if raw then
        -- The first beat was requested at read issue.
        beat.kind := RAW_BEAT;
        for h: half_t do
          beat.half := h;
          undefine beat.data;
          beat.data[h] := line.data[h];
          push_egress(s, beat);
        end;
        request_beat(s);
      else
        beat.kind := PACKED_BEAT;
        beat.data := line.data;
        push_egress(s, beat);
      end;

      record_line(s, line.line, line.last);
      update_head_channel(s);
    end;
  end;
end;

-- slice egress

-- A grant reaches the slice, and its beat or returned grant reaches the top,
-- after fixed delays. One ordered pipe per slice stands for both directions.
ruleset s: slice_t do
  rule "grant arrives"
    exists i: 0..PIPE_DEPTH-1 do i < pipe_counts[s] & pipes[s][i].kind = GRANT end
  ==>
  var i: 0..PIPE_DEPTH;
  begin
    alias slice: slices[s] do
      i := 0;
      while pipes[s][i].kind != GRANT do
        i := i + 1;
      end;
      assert slice.outstanding > 0 "grant without a request";

      if slice.egress_count > 0 & slice.egress[0].channel = pipes[s][i].channel then
        pipes[s][i].kind := SENT;
        pipes[s][i].beat := slice.egress[0];
        pop_egress(s);
        slice.outstanding := slice.outstanding - 1;
        update_head_channel(s);
      elsif slice.record_count > 0 & slice.records[0].channel = pipes[s][i].channel then
        pipes[s][i].kind := SENT;
        pipes[s][i].beat := slice.records[0];
        pop_record(s);
        slice.outstanding := slice.outstanding - 1;
        update_head_channel(s);
      else
        pipes[s][i].kind := RETURNED;
      end;
    end;
  end;
end;

-- top: status, requests and grants

function slot_done(s: slice_t): boolean;
begin
  return pickable_count(s, slices[s].slot_bank) <= SLOT_LEAD;
end;

ruleset s: slice_t do
  -- flush_head_mask and flush_req share their registers, so they arrive together
  rule "status arrives"
    phase = RUNNING
    & (!views[s].valid
       | isundefined(views[s].head_channel) != isundefined(slices[s].head_channel)
       | (!isundefined(slices[s].head_channel) & views[s].head_channel != slices[s].head_channel)
       | isundefined(views[s].record_channel) != isundefined(slices[s].record_channel)
       | (!isundefined(slices[s].record_channel) & views[s].record_channel != slices[s].record_channel)
       | transit[s] > 0)
  ==>
  begin
    alias view: views[s] do
      view.valid := true;
      if isundefined(slices[s].head_channel) then
        undefine view.head_channel;
      else
        view.head_channel := slices[s].head_channel;
      end;
      if isundefined(slices[s].record_channel) then
        undefine view.record_channel;
      else
        view.record_channel := slices[s].record_channel;
      end;
    end;
    requests[s] := requests[s] + transit[s];
    transit[s] := 0;
  end;
end;

function names(view: view_t; c: channel_t): boolean;
begin
  return (!isundefined(view.head_channel) & view.head_channel = c)
       | (!isundefined(view.record_channel) & view.record_channel = c);
end;

ruleset s: slice_t; c: channel_t do
  rule "grant"
    phase = RUNNING & views[s].valid & names(views[s], c)
    & requests[s] > 0 & credits[c] > 0
  ==>
  begin
    assert pipe_counts[s] < PIPE_DEPTH "grant pipe overflow";
    requests[s] := requests[s] - 1;
    credits[c] := credits[c] - 1;
    undefine pipes[s][pipe_counts[s]];
    pipes[s][pipe_counts[s]].kind := GRANT;
    pipes[s][pipe_counts[s]].channel := c;
    pipe_counts[s] := pipe_counts[s] + 1;
  end;
end;

-- write channels and memory

procedure write_memory(s: slice_t; beat: beat_t);
begin
  alias g: ghost[s] do
    switch beat.kind
    case RAW_BEAT:
      assert g.flushed[beat.line] "data beat of a line outside the flush";
      assert !g.written[beat.line][beat.half] "data beat sent twice";
      assert beat.half = 0 | g.written[beat.line][0] "half 1 before half 0";
      assert beat.data[beat.half] = g.owned[beat.line][beat.half] "memory gets data the flush does not own";
      assert beat.channel = line_channel(s, beat.line) "data beat on the wrong channel";
      g.written[beat.line][beat.half] := true;
    case PACKED_BEAT:
      assert g.flushed[beat.line] "data beat of a line outside the flush";
      assert !g.written[beat.line][0] & !g.written[beat.line][1] "data beat sent twice";
      assert beat.data[0] = g.owned[beat.line][0] & beat.data[1] = g.owned[beat.line][1]
        "memory gets data the flush does not own";
      assert beat.channel = line_channel(s, beat.line) "data beat on the wrong channel";
      g.written[beat.line][0] := true;
      g.written[beat.line][1] := true;
    case RECORD_BEAT:
      for l: line_t do
        if beat.members[l] then
          assert beat.channel = record_channel(line_bank(s, l)) "record beat on the wrong channel";
          assert g.flushed[l] "record of a line outside the flush";
          assert !g.recorded[l] "record sent twice";
          g.recorded[l] := true;
        end;
      end;
    end;
  end;
end;

ruleset s: slice_t do
  rule "beat arrives"
    pipe_counts[s] > 0 & pipes[s][0].kind != GRANT
  ==>
  var c: channel_t;
  begin
    c := pipes[s][0].channel;
    if pipes[s][0].kind = RETURNED then
      assert credits[c] < CREDITS "returned grant overfills the credits";
      credits[c] := credits[c] + 1;
      requests[s] := requests[s] + 1;
    else
      assert pipes[s][0].beat.channel = c "beat on a channel it was not granted";
      assert owed[c] < CREDITS "receiver overrun";
      write_memory(s, pipes[s][0].beat);
      if CREDIT_DELAY then
        owed[c] := owed[c] + 1;
      else
        credits[c] := credits[c] + 1;
      end;
    end;
    pop_pipe(s);
  end;
end;

ruleset c: channel_t do
  rule "credit returns"
    owed[c] > 0
  ==>
  begin
    assert credits[c] < CREDITS "credit beyond the channel's space";
    owed[c] := owed[c] - 1;
    credits[c] := credits[c] + 1;
  end;
end;

-- slots

-- Slot signals are read without their register delay. They only steer the
-- order of reads, and slots repeat until every pending line is read.
function slot_has_work(t: bank_t): boolean;
begin
  return exists s: slice_t do
    exists l: line_t do slices[s].pending[l] & line_bank(s, l) = slot_bank_of(s, t) end
  end;
end;

rule "slot advance"
  phase = RUNNING
  & forall s: slice_t do
      slot_done(s) & slices[s].slot_bank = slot_bank_of(s, slot)
    end
  & exists d: 1..15 do slot_has_work((slot + d) % 16) end
==>
var d: 1..16;
begin
  d := 1;
  while !slot_has_work((slot + d) % 16) do
    d := d + 1;
  end;
  slot := (slot + d) % 16;
end;

-- flush end

-- flush_busy falls once per flush and never rises again before the next
-- start, so its register delay only postpones ctx_done.
function channels_idle(): boolean;
begin
  return forall c: channel_t do credits[c] = CREDITS end
       & forall s: slice_t do
           !busy(s)
           & requests[s] = 0 & transit[s] = 0 & pipe_counts[s] = 0
         end;
end;

rule "ctx_done"
  phase = RUNNING & channels_idle()
==>
begin
  for s: slice_t do
    assert !busy(s) "done while a slice is busy";
    for l: line_t do
      if ghost[s].flushed[l] then
        assert ghost[s].written[l][0] & ghost[s].written[l][1] "line lost";
        assert ghost[s].recorded[l] "record lost";
      end;
    end;
    undefine views[s];
    views[s].valid := false;
  end;
  phase := IDLE;
  slot := 0;
end;

function finished(): boolean;
begin
  return phase = IDLE & flush_number = FLUSH_COUNT
       & forall s: slice_t do
           !sources[s].owes & slices[s].queue_count = 0
         end;
end;

rule "finished"
  finished()
==>
begin
end;

-- properties

function unsent_in_pipe(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_counts[s] & pipes[s][i].kind != SENT then
      n := n + 1;
    end;
  end;
  return n;
end;

function credits_in_use(c: channel_t): count_t;
var n: count_t;
begin
  n := owed[c];
  for s: slice_t do
    for i: 0..PIPE_DEPTH-1 do
      if i < pipe_counts[s] & pipes[s][i].channel = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "requests match beats"
  forall s: slice_t do
    slices[s].outstanding = transit[s] + requests[s] + unsent_in_pipe(s)
  end;

invariant "requests cover beats"
  forall s: slice_t do
    slices[s].outstanding >= slices[s].egress_count + slices[s].record_count + slices[s].flight_count
  end;

invariant "credits conserved"
  forall c: channel_t do
    credits[c] + credits_in_use(c) = CREDITS
  end;

-- reached cases, trivially true where a configuration lacks the feature

cover "returned grant"
  exists s: slice_t do
    exists i: 0..PIPE_DEPTH-1 do i < pipe_counts[s] & pipes[s][i].kind = RETURNED end
  end;

cover "two slices wait for one channel"
  SLICE_COUNT = 1
  | exists c: channel_t do
      credits[c] = 0 & forall s: slice_t do
        requests[s] > 0 & views[s].valid & names(views[s], c)
      end
    end;

cover "record and data heads on different channels"
  LINE_COUNT < 3 & OTHER_LINES < 2
  | exists s: slice_t do
    views[s].valid & !isundefined(views[s].head_channel) & !isundefined(views[s].record_channel)
    & views[s].head_channel != views[s].record_channel
  end;

cover "slot moves on before the old bank is read"
  OTHER_LINES < 2 & SLICE_COUNT = 2
  | exists s: slice_t do
      slices[s].working_bank != slices[s].slot_bank
      & exists l: line_t do pickable(s, l) & line_bank(s, l) = slices[s].working_bank end
    end;

function record_bank(s: slice_t; i: 0..RECORD_DEPTH-1): bank_t;
begin
  for l: line_t do
    if slices[s].records[i].members[l] then
      return line_bank(s, l);
    end;
  end;
  error "record beat without a record";
end;

-- an eviction record followed by the record that closes the bank
cover "two record beats of one bank"
  exists s: slice_t do
    exists i: 0..RECORD_DEPTH-1 do
      exists j: 0..RECORD_DEPTH-1 do
        i < j & j < slices[s].record_count & record_bank(s, i) = record_bank(s, j)
      end
    end
  end;

cover "post-command fill waits for its read"
  FILL_LINES = 0
  | exists s: slice_t do
      exists i: 0..QUEUE_DEPTH-1 do
        i < slices[s].queue_count & slices[s].queue[i].wait & slices[s].pending[slices[s].queue[i].line]
      end
    end;

cover "straddling half 1 queued"
  FILL_LINES = 0
  | exists s: slice_t do
      exists i: 0..QUEUE_DEPTH-1 do i < slices[s].queue_count & slices[s].queue[i].completes end
    end;

cover "straddling line held from the walker"
  FILL_LINES = 0
  | exists s: slice_t do exists l: line_t do slices[s].pending[l] & held(s, l) end end;

cover "flush ends with fills still queued"
  FILL_LINES = 0
  | phase = IDLE & flush_number > 0 & exists s: slice_t do slices[s].queue_count > 0 end;

liveness "every flush ends" phase = IDLE;

liveness "run finishes" finished();
