-- RBF slice array pipeline, one rule per clock edge, two lines of one cache in one bank

const
  LINE_COUNT: 2;
  QUEUE_DEPTH: 8;
  FLUSH_COUNT: 4;
  FILL_LINES: 8;

  -- cycles from the flush's last read to ctx_ready, far shorter than in the
  -- cluster so that fills of one flush are still queued at the next snapshot
  DONE_GAP: 1;

  -- rule variants, all false in the checked design
  HALF_WRITTEN_ALWAYS_HOLDS: false;
  HALF_WRITTEN_UNTIL_WRITE: false;
  WAIT_BY_PENDING: false;
  NO_WAIT_BYPASS: false;
  NO_SNAPSHOT_HOLD: false;

type
  line_t: 0..LINE_COUNT-1;
  half_t: 0..1;
  value_t: 0..FLUSH_COUNT;
  flush_t: 0..FLUSH_COUNT;
  queue_index: 0..QUEUE_DEPTH-1;

  -- straddle is reference data: a half 1 whose half 0 went before the command
  beat_t: record
    valid: boolean;
    line: line_t;
    half: half_t;
    value: value_t;
    straddle: boolean;
  end;

  entry_t: record
    line: line_t;
    half: half_t;
    value: value_t;
    wait: boolean;
    pre: boolean;
    straddle: boolean;
  end;

var
  -- top: command and fill registers
  epoch: flush_t;
  accepted: boolean;
  broadcast: boolean;
  start_q: boolean;
  flushing: boolean;
  done_wait: 0..DONE_GAP;
  fill_top: beat_t;
  fill_in: beat_t;

  -- slice
  dirty: array [line_t] of boolean;
  pending: array [line_t] of boolean;
  half_valid: boolean;
  half_line: line_t;
  half_before: boolean;
  queue: array [queue_index] of entry_t;
  queue_count: 0..QUEUE_DEPTH;
  request_valid: boolean;
  request_line: line_t;
  data: array [line_t] of array [half_t] of value_t;

  -- fill port
  owes: boolean;
  owe_line: line_t;
  owe_epoch: flush_t;
  lines_left: 0..FILL_LINES;

  -- reference
  ghost_dirty: array [line_t] of boolean;
  latest: array [line_t] of array [half_t] of value_t;
  flushed: array [line_t] of boolean;
  owned: array [line_t] of array [half_t] of value_t;
  read_done: array [line_t] of boolean;
  straddle_open: array [line_t] of boolean;

-- combinational terms of the current cycle

function held(l: line_t): boolean;
begin
  return half_valid & half_line = l
       & (half_before | (start_q & !NO_SNAPSHOT_HOLD) | HALF_WRITTEN_ALWAYS_HOLDS);
end;

function candidate(l: line_t): boolean;
begin
  return (pending[l] | (start_q & dirty[l])) & !held(l);
end;

function head_writable(): boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  if WAIT_BY_PENDING then
    return !(queue[0].wait & pending[queue[0].line]);
  end;
  return !queue[0].wait;
end;

-- Every entry present in the snapshot cycle becomes 'pre' on its closing edge.
function blocking(writing: boolean): boolean;
begin
  return exists i: queue_index do
    i < queue_count & (queue[i].pre | start_q) & !(i = 0 & writing)
  end;
end;

function beats_in_flight(): 0..2;
begin
  return (fill_top.valid ? 1 : 0) + (fill_in.valid ? 1 : 0);
end;

function finished(): boolean;
begin
  return epoch = FLUSH_COUNT & !flushing & done_wait = 0 & !owes
       & queue_count = 0 & !fill_top.valid & !fill_in.valid;
end;

startstate "reset"
begin
  epoch := 0;
  accepted := false;
  broadcast := false;
  start_q := false;
  flushing := false;
  done_wait := 0;
  undefine fill_top;
  fill_top.valid := false;
  undefine fill_in;
  fill_in.valid := false;

  undefine half_line;
  undefine half_before;
  half_valid := false;
  undefine queue;
  queue_count := 0;
  request_valid := false;
  undefine request_line;

  owes := false;
  undefine owe_line;
  undefine owe_epoch;
  lines_left := FILL_LINES;

  for l: line_t do
    dirty[l] := false;
    pending[l] := false;
    ghost_dirty[l] := false;
    read_done[l] := false;
    straddle_open[l] := false;
    flushed[l] := false;
    for h: half_t do
      data[l][h] := 0;
      latest[l][h] := 0;
      owned[l][h] := 0;
    end;
  end;
end;

-- One rule per clock edge. The parameters are the port inputs sampled on
-- the edge: a fill beat (half 0 of fill_line, or the owed half 1), a context
-- command, and a walker stall from the line buffers or the egress. The fill
-- port takes a beat only when the queue has room for it and the beats ahead.
ruleset fill: boolean; fill_line: line_t; command: boolean; stall: boolean do
  rule "edge"
    (!fill | (queue_count + beats_in_flight() < QUEUE_DEPTH
              & (owes | (lines_left > 0 & (flushing | epoch < FLUSH_COUNT)))))
    & (!fill | !owes | fill_line = 0)
    & (fill | fill_line = 0)
    & (!command | (!flushing & done_wait = 0 & epoch < FLUSH_COUNT))
    & (!stall | exists l: line_t do candidate(l) end)
  ==>
  var
    read_now: boolean;
    write_now: boolean;
    pick_valid: boolean;
    pick: line_t;
    incoming: entry_t;
    incoming_valid: boolean;
    completes: boolean;
    sets_dirty: boolean;
    old_dirty: array [line_t] of boolean;
    half_was_valid: boolean;
    beat: beat_t;
  begin
    -- macro choice: the read wins, the fill retries next cycle
    read_now := request_valid;
    write_now := !read_now & head_writable();

    -- walker pick into the request register
    pick_valid := false;
    undefine pick;
    if !request_valid & !stall & !blocking(write_now) then
      for l: line_t do
        if !pick_valid & candidate(l) then
          pick_valid := true;
          pick := l;
        end;
      end;
    end;

    -- The first read issues four edges after the command when nothing holds it.
    assert pick_valid | !start_q | stall | queue_count > (write_now ? 1 : 0)
           | !exists l: line_t do candidate(l) end
      "first read later than four edges after the command";

    -- classification of the input register
    incoming_valid := fill_in.valid;
    undefine incoming;
    completes := false;
    sets_dirty := false;
    if incoming_valid then
      incoming.line := fill_in.line;
      incoming.half := fill_in.half;
      incoming.value := fill_in.value;
      incoming.straddle := fill_in.straddle;
      completes := incoming.half = 1 & held(incoming.line);
      incoming.wait := !completes
        & (pending[incoming.line] | (start_q & dirty[incoming.line]))
        & (NO_WAIT_BYPASS | !(pick_valid & pick = incoming.line));
      incoming.pre := completes & !HALF_WRITTEN_UNTIL_WRITE;
      sets_dirty := !completes;
    end;

    -- array access on this edge
    if read_now then
      alias l: request_line do
        assert flushed[l] & !read_done[l] "read of a line outside the flush";
        assert !straddle_open[l] "half-written line read before its half 1 is written";
        for h: half_t do
          assert data[l][h] = owned[l][h] "read returns data the flush does not own";
        end;
        read_done[l] := true;
      end;
      request_valid := false;
      undefine request_line;
    end;

    if write_now then
      alias entry: queue[0] do
        assert !(entry.value = epoch & !entry.straddle & flushed[entry.line] & !read_done[entry.line])
          "fill after the command overwrote a line before its flush read";
        data[entry.line][entry.half] := entry.value;
        if entry.straddle then
          straddle_open[entry.line] := false;
        end;
        if HALF_WRITTEN_UNTIL_WRITE & entry.half = 1 & half_valid & half_line = entry.line then
          half_valid := false;
          undefine half_line;
          undefine half_before;
        end;
      end;
      for i: queue_index do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- wait release for the picked line
    if pick_valid & !WAIT_BY_PENDING then
      for i: queue_index do
        if i < queue_count & queue[i].line = pick then
          queue[i].wait := false;
        end;
      end;
    end;

    -- snapshot, dirty and pending
    old_dirty := dirty;
    half_was_valid := half_valid;
    if start_q then
      for i: queue_index do
        if i < queue_count then
          queue[i].pre := true;
        end;
      end;
      for l: line_t do
        pending[l] := pending[l] | old_dirty[l];
        dirty[l] := false;
      end;
      if half_was_valid then
        half_before := true;
      end;
    end;
    if pick_valid then
      pending[pick] := false;
      request_valid := true;
      request_line := pick;
    end;

    -- enqueue and half-written register
    if incoming_valid then
      if sets_dirty then
        dirty[incoming.line] := true;
      end;
      if incoming.half = 1 & !HALF_WRITTEN_UNTIL_WRITE & half_valid & half_line = incoming.line then
        half_valid := false;
        undefine half_line;
        undefine half_before;
      end;
      if incoming.half = 0 then
        assert !half_valid | HALF_WRITTEN_UNTIL_WRITE "half-written register already held";
        half_valid := true;
        half_line := incoming.line;
        half_before := false;
      end;
      assert queue_count < QUEUE_DEPTH "fill queue overflow";
      queue[queue_count] := incoming;
      queue_count := queue_count + 1;
    end;

    -- flush end, then ctx_ready after the done latency
    if done_wait > 0 then
      done_wait := done_wait - 1;
    end;
    if flushing & !accepted & !broadcast & !start_q & !request_valid
       & !exists l: line_t do pending[l] end then
      for l: line_t do
        assert !flushed[l] | read_done[l] "flushed line never read";
      end;
      flushing := false;
      done_wait := DONE_GAP - 1;
    end;

    -- command and fill registers
    start_q := broadcast;
    broadcast := accepted;
    accepted := false;
    fill_in := fill_top;
    undefine fill_top;
    fill_top.valid := false;

    -- port acceptance; a fill on the command's edge goes first
    if fill then
      undefine beat;
      beat.valid := true;
      beat.value := epoch;
      beat.straddle := false;
      if owes then
        beat.line := owe_line;
        beat.half := 1;
        latest[owe_line][1] := epoch;
        if owe_epoch < epoch then
          beat.straddle := true;
          owned[owe_line][1] := epoch;
        else
          ghost_dirty[owe_line] := true;
        end;
        owes := false;
        undefine owe_line;
        undefine owe_epoch;
      else
        beat.line := fill_line;
        beat.half := 0;
        latest[fill_line][0] := epoch;
        ghost_dirty[fill_line] := true;
        owes := true;
        owe_line := fill_line;
        owe_epoch := epoch;
        lines_left := lines_left - 1;
      end;
      fill_top := beat;
    end;

    if command then
      epoch := epoch + 1;
      accepted := true;
      flushing := true;
      for l: line_t do
        flushed[l] := ghost_dirty[l];
        owned[l] := latest[l];
        ghost_dirty[l] := false;
        read_done[l] := false;
        straddle_open[l] := owes & owe_line = l;
      end;
    end;
  end;
end;

-- reached cases

cover "post-command fill waits for its read"
  exists i: queue_index do i < queue_count & queue[i].wait & pending[queue[i].line] end;

cover "straddling half 1 queued in a flush"
  flushing & exists i: queue_index do i < queue_count & queue[i].straddle end;

cover "straddling line pending behind its half 1"
  exists l: line_t do pending[l] & straddle_open[l] end;

cover "pre entry holds the walker"
  !start_q & !request_valid & exists l: line_t do candidate(l) end
  & exists i: queue_index do i > 0 & i < queue_count & queue[i].pre end;

cover "fill write loses to a read"
  request_valid & head_writable();

cover "pick in the snapshot cycle"
  start_q & !request_valid & !blocking(false) & exists l: line_t do candidate(l) end;

cover "pick of the line being classified"
  fill_in.valid & !request_valid & !blocking(false) & candidate(fill_in.line)
  & !exists l: line_t do l < fill_in.line & candidate(l) end;

cover "second flush with a line from the first"
  epoch = 2 & exists l: line_t do flushed[l] & pending[l] end;

liveness "every flush ends" !flushing;

liveness "run finishes" finished();
