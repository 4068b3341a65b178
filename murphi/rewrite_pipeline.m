const
  LANES: 2;
  DEPTH: 2;
  WORDS: 2;
  DATA_SLOTS: 2;
  SLOTS: 4;
  FLOPS: 1;
  RING: 2;
  HEADERS: 3;

type
  lane_t: 0..LANES-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  slot_t: scalarset(SLOTS);
  ring_t: 0..RING-1;
  bank_t: 0..1;

  -- one bit a word, set on the words of the watched block
  data_t: array [word_t] of boolean;

  fate_t: enum { open, assigned, failed, passed };

  copy_t: record
    data: data_t;
    fate: fate_t;
  end;

  event_t: enum { tape_assign, tape_match, tape_pass, tape_fail, tape_timeout };

  up_kind_t: enum { up_none, up_copy, up_verdict };

  up_t: record
    kind: up_kind_t;
    word: word_t;
    watched: boolean;
    flagged: boolean;
  end;

  lane_state_t: record
    copies: array [position_t] of copy_t;
    held: depth_t;
    forwarded: count_t;
    up: up_t;
  end;

  slot_state_t: enum { slot_free, slot_tentative, slot_committed };

  tentative_t: record
    active: boolean;
    slot: slot_t;
    next: count_t;
  end;

  pending_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    watched: boolean;
  end;

  header_t: record
    watched: boolean;
    nodata: boolean;
  end;

  output_kind_t: enum { output_none, output_header, output_data };

  output_t: record
    kind: output_kind_t;
    watched: boolean;
    nodata: boolean;
    word: word_t;
  end;

  capture_t: record
    valid: boolean;
    word: word_t;
    watched: boolean;
  end;

  watch_t: enum { watch_none, watch_live, watch_flagged, watch_reported };

var
  draining: boolean;

  copies_held: array [lane_t] of depth_t;

  lanes: array [lane_t] of lane_state_t;

  -- rewrite buffer
  slot_state: array [slot_t] of slot_state_t;
  slot_owner: array [slot_t] of lane_t;
  sram: array [slot_t] of data_t;
  tentative: array [lane_t] of tentative_t;
  pending: array [lane_t] of pending_t;
  committed: array [0..DATA_SLOTS-1] of slot_t;
  committed_count: 0..DATA_SLOTS;
  committed_readable: 0..DATA_SLOTS;
  data_owed_count: 0..DATA_SLOTS+1;
  read_word: word_t;

  -- header queue, flop part ahead of ring part
  flops: array [0..FLOPS-1] of header_t;
  flop_count: 0..FLOPS;
  ring: array [ring_t] of header_t;
  ring_head: ring_t;
  ring_count: 0..RING;
  ring_reading: boolean;
  ring_landing: header_t;

  capture: capture_t;
  output: output_t;

  -- checks
  watch: watch_t;
  watch_ahead: 0..HEADERS+2;
  data_owed: array [0..DATA_SLOTS] of boolean;

-- queries

function open_copy(fate: fate_t): boolean;
begin
  return fate = open | fate = assigned;
end;

function window_position(l: lane_t; n: position_t): depth_t;
var seen: depth_t;
begin
  seen := 0;
  for p: position_t do
    if p < lanes[l].held & open_copy(lanes[l].copies[p].fate) then
      if seen = n then
        return p;
      end;
      seen := seen + 1;
    end;
  end;
  return DEPTH;
end;

function assigned_position(l: lane_t): depth_t;
begin
  for p: position_t do
    if p < lanes[l].held & lanes[l].copies[p].fate = assigned then
      return p;
    end;
  end;
  return DEPTH;
end;

function event_allowed(l: lane_t; e: event_t): boolean;
var head: depth_t;
begin
  head := window_position(l, 0);
  switch e
  case tape_assign:
    return head < DEPTH & assigned_position(l) = DEPTH;
  case tape_match:
    return window_position(l, 1) < DEPTH;
  case tape_pass, tape_fail:
    return assigned_position(l) < DEPTH;
  case tape_timeout:
    return head < DEPTH & lanes[l].copies[head].fate = open;
  endswitch;
  return false;
end;

function lane_depth(l: lane_t): depth_t;
begin
  if l = 0 then
    return DEPTH;
  end;
  return 1;
end;

function reading(l: lane_t): boolean;
begin
  return lanes[l].held > 0 & lanes[l].copies[0].fate != open & lanes[l].forwarded < WORDS;
end;

function headers_waiting(): 0..HEADERS;
begin
  return flop_count + ring_count;
end;

function total_held(): 0..LANES*DEPTH;
var sum: 0..LANES*DEPTH;
begin
  sum := 0;
  for l: lane_t do
    sum := sum + copies_held[l];
  end;
  return sum;
end;

function any_watched(data: data_t): boolean;
begin
  return exists w: word_t do !isundefined(data[w]) & data[w] end;
end;

function watched_live(): boolean;
begin
  for l: lane_t do
    for p: position_t do
      if p < lanes[l].held & any_watched(lanes[l].copies[p].data) then return true; end;
    end;
    if lanes[l].up.kind = up_copy & lanes[l].up.watched then return true; end;
    if pending[l].valid & pending[l].watched then return true; end;
  end;
  for s: slot_t do
    if slot_state[s] != slot_free & any_watched(sram[s]) then return true; end;
  end;
  if capture.valid & capture.watched then return true; end;
  if output.kind != output_none & output.watched then return true; end;
  return watch = watch_flagged;
end;

function drained(): boolean;
begin
  for l: lane_t do
    if lanes[l].held != 0 | lanes[l].up.kind != up_none | copies_held[l] != 0
       | tentative[l].active | pending[l].valid then
      return false;
    end;
  end;
  return committed_count = 0 & flop_count = 0 & ring_count = 0 & !ring_reading
       & !capture.valid & output.kind = output_none & watch != watch_flagged;
end;

-- clearing

procedure clear_slot(s: slot_t);
begin
  slot_state[s] := slot_free;
  undefine slot_owner[s];
  undefine sram[s];
end;

procedure clear_up(l: lane_t);
begin
  undefine lanes[l].up;
  lanes[l].up.kind := up_none;
end;

procedure clear_pending(l: lane_t);
begin
  undefine pending[l];
  pending[l].valid := false;
end;

procedure clear_tentative(l: lane_t);
begin
  undefine tentative[l];
  tentative[l].active := false;
end;

procedure clear_capture();
begin
  undefine capture;
  capture.valid := false;
end;

procedure clear_output();
begin
  undefine output;
  output.kind := output_none;
end;

procedure channel_reset();
begin
  for l: lane_t do
    copies_held[l] := 0;
    undefine lanes[l];
    lanes[l].held := 0;
    lanes[l].forwarded := 0;
    clear_up(l);
    clear_tentative(l);
    clear_pending(l);
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  undefine committed;
  committed_count := 0;
  committed_readable := 0;
  data_owed_count := 0;
  read_word := 0;
  undefine flops;
  flop_count := 0;
  undefine ring;
  ring_head := 0;
  ring_count := 0;
  ring_reading := false;
  undefine ring_landing;
  clear_capture();
  clear_output();
  undefine data_owed;
  undefine watch_ahead;
  watch := watch_none;
end;

-- checks on the rewrite stream

procedure rewrite_beat();
begin
  switch output.kind
  case output_header:
    if watch = watch_flagged then
      if output.watched then
        if watch_ahead != 0 then
          error "watched header overtook an older header";
        end;
        watch := watch_reported;
        undefine watch_ahead;
      else
        if watch_ahead = 0 then
          error "header overtook the watched header";
        end;
        watch_ahead := watch_ahead - 1;
      end;
    elsif output.watched then
      error "header for a watched block that has none owed";
    end;
    if !output.nodata then
      if committed_readable = committed_count then
        error "header with data but no committed slot";
      end;
      committed_readable := committed_readable + 1;
      data_owed[data_owed_count] := output.watched;
      data_owed_count := data_owed_count + 1;
    end;
  case output_data:
    if output.watched != data_owed[0] then
      error "data beat is not the copy of its header's block";
    end;
    if output.word = WORDS - 1 then
      for n: 0..DATA_SLOTS-1 do
        if n + 1 < data_owed_count then
          data_owed[n] := data_owed[n + 1];
        end;
      end;
      undefine data_owed[data_owed_count - 1];
      data_owed_count := data_owed_count - 1;
    end;
  endswitch;
end;

procedure take_header(h: header_t);
begin
  clear_output();
  output.kind := output_header;
  output.watched := h.watched;
  output.nodata := h.nodata;
end;

startstate "reset"
begin
  draining := false;
  channel_reset();
end;

-- one clock cycle of the copy stores, the buses and the rewrite buffer

-- a stall input stands for a down-bus copy write on the bank that a lane's
-- forwarding read needs in that cycle
ruleset ready: boolean; stall0: boolean; stall1: boolean do
  rule "cycle"
    (!draining | (ready & !stall0 & !stall1))
    & (!stall0 | reading(0)) & (!stall1 | reading(1))
    & !(draining & drained())
  ==>
  var bank_written: array [bank_t] of boolean;
  var verdict: array [lane_t] of boolean;
  var header: array [lane_t] of header_t;
  var copy_word: array [lane_t] of boolean;
  var output_free: boolean;
  var bypass_open: boolean;
  var s: slot_t;
  var found: boolean;
  var stall: array [lane_t] of boolean;
  begin
    stall[0] := stall0;
    stall[1] := stall1;
    for b: bank_t do
      bank_written[b] := false;
    end;

    -- rewrite stream
    output_free := output.kind = output_none;
    if output.kind != output_none & ready then
      rewrite_beat();
      clear_output();
      output_free := true;
    end;

    -- up beats: table updates
    for l: lane_t do
      verdict[l] := false;
      copy_word[l] := false;
      undefine header[l];
      switch lanes[l].up.kind
      case up_copy:
        if !tentative[l].active then
          if lanes[l].up.word != 0 then
            error "copy beat out of order";
          end;
          found := false;
          for f: slot_t do
            if !found & slot_state[f] = slot_free then
              s := f;
              found := true;
            end;
          end;
          if !found then
            error "no slot for a tentative copy";
          end;
          slot_state[s] := slot_tentative;
          slot_owner[s] := l;
          tentative[l].active := true;
          tentative[l].slot := s;
          tentative[l].next := 0;
        end;
        if tentative[l].next != lanes[l].up.word then
          error "copy beat out of order";
        end;
        tentative[l].next := tentative[l].next + 1;
        copy_word[l] := true;
      case up_verdict:
        if !tentative[l].active | tentative[l].next != WORDS then
          error "verdict before its copy is complete";
        end;
        if copies_held[l] = 0 then
          error "verdict for no copy";
        end;
        copies_held[l] := copies_held[l] - 1;
        s := tentative[l].slot;
        if lanes[l].up.flagged then
          verdict[l] := true;
          header[l].nodata := committed_count = DATA_SLOTS;
          -- the header takes its ID from the slot's flops, not from the SRAM
          header[l].watched := lanes[l].up.watched;
          if !header[l].nodata then
            slot_state[s] := slot_committed;
            undefine slot_owner[s];
            committed[committed_count] := s;
            committed_count := committed_count + 1;
          end;
        end;
        -- a word still held for a freed slot is dropped with it
        if !verdict[l] | header[l].nodata then
          clear_pending(l);
          clear_slot(s);
        end;
        clear_tentative(l);
      endswitch;
    end;

    -- header queue: flops first, then the bypass, in verdict and lane order
    bypass_open := flop_count = 0 & ring_count = 0 & !ring_reading;
    if output_free & flop_count > 0 then
      take_header(flops[0]);
      for n: 0..FLOPS-1 do
        if n + 1 < flop_count then
          flops[n] := flops[n + 1];
        end;
      end;
      undefine flops[flop_count - 1];
      flop_count := flop_count - 1;
      output_free := false;
    end;

    for l: lane_t do
      if verdict[l] then
        if watch = watch_live & header[l].watched then
          watch := watch_flagged;
          watch_ahead := flop_count + ring_count;
          if ring_reading then
            watch_ahead := watch_ahead + 1;
          end;
          if output.kind = output_header then
            watch_ahead := watch_ahead + 1;
          end;
        elsif header[l].watched then
          error "second verdict for the watched block";
        end;

        if bypass_open & output_free then
          take_header(header[l]);
          output_free := false;
        elsif ring_count = 0 & !ring_reading & flop_count < FLOPS then
          flops[flop_count] := header[l];
          flop_count := flop_count + 1;
        else
          if headers_waiting() + (ring_reading ? 1 : 0) >= HEADERS then
            error "header capacity exceeded";
          end;
          ring[(ring_head + ring_count) % RING] := header[l];
          bank_written[(ring_head + ring_count) % RING] := true;
          ring_count := ring_count + 1;
        end;
        bypass_open := false;
      elsif lanes[l].up.kind = up_verdict & lanes[l].up.watched then
        if watch != watch_live then
          error "second verdict for the watched block";
        end;
        watch := watch_none;
      end;
    end;

    -- ring writes go first, then held words, then new words
    for l: lane_t do
      if pending[l].valid & !bank_written[pending[l].word] then
        if slot_state[pending[l].slot] = slot_free then
          error "copy word written to a free slot";
        end;
        sram[pending[l].slot][pending[l].word] := pending[l].watched;
        bank_written[pending[l].word] := true;
        clear_pending(l);
      end;
    end;
    for l: lane_t do
      if copy_word[l] then
        if !bank_written[lanes[l].up.word] then
          sram[tentative[l].slot][lanes[l].up.word] := lanes[l].up.watched;
          bank_written[lanes[l].up.word] := true;
        else
          if pending[l].valid then
            error "copy word lost, its lane has a held word";
          end;
          pending[l].valid := true;
          pending[l].slot := tentative[l].slot;
          pending[l].word := lanes[l].up.word;
          pending[l].watched := lanes[l].up.watched;
        end;
      end;
    end;

    -- data beat from the capture register when no header is ready
    if output_free & capture.valid then
      clear_output();
      output.kind := output_data;
      output.watched := capture.watched;
      output.word := capture.word;
      output_free := false;
      clear_capture();
    end;

    -- ring read lands in the flops
    if ring_reading then
      flops[flop_count] := ring_landing;
      flop_count := flop_count + 1;
      ring_reading := false;
      undefine ring_landing;
    end;

    -- ring read, waits for a write on its bank
    if ring_count > 0 & flop_count < FLOPS & !bank_written[ring_head] then
      ring_reading := true;
      ring_landing := ring[ring_head];
      undefine ring[ring_head];
      ring_head := (ring_head + 1) % RING;
      ring_count := ring_count - 1;
    end;

    -- data read, waits for a write on its bank
    if committed_readable > 0 & !capture.valid & !bank_written[read_word] then
      s := committed[0];
      if slot_state[s] != slot_committed then
        error "data read from a slot that is not committed";
      end;
      capture.valid := true;
      capture.word := read_word;
      capture.watched := sram[s][read_word];
      if read_word = WORDS - 1 then
        clear_slot(s);
        for n: 0..DATA_SLOTS-2 do
          if n + 1 < committed_count then
            committed[n] := committed[n + 1];
          end;
        end;
        undefine committed[committed_count - 1];
        committed_count := committed_count - 1;
        committed_readable := committed_readable - 1;
        read_word := 0;
      else
        read_word := read_word + 1;
      end;
    end;

    -- lanes: the forwarding read waits a cycle behind a down-bus write
    for l: lane_t do
      clear_up(l);
    end;
    for l: lane_t do
      if lanes[l].held > 0 & lanes[l].copies[0].fate != open then
        if lanes[l].forwarded < WORDS then
          if !stall[l] then
            lanes[l].up.kind := up_copy;
            lanes[l].up.word := lanes[l].forwarded;
            lanes[l].up.watched := lanes[l].copies[0].data[lanes[l].forwarded];
            lanes[l].forwarded := lanes[l].forwarded + 1;
          end;
        elsif lanes[l].copies[0].fate != assigned then
          lanes[l].up.kind := up_verdict;
          lanes[l].up.flagged := lanes[l].copies[0].fate = failed;
          lanes[l].up.watched := lanes[l].copies[0].data[0];
          for p: position_t do
            if p + 1 < lanes[l].held then
              lanes[l].copies[p] := lanes[l].copies[p + 1];
            end;
          end;
          undefine lanes[l].copies[lanes[l].held - 1];
          lanes[l].held := lanes[l].held - 1;
          lanes[l].forwarded := 0;
        end;
      end;
    end;
  end;
end;

-- tape events fall between clock edges and can come several to a cycle,
-- although a real lane has at least 24 cycles between them
ruleset l: lane_t; e: event_t do
  rule "tape"
    event_allowed(l, e)
  ==>
  var target: depth_t;
  begin
    switch e
    case tape_assign:
      lanes[l].copies[window_position(l, 0)].fate := assigned;
    case tape_match:
      target := window_position(l, 1);
      for p: position_t do
        if p < target & open_copy(lanes[l].copies[p].fate) then
          lanes[l].copies[p].fate := failed;
        end;
      end;
      lanes[l].copies[target].fate := assigned;
    case tape_pass:
      lanes[l].copies[assigned_position(l)].fate := passed;
    case tape_fail:
      lanes[l].copies[assigned_position(l)].fate := failed;
    case tape_timeout:
      lanes[l].copies[window_position(l, 0)].fate := failed;
    endswitch;
  end;
end;

rule "channel reset"
  !draining
==>
begin
  channel_reset();
end;

-- the room test is the fmt_ready rule, the top's count and the lane's copy
-- change together because the down bus is not modelled
ruleset l: lane_t; watched: boolean do
  rule "copy written"
    !draining
    & copies_held[l] < lane_depth(l)
    & total_held() + headers_waiting() + (ring_reading ? 1 : 0) < HEADERS
    & !(watched & watched_live())
  ==>
  begin
    lanes[l].copies[lanes[l].held].data[0] := watched;
    lanes[l].copies[lanes[l].held].data[1] := watched;
    lanes[l].copies[lanes[l].held].fate := open;
    lanes[l].held := lanes[l].held + 1;
    copies_held[l] := copies_held[l] + 1;
    if watched then
      watch := watch_live;
    end;
  end;
end;

rule "formatter stops"
  !draining
==>
begin
  draining := true;
end;

-- checks

invariant "tentative slot belongs to exactly one lane"
  forall s: slot_t do
    slot_state[s] = slot_tentative ->
      (tentative[slot_owner[s]].active & tentative[slot_owner[s]].slot = s)
  end
  & forall l: lane_t do
    tentative[l].active ->
      (slot_state[tentative[l].slot] = slot_tentative & slot_owner[tentative[l].slot] = l)
  end;

invariant "committed slot queued exactly once"
  forall s: slot_t do
    (slot_state[s] = slot_committed) =
      exists n: 0..DATA_SLOTS-1 do n < committed_count & committed[n] = s end
  end
  & forall n: 0..DATA_SLOTS-1 do
    forall m: 0..DATA_SLOTS-1 do
      (n < m & m < committed_count) -> committed[n] != committed[m]
    end
  end;

invariant "header capacity covers every copy"
  total_held() + headers_waiting() + (ring_reading ? 1 : 0) <= HEADERS;

liveness "drains when the formatter stops"
  draining & drained();
