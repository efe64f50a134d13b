const
  LANES: 3;
  DEPTH: 4;
  WINDOW: 4;
  MODULUS: 8;
  TAIL: 4;

  -- an abort clears every vote in flight and gates I1 in the cycle it is applied
  abort_flushes_votes: true;

type
  lane_t: 0..LANES-1;
  entry_t: 0..DEPTH-1;
  slice_t: 0..MODULUS-1;
  data_t: 0..3;
  epoch_t: 0..1;
  age_t: 0..TAIL;

  word_t: record
    data: data_t;
    owner: slice_t;
    epoch: epoch_t;
  end;

  flit_kind_t: enum { no_flit, response, start_write, abort_write };

  flit_t: record
    kind: flit_kind_t;
    lane: lane_t;
    index: slice_t;
    word: word_t;
  end;

  action_t: record
    active: boolean;
    ce: array [lane_t] of boolean;
    we: boolean;
    addr: entry_t;
    wdata: word_t;
    vote: boolean;
    bypass_lane: lane_t;
    slice: slice_t;
  end;

  config_t: enum { config_none, config_start, config_abort };

var
  running: boolean;
  epoch: epoch_t;

  sent: slice_t;
  v: slice_t;
  r: array [lane_t] of slice_t;
  core_next: array [lane_t] of slice_t;

  i0: flit_t;
  config: config_t;
  i2: action_t;
  buffer: array [lane_t] of array [entry_t] of word_t;
  rd_out: array [lane_t] of word_t;

  v1_valid: boolean;
  v1_bypass_lane: lane_t;
  v1_slice: slice_t;
  bypass_data: word_t;

  tail_age: age_t;
  tail_epoch: epoch_t;
  voted_next: slice_t;

function distance(first: slice_t; last: slice_t): slice_t;
begin
  return (last + MODULUS - first) % MODULUS;
end;

function data_of(lane: lane_t; slice: slice_t): data_t;
begin
  return (slice + lane) % 4;
end;

procedure clear_action(var action: action_t);
begin
  undefine action;
  action.active := false;
  action.vote := false;
  for k: lane_t do
    action.ce[k] := false;
  end;
end;

procedure clear_flit(var flit: flit_t);
begin
  undefine flit;
  flit.kind := no_flit;
end;

-- an early flit is a faulty core answering before its stimulus has left
ruleset kind: flit_kind_t; lane: lane_t; early: boolean; send: boolean do
  rule "clock"
    (kind = response
      | (lane = 0 & !early))
    & (kind != response
      | (running
         & (early | distance(v, core_next[lane]) < distance(v, sent))
         & (!early | (core_next[lane] = sent & !send))))
    & (kind != start_write | !running)
    & (kind != abort_write | running)
    & (!send | (running & distance(v, sent) < WINDOW))
  ==>
  var
    taking: boolean;
    complete: boolean;
    j: lane_t;
    next_i2: action_t;
    next_r: array [lane_t] of slice_t;
    next_v: slice_t;
    next_rd_out: array [lane_t] of word_t;
    word: word_t;
    abort_now: boolean;
  begin
    abort_now := config = config_abort & running;

    -- counter accumulate of the youngest vote in flight
    if tail_age = TAIL-1 then
      assert running & tail_epoch = epoch "vote of an aborted test reaches the counters";
    end;
    if tail_age < TAIL then
      tail_age := tail_age + 1;
    end;
    if tail_age = TAIL then
      undefine tail_epoch;
    end;

    -- V1 read registers
    if v1_valid then
      for k: lane_t do
        if k = v1_bypass_lane then
          word := bypass_data;
        else
          assert !isundefined(rd_out[k].owner) "read register takes an SRAM output that was not read";
          word := rd_out[k];
        end;
        assert !isundefined(word.owner) "vote takes an empty bypass register";
        assert word.owner = v1_slice "vote takes another slice's entry";
        assert word.data = data_of(k, v1_slice) "vote takes the wrong data";
        assert word.epoch = bypass_data.epoch "vote mixes two tests";
      end;
      if bypass_data.epoch = epoch then
        assert v1_slice = voted_next "votes out of slice order";
        voted_next := (voted_next + 1) % MODULUS;
      end;
      tail_age := 0;
      tail_epoch := bypass_data.epoch;
    end;

    -- lane buffers and bypass register (edge e2)
    for k: lane_t do
      undefine next_rd_out[k];
    end;
    if i2.active then
      for k: lane_t do
        if i2.ce[k] then
          if i2.we then
            assert isundefined(buffer[k][i2.addr].owner) "write overwrites an unvoted slice";
            buffer[k][i2.addr] := i2.wdata;
          else
            next_rd_out[k] := buffer[k][i2.addr];
            undefine buffer[k][i2.addr];
          end;
        end;
      end;
      assert !i2.vote | (!i2.ce[i2.bypass_lane] & !i2.we) "bypassed lane is also accessed";
    end;
    rd_out := next_rd_out;
    v1_valid := i2.vote;
    if i2.vote then
      v1_bypass_lane := i2.bypass_lane;
      v1_slice := i2.slice;
      bypass_data := i2.wdata;
    else
      undefine v1_bypass_lane;
      undefine v1_slice;
      undefine bypass_data;
    end;

    -- I1 decode and progress table (edge e1)
    clear_action(next_i2);
    next_r := r;
    next_v := v;
    taking := running & !(abort_flushes_votes & abort_now);
    if i0.kind = response & taking then
      j := i0.lane;
      if i0.index = r[j] & r[j] != sent then
        next_r[j] := (r[j] + 1) % MODULUS;
        complete := i0.index = v;
        for k: lane_t do
          if k != j & r[k] = v then
            complete := false;
          end;
        end;
        next_i2.active := true;
        next_i2.wdata := i0.word;
        if complete then
          next_v := (v + 1) % MODULUS;
          next_i2.vote := true;
          next_i2.we := false;
          next_i2.addr := v % DEPTH;
          next_i2.bypass_lane := j;
          next_i2.slice := v;
          for k: lane_t do
            next_i2.ce[k] := k != j;
          end;
        else
          next_i2.we := true;
          next_i2.addr := r[j] % DEPTH;
          next_i2.ce[j] := true;
        end;
      end;
    end;
    i2 := next_i2;

    -- abort flush
    if abort_flushes_votes & abort_now then
      v1_valid := false;
      undefine v1_bypass_lane;
      undefine v1_slice;
      undefine bypass_data;
      tail_age := TAIL;
      undefine tail_epoch;
    end;

    -- stimulus leaves noc_tx
    if send then
      sent := (sent + 1) % MODULUS;
    end;

    -- control writes (edge e2)
    if config = config_start & !running then
      running := true;
      epoch := 1 - epoch;
      sent := 0;
      next_v := 0;
      voted_next := 0;
      for k: lane_t do
        next_r[k] := 0;
        core_next[k] := 0;
        for e: entry_t do
          undefine buffer[k][e];
        end;
      end;
    elsif abort_now then
      running := false;
    end;
    r := next_r;
    v := next_v;

    if i0.kind = start_write then
      config := config_start;
    elsif i0.kind = abort_write then
      config := config_abort;
    else
      config := config_none;
    end;

    -- noc_rx pin registers (edge e0)
    clear_flit(i0);
    i0.kind := kind;
    if kind = response then
      i0.lane := lane;
      i0.index := core_next[lane];
      i0.word.owner := i0.index;
      i0.word.data := data_of(lane, i0.index);
      i0.word.epoch := epoch;
      if !early then
        core_next[lane] := (core_next[lane] + 1) % MODULUS;
      end;
    end;
  end;
end;

startstate
begin
  running := false;
  epoch := 0;
  sent := 0;
  v := 0;
  voted_next := 0;
  for k: lane_t do
    r[k] := 0;
    core_next[k] := 0;
    undefine rd_out[k];
    for e: entry_t do
      undefine buffer[k][e];
    end;
  end;
  clear_flit(i0);
  config := config_none;
  clear_action(i2);
  v1_valid := false;
  undefine v1_bypass_lane;
  undefine v1_slice;
  undefine bypass_data;
  tail_age := TAIL;
  undefine tail_epoch;
end;

invariant "window holds every unvoted slice"
  distance(v, sent) <= WINDOW;

invariant "progress table stays within the window"
  forall k: lane_t do distance(v, r[k]) <= distance(v, sent) end;

invariant "every stored entry is an unvoted slice of its own address"
  forall k: lane_t do forall e: entry_t do
    isundefined(buffer[k][e].owner)
    | (i2.vote & i2.ce[k] & i2.addr = e & buffer[k][e].owner = i2.slice)
    | (buffer[k][e].owner % DEPTH = e
       & (!running | buffer[k][e].epoch != epoch
          | distance(v, buffer[k][e].owner) < distance(v, r[k])))
  end end;

invariant "a running test can always move"
  !running
  | distance(v, sent) < WINDOW
  | i0.kind != no_flit | i2.active | config != config_none
  | exists k: lane_t do distance(v, core_next[k]) < distance(v, sent) end;

cover "backlog drains at one slice per cycle"
  tail_age = 0 & v1_valid & i2.vote
  & i0.kind = response & i0.index = v & i0.index = r[i0.lane]
  & forall k: lane_t do k = i0.lane | r[k] != v end;
