-- Pointer model of the state buffer: fill, lane read, lane write and drain
-- over two slots, with the fabric's credits, early frame starts, a fill word
-- out of step and a pending width change.
--
-- Left out: cycle timing (every delay is free), bank conflicts (arbiter.m),
-- pixel values, reset, entering or leaving compensation, CLEAR_STATE and the
-- zero state, height changes (they take the path of a width change), packets
-- while the fill is out of step, and the lines of an uncompensated frame,
-- which touch nothing. A fabric fault flips fill_sof on one word, and no frame
-- starts early while that word is on its way; a fabric that drops or repeats
-- words is left out. As written: one lane, one or two words per line, three
-- lines per frame, a 1-word fill FIFO and 1 drain credit. The second run in
-- model.mk takes two lanes, a 2-word FIFO and 2 credits, without early frames
-- or faults.

const
  LANES: 1;
  GROUPS: 2;
  HEIGHT: 3;
  FIFO_WORDS: 1;
  DRAIN_CREDITS: 1;
  DONE_MAX: 5;

  -- events in the run
  EARLY_FRAMES: true;
  FAULTS: true;
  CHANGES: true;

  -- readings of the specification, see README
  RELEASE_WAITS_FOR_WRITES: true;
  CREDITS_ONE_FRAME_AHEAD: true;
  LINE_RECORDS: 4;

type
  -- line counts are kept relative to the drain pointer's line
  line_t: 0..3;
  slot_t: 0..1;
  lane_t: 0..LANES - 1;
  word_t: 0..LANES * GROUPS - 1;
  width_t: 1..GROUPS;
  row_t: 0..HEIGHT - 1;
  status_t: enum { EMPTY, FILLED, READ, WRITTEN, DRAINED };
  phase_t: enum { VBLANK, HBLANK, ACTIVE };

  cell_t: record
    status: status_t;
    line: line_t;
  end;

  line_record_t: record
    row: row_t;
    width: width_t;
    ended: boolean;
    groups: 0..GROUPS;
    released: boolean;
    restart: boolean;
  end;

  group_ref_t: record
    line: -1..3;
    group: 0..GROUPS - 1;
  end;

var
  -- ghost contents of the buffer, by slot
  cell: array[slot_t] of array[word_t] of cell_t;

  -- slot of the drain pointer's line
  base_slot: slot_t;

  -- line records kept for the drain
  info: array[0..LINE_RECORDS - 1] of line_record_t;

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

  -- fill pointer and the count of the fabric's position
  fill_line: line_t;
  fill_row: row_t;
  fill_word: word_t;
  frame_lead: 0..3;
  discarding: boolean;
  finishing: boolean;
  resynced: boolean;

  -- pixel input and lane reads
  phase: phase_t;
  compensated: boolean;
  pixel_row: row_t;
  pixel_line: line_t;
  started: 0..GROUPS;
  open: boolean;

  -- lane write-back, groups closed in order
  done: array[0..DONE_MAX - 1] of group_ref_t;
  done_count: 0..DONE_MAX;
  written: array[lane_t] of 0..DONE_MAX;

  -- drain pointer
  drain_word: word_t;
  drain_credits: 0..DRAIN_CREDITS;

  -- fabric, drain side
  frame_open: boolean;
  gap: boolean;

function slot_of(line: -1..3): slot_t;
begin
  return (base_slot + line + 2) % 2;
end;

function record_of(line: line_t): 0..LINE_RECORDS - 1;
begin
  if LINE_RECORDS = 4 then return line; endif;
  return slot_of(line);
end;

function line_words(w: width_t): 0..LANES * GROUPS;
begin
  return LANES * w;
end;

-- fill has written word (line, word)
function filled(line: line_t; word: word_t): boolean;
begin
  if line < fill_line then return true; endif;
  if line = fill_line then return !discarding & fill_word > word; endif;
  return false;
end;

-- drain has passed word (fill_line - 2, fill_word)
function fill_free(): boolean;
begin
  if fill_line < 2 then return true; endif;
  if fill_line = 2 then return drain_word > fill_word; endif;
  return false;
end;

function write_pending(k: lane_t; line: line_t; group: 0..GROUPS - 1): boolean;
begin
  for i := 0 to DONE_MAX - 1 do
    if i >= written[k] & i < done_count then
      if done[i].line = line & done[i].group = group then return true; endif;
    endif;
  end;
  return false;
end;

-- group has been read and closed by the lanes
function closed(line: line_t; group: 0..GROUPS - 1): boolean;
var r: 0..LINE_RECORDS - 1;
begin
  r := record_of(line);
  if info[r].ended then return group < info[r].groups; endif;
  if compensated & phase = ACTIVE & pixel_line = line then
    return group < started & !(open & group + 1 = started);
  endif;
  return false;
end;

-- no credit beyond the frame after the pixels' one, nor beyond frame f+1's
-- last line while a change is pending
function may_grant(): boolean;
var outstanding: 0..2 * FIFO_WORDS;
var remaining: 0..HEIGHT * LANES * GROUPS;
var last: boolean;
begin
  outstanding := fifo_count + fabric_credits;
  if outstanding >= FIFO_WORDS then return false; endif;
  if pending & fill_frames = 0 then return false; endif;
  if pending & fill_frames = 1 then
    last := true;
  elsif discarding then
    return true;
  elsif CREDITS_ONE_FRAME_AHEAD then
    if frame_lead > 2 then return false; endif;
    last := frame_lead = 2;
  else
    return true;
  endif;
  if !last then return true; endif;
  remaining := (HEIGHT - 1 - fill_row) * line_words(width) + line_words(width) - fill_word;
  return outstanding < remaining;
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO_WORDS - 1 do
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
    if !discarding then fill_line := fill_line + 1; endif;
    if fill_row + 1 < HEIGHT then
      fill_row := fill_row + 1;
    else
      fill_row := 0;
      if frame_lead < 3 then frame_lead := frame_lead + 1; endif;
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
var first: line_t;
var next: line_t;
begin
  first := pixel_line;
  next := fill_line;
  if !discarding & fill_word > 0 then
    next := fill_line + 1;
    if pixel_line = fill_line + 1 then
      if finish then
        finishing := true;
      else
        first := fill_line;
      endif;
    endif;
  endif;

  for line := 0 to 3 do
    if line >= first & line < next then
      info[record_of(line)].released := true;
    endif;
  end;

  if !finishing then
    discarding := true;
    fill_line := next;
  endif;
  compensated := false;
  open := false;
  started := 0;
  pixel_line := next;
  phase := VBLANK;
  undefine pixel_row;
end;

-- drain pointer one word on; at a new line every count moves down by one
procedure next_drain_word();
var r: 0..LINE_RECORDS - 1;
begin
  r := record_of(0);
  if drain_word + 1 < line_words(info[r].width) then
    drain_word := drain_word + 1;
    return;
  endif;

  drain_word := 0;
  undefine info[r];
  base_slot := 1 - base_slot;
  assert fill_line > 0 & pixel_line > 0 "drain passed the fill or the pixels";
  fill_line := fill_line - 1;
  pixel_line := pixel_line - 1;
  if LINE_RECORDS = 4 then
    for i := 0 to 2 do
      if isundefined(info[i + 1].row) then undefine info[i]; else info[i] := info[i + 1]; endif;
    end;
    undefine info[3];
  endif;
  for s: slot_t do
    for w: word_t do
      if cell[s][w].status = FILLED | cell[s][w].status = READ | cell[s][w].status = WRITTEN then
        assert cell[s][w].line > 0 "drain passed a live word";
        cell[s][w].line := cell[s][w].line - 1;
      endif;
    end;
  end;
  for i := 0 to DONE_MAX - 1 do
    if i < done_count then done[i].line := done[i].line - 1; endif;
  end;
end;

startstate
begin
  for s: slot_t do
    for w: word_t do
      cell[s][w].status := EMPTY;
      undefine cell[s][w].line;
    end;
  end;
  base_slot := 0;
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
  frame_lead := 2;
  discarding := false;
  finishing := false;
  resynced := false;

  phase := VBLANK;
  compensated := true;
  undefine pixel_row;
  pixel_line := 0;
  started := 0;
  open := false;

  for i := 0 to DONE_MAX - 1 do undefine done[i]; end;
  done_count := 0;
  for k: lane_t do written[k] := 0; end;

  drain_word := 0;
  drain_credits := 0;

  frame_open := false;
  gap := false;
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
  fabric_credits > 0 & (!flip | (FAULTS & !fault_open & !discarding & !finishing))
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
  !discarding & fifo_count > 0 & fifo[0] = (fill_row = 0 & fill_word = 0) & fill_free()
==>
var s: slot_t;
var r: 0..LINE_RECORDS - 1;
begin
  s := slot_of(fill_line);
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

-- the word out of step is dropped too, so that a stray fill_sof cannot start
-- a frame on the wrong line
rule "fill word out of step"
  !discarding & fifo_count > 0 & fifo[0] != (fill_row = 0 & fill_word = 0)
==>
begin
  fault_open := false;
  finishing := false;
  abandon(false);
  pop_fifo();
  count_fill_word();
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
  assert fill_row = 0 & fill_word = 0 "fill_sof away from the fabric's frame start";
  discarding := false;
  resynced := true;
  fill_row := 0;
  fill_word := 0;
  frame_lead := 2;
end;

-- pixel input; an uncompensated frame is left in VBLANK

rule "frame start"
  phase = VBLANK | !compensated | (EARLY_FRAMES & !fault_open)
==>

begin
  if compensated & phase != VBLANK then
    abandon(true);
  else
    compensated := !discarding & !finishing;
    if compensated then
      assert frame_lead > 0 "fill two frames behind the pixels";
      frame_lead := frame_lead - 1;
      phase := ACTIVE;
      pixel_row := 0;
    endif;
  endif;
end;

rule "line start"
  phase = HBLANK
==>
begin
  phase := ACTIVE;
  pixel_row := pixel_row + 1;
end;

rule "group start"
  phase = ACTIVE & !open & started < width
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
  s := slot_of(pixel_line);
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

procedure end_line();
var r: 0..LINE_RECORDS - 1;
begin
  r := record_of(pixel_line);
  info[r].ended := true;
  info[r].groups := started;
  pixel_line := pixel_line + 1;
  started := 0;
  if pixel_row = HEIGHT - 1 then
    phase := VBLANK;
    undefine pixel_row;
  else
    phase := HBLANK;
  endif;
end;

-- the line ends with its last group; transfers beyond W/4 touch nothing
rule "group end"
  open
==>
begin
  if done_count = DONE_MAX then error "more groups in flight than the model holds"; endif;
  done[done_count].line := pixel_line;
  done[done_count].group := started - 1;
  done_count := done_count + 1;
  open := false;
  if started = width then end_line(); endif;
end;

rule "early end of line"
  phase = ACTIVE & !open & started > 0 & started < width
==>
begin
  end_line();
end;


-- lane write-back

ruleset k: lane_t do
rule "lane write reaches the bank"
  written[k] < done_count
==>
var line: -1..3;
var w: word_t;
var s: slot_t;
begin
  line := done[written[k]].line;
  w := LANES * done[written[k]].group + k;
  s := slot_of(line);
  if !(cell[s][w].status = READ & cell[s][w].line = line) then
    error "lane write to a word the lane has not read";
  endif;
  cover "lane write while the fill refills the slot"
    line >= 0 & slot_of(line) = slot_of(fill_line) & line < fill_line & !discarding & fill_word > 0;
  cover "late write-back to a released line" !EARLY_FRAMES | (line >= 0 & info[record_of(line)].released);
  cell[s][w].status := WRITTEN;
  written[k] := written[k] + 1;

  -- retire groups that every lane has written
  while done_count > 0 & (forall j: lane_t do written[j] > 0 end) do
    for i := 0 to DONE_MAX - 1 do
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
  r := record_of(0);
  if isundefined(info[r].row) then return false; endif;
  if !info[r].released then return false; endif;
  return !RELEASE_WAITS_FOR_WRITES
         | !write_pending(drain_word % LANES, 0, drain_word / LANES);
end;

function drain_ready(): boolean;
var r: 0..LINE_RECORDS - 1;
var group: 0..GROUPS - 1;
begin
  r := record_of(0);
  if isundefined(info[r].row) then return false; endif;
  if info[r].released | drain_credits = 0 | !filled(0, drain_word) then return false; endif;
  group := drain_word / LANES;
  if info[r].ended & group >= info[r].groups then return true; endif;
  return closed(0, group) & !write_pending(drain_word % LANES, 0, group);
end;

rule "drain walks a released word"
  walk_ready()
==>
var s: slot_t;
begin
  s := slot_of(0);
  if (cell[s][drain_word].status = FILLED | cell[s][drain_word].status = READ
      | cell[s][drain_word].status = WRITTEN)
     & cell[s][drain_word].line = 0 then
    cell[s][drain_word].status := EMPTY;
    undefine cell[s][drain_word].line;
  endif;
  gap := true;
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
  r := record_of(0);
  s := slot_of(0);
  if info[r].ended & drain_word / LANES >= info[r].groups then
    if !(cell[s][drain_word].status = FILLED & cell[s][drain_word].line = 0) then
      error "drain of an unreached group that does not hold the filled word";
    endif;
  else
    if !(cell[s][drain_word].status = WRITTEN & cell[s][drain_word].line = 0) then
      error "drain of a word the lane has not written";
    endif;
  endif;
  cover "unreached group drained unchanged" info[r].ended & drain_word / LANES >= info[r].groups;
  cell[s][drain_word].status := DRAINED;
  undefine cell[s][drain_word].line;

  -- the fabric's view of the drain stream
  row := info[r].row;
  last := drain_word = line_words(info[r].width) - 1;
  if row = 0 & drain_word = 0 then
    if frame_open & !info[r].restart then
      error "drain_sof before the frame was drained";
    endif;
  elsif !frame_open | gap then
    error "drain stream lost a word or its drain_sof";
  endif;
  frame_open := !(row = HEIGHT - 1 & last);


  gap := false;
  drain_credits := drain_credits - 1;

  next_drain_word();
end;

-- settings

ruleset w: width_t do
rule "width packet in vertical blanking"
  CHANGES & phase = VBLANK & !pending & !discarding & !finishing & w != width
==>
begin
  pending := true;
  new_width := w;
  if frame_lead = 2 then fill_frames := 1; else fill_frames := 2; endif;
end;
endruleset;

rule "settings applied"
  pending & fill_frames = 0 & fifo_count = 0 & fabric_credits = 0
  & fill_line = 0 & done_count = 0 & !finishing
  & (phase = VBLANK | (phase = ACTIVE & pixel_row = 0 & started = 0))
==>
begin
  assert discarding | (fill_row = 0 & fill_word = 0) "settings applied inside a frame";
  width := new_width;
  pending := false;
  undefine new_width;
  fabric_next_width := width;
  if fabric_row = 0 & fabric_word = 0 then fabric_width := width; endif;
end;

-- invariants

invariant "fill FIFO within its size"
  fifo_count + fabric_credits <= FIFO_WORDS;

-- ownership: a word of a line between the drain and the fill pointers holds
-- that line; released lines are left to the drain's walk
function owned(): boolean;
var r: 0..LINE_RECORDS - 1;
var s: slot_t;
begin
  for line := 0 to 3 do
    if line <= fill_line then
      r := record_of(line);
      if !isundefined(info[r].row) then
        if !info[r].released then
          s := slot_of(line);
          for w := 0 to LANES * GROUPS - 1 do
            if w < LANES * info[r].width & filled(line, w) & !(line = 0 & drain_word > w) then
              if cell[s][w].status = EMPTY | cell[s][w].status = DRAINED then return false; endif;
              if cell[s][w].line != line then return false; endif;
            endif;
          end;
        endif;
      endif;
    endif;
  end;
  return true;
end;

invariant "ownership" owned();


cover "fill finishes an ended line after an early frame start" !EARLY_FRAMES | finishing;
cover "fill discards with a change pending" !CHANGES | !EARLY_FRAMES | (pending & discarding);
cover "settings applied" !CHANGES | (!pending & width = 1);

-- every stream can always move again

liveness "fill reaches slot 0" slot_of(fill_line) = 0 & fill_word = 0 & !discarding;
liveness "fill reaches slot 1" slot_of(fill_line) = 1 & fill_word = 0 & !discarding;
liveness "lane read in slot 0" open & slot_of(pixel_line) = 0;
liveness "lane read in slot 1" open & slot_of(pixel_line) = 1;
liveness "lane write in slot 0" exists w: word_t do cell[0][w].status = WRITTEN end;
liveness "lane write in slot 1" exists w: word_t do cell[1][w].status = WRITTEN end;
liveness "drain in slot 0" base_slot = 0 & drain_word = 0;
liveness "drain in slot 1" base_slot = 1 & drain_word = 0;
liveness "drain opens a frame" frame_open;
liveness "drain closes a frame" !frame_open;
liveness "compensation resumes" compensated & phase = ACTIVE & pixel_row = 1;
liveness "settings apply" !pending;
