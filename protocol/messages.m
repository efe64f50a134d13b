const
  LANES: 3;
  WINDOW: 4;
  SLICES: 5;
  QUEUE: 2;
  ROUTER: 3;
  HISTORY: 8;
  AFTER_STOP: 2;
  RX_AFTER_STOP: 3;

  -- an abort, watchdog or BIST start empties the egress queue of stimulus not yet presented
  abort_empties_egress: true;

  -- seeds_loaded and signatures_loaded clear when the March run begins, after the ingress drain
  loaded_clears_at_march: true;

type
  lane_t: 0..LANES-1;
  tag_t: 0..1;
  index_t: 0..SLICES-1;
  count_t: 0..SLICES;
  after_stop_t: 0..AFTER_STOP;
  rx_after_stop_t: 0..RX_AFTER_STOP;

  stimulus_t: record
    tag: tag_t;
    index: index_t;
    current: boolean;
  end;

  mode_t: enum { in_reset, idle, running, bist_drain, bist_march };
  write_t: enum { no_write, load_write, start_write, abort_write };

var
  mode: mode_t;
  tag: tag_t;
  loaded: boolean;
  stores_valid: boolean;

  issued: count_t;
  sent: count_t;
  left_current: count_t;
  r: array [lane_t] of count_t;

  egress: array [0..QUEUE-1] of stimulus_t;
  egress_count: 0..QUEUE;
  tx_stop: boolean;
  tx_after_stop: after_stop_t;

  router: array [0..ROUTER-1] of stimulus_t;
  router_count: 0..ROUTER;
  owed: array [0..HISTORY-1] of stimulus_t;
  owed_count: 0..HISTORY;
  position: array [lane_t] of 0..HISTORY;
  rx_after_stop: rx_after_stop_t;

  cp_write: write_t;
  cp_tag: tag_t;
  finished: boolean;

function voted(): count_t;
var
  low: count_t;
begin
  low := SLICES;
  for j: lane_t do
    if r[j] < low then
      low := r[j];
    end;
  end;
  return low;
end;

function rx_open(): boolean;
begin
  return (mode = idle | mode = running) | rx_after_stop > 0;
end;

function tag_owed(t: tag_t): boolean;
begin
  for i: 0..ROUTER-1 do
    if i < router_count then
      if router[i].tag = t then
        return true;
      end;
    end;
  end;
  for i: 0..HISTORY-1 do
    if i < owed_count then
      if owed[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_egress();
begin
  for i: 0..QUEUE-1 do
    undefine egress[i];
  end;
  egress_count := 0;
end;

procedure clear_test();
begin
  undefine issued;
  undefine sent;
  undefine left_current;
  undefine r;
end;

procedure end_test();
begin
  mode := idle;
  clear_test();
  if abort_empties_egress then
    clear_egress();
  end;
end;

procedure rx_taken();
begin
  if !(mode = idle | mode = running) then
    rx_after_stop := rx_after_stop - 1;
  end;
end;

procedure raise_rx_stop();
begin
  rx_after_stop := RX_AFTER_STOP;
end;

procedure trim_owed();
var
  low: 0..HISTORY;
begin
  low := HISTORY;
  for j: lane_t do
    if position[j] < low then
      low := position[j];
    end;
  end;
  while low > 0 do
    for i: 0..HISTORY-2 do
      owed[i] := owed[i+1];
    end;
    undefine owed[HISTORY-1];
    owed_count := owed_count - 1;
    for j: lane_t do
      position[j] := position[j] - 1;
    end;
    low := low - 1;
  end;
end;

-- block egress

rule "stimulus enters the egress queue"
  mode = running & issued < SLICES & issued - voted() < WINDOW & egress_count < QUEUE
==>
begin
  egress[egress_count].tag := tag;
  egress[egress_count].index := issued;
  egress[egress_count].current := true;
  egress_count := egress_count + 1;
  issued := issued + 1;
end;

rule "stimulus leaves on noc_tx"
  egress_count > 0 & (!tx_stop | tx_after_stop > 0) & mode != in_reset
==>
begin
  assert router_count < ROUTER "router gets a stimulus flit it has no room for";
  router[router_count] := egress[0];
  router_count := router_count + 1;
  if mode = running then
    sent := sent + 1;
    if egress[0].current then
      left_current := left_current + 1;
    end;
  end;
  for i: 0..QUEUE-2 do
    egress[i] := egress[i+1];
  end;
  undefine egress[QUEUE-1];
  egress_count := egress_count - 1;

  if tx_stop then
    tx_after_stop := tx_after_stop - 1;
  elsif router_count >= ROUTER - AFTER_STOP then
    tx_stop := true;
    tx_after_stop := AFTER_STOP;
  end;
end;

-- router and cores

rule "router raises noc_tx_stop"
  !tx_stop
==>
begin
  tx_stop := true;
  tx_after_stop := AFTER_STOP;
end;

rule "router lowers noc_tx_stop"
  tx_stop & router_count < ROUTER - AFTER_STOP
==>
begin
  tx_stop := false;
  tx_after_stop := 0;
end;

rule "router multicasts a stimulus flit to the group"
  router_count > 0
==>
begin
  assert owed_count < HISTORY "model bound on owed responses exceeded";
  owed[owed_count] := router[0];
  owed_count := owed_count + 1;
  for i: 0..ROUTER-2 do
    router[i] := router[i+1];
  end;
  undefine router[ROUTER-1];
  router_count := router_count - 1;
end;

ruleset j: lane_t do
  rule "response reaches noc_rx"
    position[j] < owed_count & rx_open()
  ==>
  var
    flit: stimulus_t;
  begin
    flit := owed[position[j]];
    position[j] := position[j] + 1;
    trim_owed();
    rx_taken();

    if mode = running & flit.tag = tag then
      assert flit.index = r[j] & r[j] < sent "healthy lane reported with a protocol error";
      assert flit.current "response of an earlier test taken";
      r[j] := r[j] + 1;
      if voted() = SLICES then
        mode := idle;
        finished := true;
        clear_test();
      end;
    end;
  end;
end;

-- control processor

rule "control processor sends a load"
  cp_write = no_write
==>
begin
  cp_write := load_write;
end;

ruleset t: tag_t do
  rule "control processor sends a start"
    cp_write = no_write & mode = idle & !tag_owed(t)
  ==>
  begin
    cp_write := start_write;
    cp_tag := t;
  end;
end;

rule "control processor sends an abort"
  cp_write = no_write & mode = running
==>
begin
  cp_write := abort_write;
end;

rule "register write reaches noc_rx"
  cp_write != no_write & rx_open()
==>
begin
  rx_taken();
  if mode != in_reset then
    switch cp_write
    case load_write:
      if mode != running then
        loaded := true;
        stores_valid := true;
      end;
    case start_write:
      if mode = idle & loaded then
        assert stores_valid "start accepted with stores overwritten by BIST";
        mode := running;
        finished := false;
        tag := cp_tag;
        issued := 0;
        sent := 0;
        left_current := 0;
        for k: lane_t do
          r[k] := 0;
        end;
        for i: 0..QUEUE-1 do
          if i < egress_count then
            egress[i].current := false;
          end;
        end;
        for i: 0..ROUTER-1 do
          if i < router_count then
            router[i].current := false;
          end;
        end;
        for i: 0..HISTORY-1 do
          if i < owed_count then
            owed[i].current := false;
          end;
        end;
      end;
    case abort_write:
      if mode = running then
        end_test();
      end;
    end;
  end;
  cp_write := no_write;
  undefine cp_tag;
end;

-- watchdog and hard limit

rule "watchdog expires"
  mode = running & voted() < sent & !tx_stop
==>
begin
  assert voted() < left_current "lane timeout for a slice that never left";
  end_test();
end;

rule "hard limit expires"
  mode = running & voted() < sent
==>
begin
  assert voted() < left_current "lane timeout for a slice that never left";
  end_test();
end;

-- reset and memory BIST

rule "rst_n asserted"
  mode != in_reset
==>
begin
  if mode = bist_march then
    stores_valid := false;
  end;
  mode := in_reset;
  tag := 0;
  loaded := false;
  clear_test();
  clear_egress();
  raise_rx_stop();
end;

rule "reset released"
  mode = in_reset
==>
begin
  mode := idle;
  rx_after_stop := 0;
end;

rule "mbist_start rises"
  mode = idle | mode = running
==>
begin
  if mode = running then
    end_test();
  end;
  mode := bist_drain;
  if !loaded_clears_at_march then
    loaded := false;
  end;
  raise_rx_stop();
end;

rule "ingress drained, March run begins"
  mode = bist_drain
==>
begin
  mode := bist_march;
  rx_after_stop := 0;
  stores_valid := false;
  if loaded_clears_at_march then
    loaded := false;
  end;
end;

rule "March run ends"
  mode = bist_march
==>
begin
  mode := idle;
end;

startstate
begin
  mode := idle;
  tag := 0;
  loaded := false;
  stores_valid := false;
  clear_test();
  clear_egress();
  tx_stop := false;
  tx_after_stop := 0;
  for i: 0..ROUTER-1 do
    undefine router[i];
  end;
  router_count := 0;
  for i: 0..HISTORY-1 do
    undefine owed[i];
  end;
  owed_count := 0;
  for j: lane_t do
    position[j] := 0;
  end;
  rx_after_stop := 0;
  cp_write := no_write;
  undefine cp_tag;
  finished := false;
end;

invariant "window bounds the stimulus of a test"
  mode != running | issued - voted() <= WINDOW;

invariant "a running test always has a next message"
  mode != running
  | (issued < SLICES & issued - voted() < WINDOW & egress_count < QUEUE)
  | egress_count > 0
  | router_count > 0
  | exists j: lane_t do position[j] < owed_count end
  | voted() = SLICES;

cover "a test ends with every slice voted"
  finished;
