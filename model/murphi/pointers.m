-- Pointer model of the state buffer: fill, lane read, lane write and drain
-- over two slots, with the fabric's credits, early frame starts, a fill word
-- out of step and a pending width change.
--
-- Left out: cycle timing (every delay is free), bank conflicts (arbiter.m),
-- pixel values, reset, entering or leaving compensation, CLEAR_STATE and the
-- zero state, and height changes (they take the same path as width changes).
-- A fabric fault flips fill_sof on one word at a time; a fabric that drops
-- or repeats words is left out. Two lanes, one or two groups per line, three
-- lines per frame, a 2-word fill FIFO and 2 drain credits.

const
  LANES: 2;
  GROUPS: 2;
  HEIGHT: 3;
  FIFO_WORDS: 2;
  DRAIN_CREDITS: 2;
  DONE_MAX: 6;

  -- readings of the specification, see README
  RELEASE_WAITS_FOR_WRITES: true;
  FINISH_ENDED_LINE: true;
  LINE_RECORDS: 4;

type
  count_t: 0..3;
  slot_t: 0..1;
  lane_t: 0..LANES - 1;
  word_t: 0..LANES * GROUPS - 1;
  width_t: 1..GROUPS;
  row_t: 0..HEIGHT - 1;
  status_t: enum { EMPTY, FILLED, READ, WRITTEN, DRAINED };
  phase_t: enum { VBLANK, HBLANK, ACTIVE };

  cell_t: record
    status: status_t;
    line: count_t;
  end;

  line_t: record
    row: row_t;
    width: width_t;
    ended: boolean;
    groups: 0..GROUPS;
    released: boolean;
    restart: boolean;
  end;

  group_ref_t: record
    line: count_t;
    group: 0..GROUPS - 1;
  end;

var
  -- ghost contents of the buffer
  cell: array[slot_t] of array[word_t] of cell_t;

  -- line records kept for the drain
  info: array[0..LINE_RECORDS - 1] of line_t;

  -- settings
  width: width_t;
  pending: boolean;
  new_width: width_t;
  fill_frames: 0..2;

  -- fabric, fill side
  fabric_row: row_t;
  fabric_word: word_t;
  fabric_width: width_t;
  fabric_next_width: width_t;
  fabric_credits: 0..FIFO_WORDS;
  fault_open: boolean;

  -- fill FIFO, fill_sof of each word
  fifo: array[0..FIFO_WORDS - 1] of boolean;
  fifo_count: 0..FIFO_WORDS;

  -- fill pointer
  fill_line: count_t;
  fill_row: row_t;
  fill_word: word_t;
  fill_frame: boolean;
  discarding: boolean;
  finishing: boolean;
  resynced: boolean;

  -- pixel input and lane reads
  phase: phase_t;
  compensated: boolean;
  pixel_frame: boolean;
  pixel_row: row_t;
  pixel_line: count_t;
  started: 0..GROUPS;
  open: boolean;

  -- lane write-back, groups completed in order
  done: array[0..DONE_MAX - 1] of group_ref_t;
  done_count: 0..DONE_MAX;
  written: array[lane_t] of 0..DONE_MAX;

  -- drain pointer
  drain_line: count_t;
  drain_word: word_t;
  drain_credits: 0..DRAIN_CREDITS;

  -- fabric, drain side
  sent: boolean;
  sent_row: row_t;
  sent_word: word_t;
  sent_last: boolean;

function ahead(a: count_t; b: count_t): count_t;
begin
  return (a + 4 - b) % 4;
end;

function record_of(line: count_t): 0..LINE_RECORDS - 1;
begin
  return line % LINE_RECORDS;
end;

function line_words(w: width_t): 0..LANES * GROUPS;
begin
  return LANES * w;
end;

-- line counts are taken from the drain pointer, which no other pointer is behind
function from_drain(line: count_t): count_t;
begin
  return ahead(line, drain_line);
end;

-- fill has written word (line, word)
function filled(line: count_t; word: word_t): boolean;
begin
  if from_drain(line) < from_drain(fill_line) then return true; endif;
  if line = fill_line then return !discarding & fill_word > word; endif;
  return false;
end;

-- drain has passed word (fill_line - 2, fill_word)
function fill_free(): boolean;
begin
  if from_drain(fill_line) < 2 then return true; endif;
  if from_drain(fill_line) = 2 then return drain_word > fill_word; endif;
  return false;
end;

function write_pending(k: lane_t; line: count_t; group: 0..GROUPS - 1): boolean;
begin
  for i := 0 to DONE_MAX - 1 do
    if i >= written[k] & i < done_count then
      if done[i].line = line & done[i].group = group then return true; endif;
    endif;
  end;
  return false;
end;

-- group has been read and closed by the lanes
function closed(line: count_t; group: 0..GROUPS - 1): boolean;
var r: 0..LINE_RECORDS - 1;
begin
  r := record_of(line);
  if info[r].ended then return group < info[r].groups; endif;
  if compensated & phase = ACTIVE & pixel_line = line then
    return group < started & !(open & group + 1 = started);
  endif;
  return false;
end;

function may_grant(): boolean;
var outstanding: 0..2 * FIFO_WORDS;
var remaining: 0..HEIGHT * LANES * GROUPS;
begin
  outstanding := fifo_count + fabric_credits;
  if outstanding >= FIFO_WORDS then return false; endif;
  if !pending | fill_frames = 2 then return true; endif;
  if fill_frames = 0 then return false; endif;
  remaining := (HEIGHT - 1 - fill_row) * line_words(width) + line_words(width) - fill_word;
  return outstanding < remaining;
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO_WORDS - 2 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- the engine's count of the fabric's position, one word on
procedure count_fill_word();
begin
  if fill_word + 1 < line_words(width) then
    fill_word := fill_word + 1;
  else
    fill_word := 0;
    if !discarding then fill_line := (fill_line + 1) % 4; endif;
    if fill_row + 1 < HEIGHT then
      fill_row := fill_row + 1;
    else
      fill_row := 0;
      fill_frame := !fill_frame;
      if pending & fill_frames > 0 then fill_frames := fill_frames - 1; endif;
    endif;
    if finishing then
      finishing := false;
      discarding := true;
    endif;
  endif;
end;

-- frame abandoned by an early pix_in_sof or a fill word out of step: lines
-- from the first one that cannot be drained whole up to the fill's line are
-- released without a drain
procedure abandon(finish: boolean);
var first: count_t;
var next: count_t;
var line: count_t;
begin
  first := pixel_line;
  next := fill_line;
  if !discarding & fill_word > 0 then
    next := (fill_line + 1) % 4;
    if ahead(pixel_line, fill_line) = 1 then
      if finish then
        finishing := true;
      else
        first := fill_line;
      endif;
    endif;
  endif;

  line := first;
  while line != next do
    info[record_of(line)].released := true;
    line := (line + 1) % 4;
  end;

  if !finishing then
    discarding := true;
    fill_line := next;
  endif;
  compensated := false;
  open := false;
  started := 0;
  pixel_line := next;
end;

startstate
begin
  for s: slot_t do
    for w: word_t do
      cell[s][w].status := EMPTY;
      undefine cell[s][w].line;
    end;
  end;
  for i := 0 to LINE_RECORDS - 1 do undefine info[i]; end;

  width := GROUPS;
  pending := false;
  undefine new_width;
  fill_frames := 0;

  fabric_row := 0;
  fabric_word := 0;
  fabric_width := GROUPS;
  fabric_next_width := GROUPS;
  fabric_credits := 0;
  fault_open := false;
  for i := 0 to FIFO_WORDS - 1 do undefine fifo[i]; end;
  fifo_count := 0;

  fill_line := 0;
  fill_row := 0;
  fill_word := 0;
  fill_frame := true;
  discarding := false;
  finishing := false;
  resynced := false;

  phase := VBLANK;
  compensated := true;
  pixel_frame := false;
  undefine pixel_row;
  pixel_line := 0;
  started := 0;
  open := false;

  for i := 0 to DONE_MAX - 1 do undefine done[i]; end;
  done_count := 0;
  for k: lane_t do written[k] := 0; end;

  drain_line := 0;
  drain_word := 0;
  drain_credits := 0;

  sent := false;
  undefine sent_row;
  undefine sent_word;
  undefine sent_last;
end;

-- fabric

rule "fill credit to the fabric"
  may_grant()
==>
begin
  fabric_credits := fabric_credits + 1;
end;

ruleset flip: boolean do
rule "fabric sends a fill word"
  fabric_credits > 0 & (!flip | (!fault_open & !discarding & !finishing))
==>
begin
  assert fifo_count < FIFO_WORDS "fill word without a free FIFO entry";
  fifo[fifo_count] := (fabric_row = 0 & fabric_word = 0) != flip;
  fifo_count := fifo_count + 1;
  fabric_credits := fabric_credits - 1;
  if flip then fault_open := true; endif;

  if fabric_word + 1 < line_words(fabric_width) then
    fabric_word := fabric_word + 1;
  else
    fabric_word := 0;
    if fabric_row + 1 < HEIGHT then
      fabric_row := fabric_row + 1;
    else
      fabric_row := 0;
      fabric_width := fabric_next_width;
    endif;
  endif;
end;
endruleset;

rule "drain credit from the fabric"
  drain_credits < DRAIN_CREDITS
==>
begin
  drain_credits := drain_credits + 1;
end;

-- fill

rule "fill writes a word"
  !discarding & fifo_count > 0 & fifo[0] = (fill_row = 0 & fill_word = 0)
  & fill_free()
==>
var s: slot_t;
var r: 0..LINE_RECORDS - 1;
begin
  s := fill_line % 2;
  if !(cell[s][fill_word].status = EMPTY | cell[s][fill_word].status = DRAINED) then
    error "fill of a word that is not drained";
  endif;
  cell[s][fill_word].status := FILLED;
  cell[s][fill_word].line := fill_line;

  if fill_word = 0 then
    r := record_of(fill_line);
    info[r].row := fill_row;
    info[r].width := width;
    info[r].ended := false;
    info[r].groups := 0;
    info[r].released := false;
    info[r].restart := resynced;
    resynced := false;
  endif;

  pop_fifo();
  count_fill_word();
end;

rule "fill word out of step"
  !discarding & fifo_count > 0 & fifo[0] != (fill_row = 0 & fill_word = 0)
==>
begin
  finishing := false;
  abandon(false);
end;

rule "fill discards a word"
  discarding & fifo_count > 0 & !fifo[0]
==>
begin
  pop_fifo();
  count_fill_word();
end;

rule "fill back in step"
  discarding & fifo_count > 0 & fifo[0]
==>
begin
  discarding := false;
  resynced := true;
  fault_open := false;
  fill_row := 0;
  fill_word := 0;
  fill_frame := !pixel_frame;
end;

-- pixel input

rule "frame start"
  true
==>
begin
  if compensated & phase != VBLANK then
    abandon(FINISH_ENDED_LINE);
  else
    open := false;
    started := 0;
    compensated := !discarding & !finishing;
    if compensated then pixel_frame := !pixel_frame; endif;
  endif;
  phase := ACTIVE;
  pixel_row := 0;
end;

rule "line start"
  phase = HBLANK
==>
begin
  phase := ACTIVE;
  pixel_row := pixel_row + 1;
  started := 0;
end;

rule "group start"
  phase = ACTIVE & compensated & !open & started < width
  & filled(pixel_line, LANES * started + LANES - 1)
==>
var s: slot_t;
var r: 0..LINE_RECORDS - 1;
var w: word_t;
begin
  r := record_of(pixel_line);
  assert info[r].row = pixel_row "lane reads a line filled for another row";
  assert info[r].width = width "lane reads a line filled under another width";
  assert !info[r].released "lane reads a released line";
  s := pixel_line % 2;
  for k: lane_t do
    w := LANES * started + k;
    if !(cell[s][w].status = FILLED & cell[s][w].line = pixel_line) then
      error "lane reads a word not filled for its line";
    endif;
    cell[s][w].status := READ;
  end;
  open := true;
  started := started + 1;
end;

rule "group end"
  open
==>
begin
  if done_count = DONE_MAX then error "more groups in flight than the model holds"; endif;
  done[done_count].line := pixel_line;
  done[done_count].group := started - 1;
  done_count := done_count + 1;
  open := false;
end;

rule "line end"
  phase = ACTIVE & !open & (!compensated | started > 0)
==>
var r: 0..LINE_RECORDS - 1;
begin
  if compensated then
    r := record_of(pixel_line);
    info[r].ended := true;
    info[r].groups := started;
    pixel_line := (pixel_line + 1) % 4;
    started := 0;
  endif;
  if pixel_row = HEIGHT - 1 then
    phase := VBLANK;
  else
    phase := HBLANK;
  endif;
end;

-- lane write-back

ruleset k: lane_t do
rule "lane write reaches the bank"
  written[k] < done_count
==>
var line: count_t;
var w: word_t;
var s: slot_t;
begin
  line := done[written[k]].line;
  w := LANES * done[written[k]].group + k;
  s := line % 2;
  if !(cell[s][w].status = READ & cell[s][w].line = line) then
    error "lane write to a word the lane has not read";
  endif;
  cell[s][w].status := WRITTEN;
  written[k] := written[k] + 1;

  -- retire groups that every lane has written
  while done_count > 0 & (forall j: lane_t do written[j] > 0 end) do
    for i := 0 to DONE_MAX - 2 do
      if i + 1 < done_count then done[i] := done[i + 1]; endif;
    end;
    done_count := done_count - 1;
    undefine done[done_count];
    for j: lane_t do written[j] := written[j] - 1; end;
  end;
end;
endruleset;

-- drain

function walk_ready(): boolean;
var r: 0..LINE_RECORDS - 1;
begin
  r := record_of(drain_line);
  if isundefined(info[r].row) then return false; endif;
  if !info[r].released then return false; endif;
  return !RELEASE_WAITS_FOR_WRITES
         | !write_pending(drain_word % LANES, drain_line, drain_word / LANES);
end;

function drain_ready(): boolean;
var r: 0..LINE_RECORDS - 1;
var group: 0..GROUPS - 1;
begin
  r := record_of(drain_line);
  if isundefined(info[r].row) then return false; endif;
  if info[r].released | drain_credits = 0 | !filled(drain_line, drain_word) then return false; endif;
  group := drain_word / LANES;
  if info[r].ended & group >= info[r].groups then return true; endif;
  return closed(drain_line, group) & !write_pending(drain_word % LANES, drain_line, group);
end;

procedure next_drain_word();
var r: 0..LINE_RECORDS - 1;
begin
  r := record_of(drain_line);
  if drain_word + 1 < line_words(info[r].width) then
    drain_word := drain_word + 1;
  else
    drain_word := 0;
    undefine info[r];
    drain_line := (drain_line + 1) % 4;
  endif;
end;

rule "drain walks a released word"
  walk_ready()
==>
var s: slot_t;
begin
  s := drain_line % 2;
  if (cell[s][drain_word].status = FILLED | cell[s][drain_word].status = READ
      | cell[s][drain_word].status = WRITTEN)
     & cell[s][drain_word].line = drain_line then
    cell[s][drain_word].status := EMPTY;
    undefine cell[s][drain_word].line;
  endif;
  next_drain_word();
end;

rule "drain sends a word"
  drain_ready()
==>
var r: 0..LINE_RECORDS - 1;
var s: slot_t;
var row: row_t;
var last: boolean;
begin
  r := record_of(drain_line);
  s := drain_line % 2;
  if info[r].ended & drain_word / LANES >= info[r].groups then
    if !(cell[s][drain_word].status = FILLED & cell[s][drain_word].line = drain_line) then
      error "drain of an unreached group that does not hold the filled word";
    endif;
  else
    if !(cell[s][drain_word].status = WRITTEN & cell[s][drain_word].line = drain_line) then
      error "drain of a word the lane has not written";
    endif;
  endif;
  cell[s][drain_word].status := DRAINED;

  -- the fabric's view of the drain stream
  row := info[r].row;
  last := drain_word = line_words(info[r].width) - 1;
  if row = 0 & drain_word = 0 then
    if sent & !info[r].restart & !(sent_row = HEIGHT - 1 & sent_last) then
      error "drain_sof before the frame was drained";
    endif;
  else
    if !sent then error "first drained word without drain_sof"; endif;
    if !((row = sent_row & drain_word = sent_word + 1 & !sent_last)
         | (row = sent_row + 1 & drain_word = 0 & sent_last)) then
      error "drained word out of order";
    endif;
  endif;
  sent := true;
  sent_row := row;
  sent_word := drain_word;
  sent_last := last;
  drain_credits := drain_credits - 1;

  next_drain_word();
end;

-- settings

ruleset w: width_t do
rule "width packet in vertical blanking"
  phase = VBLANK & !pending & !discarding & !finishing & w != width
==>
begin
  pending := true;
  new_width := w;
  if fill_frame != pixel_frame then fill_frames := 1; else fill_frames := 2; endif;
end;
endruleset;

rule "settings applied"
  pending & fill_frames = 0 & fifo_count = 0 & fabric_credits = 0
  & drain_line = fill_line & drain_word = 0 & done_count = 0
  & (phase = VBLANK | !compensated | (pixel_row = 0 & started = 0))
==>
begin
  assert discarding | (fill_row = 0 & fill_word = 0) "settings applied inside a frame";
  width := new_width;
  pending := false;
  undefine new_width;
  fill_frames := 0;
  fabric_next_width := width;
  if fabric_row = 0 & fabric_word = 0 then fabric_width := width; endif;
end;

-- invariants

invariant "fill FIFO within its size"
  fifo_count + fabric_credits <= FIFO_WORDS;

-- ownership: a word of a line between the drain and the fill pointers holds
-- that line; released lines are left to the drain's walk
invariant "ownership"
  forall s: slot_t do forall w: word_t do
    forall d := 0 to 3 do
      ((drain_line + d) % 2 != s
       | d > from_drain(fill_line)
       | isundefined(info[record_of((drain_line + d) % 4)].row)
       | info[record_of((drain_line + d) % 4)].released
       | w >= line_words(info[record_of((drain_line + d) % 4)].width)
       | !filled((drain_line + d) % 4, w)
       | (d = 0 & drain_word > w)
       | ((cell[s][w].status = FILLED | cell[s][w].status = READ | cell[s][w].status = WRITTEN)
          & cell[s][w].line = (drain_line + d) % 4))
    end
  end end;

-- every stream can always move again
liveness "fill moves to line 0" fill_line = 0 & fill_word = 1 & !discarding;
liveness "fill moves to line 2" fill_line = 2 & fill_word = 1 & !discarding;
liveness "lane read moves to line 0" compensated & open & pixel_line = 0;
liveness "lane read moves to line 2" compensated & open & pixel_line = 2;
liveness "lane 0 writes line 0" cell[0][0].status = WRITTEN & cell[0][0].line = 0;
liveness "lane 0 writes line 2" cell[0][0].status = WRITTEN & cell[0][0].line = 2;
liveness "lane 1 writes line 0" cell[0][1].status = WRITTEN & cell[0][1].line = 0;
liveness "lane 1 writes line 2" cell[0][1].status = WRITTEN & cell[0][1].line = 2;
liveness "drain sends row 0" sent & sent_row = 0 & sent_word = 1;
liveness "drain sends row 2" sent & sent_row = 2 & sent_word = 1;
liveness "compensation resumes" compensated & phase = ACTIVE & pixel_row = 1;
liveness "settings apply" !pending;
