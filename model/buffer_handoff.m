-- Buffer handoff between filling, frame done, draining and clean

const
  -- Broken variants that the checker must reject (make model-fault MODEL=buffer_handoff FAULT=n):
  --   1  drain of 6 slots, which outlasts the next frame
  --   2  readout started at the last sample instead of frame done
  --   3  soft reset without the start-up clear
  FAULT: 0;

  -- Time is counted in sample slots (2 clk cycles). Frame done comes 4 slots
  -- after the last sample. The real drain takes about 16,905 slots and the
  -- shortest frame 17,408, so the drain ends before the next frame does. The
  -- model keeps that order with a frame of 8 slots and a drain of 3.
  FRAME_MIN: 8;
  FRAME_LONG: FRAME_MIN + 1;
  DONE_SLOTS: FAULT = 2 ? 1 : 4;
  DRAIN_SLOTS: FAULT = 1 ? 6 : 3;
  CLEAR_SLOTS: 2;
  WRITE_SLOTS: 2;
  FRAME_IDS: 4;

-- Left out: the bank pipeline inside a slot (see the bank pipeline model), the
-- four samples after reset that make no deposit, and the order of words in
-- the drain.

type
  buffer_t: 0..1;
  frame_id_t: 0..FRAME_IDS - 1;
  owner_t: enum { DIRTY, CLEAN, FILLING, FULL, DRAINING };

var
  -- buffer ownership as each unit's messages leave it
  owner: array [buffer_t] of owner_t;
  owner_frame: array [buffer_t] of frame_id_t;
  write_timer: array [buffer_t] of 0..WRITE_SLOTS;

  -- frame control
  clearing: 0..CLEAR_SLOTS;
  count: 0..FRAME_LONG;
  length: FRAME_MIN..FRAME_LONG;
  filling: buffer_t;
  frame: frame_id_t;
  done_timer: 0..DONE_SLOTS;
  done_buffer: buffer_t;

  -- readout
  draining: boolean;
  drain_timer: 0..DRAIN_SLOTS;
  drain_buffer: buffer_t;
  drained_frame: frame_id_t;
  drained_any: boolean;

-- Deliver frame done: the readout takes the finished buffer
procedure frame_done(b: buffer_t);
begin
  assert !draining "start while the readout drains, frame lost";
  assert owner[b] = FULL "frame done for a buffer that is not full";
  assert write_timer[b] = 0 "frame done with a deposit still to be written";
  if drained_any then
    assert owner_frame[b] = (drained_frame + 1) % FRAME_IDS "frames drained out of order";
  end;
  owner[b] := DRAINING;
  draining := true;
  drain_timer := DRAIN_SLOTS;
  drain_buffer := b;
end;

-- One sample slot
procedure slot(load: boolean; long: boolean);
var
  starting: boolean;
  b: buffer_t;
begin
  -- readout: the drain ends and hands the buffer back clean
  if draining then
    drain_timer := drain_timer - 1;
    if drain_timer = 0 then
      assert owner[drain_buffer] = DRAINING "drain end for a buffer not drained";
      owner[drain_buffer] := CLEAN;
      drained_frame := owner_frame[drain_buffer];
      drained_any := true;
      draining := false;
      undefine drain_timer;
      undefine drain_buffer;
    end;
  end;

  -- bank: deposits are written 4 edges after their sample
  for i: buffer_t do
    if write_timer[i] > 0 then
      write_timer[i] := write_timer[i] - 1;
    end;
  end;

  -- frame control: frame done after the last sample
  if done_timer > 0 then
    done_timer := done_timer - 1;
    if done_timer = 0 then
      frame_done(done_buffer);
      undefine done_buffer;
    end;
  end;

  -- start-up clear
  if clearing > 0 then
    clearing := clearing - 1;
    if clearing = 0 then
      for i: buffer_t do
        owner[i] := CLEAN;
      end;
    end;
  end;

  -- sample: deposit into the filling buffer
  if load then
    assert clearing = 0 "sample during the start-up clear";
    starting := count = 0 | count >= length;
    if starting then
      if count != 0 then
        filling := 1 - filling;
        frame := (frame + 1) % FRAME_IDS;
      end;
      count := 1;
      length := long ? FRAME_LONG : FRAME_MIN;
      b := filling;
      assert owner[b] = CLEAN "first deposit into a buffer that is not clean";
      owner[b] := FILLING;
      owner_frame[b] := frame;
    else
      count := count + 1;
      b := filling;
      assert owner[b] = FILLING "deposit into a buffer that is not filling";
    end;
    write_timer[b] := WRITE_SLOTS;
    if count >= length then
      owner[b] := FULL;
      done_timer := DONE_SLOTS;
      done_buffer := b;
    end;
  end;
end;

procedure datapath_reset();
begin
  clearing := CLEAR_SLOTS;
  count := 0;
  length := FRAME_MIN;
  filling := 0;
  frame := 0;
  done_timer := 0;
  undefine done_buffer;
  draining := false;
  undefine drain_timer;
  undefine drain_buffer;
  undefine drained_frame;
  drained_any := false;
  undefine owner_frame;
  for i: buffer_t do
    owner[i] := DIRTY;
    write_timer[i] := 0;
  end;
end;

startstate "rst_n"
begin
  datapath_reset();
end;

rule "bubble"
  true
==>
begin
  slot(false, false);
end;

ruleset long: boolean do
  rule "sample"
    clearing = 0 & (!long | count = 0 | count >= length)
  ==>
  begin
    slot(true, long);
  end;
end;

rule "soft reset"
  true
==>
begin
  datapath_reset();
  if FAULT = 3 then
    clearing := 0;
  end;
end;

liveness "every finished frame is drained"
  forall i: buffer_t do owner[i] != FULL & owner[i] != DRAINING endforall;
