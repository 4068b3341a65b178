const
  LANES: 2;
  DEPTH: 3;
  WINDOW: 3;
  WORDS: 2;
  DATA_SLOTS: 2;
  HEADERS: 3;

type
  lane_t: 0..LANES-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  window_t: 0..WINDOW-1;
  header_count_t: 0..HEADERS;
  data_count_t: 0..DATA_SLOTS;

  -- a copy's data is reduced to one bit a word, set on the words of the one
  -- watched block, so a word that reaches the wrong block shows as a mismatch
  data_t: array [word_t] of boolean;

  -- a retired copy is failed, as its verdict is missed
  fate_t: enum { open, assigned, failed, passed };

  copy_t: record
    data: data_t;
    fate: fate_t;
  end;

  tape_t: enum { tape_gap, tape_start, tape_body };

  beat_kind_t: enum { beat_copy, beat_verdict, beat_read };

  beat_t: record
    kind: beat_kind_t;
    word: word_t;
    watched: boolean;
    flagged: boolean;
    read_tag: boolean;
  end;

  lane_state_t: record
    copies: array [position_t] of copy_t;
    held: depth_t;
    writing: boolean;
    writing_data: data_t;
    forwarded: count_t;
    tape: tape_t;
    read_pending: boolean;
    read_tag: boolean;
  end;

  distributor_t: enum { expect_first, wait_room, body, drop };

  tentative_t: record
    active: boolean;
    next: count_t;
    data: data_t;
  end;

  header_t: record
    watched: boolean;
    nodata: boolean;
  end;

  bridge_t: enum { bridge_idle, bridge_wait, bridge_flush };

  watch_t: enum { watch_none, watch_live, watch_flagged, watch_reported };

var
  draining: boolean;

  format_active: boolean;
  format_watched: boolean;
  format_head: lane_t;

  distributor: distributor_t;
  distributor_lane: lane_t;
  distributor_watched: boolean;

  lanes: array [lane_t] of lane_state_t;

  tentative: array [lane_t] of tentative_t;
  committed: array [0..DATA_SLOTS-1] of data_t;
  committed_count: data_count_t;
  committed_shown: data_count_t;
  output_word: word_t;
  headers: array [0..HEADERS-1] of header_t;
  header_count: header_count_t;
  data_owed: array [0..DATA_SLOTS-1] of boolean;

  ahb_busy: boolean;
  ahb_taken: boolean;
  ahb_tag: boolean;
  bridge: bridge_t;

  watch: watch_t;

-- queries

function open_copy(fate: fate_t): boolean;
begin
  return fate = open | fate = assigned;
end;

-- position of the n-th copy of the ID window, DEPTH when there is none
function window_position(l: lane_t; n: window_t): depth_t;
var seen: 0..WINDOW;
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

function lane_depth(l: lane_t): depth_t;
begin
  if l = 0 then
    return DEPTH;
  end;
  return 1;
end;

function copies_held(): 0..LANES*DEPTH;
var sum: 0..LANES*DEPTH;
begin
  sum := 0;
  for l: lane_t do
    sum := sum + lanes[l].held;
  end;
  return sum;
end;

function tentative_count(): 0..LANES;
var sum: 0..LANES;
begin
  sum := 0;
  for l: lane_t do
    if tentative[l].active then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

function any_watched(data: data_t): boolean;
begin
  return exists w: word_t do !isundefined(data[w]) & data[w] end;
end;

function watched_live(): boolean;
begin
  if format_active & format_watched then return true; end;
  if (distributor = wait_room | distributor = body) & distributor_watched then return true; end;
  for l: lane_t do
    for p: position_t do
      if p < lanes[l].held & any_watched(lanes[l].copies[p].data) then return true; end;
    end;
    if lanes[l].writing & any_watched(lanes[l].writing_data) then return true; end;
    if tentative[l].active & any_watched(tentative[l].data) then return true; end;
  end;
  for n: 0..DATA_SLOTS-1 do
    if n < committed_count & any_watched(committed[n]) then return true; end;
  end;
  for n: 0..HEADERS-1 do
    if n < header_count & headers[n].watched then return true; end;
  end;
  return false;
end;

function drained(): boolean;
begin
  for l: lane_t do
    if lanes[l].held != 0 | lanes[l].read_pending | tentative[l].active then
      return false;
    end;
  end;
  return header_count = 0 & committed_count = 0 & bridge = bridge_idle & !ahb_busy
       & watch != watch_flagged;
end;

-- clearing

procedure clear_writing(l: lane_t);
begin
  lanes[l].writing := false;
  undefine lanes[l].writing_data;
end;

procedure clear_tentative(l: lane_t);
begin
  undefine tentative[l];
  tentative[l].active := false;
  tentative[l].next := 0;
end;

procedure end_ahb_access();
begin
  bridge := bridge_idle;
  undefine ahb_tag;
  ahb_busy := false;
  ahb_taken := false;
end;

procedure channel_reset();
begin
  distributor := expect_first;
  undefine distributor_lane;
  undefine distributor_watched;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].held := 0;
    clear_writing(l);
    lanes[l].forwarded := 0;
    lanes[l].tape := tape_gap;
    lanes[l].read_pending := false;
    clear_tentative(l);
  end;
  undefine committed;
  committed_count := 0;
  committed_shown := 0;
  output_word := 0;
  undefine headers;
  header_count := 0;
  undefine data_owed;
  if format_active & format_watched then
    watch := watch_live;
  else
    watch := watch_none;
  end;

  -- an access waiting on the clk side ends with an error
  if bridge != bridge_idle then
    end_ahb_access();
  end;
end;

-- lane copy store

procedure retire(l: lane_t; p: position_t);
begin
  if !open_copy(lanes[l].copies[p].fate) then
    error "copy retired after its verdict";
  end;
  lanes[l].copies[p].fate := failed;
end;

procedure assign(l: lane_t; p: position_t);
begin
  if !open_copy(lanes[l].copies[p].fate) then
    error "block assigned to a copy that has its verdict";
  end;
  lanes[l].copies[p].fate := assigned;
end;

procedure remove_head(l: lane_t);
begin
  for p: position_t do
    if p + 1 < lanes[l].held then
      lanes[l].copies[p] := lanes[l].copies[p + 1];
    end;
  end;
  undefine lanes[l].copies[lanes[l].held - 1];
  lanes[l].held := lanes[l].held - 1;
  lanes[l].forwarded := 0;
end;

procedure lane_takes_first(l: lane_t; watched: boolean);
begin
  if lanes[l].held = lane_depth(l) then
    error "copy beat for a full lane";
  end;
  clear_writing(l);
  lanes[l].writing := true;
  lanes[l].writing_data[0] := watched;
end;

procedure lane_takes_last(l: lane_t; watched: boolean);
begin
  if !lanes[l].writing then
    error "copy last without its copy";
  end;
  if lanes[l].held = lane_depth(l) then
    error "copy beat for a full lane";
  end;
  lanes[l].writing_data[WORDS - 1] := watched;
  lanes[l].copies[lanes[l].held].data := lanes[l].writing_data;
  lanes[l].copies[lanes[l].held].fate := open;
  lanes[l].held := lanes[l].held + 1;
  clear_writing(l);
end;

-- rewrite buffer

procedure top_takes(l: lane_t; beat: beat_t);
var h: header_t;
begin
  switch beat.kind
  case beat_copy:
    if !tentative[l].active then
      if beat.word != 0 then
        error "copy beat out of order";
      end;
      if tentative_count() + committed_count = LANES + DATA_SLOTS then
        error "no slot for a tentative copy";
      end;
      tentative[l].active := true;
    end;
    if tentative[l].next != beat.word then
      error "copy beat out of order";
    end;
    tentative[l].data[beat.word] := beat.watched;
    tentative[l].next := tentative[l].next + 1;

  case beat_verdict:
    if !tentative[l].active | tentative[l].next != WORDS then
      error "verdict before its copy is complete";
    end;
    if beat.flagged then
      if header_count = HEADERS then
        error "header capacity exceeded";
      end;
      h.watched := tentative[l].data[0];
      h.nodata := committed_count = DATA_SLOTS;
      headers[header_count] := h;
      header_count := header_count + 1;
      if !h.nodata then
        committed[committed_count] := tentative[l].data;
        committed_count := committed_count + 1;
      end;
    end;
    clear_tentative(l);

  case beat_read:
    if bridge = bridge_flush then
      bridge := bridge_idle;
      if !ahb_busy then
        undefine ahb_tag;
      end;
    elsif bridge = bridge_wait then
      if beat.read_tag != ahb_tag then
        error "read returns the data of another read";
      end;
      end_ahb_access();
    else
      error "read data that no read asked for";
    end;
  endswitch;
end;

startstate "reset"
begin
  draining := false;
  format_active := false;
  undefine format_watched;
  undefine format_head;
  ahb_busy := false;
  ahb_taken := false;
  undefine ahb_tag;
  bridge := bridge_idle;
  channel_reset();
end;

-- formatter and write distributor

ruleset watched: boolean; head: lane_t; last: boolean; id_ok: boolean do
  rule "formatter first beat"
    !draining & !format_active & distributor != wait_room
    & !(watched & watched_live())
  ==>
  begin
    format_watched := watched;
    format_head := head;
    format_active := !last;
    if watched then
      watch := watch_live;
    end;

    switch distributor
    case expect_first:
      if !last & id_ok then
        distributor := wait_room;
        distributor_lane := head;
        distributor_watched := watched;
      elsif !last then
        distributor := drop;
      end;
    case drop:
      if last then
        distributor := expect_first;
      end;
    else
      error "distributor inside a block that the formatter has ended";
    endswitch;

    if last then
      undefine format_watched;
      undefine format_head;
    end;
  end;
end;

ruleset last: boolean; id_ok: boolean do
  rule "formatter next beat"
    !draining & format_active & distributor != wait_room
  ==>
  begin
    switch distributor
    case expect_first:
      -- the rest of a block cut by a channel reset arrives as a new block
      if !last & id_ok then
        distributor := wait_room;
        distributor_lane := format_head;
        distributor_watched := format_watched;
      elsif !last then
        distributor := drop;
      end;
    case body:
      if last then
        lane_takes_last(distributor_lane, format_watched);
        distributor := expect_first;
      else
        distributor := drop;
      end;
      undefine distributor_lane;
      undefine distributor_watched;
    case drop:
      if last then
        distributor := expect_first;
      end;
    endswitch;

    if last then
      format_active := false;
      undefine format_watched;
      undefine format_head;
    end;
  end;
end;

rule "distributor sends copy first"
  distributor = wait_room
  & lanes[distributor_lane].held < lane_depth(distributor_lane)
  & copies_held() + header_count < HEADERS
==>
begin
  lane_takes_first(distributor_lane, distributor_watched);
  distributor := body;
end;

-- tape

ruleset l: lane_t do
  rule "block starts on the due head copy"
    lanes[l].tape = tape_gap & window_position(l, 0) < DEPTH
  ==>
  begin
    assign(l, window_position(l, 0));
    lanes[l].tape := tape_start;
  end;

  -- an unassigned block acts only at byte 2, so its start and ID are one step
  ruleset n: window_t do
    rule "block ID matches"
      lanes[l].tape != tape_body & window_position(l, n) < DEPTH
    ==>
    var target: depth_t;
    begin
      target := window_position(l, n);
      for p: position_t do
        if p < target & open_copy(lanes[l].copies[p].fate) then
          retire(l, p);
        end;
      end;
      assign(l, target);
      lanes[l].tape := tape_body;
    end;
  end;

  rule "block ID matches no copy"
    lanes[l].tape = tape_start
  ==>
  begin
    lanes[l].tape := tape_body;
  end;

  ruleset flagged: boolean do
    rule "block ends"
      lanes[l].tape != tape_gap
    ==>
    var p: depth_t;
    begin
      p := assigned_position(l);
      if p = DEPTH then
        error "block in progress without its copy";
      end;
      if flagged then
        lanes[l].copies[p].fate := failed;
      else
        lanes[l].copies[p].fate := passed;
      end;
      lanes[l].tape := tape_gap;
    end;
  end;

  rule "head copy times out"
    window_position(l, 0) < DEPTH
    & lanes[l].copies[window_position(l, 0)].fate = open
  ==>
  begin
    retire(l, window_position(l, 0));
  end;

-- up bus, verdict first, then copy, then read data

  rule "lane sends verdict"
    lanes[l].held > 0 & lanes[l].forwarded = WORDS
    & (lanes[l].copies[0].fate = failed | lanes[l].copies[0].fate = passed)
  ==>
  var beat: beat_t;
  begin
    undefine beat;
    beat.kind := beat_verdict;
    beat.flagged := lanes[l].copies[0].fate = failed;
    if lanes[l].copies[0].data[0] then
      if watch != watch_live then
        error "second verdict for the watched block";
      end;
      if beat.flagged then
        watch := watch_flagged;
      else
        watch := watch_none;
      end;
    end;
    remove_head(l);
    top_takes(l, beat);
  end;

  rule "lane sends copy beat"
    lanes[l].held > 0 & lanes[l].forwarded < WORDS
    & lanes[l].copies[0].fate != open
  ==>
  var beat: beat_t;
  begin
    undefine beat;
    beat.kind := beat_copy;
    beat.word := lanes[l].forwarded;
    beat.watched := lanes[l].copies[0].data[lanes[l].forwarded];
    lanes[l].forwarded := lanes[l].forwarded + 1;
    top_takes(l, beat);
  end;

  rule "lane sends read data"
    lanes[l].read_pending
    & !(lanes[l].held > 0 & lanes[l].copies[0].fate != open
        & (lanes[l].forwarded < WORDS | lanes[l].copies[0].fate != assigned))
  ==>
  var beat: beat_t;
  begin
    undefine beat;
    beat.kind := beat_read;
    beat.read_tag := lanes[l].read_tag;
    lanes[l].read_pending := false;
    undefine lanes[l].read_tag;
    top_takes(l, beat);
  end;
end;

-- rewrite output, header before data

rule "output sends header"
  header_count > 0
==>
begin
  if headers[0].watched then
    if watch != watch_flagged then
      error "header for a watched block that has none owed";
    end;
    watch := watch_reported;
  end;

  if !headers[0].nodata then
    if committed_shown = committed_count then
      error "header with data but no committed slot";
    end;
    data_owed[committed_shown] := headers[0].watched;
    committed_shown := committed_shown + 1;
  end;

  for n: 0..HEADERS-2 do
    if n + 1 < header_count then
      headers[n] := headers[n + 1];
    end;
  end;
  undefine headers[header_count - 1];
  header_count := header_count - 1;
end;

rule "output sends data beat"
  header_count = 0 & committed_shown > 0
==>
begin
  if committed[0][output_word] != data_owed[0] then
    error "data beat is not the copy of its header's block";
  end;

  if output_word = WORDS - 1 then
    for n: 0..DATA_SLOTS-2 do
      if n + 1 < committed_count then
        committed[n] := committed[n + 1];
      end;
      if n + 1 < committed_shown then
        data_owed[n] := data_owed[n + 1];
      end;
    end;
    undefine committed[committed_count - 1];
    undefine data_owed[committed_shown - 1];
    committed_count := committed_count - 1;
    committed_shown := committed_shown - 1;
    output_word := 0;
  else
    output_word := output_word + 1;
  end;
end;

-- register bridge, lane 0 only

rule "AHB reads a lane register"
  !draining & !ahb_busy
==>
begin
  ahb_busy := true;
  ahb_taken := false;
  -- any name that differs from a read still waiting in the lane
  ahb_tag := lanes[0].read_pending & !lanes[0].read_tag;
end;

rule "bridge sends read beat"
  ahb_busy & !ahb_taken & bridge = bridge_idle
==>
begin
  ahb_taken := true;
  bridge := bridge_wait;
  if lanes[0].read_pending then
    error "second read before the first is answered";
  end;
  lanes[0].read_pending := true;
  lanes[0].read_tag := ahb_tag;
end;

-- resets

rule "channel reset"
  !draining
==>
begin
  channel_reset();
end;

rule "AHB reset"
  !draining
==>
begin
  ahb_busy := false;
  ahb_taken := false;
  if bridge != bridge_wait then
    undefine ahb_tag;
  end;

  -- the read data of an abandoned read still arrives, so the clk side waits for it
  if bridge = bridge_wait then
    bridge := bridge_flush;
  end;
end;

rule "formatter stops"
  !draining
==>
begin
  draining := true;
end;

-- a drained system stays put, so the deadlock check flags only stuck states
-- that still hold work
rule "drained"
  draining & drained()
==>
begin
end;

-- checks

invariant "slot pool never runs out"
  tentative_count() + committed_count <= LANES + DATA_SLOTS
  & committed_count <= DATA_SLOTS;

invariant "header capacity covers every copy"
  copies_held() + header_count <= HEADERS;

invariant "data follows its own header"
  committed_shown <= committed_count;
