-- Cycle model of the state buffer's bank arbiter and the lane pipeline at
-- W = 3840, one deterministic run per start state.
--
-- Left out: pixel values and the arithmetic, the output FIFO (the timing
-- controller is always ready), configuration packets, lines shorter or longer
-- than W/4 transfers, a second frame and reset. The frame starts with lines 0
-- and 1 already filled. The fabric answers a credit or a word in the cycle it
-- sees it, and its drain side never pauses. Words are tracked by their stream
-- position, not by value.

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
  PAUSE_LINE: 0;
  PAUSE_CYCLES: 180;
  FRAME_START: 2400;
  ENFORCE: true;
  STOP_AT_THROTTLE: false;

  -- specification's figures; LANE_WRITE_DELAY as in the package
  QUEUE_DEPTH: 2;
  LANES: 4;
  GROUPS: 240;
  WORDS: 960;
  BANKS: 8;
  ROWS: 256;
  LANE_WRITE_DELAY: 12;

  -- fabric link, each way
  LINK_DELAY: 4;

  -- pipeline offsets in cycles, see README
  TAKE_TO_READ: 5;
  TAKE_TO_WRITE: 3 + LANE_WRITE_DELAY;
  DRAIN_OUT: 5;
  CREDIT_LOOP: DRAIN_OUT + 2 * LINK_DELAY + 1;

  LINES: 32;
  FILL_LINES: LINES + 2;
  STRIPED: 0;
  ORIGINAL: 1;
  QUEUE_MAX: 31;
  FIFO_MAX: 63;
  CREDITS_MAX: 63;
  IDLE_MAX: 1023;
  CYCLE_MAX: 262143;

type
  cycle_t: 0..CYCLE_MAX;
  transfer_t: 0..LINES * WORDS;
  word_t: 0..FILL_LINES * WORDS;
  group_t: 0..LINES * GROUPS;
  line_t: 0..LINES;
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;

  config_t: record
    map: 0..1;
    idle: 0..IDLE_MAX;
    fifo: 1..FIFO_MAX;
    credits: 1..CREDITS_MAX;
  end;

  queue_t: record
    head: group_t;
    count: 0..QUEUE_MAX;
  end;

var
  config: config_t;
  cycle: cycle_t;
  done: boolean;

  -- scaler and pixel input
  offer: transfer_t;
  wait: 0..IDLE_MAX;
  ready: boolean;
  taken: array[0..TAKE_TO_WRITE - 1] of transfer_t;

  -- lane write queues
  queue: array[lane_t] of queue_t;

  -- fill path
  fifo_count: 0..FIFO_MAX;
  credits_out: 0..FIFO_MAX;
  to_fabric: array[0..LINK_DELAY] of boolean;
  fabric_credits: 0..FIFO_MAX;
  fabric_next: word_t;
  pause_left: 0..PAUSE_CYCLES;
  to_engine: array[0..LINK_DELAY - 1] of boolean;
  fill_ptr: word_t;

  -- drain path
  drain_ptr: word_t;
  drain_credits: 0..CREDITS_MAX;
  drain_loop: array[0..CREDIT_LOOP - 2] of boolean;

  -- results
  throttled: cycle_t;
  first_throttle: cycle_t;
  last_throttle: cycle_t;
  line_end: array[0..LINES - 1] of cycle_t;
  lead: array[0..LINES - 1] of 0..2 * WORDS;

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

function throttle_seen(): boolean;
begin
  return throttled > 0;
end;

-- one line per run; rate in pixels per cycle over the last five lines, lead
-- in words of later lines already filled when a line's last transfer is taken
procedure report();
var span: cycle_t;
var low: 0..2 * WORDS;
begin
  put "run map="; if config.map = STRIPED then put "striped"; else put "original"; endif;
  put " idle="; put config.idle + 0;
  put " fifo="; put config.fifo + 0;
  put " credits="; put config.credits + 0;
  put " link="; put LINK_DELAY + 0;
  put " write_delay="; put LANE_WRITE_DELAY + 0;
  if PAUSE_LINE > 0 then put " pause_line="; put PAUSE_LINE + 0; endif;
  put " cycles="; put cycle + 0;
  put " throttled="; put throttled + 0;
  if throttled > 0 then
    put " first="; put first_throttle + 0;
    put " last="; put last_throttle + 0;
  endif;
  if !isundefined(line_end[LINES - 1]) then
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
  put " queue_peak="; put queue_peak + 0;
  put "\n";
end;

ruleset map: MAP_FIRST..MAP_LAST; step: 0..(IDLE_LAST - IDLE_FIRST) / IDLE_STEP;
        fifo: FIFO_FIRST..FIFO_LAST; credits: CREDITS_FIRST..CREDITS_LAST do
startstate "run"
begin
  assert map_is_one_to_one(map) "bank map places two words on one row";

  config.map := map;
  config.idle := IDLE_FIRST + step * IDLE_STEP;
  config.fifo := fifo;
  config.credits := credits;
  cycle := 0;
  done := false;

  offer := 0;
  wait := 0;
  ready := false;
  for i := 0 to TAKE_TO_WRITE - 1 do undefine taken[i]; end;
  for k: lane_t do queue[k].head := 0; queue[k].count := 0; end;

  fifo_count := 0;
  credits_out := 0;
  for i := 0 to LINK_DELAY do to_fabric[i] := false; end;
  for i := 0 to LINK_DELAY - 1 do to_engine[i] := false; end;
  fabric_credits := 0;
  fabric_next := 0;
  pause_left := 0;
  fill_ptr := 0;

  drain_ptr := 0;
  drain_credits := credits;
  for i := 0 to CREDIT_LOOP - 2 do drain_loop[i] := false; end;

  throttled := 0;
  undefine first_throttle;
  undefine last_throttle;
  for i := 0 to LINES - 1 do undefine line_end[i]; undefine lead[i]; end;
  queue_peak := 0;
end;
endruleset;

rule "cycle" !done ==>
var busy: array[bank_t] of boolean;
var t: transfer_t;
var line: line_t;
var group: 0..GROUPS - 1;
var slot: 0..1;
var b: bank_t;
var word: word_t;
var valid: boolean;
var take: boolean;
var drain_granted: boolean;
var fill_granted: boolean;
var credit_back: boolean;
var fill_arrives: boolean;
var credit_arrives: boolean;
var send: boolean;
var credit: boolean;
var next: transfer_t;
begin
  for i: bank_t do busy[i] := false; end;

  -- lane reads, never delayed
  if !isundefined(taken[TAKE_TO_WRITE - TAKE_TO_READ]) then
    t := taken[TAKE_TO_WRITE - TAKE_TO_READ];
    if t % 4 = 0 then
      line := t / WORDS;
      group := (t % WORDS) / 4;
      slot := line % 2;
      assert fill_ptr > line * WORDS + 4 * group + 3 "lane read before the fill";
      for k: lane_t do
        b := bank_of(config.map, slot, k, group);
        assert !busy[b] "two lane reads in one bank";
        busy[b] := true;
      end;
    endif;
  endif;

  -- drain
  drain_granted := false;
  if drain_credits > 0 & drain_ptr < LINES * WORDS then
    word := drain_ptr;
    if queue[word % LANES].head > word / LANES then
      b := word_bank(config.map, word);
      if !busy[b] then
        busy[b] := true;
        drain_granted := true;
      endif;
    endif;
  endif;

  -- fill
  fill_granted := false;
  if fifo_count > 0 then
    word := fill_ptr;
    if word < 2 * WORDS | drain_ptr > word - 2 * WORDS then
      b := word_bank(config.map, word);
      if !busy[b] then
        busy[b] := true;
        fill_granted := true;
      endif;
    endif;
  endif;

  -- lane writes, lower lane first
  for k: lane_t do
    if queue[k].count > 0 then
      line := queue[k].head / GROUPS;
      group := queue[k].head % GROUPS;
      b := bank_of(config.map, line % 2, k, group);
      if !busy[b] then
        busy[b] := true;
        queue[k].head := queue[k].head + 1;
        queue[k].count := queue[k].count - 1;
      endif;
    endif;
  end;

  -- write-back of a group whose last pixel was taken TAKE_TO_WRITE cycles ago
  if !isundefined(taken[0]) then
    t := taken[0];
    if t % 4 = 3 then
      for k: lane_t do
        assert queue[k].head + queue[k].count = t / 4 "lane write out of order";
        if queue[k].count = QUEUE_MAX then
          error "write queue beyond the model's capacity";
        endif;
        queue[k].count := queue[k].count + 1;
        if queue[k].count > queue_peak then queue_peak := queue[k].count; endif;
      end;
    endif;
  endif;

  -- scaler
  valid := offer < LINES * WORDS & wait = 0 & cycle >= FRAME_START;
  take := valid & ready;
  if valid & !ready & fill_ptr >= WORDS then
    throttled := throttled + 1;
    if isundefined(first_throttle) then first_throttle := cycle; endif;
    last_throttle := cycle;
    if ENFORCE then
      put "pix_in_ready low on an offered transfer: cycle "; put cycle + 0;
      put " line "; put offer / WORDS; put " transfer "; put offer % WORDS;
      put " fill "; put fill_ptr / WORDS; put ":"; put fill_ptr % WORDS;
      put " drain "; put drain_ptr / WORDS; put ":"; put drain_ptr % WORDS;
      put "\n";
      report();
      error "throttled after line 0 is in the buffer";
    endif;
  endif;
  if take & PAUSE_LINE > 0 & offer = PAUSE_LINE * WORDS then
    pause_left := PAUSE_CYCLES;
  endif;
  for i := 0 to TAKE_TO_WRITE - 2 do
    if isundefined(taken[i + 1]) then undefine taken[i]; else taken[i] := taken[i + 1]; endif;
  end;
  if take then
    taken[TAKE_TO_WRITE - 1] := offer;
    if offer % WORDS = WORDS - 1 then
      line_end[offer / WORDS] := cycle;
      lead[offer / WORDS] := fill_ptr - (offer + 1);
      wait := config.idle;
    endif;
    offer := offer + 1;
  else
    undefine taken[TAKE_TO_WRITE - 1];
    if wait > 0 & offer > 0 then wait := wait - 1; endif;
  endif;

  -- fill pointer, FIFO and credits
  if fill_granted then
    fill_ptr := fill_ptr + 1;
    fifo_count := fifo_count - 1;
  endif;
  fill_arrives := to_engine[0];
  credit_arrives := to_fabric[0];
  for i := 0 to LINK_DELAY - 2 do to_engine[i] := to_engine[i + 1]; end;
  for i := 0 to LINK_DELAY - 1 do to_fabric[i] := to_fabric[i + 1]; end;
  if fill_arrives then
    fifo_count := fifo_count + 1;
    credits_out := credits_out - 1;
  endif;
  if credit_arrives then fabric_credits := fabric_credits + 1; endif;
  send := fabric_credits > 0 & pause_left = 0 & fabric_next < FILL_LINES * WORDS;
  if send then
    fabric_credits := fabric_credits - 1;
    fabric_next := fabric_next + 1;
  endif;
  if pause_left > 0 then pause_left := pause_left - 1; endif;
  to_engine[LINK_DELAY - 1] := send;
  credit := fifo_count + credits_out < config.fifo;
  if credit then credits_out := credits_out + 1; endif;
  to_fabric[LINK_DELAY] := credit;
  assert fifo_count <= config.fifo "fill FIFO overflow";

  -- drain credits
  credit_back := drain_loop[0];
  for i := 0 to CREDIT_LOOP - 3 do drain_loop[i] := drain_loop[i + 1]; end;
  drain_loop[CREDIT_LOOP - 2] := drain_granted;
  if drain_granted then
    drain_ptr := drain_ptr + 1;
    drain_credits := drain_credits - 1;
  endif;
  if credit_back then drain_credits := drain_credits + 1; endif;

  -- registered pix_in_ready from the fill pointer
  next := offer;
  ready := next >= LINES * WORDS | fill_ptr > next - next % 4 + 3;

  if STOP_AT_THROTTLE & throttled > 0 then
    report();
    done := true;
  elsif drain_ptr = LINES * WORDS then
    report();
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

invariant "write queue within the specification's depth"
  !ENFORCE | queue_peak <= QUEUE_DEPTH;
