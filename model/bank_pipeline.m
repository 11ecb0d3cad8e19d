-- Bank pipeline and buffer swap

const
  -- Broken variants that the checker must reject (make model-fault FAULT=n):
  --   1  forwarding compare without the buffer bit
  --   2  drain on the macro other than the filling buffer
  --   3  minimum frame length one sample too short for the drain
  --   4  forwarding register left valid by soft reset
  --   5  no forwarding
  --   6  write with a full mask instead of the half mask
  FAULT: 0;

  -- Sizes are the smallest at which deposits collide: 2 words of 2 halves,
  -- a sum that saturates at 1 and a weight that saturates at 2, so either
  -- field can overflow alone. Every deposit has weight 1 and value 0 or 1.
  WORDS: 2;
  SUM_MAX: 1;
  WEIGHT_MAX: 2;
  VALUE_MAX: 1;
  PRIME_SAMPLES: 4;
  DONE_DELAY: 8;

  -- The readout drains at its fastest: read word 0, read word 1, then clear
  -- each two edges after its read. The drain ends DONE_DELAY + 4 edges after
  -- the last sample of frame F, and frame F+2 reads its buffer at
  -- 2 * FRAME_MIN + 3 edges at the earliest, so FRAME_MIN is 5.
  DRAIN_STEPS: 2 * WORDS;
  FRAME_MIN: FAULT = 3 ? 4 : 5;
  FRAME_LONG: FRAME_MIN + 1;

-- Left out: a slower readout pace, deposits of weight 0 or above 1, the 16
-- cycles of soft reset hold (soft reset acts at once), the address pipeline
-- ahead of A4, and FRAME_LENGTH values other than one below the minimum and
-- one above it. A finished buffer is checked against the ledger at frame done
-- and then replaced by a fixed pattern in both, because only the drain reads
-- it from then on.

type
  word_t: 0..WORDS - 1;
  half_t: 0..1;
  buffer_t: 0..1;
  sum_t: 0..SUM_MAX;
  weight_t: 0..WEIGHT_MAX;
  value_t: 0..VALUE_MAX;

  pixel_t: record
    sum: sum_t;
    weight: weight_t;
  end;

  word_data_t: array [half_t] of pixel_t;
  macro_t: array [word_t] of word_data_t;

  deposit_t: record
    buffer: buffer_t;
    word: word_t;
    half: half_t;
    value: value_t;
  end;

  result_t: record
    buffer: buffer_t;
    word: word_t;
    half: half_t;
    data: pixel_t;
  end;

  ghost_state_t: enum { FREE, FILLING, FINISHED, DRAINING };

  state_t: record
    -- frame control
    prime: 0..PRIME_SAMPLES;
    count: 0..FRAME_LONG;
    frame_length: FRAME_MIN..FRAME_LONG;
    filling_buffer: buffer_t;
    done_timer: 0..DONE_DELAY;
    done_buffer: buffer_t;
    clear_busy: boolean;
    clear_word: word_t;

    -- sample in A4 and R0, waiting for its read
    sample_pending: boolean;
    sample_last: boolean;
    sample_word: word_t;
    sample_half: half_t;
    sample_value: value_t;

    -- deposit pipeline
    bus_valid: boolean;
    bus: deposit_t;
    station_valid: boolean;
    station: deposit_t;
    read_flag: array [buffer_t] of boolean;
    dout: array [buffer_t] of word_data_t;
    capture: array [buffer_t] of word_data_t;
    result_valid: boolean;
    write_pending: boolean;
    result: result_t;
    mem: array [buffer_t] of macro_t;

    -- readout
    drain_active: boolean;
    drain_step: 0..DRAIN_STEPS - 1;
    drain_buffer: buffer_t;
    drain_read_flag: boolean;
    drain_take_flag: boolean;

    -- ledger
    ghost: array [buffer_t] of macro_t;
    ghost_state: array [buffer_t] of ghost_state_t;
    ghost_drain_buffer: buffer_t;
    ghost_expect: word_data_t;
    ghost_expect_next: word_data_t;
  end;

var
  s: state_t;

function saturate_add(old: pixel_t; value: value_t): pixel_t;
var
  result: pixel_t;
begin
  if old.sum + value > SUM_MAX | old.weight + 1 > WEIGHT_MAX then
    return old;
  end;
  result.sum := old.sum + value;
  result.weight := old.weight + 1;
  return result;
end;

function zero_pixel(): pixel_t;
var
  result: pixel_t;
begin
  result.sum := 0;
  result.weight := 0;
  return result;
end;

function pattern(w: word_t; h: half_t): pixel_t;
var
  result: pixel_t;
begin
  result.sum := w;
  result.weight := h;
  return result;
end;

function macro_is_zero(m: macro_t): boolean;
begin
  return forall w: word_t do forall h: half_t do
    m[w][h].sum = 0 & m[w][h].weight = 0 endforall endforall;
end;

-- Reset the datapath; the macros keep their contents
procedure datapath_reset(keep_result: boolean);
begin
  s.prime := 0;
  s.count := 0;
  s.frame_length := FRAME_MIN;
  s.filling_buffer := 0;
  s.done_timer := 0;
  undefine s.done_buffer;
  s.clear_busy := true;
  s.clear_word := 0;

  s.sample_pending := false;
  undefine s.sample_last;
  undefine s.sample_word;
  undefine s.sample_half;
  undefine s.sample_value;

  s.bus_valid := false;
  undefine s.bus;
  s.station_valid := false;
  undefine s.station;
  for b: buffer_t do
    s.read_flag[b] := false;
    undefine s.dout[b];
    undefine s.capture[b];
  end;
  if !keep_result then
    s.result_valid := false;
    undefine s.result;
  end;
  s.write_pending := false;

  s.drain_active := false;
  undefine s.drain_step;
  undefine s.drain_buffer;
  s.drain_read_flag := false;
  s.drain_take_flag := false;

  for b: buffer_t do
    for w: word_t do
      for h: half_t do
        s.ghost[b][w][h] := zero_pixel();
      end;
    end;
    s.ghost_state[b] := FREE;
  end;
  undefine s.ghost_drain_buffer;
  undefine s.ghost_expect;
  undefine s.ghost_expect_next;
end;

-- One clock edge
--
-- Stages are evaluated from the write end of the pipeline back to the sample,
-- so each reads its inputs before the stage that feeds them moves. A read
-- evaluated after a write sees the new word only if both hit one macro in one
-- cycle, which the access count rejects.
procedure clock_edge(load: boolean; long: boolean; word: word_t; half: half_t; value: value_t);
var
  access: array [buffer_t] of 0..4;
  m: buffer_t;
  w: word_t;
  starting: boolean;
  opening: boolean;
  next_count: 0..FRAME_LONG;
  next_length: FRAME_MIN..FRAME_LONG;
  last: boolean;
  hit: boolean;
  old: pixel_t;
  finished: buffer_t;
  drain_read: boolean;
  timer: 0..DONE_DELAY;
begin
  access[0] := 0;
  access[1] := 0;

  -- readout register takes the drain word from the capture register
  if s.drain_take_flag then
    assert s.capture[s.drain_buffer] = s.ghost_expect "readout data differs from the deposits";
    undefine s.ghost_expect;
  end;
  s.drain_take_flag := s.drain_read_flag;
  if s.drain_read_flag then
    s.ghost_expect := s.ghost_expect_next;
    undefine s.ghost_expect_next;
  end;

  -- write under the bit mask (R4)
  if s.write_pending then
    m := s.result.buffer;
    access[m] := access[m] + 1;
    for h: half_t do
      if h = s.result.half | FAULT = 6 then
        s.mem[m][s.result.word][h] := s.result.data;
      end;
    end;
  end;

  -- add with forwarding into the result register (R3)
  s.write_pending := s.station_valid;
  if s.station_valid then
    hit := s.result_valid & s.result.word = s.station.word & s.result.half = s.station.half;
    if FAULT != 1 then
      hit := hit & s.result.buffer = s.station.buffer;
    end;
    if FAULT = 5 then
      hit := false;
    end;
    if hit then
      old := s.result.data;
    else
      old := s.capture[s.station.buffer][s.station.half];
    end;
    s.result.data := saturate_add(old, s.station.value);
    s.result.buffer := s.station.buffer;
    s.result.word := s.station.word;
    s.result.half := s.station.half;
    s.result_valid := true;
  end;

  -- capture at the macro outputs and register the bus in the station (R2)
  for b: buffer_t do
    if s.read_flag[b] then
      s.capture[b] := s.dout[b];
      undefine s.dout[b];
      s.read_flag[b] := false;
    else
      undefine s.capture[b];
    end;
  end;
  s.station_valid := s.bus_valid;
  if s.bus_valid then
    s.station := s.bus;
  else
    undefine s.station;
  end;

  -- read from A4 and register the deposit bus (R1)
  s.bus_valid := s.sample_pending;
  if s.sample_pending then
    m := s.filling_buffer;
    access[m] := access[m] + 1;
    s.dout[m] := s.mem[m][s.sample_word];
    s.read_flag[m] := true;
    s.bus.buffer := m;
    s.bus.word := s.sample_word;
    s.bus.half := s.sample_half;
    s.bus.value := s.sample_value;
    assert s.ghost_state[m] = FREE | s.ghost_state[m] = FILLING "deposit into a buffer that is not drained";
    s.ghost[m][s.sample_word][s.sample_half] := saturate_add(s.ghost[m][s.sample_word][s.sample_half], s.sample_value);
    s.ghost_state[m] := s.sample_last ? FINISHED : FILLING;
    s.sample_pending := false;
    undefine s.sample_last;
    undefine s.sample_word;
    undefine s.sample_half;
    undefine s.sample_value;
  else
    undefine s.bus;
  end;

  -- drain reads and clearing writes
  drain_read := false;
  if s.drain_active then
    if FAULT = 2 then
      m := 1 - s.filling_buffer;
    else
      m := s.drain_buffer;
    end;
    assert m = s.ghost_drain_buffer "drain addresses the filling macro";
    access[m] := access[m] + 1;
    w := s.drain_step % WORDS;
    if s.drain_step < WORDS then
      s.dout[m] := s.mem[m][w];
      s.read_flag[m] := true;
      drain_read := true;
      s.ghost_expect_next := s.ghost[m][w];
    else
      for h: half_t do
        s.mem[m][w][h] := zero_pixel();
        s.ghost[m][w][h] := zero_pixel();
      end;
    end;
    if s.drain_step = DRAIN_STEPS - 1 then
      s.drain_active := false;
      undefine s.drain_step;
      undefine s.drain_buffer;
      undefine s.ghost_drain_buffer;
      s.ghost_state[m] := FREE;
      assert macro_is_zero(s.mem[m]) "drained buffer not clear";
    else
      s.drain_step := s.drain_step + 1;
    end;
  end;
  s.drain_read_flag := drain_read;

  -- frame done, and the readout takes the start
  timer := s.done_timer;
  if timer > 0 then
    s.done_timer := timer - 1;
  end;
  if timer = 1 then
    assert !s.drain_active "readout still busy at frame done";
    assert exists b: buffer_t do s.ghost_state[b] = FINISHED endexists "frame done without a finished buffer";
    finished := s.ghost_state[0] = FINISHED ? 0 : 1;
    assert s.ghost_state[1 - finished] != FINISHED "two finished buffers";
    assert s.done_buffer = finished "frame done names the wrong buffer";
    assert !(s.bus_valid & s.bus.buffer = finished) "deposit in flight at frame done";
    assert !(s.station_valid & s.station.buffer = finished) "deposit in flight at frame done";
    assert !(s.write_pending & s.result.buffer = finished) "write in flight at frame done";
    assert s.mem[finished] = s.ghost[finished] "finished buffer differs from its deposits";
    s.ghost_state[finished] := DRAINING;
    s.ghost_drain_buffer := finished;
    for w2: word_t do
      for h: half_t do
        s.mem[finished][w2][h] := pattern(w2, h);
        s.ghost[finished][w2][h] := pattern(w2, h);
      end;
    end;
    s.drain_active := true;
    s.drain_step := 0;
    s.drain_buffer := s.done_buffer;
  end;

  -- count the sample and swap at the first one of a frame (R0, A4)
  if load then
    assert !s.clear_busy "sample during the start-up clear";
    if s.prime < PRIME_SAMPLES then
      s.prime := s.prime + 1;
    else
      opening := s.count = 0;
      starting := opening | s.count >= s.frame_length;
      if starting then
        next_count := 1;
        next_length := long ? FRAME_LONG : FRAME_MIN;
      else
        next_count := s.count + 1;
        next_length := s.frame_length;
      end;
      last := next_count >= next_length;
      s.count := next_count;
      s.frame_length := next_length;
      if starting & !opening then
        s.filling_buffer := 1 - s.filling_buffer;
      end;
      s.sample_pending := true;
      s.sample_last := last;
      s.sample_word := word;
      s.sample_half := half;
      s.sample_value := value;
      if last then
        assert s.done_timer = 0 "frame ends before the last one is done";
        s.done_timer := DONE_DELAY;
        s.done_buffer := s.filling_buffer;
      end;
    end;
  end;

  -- clear both macros after reset
  if s.clear_busy then
    for b: buffer_t do
      for h: half_t do
        s.mem[b][s.clear_word][h] := zero_pixel();
      end;
      access[b] := access[b] + 1;
    end;
    if s.clear_word = WORDS - 1 then
      s.clear_busy := false;
      undefine s.clear_word;
      for b: buffer_t do
        assert macro_is_zero(s.mem[b]) "start-up clear left a word";
      end;
    else
      s.clear_word := s.clear_word + 1;
    end;
  end;

  assert access[0] <= 1 & access[1] <= 1 "two accesses to one macro in a cycle";
end;

-- Power-up: macro contents unknown, so reading one before the clear fails
startstate "rst_n"
begin
  undefine s;
  datapath_reset(false);
end;

function frame_starts(): boolean;
begin
  return s.prime = PRIME_SAMPLES & (s.count = 0 | s.count >= s.frame_length);
end;

-- Each rule runs a sample slot and the edge after it, so states are kept only
-- at slot boundaries.

-- slot without a sample
rule "bubble"
  true
==>
begin
  clock_edge(false, false, 0, 0, 0);
  clock_edge(false, false, 0, 0, 0);
end;

-- slot with a sample; FRAME_LENGTH is latched below the minimum or one above it
ruleset long: boolean; word: word_t; half: half_t; value: value_t do
  rule "sample"
    !s.clear_busy
    & (!long | frame_starts())
    & (s.prime = PRIME_SAMPLES | (word = 0 & half = 0 & value = 0))
  ==>
  begin
    clock_edge(true, long, word, half, value);
    clock_edge(false, false, 0, 0, 0);
  end;
end;

rule "soft reset"
  true
==>
begin
  datapath_reset(FAULT = 4);
end;

liveness "readout finishes" !s.drain_active;
liveness "clear finishes" !s.clear_busy;
