-- Cycle model of the state buffer's bank arbiter with the pixel input, the
-- lane pipeline, the write queues, the fill FIFO and both credit loops, at the
-- offsets of the top's RTL. One deterministic run per start state, with lines
-- whose lengths follow a pattern.
--
-- Left out: pixel values and the arithmetic, the output FIFO (the timing
-- controller is always ready), configuration packets, transfers beyond W/4,
-- frame starts and fill_sof (a frame boundary is a line boundary to the
-- streams), early frame starts, fill words out of step and reset. The run
-- starts with lines 0 and 1 filled. The fabric answers every fill credit and
-- every drained word exactly FABRIC_LATENCY cycles after it samples them, and
-- its drain side never pauses. Words are tracked by their stream position,
-- not by value.

const
  -- run configuration, rewritten by the sweeps
  MAP_FIRST: 0;
  MAP_LAST: 1;
  IDLE_FIRST: 20;
  IDLE_LAST: 20;
  IDLE_STEP: 1;
  FIFO_FIRST: 16;
  FIFO_LAST: 16;
  CREDITS_FIRST: 16;
  CREDITS_LAST: 16;
  PATTERN_FIRST: 0;
  PATTERN_LAST: 0;
  LINE1_FIRST: 1;
  LINE1_LAST: 1;
  LINE2_FIRST: 1;
  LINE2_LAST: 1;
  LINE3_FIRST: 1;
  LINE3_LAST: 1;
  PAUSE_LINE: 0;
  PAUSE_CYCLES: 180;
  ENFORCE: true;
  ENFORCE_QUEUES: true;
  STOP_AT_THROTTLE: false;
  REPORT_RUNS: true;
  LINES: 32;
  WIDTH: 3840;

  -- specification's figures; LANE_WRITE_DELAY as in the package
  QUEUE_DEPTH: 2;
  LANES: 4;
  WORDS: WIDTH / 4;
  GROUPS: WORDS / 4;
  BANKS: 8;
  ROWS: 256;
  LANE_WRITE_DELAY: 12;

  -- fabric answer at the engine's ports, each way
  FABRIC_LATENCY: 8;

  -- pipeline offsets in cycles, from the RTL, see README
  ISSUE_TO_READ: 4;
  ISSUE_TO_WRITE: 3 + LANE_WRITE_DELAY;
  ISSUE_TO_ENDED: 3;
  DRAIN_OUT: 7;
  CREDIT_TO_FILL: FABRIC_LATENCY + 2;

  -- edges from a drained word sampled by the fabric to drain_valid of the
  -- word that its credit allows; revision 1.6 registers the credit once more
  -- before it counts it (16)
  DRAIN_LOOP: FABRIC_LATENCY + DRAIN_OUT;

  -- least cycles between two issued group closes; revision 1.7 holds a
  -- close while another issued in any of the three cycles before it (4),
  -- revision 1.6 has no such rule (1)
  CLOSE_SPACING: 4;

  -- line patterns
  FULL: 0;
  FIRST_FRAME: 1;
  THIRD_FRAME: 2;
  EVERY_FRAME: 3;
  HEIGHT_CHANGE: 4;
  FRAME_LINES: 4;

  FILL_LINES: LINES + 2;
  FRAME_START: 2 * WORDS + 480;
  STRIPED: 0;
  ORIGINAL: 1;
  QUEUE_MAX: 7;
  FIFO_MAX: 63;
  CREDITS_MAX: 63;
  IDLE_MAX: 1023;
  CYCLE_MAX: 262143;

type
  cycle_t: 0..CYCLE_MAX;
  word_t: 0..FILL_LINES * WORDS;
  group_t: 0..FILL_LINES * GROUPS;
  line_t: 0..LINES;
  position_t: 0..WORDS - 1;
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  short_t: 1..WORDS;

  config_t: record
    map: 0..1;
    idle: 0..IDLE_MAX;
    fifo: 1..FIFO_MAX;
    credits: 1..CREDITS_MAX;
    pattern: PATTERN_FIRST..PATTERN_LAST;
    short: array[0..2] of short_t;
  end;

  -- a transfer in the issue register and the stages after it
  issue_t: record
    valid: boolean;
    start: boolean;
    close: boolean;
    eol: boolean;
    line: line_t;
    group: 0..GROUPS - 1;
  end;

  -- a closed group waiting in the write queues
  close_t: record
    line: line_t;
    group: 0..GROUPS - 1;
  end;

var
  config: config_t;
  cycle: cycle_t;
  done: boolean;

  -- scaler
  offer_line: line_t;
  offer_position: position_t;
  wait: 0..IDLE_MAX;

  -- pixel input: head and skid slots, issue pipeline
  ready: boolean;
  slots: 0..2;
  issue_line: line_t;
  issue_position: position_t;
  fill_seen: word_t;
  issued: array[1..ISSUE_TO_WRITE] of issue_t;

  -- line records, by stream line modulo 4
  line_ended: array[0..3] of boolean;
  line_groups: array[0..3] of 0..GROUPS;

  -- write queues: the closes in order, and for each lane the closes granted
  -- their bank and the last group written
  closes: array[0..QUEUE_MAX - 1] of close_t;
  close_count: 0..QUEUE_MAX;
  granted: array[lane_t] of 0..QUEUE_MAX;
  written: array[lane_t] of group_t;

  -- fill path
  fifo_count: 0..FIFO_MAX;
  owed: 0..FIFO_MAX;
  to_fabric: array[0..CREDIT_TO_FILL - 1] of boolean;
  fabric_due: 0..FIFO_MAX;
  fabric_next: word_t;
  pause_left: 0..PAUSE_CYCLES;
  fill_ptr: word_t;
  fill_eligible: boolean;

  -- drain path
  drain_ptr: word_t;
  drain_eligible: boolean;
  drain_credits: 0..CREDITS_MAX;
  drain_loop: array[0..DRAIN_LOOP - 1] of boolean;

  -- results
  throttled: cycle_t;
  spaced: cycle_t;
  first_throttle: cycle_t;
  last_throttle: cycle_t;
  line_end: array[0..LINES - 1] of cycle_t;
  lead: array[0..LINES - 1] of 0..2 * WORDS;
  mirror_peak: 0..QUEUE_MAX;
  queue_peak: 0..QUEUE_MAX;

-- bank maps
function bank_of(map: 0..1; slot: 0..1; lane: lane_t; group: 0..GROUPS - 1): bank_t;
begin
  if map = STRIPED then
    return 4 * (group % 2) + ((group / 2 + lane) % 4);
  else
    return 4 * slot + ((group + lane) % 4);
  endif;
end;

function row_of(map: 0..1; slot: 0..1; lane: lane_t; group: 0..GROUPS - 1): 0..1023;
begin
  if map = STRIPED then
    return 120 * slot + 30 * lane + group / 8;
  else
    return 60 * lane + group / 4;
  endif;
end;

function map_is_one_to_one(map: 0..1): boolean;
var used: array[bank_t] of array[0..ROWS - 1] of boolean;
var b: bank_t;
var r: 0..1023;
begin
  for i: bank_t do for j := 0 to ROWS - 1 do used[i][j] := false; end; end;
  for s := 0 to 1 do
    for k: lane_t do
      for g := 0 to GROUPS - 1 do
        b := bank_of(map, s, k, g);
        r := row_of(map, s, k, g);
        if r >= ROWS then return false; endif;
        if used[b][r] then return false; endif;
        used[b][r] := true;
      end;
    end;
  end;
  return true;
end;

function word_bank(map: 0..1; word: word_t): bank_t;
var w: 0..WORDS - 1;
begin
  w := word % WORDS;
  return bank_of(map, (word / WORDS) % 2, w % LANES, w / LANES);
end;

-- transfers in a line; the short lines follow a full line, in the first
-- frame, in the third, or in every frame of four lines
function line_length(line: line_t): 1..WORDS;
var place: 0..FRAME_LINES - 1;
begin
  place := line % FRAME_LINES;
  switch config.pattern
  case FIRST_FRAME:
    if line < FRAME_LINES & place > 0 then return config.short[place - 1]; endif;
  case THIRD_FRAME:
    if line / FRAME_LINES = 2 & place > 0 then return config.short[place - 1]; endif;
  case EVERY_FRAME:
    if place > 0 then return config.short[place - 1]; endif;
  case HEIGHT_CHANGE:
    if line = 0 then return 5; endif;
    if line = 2 then return WORDS - 13; endif;
  endswitch;
  return WORDS;
end;

function groups_of(line: line_t): 0..GROUPS;
begin
  return (line_length(line) + 3) / 4;
end;

-- a drained word must have been written back by its lane, unless its group
-- was never read
function group_started(line: line_t; group: 0..GROUPS - 1): boolean;
begin
  if line < issue_line then return group < groups_of(line); endif;
  if line = issue_line then return 4 * group < issue_position; endif;
  return false;
end;

-- isc_state_buffer.sv, drain_may
function drain_may(word: word_t): boolean;
var line: line_t;
var group: 0..GROUPS - 1;
begin
  line := word / WORDS;
  group := (word % WORDS) / 4;
  if written[word % LANES] > line * GROUPS + group then return true; endif;
  return line_ended[line % 4] & group >= line_groups[line % 4];
end;

function mirror_count(k: lane_t): 0..QUEUE_MAX;
begin
  return close_count - granted[k];
end;

-- one line per run; rate in pixels per cycle over the last five lines, lead
-- in words of later lines already filled when a line's last transfer is taken
procedure report();
var span: cycle_t;
var low: 0..2 * WORDS;
begin
  put "run map="; if config.map = STRIPED then put "striped"; else put "original"; endif;
  put " width="; put WIDTH + 0;
  put " idle="; put config.idle + 0;
  put " fifo="; put config.fifo + 0;
  put " credits="; put config.credits + 0;
  put " fabric="; put FABRIC_LATENCY + 0;
  put " drain_loop="; put DRAIN_LOOP + 0;
  put " close_spacing="; put CLOSE_SPACING + 0;
  put " write_delay="; put LANE_WRITE_DELAY + 0;
  if config.pattern != FULL then
    put " pattern="; put config.pattern + 0;
    if config.pattern != HEIGHT_CHANGE then
      put "/"; put config.short[0] + 0; put ","; put config.short[1] + 0; put ","; put config.short[2] + 0;
    endif;
  endif;
  if PAUSE_LINE > 0 then put " pause_line="; put PAUSE_LINE + 0; endif;
  put " cycles="; put cycle + 0;
  put " throttled="; put throttled + 0;
  if throttled > 0 then
    put " first="; put first_throttle + 0;
    put " last="; put last_throttle + 0;
  endif;
  if !isundefined(line_end[LINES - 1]) & config.pattern = FULL then
    span := line_end[LINES - 1] - line_end[LINES - 6];
    put " period_last5="; put span / 5; put "."; put (span * 10 / 5) % 10;
    put " rate="; put 4 * WORDS * 5 / span; put ".";
    put (4 * WORDS * 5 * 100 / span) % 100 / 10; put (4 * WORDS * 5 * 100 / span) % 10;
    low := lead[2];
    for i := 2 to LINES - 1 do if lead[i] < low then low := lead[i]; endif; end;
    put " lead="; put lead[3] + 0; put "/"; put low + 0; put "/";
    put lead[LINES - 5] + 0; put "/"; put lead[LINES - 1] + 0;
    if throttled = 0 & lead[LINES - 1] = lead[LINES - 3] then put " settled"; endif;
  endif;
  put " spaced="; put spaced + 0;
  put " mirror_peak="; put mirror_peak + 0;
  put " queue_peak="; put queue_peak + 0;
  put "\n";
end;

procedure overflow(k: lane_t; mirror: boolean);
begin
  if mirror then put "mirror_overflow"; else put "queue_overflow"; endif;
  put " of lane "; put k + 0; put ": cycle "; put cycle + 0;
  put " write-back of line "; put issued[ISSUE_TO_WRITE].line + 0;
  put " group "; put issued[ISSUE_TO_WRITE].group + 0;
  put " with "; put mirror_count(k) + 0; put " waiting";
  put ", issue at line "; put issue_line + 0; put " transfer "; put issue_position + 0;
  put ", offer at line "; put offer_line + 0; put " transfer "; put offer_position + 0;
  put ", fill "; put fill_ptr / WORDS; put ":"; put fill_ptr % WORDS;
  put ", drain "; put drain_ptr / WORDS; put ":"; put drain_ptr % WORDS;
  put "\n";
end;

ruleset map: MAP_FIRST..MAP_LAST; step: 0..(IDLE_LAST - IDLE_FIRST) / IDLE_STEP;
        fifo: FIFO_FIRST..FIFO_LAST; credits: CREDITS_FIRST..CREDITS_LAST;
        pattern: PATTERN_FIRST..PATTERN_LAST;
        line1: LINE1_FIRST..LINE1_LAST; line2: LINE2_FIRST..LINE2_LAST; line3: LINE3_FIRST..LINE3_LAST do
startstate "run"
begin
  assert map_is_one_to_one(map) "bank map places two words on one row";
  assert LINE1_LAST <= WORDS & LINE2_LAST <= WORDS & LINE3_LAST <= WORDS "short line longer than the width";
  assert CLOSE_SPACING >= 1 & CLOSE_SPACING <= ISSUE_TO_WRITE + 1 "close spacing beyond the issue pipeline";

  config.map := map;
  config.idle := IDLE_FIRST + step * IDLE_STEP;
  config.fifo := fifo;
  config.credits := credits;
  config.pattern := pattern;
  -- patterns without short lines get one start state each
  if pattern = FULL | pattern = HEIGHT_CHANGE then
    config.short[0] := LINE1_FIRST;
    config.short[1] := LINE2_FIRST;
    config.short[2] := LINE3_FIRST;
  else
    config.short[0] := line1;
    config.short[1] := line2;
    config.short[2] := line3;
  endif;
  cycle := 0;
  done := false;

  offer_line := 0;
  offer_position := 0;
  wait := 0;

  ready := false;
  slots := 0;
  issue_line := 0;
  issue_position := 0;
  fill_seen := 0;
  for i := 1 to ISSUE_TO_WRITE do
    issued[i].valid := false;
    issued[i].start := false;
    issued[i].close := false;
    issued[i].eol := false;
    issued[i].line := 0;
    issued[i].group := 0;
  end;
  for i := 0 to 3 do line_ended[i] := false; line_groups[i] := 0; end;

  for i := 0 to QUEUE_MAX - 1 do closes[i].line := 0; closes[i].group := 0; end;
  close_count := 0;
  for k: lane_t do
    granted[k] := 0;
    written[k] := 0;
  end;

  fifo_count := 0;
  owed := 0;
  for i := 0 to CREDIT_TO_FILL - 1 do to_fabric[i] := false; end;
  fabric_due := 0;
  fabric_next := 0;
  pause_left := 0;
  fill_ptr := 0;
  fill_eligible := true;

  drain_ptr := 0;
  drain_eligible := false;
  drain_credits := credits;
  for i := 0 to DRAIN_LOOP - 1 do drain_loop[i] := false; end;

  throttled := 0;
  spaced := 0;
  undefine first_throttle;
  undefine last_throttle;
  for i := 0 to LINES - 1 do undefine line_end[i]; undefine lead[i]; end;
  mirror_peak := 0;
  queue_peak := 0;
end;
endruleset;

rule "cycle" !done ==>
var busy: array[bank_t] of boolean;
var read: issue_t;
var entry: close_t;
var b: bank_t;
var word: word_t;
var valid: boolean;
var take: boolean;
var head_start: boolean;
var head_close: boolean;
var head_eol: boolean;
var issue: boolean;
var drain_ok: boolean;
var drain_go: boolean;
var fill_ok: boolean;
var fill_go: boolean;
var write_go: array[lane_t] of boolean;
var write_back: boolean;
var full: boolean;
var held: 0..QUEUE_MAX;
var fill_in: boolean;
var grant: boolean;
var credit_back: boolean;
var eligible: boolean;
var length: 1..WORDS;
begin
  for i: bank_t do busy[i] := false; end;

  -- line records, loaded ISSUE_TO_ENDED cycles after the eol issued
  if issued[ISSUE_TO_ENDED].valid then
    if issued[ISSUE_TO_ENDED].eol then
      line_ended[issued[ISSUE_TO_ENDED].line % 4] := true;
      line_groups[issued[ISSUE_TO_ENDED].line % 4] := issued[ISSUE_TO_ENDED].group + 1;
    endif;
  endif;

  -- lane reads, never delayed
  if issued[ISSUE_TO_READ].valid then
    read := issued[ISSUE_TO_READ];
    if read.start then
      assert fill_ptr > read.line * WORDS + 4 * read.group + 3 "lane read before the fill";
      for k: lane_t do
        b := bank_of(config.map, read.line % 2, k, read.group);
        assert !busy[b] "two lane reads in one bank";
        busy[b] := true;
      end;
    endif;
  endif;

  -- drain
  drain_ok := drain_eligible & drain_credits > 0;
  drain_go := false;
  if drain_ok then
    word := drain_ptr;
    assert !group_started(word / WORDS, (word % WORDS) / 4)
           | written[word % LANES] > (word / WORDS) * GROUPS + (word % WORDS) / 4
      "drain before the lane's write-back";
    b := word_bank(config.map, word);
    drain_go := !busy[b];
    busy[b] := true;
  endif;

  -- fill
  fill_ok := fifo_count > 0 & fill_eligible;
  fill_go := false;
  if fill_ok then
    word := fill_ptr;
    assert word < 2 * WORDS | drain_ptr > word - 2 * WORDS "fill over an undrained word";
    b := word_bank(config.map, word);
    fill_go := !busy[b];
    busy[b] := true;
  endif;

  -- lane writes, lower lane first
  for k: lane_t do
    write_go[k] := false;
    if mirror_count(k) > 0 then
      entry := closes[granted[k]];
      b := bank_of(config.map, entry.line % 2, k, entry.group);
      write_go[k] := !busy[b];
      busy[b] := true;
    endif;
  end;

  -- drain eligibility for the next cycle, from the pointers after this
  -- cycle's grants and the write-backs and line records before them
  eligible := false;
  if fill_ptr + (fill_go ? 1 : 0) > drain_ptr + (drain_go ? 1 : 0)
     & drain_ptr + (drain_go ? 1 : 0) < LINES * WORDS then
    eligible := drain_may(drain_ptr + (drain_go ? 1 : 0));
  endif;

  -- write-back at wr_valid of a group closed ISSUE_TO_WRITE cycles ago. The
  -- crossbar drops its head a cycle after the grant, so it overflows on a
  -- full mirror even when the mirror's head leaves in that cycle.
  write_back := issued[ISSUE_TO_WRITE].valid & issued[ISSUE_TO_WRITE].close;
  if write_back & ENFORCE_QUEUES then
    full := false;
    for k: lane_t do
      if mirror_count(k) >= QUEUE_DEPTH & !write_go[k] then overflow(k, true); endif;
    end;
    for k: lane_t do
      if mirror_count(k) >= QUEUE_DEPTH then overflow(k, false); full := true; endif;
    end;
    if full then
      report();
      error "write queue overflow";
    endif;
  endif;
  for k: lane_t do
    if write_go[k] then
      entry := closes[granted[k]];
      written[k] := entry.line * GROUPS + entry.group + 1;
      granted[k] := granted[k] + 1;
    endif;
  end;
  if write_back then
    if close_count = QUEUE_MAX then error "write queue beyond the model's capacity"; endif;
    closes[close_count].line := issued[ISSUE_TO_WRITE].line;
    closes[close_count].group := issued[ISSUE_TO_WRITE].group;
    close_count := close_count + 1;
  endif;
  for k: lane_t do
    held := mirror_count(k);
    if held > mirror_peak then mirror_peak := held; endif;
    if write_go[k] then held := held + 1; endif;
    if held > queue_peak then queue_peak := held; endif;
  end;

  -- closes that every lane has written
  while granted[0] > 0 & granted[1] > 0 & granted[2] > 0 & granted[3] > 0 do
    for i := 0 to QUEUE_MAX - 2 do closes[i] := closes[i + 1]; end;
    closes[QUEUE_MAX - 1].line := 0;
    closes[QUEUE_MAX - 1].group := 0;
    close_count := close_count - 1;
    for k: lane_t do granted[k] := granted[k] - 1; end;
  end;

  -- scaler
  valid := offer_line < LINES & wait = 0 & cycle >= FRAME_START;
  take := valid & ready;
  if valid & !ready & fill_ptr >= WORDS then
    throttled := throttled + 1;
    if isundefined(first_throttle) then first_throttle := cycle; endif;
    last_throttle := cycle;
    if ENFORCE then
      put "pix_in_ready low on an offered transfer: cycle "; put cycle + 0;
      put " line "; put offer_line + 0; put " transfer "; put offer_position + 0;
      put " fill "; put fill_ptr / WORDS; put ":"; put fill_ptr % WORDS;
      put " drain "; put drain_ptr / WORDS; put ":"; put drain_ptr % WORDS;
      put "\n";
      report();
      error "throttled after line 0 is in the buffer";
    endif;
  endif;
  if take & PAUSE_LINE > 0 & offer_line = PAUSE_LINE & offer_position = 0 then
    pause_left := PAUSE_CYCLES;
  endif;

  -- pixel input: the head issues unless it starts a group whose four words
  -- the fill has not passed, or closes a group sooner than CLOSE_SPACING
  -- cycles after the last close
  issue := false;
  if slots > 0 then
    length := line_length(issue_line);
    head_start := issue_position % 4 = 0;
    head_eol := issue_position = length - 1;
    head_close := issue_position % 4 = 3 | head_eol;
    issue := !head_start | fill_seen >= issue_line * WORDS + issue_position + 4;
    if head_close & issue then
      for i := 1 to ISSUE_TO_WRITE do
        if i < CLOSE_SPACING & issued[i].close then issue := false; endif;
      end;
      if !issue then spaced := spaced + 1; endif;
    endif;
  endif;
  for i := ISSUE_TO_WRITE to 2 by -1 do issued[i] := issued[i - 1]; end;
  issued[1].valid := issue;
  issued[1].start := false;
  issued[1].close := false;
  issued[1].eol := false;
  issued[1].line := 0;
  issued[1].group := 0;
  if issue then
    issued[1].start := head_start;
    issued[1].close := head_close;
    issued[1].eol := head_eol;
    issued[1].line := issue_line;
    issued[1].group := issue_position / 4;
    if head_eol then
      issue_line := issue_line + 1;
      issue_position := 0;
    else
      issue_position := issue_position + 1;
    endif;
  endif;
  slots := slots - (issue ? 1 : 0) + (take ? 1 : 0);
  ready := slots < 2;

  if take then
    length := line_length(offer_line);
    if offer_position = length - 1 then
      line_end[offer_line] := cycle;
      if fill_ptr > (offer_line + 1) * WORDS then
        lead[offer_line] := fill_ptr - (offer_line + 1) * WORDS;
      else
        lead[offer_line] := 0;
      endif;
      wait := config.idle;
      offer_line := offer_line + 1;
      offer_position := 0;
    else
      offer_position := offer_position + 1;
    endif;
  else
    if wait > 0 & (offer_line > 0 | offer_position > 0) then wait := wait - 1; endif;
  endif;

  -- fill credits, from the FIFO count and the credits owed before this
  -- cycle; the fabric answers CREDIT_TO_FILL cycles after the grant and
  -- holds its words through a pause
  grant := fifo_count + owed < config.fifo;
  fill_in := false;
  if to_fabric[0] then fabric_due := fabric_due + 1; endif;
  if fabric_due > 0 & pause_left = 0 & fabric_next < FILL_LINES * WORDS then
    fabric_due := fabric_due - 1;
    fabric_next := fabric_next + 1;
    fill_in := true;
  endif;
  if pause_left > 0 then pause_left := pause_left - 1; endif;
  for i := 0 to CREDIT_TO_FILL - 2 do to_fabric[i] := to_fabric[i + 1]; end;
  to_fabric[CREDIT_TO_FILL - 1] := grant;
  owed := owed + (grant ? 1 : 0) - (fill_in ? 1 : 0);

  -- fill pointer, seen by the pixel input a cycle later
  fill_seen := fill_ptr;
  if fill_go then
    if fill_ptr % WORDS = 0 then line_ended[(fill_ptr / WORDS) % 4] := false; endif;
    fill_ptr := fill_ptr + 1;
  endif;
  fifo_count := fifo_count - (fill_go ? 1 : 0) + (fill_in ? 1 : 0);
  assert fifo_count <= config.fifo "fill FIFO overflow";

  -- drain credits
  credit_back := drain_loop[0];
  for i := 0 to DRAIN_LOOP - 2 do drain_loop[i] := drain_loop[i + 1]; end;
  drain_loop[DRAIN_LOOP - 1] := drain_go;
  if drain_go then drain_ptr := drain_ptr + 1; endif;
  drain_credits := drain_credits - (drain_go ? 1 : 0) + (credit_back ? 1 : 0);

  fill_eligible := fill_ptr - drain_ptr < 2 * WORDS;
  drain_eligible := eligible;

  if STOP_AT_THROTTLE & throttled > 0 then
    report();
    done := true;
  elsif drain_ptr = LINES * WORDS then
    if REPORT_RUNS then report(); endif;
    done := true;
  elsif cycle = CYCLE_MAX then
    report();
    error "run did not finish";
  else
    cycle := cycle + 1;
  endif;
end;

rule "finished" done ==>
begin
end;

invariant "write queues within the specification's depth"
  !ENFORCE_QUEUES | (mirror_peak <= QUEUE_DEPTH & queue_peak <= QUEUE_DEPTH);
