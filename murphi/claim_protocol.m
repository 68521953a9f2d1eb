-- Thread claim, dispatch and release of Dupion-PDU, message level.
--
-- One partition with two clusters of two threads behind one writer bank of
-- two header slots, so that claims, releases and reclaims meet on one thread
-- and one slot.  Every hop between the top and the partition is a FIFO with
-- any delay.  Selection may pick any eligible cluster (least occupancy and the
-- rotating pointer are left to the pipeline model), the thread is the lowest
-- free one.  Left out: the header and metadata contents, the header-store port
-- conflict, the second bank, the other partitions, rst_n and the latencies.
--
-- A release is checked against the delivered bit in the same step in which
-- the cluster sends it, and the cluster captures beat 2 in the step that
-- sets the delivered bit.  In the RTL both happen a fixed number of cycles
-- apart, and the specification states how they line up.
--
-- Software is held to the integration rule for reclaim.  It resets a cluster
-- only while the cluster is disabled and no header is on its way to it, and
-- it enables a reclaimed cluster only after resetting it, either before the
-- reclaim request or after the reclaim has completed.  The cluster may send
-- old releases of the threads it held until it captures a new header on that
-- thread.  After that an old release looks like a good one, so that case is
-- assumed away.

const
  CLUSTERS: 2;
  THREADS: 2;
  QUEUE_DEPTH: 2;
  SLOTS: 2;
  RETURN_DEPTH: 4;

  -- Reclaim fix, every part on for make model
  RECLAIM_CLEARS_DELIVERED: true;
  RECLAIM_WAITS_FOR_DRAIN: true;
  RECLAIM_ONLY_DISABLED: true;
  RECLAIM_BLOCKS_CLAIMS: true;

  -- The delivered bit is set in the step in which the cluster captures
  -- beat 2, or with true at the launch, a step earlier
  DELIVERED_AT_LAUNCH: false;

  -- Cluster 1 may release threads it does not hold.  Software disables,
  -- resets and reclaims cluster 1 only, while cluster 0 keeps traffic going.
  FAULTY_CLUSTERS: true;
  MANAGED: 1;

type
  cluster_t: 0..CLUSTERS-1;
  thread_t: 0..THREADS-1;
  slot_t: 0..SLOTS-1;
  order_t: 0..3;
  beat_t: 0..2;
  thread_state_t: enum { IDLE, GOT_BEAT0, GOT_BEAT1, BEAT2_ON_WIRE, HELD };

  header_t: record
    cluster: cluster_t;
    thread: thread_t;
    order: order_t;
  end;

  header_fifo_t: record
    count: 0..SLOTS;
    entry: array [0..SLOTS-1] of header_t;
  end;

  queue_entry_t: record
    slot: slot_t;
    thread: thread_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

  done_fifo_t: record
    count: 0..SLOTS;
    entry: array [0..SLOTS-1] of cluster_t;
  end;

  release_t: record
    cluster: cluster_t;
    thread: thread_t;
  end;

  return_fifo_t: record
    count: 0..RETURN_DEPTH;
    entry: array [0..RETURN_DEPTH-1] of release_t;
  end;

  writer_t: record
    busy: boolean;
    cluster: cluster_t;
    thread: thread_t;
    slot: slot_t;
    beat: beat_t;
  end;

var
  -- top arbiter
  free_map: array [cluster_t] of array [thread_t] of boolean;
  occupancy: array [cluster_t] of 0..QUEUE_DEPTH;
  credit: 0..SLOTS;
  enabled: array [cluster_t] of boolean;
  reclaim_pending: array [cluster_t] of boolean;
  claim_order: array [cluster_t] of order_t;

  -- links between top and partition
  header_bus: header_fifo_t;
  done_return: done_fifo_t;
  release_return: return_fifo_t;

  -- partition
  slot_used: array [slot_t] of boolean;
  header_store: array [slot_t] of header_t;
  dispatch_queue: array [cluster_t] of queue_t;
  writer: writer_t;
  delivered: array [cluster_t] of array [thread_t] of boolean;
  release_error: boolean;

  -- clusters
  thread_state: array [cluster_t] of array [thread_t] of thread_state_t;
  expected_order: array [cluster_t] of order_t;
  was_reset: array [cluster_t] of boolean;
  needs_reset: array [cluster_t] of boolean;
  old_release_allowed: array [cluster_t] of array [thread_t] of boolean;

  -- ownership record kept by the checker
  owned: array [cluster_t] of array [thread_t] of boolean;


-- FIFO helpers

procedure push_header(h: header_t);
begin
  assert header_bus.count < SLOTS "header bus holds more headers than slot credits";
  header_bus.entry[header_bus.count] := h;
  header_bus.count := header_bus.count + 1;
end;

procedure pop_header();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < header_bus.count then
      header_bus.entry[i] := header_bus.entry[i + 1];
    end;
  end;
  header_bus.count := header_bus.count - 1;
  undefine header_bus.entry[header_bus.count];
end;

procedure push_queue(c: cluster_t; e: queue_entry_t);
begin
  assert dispatch_queue[c].count < QUEUE_DEPTH "dispatch queue overflow";
  dispatch_queue[c].entry[dispatch_queue[c].count] := e;
  dispatch_queue[c].count := dispatch_queue[c].count + 1;
end;

procedure pop_queue(c: cluster_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < dispatch_queue[c].count then
      dispatch_queue[c].entry[i] := dispatch_queue[c].entry[i + 1];
    end;
  end;
  dispatch_queue[c].count := dispatch_queue[c].count - 1;
  undefine dispatch_queue[c].entry[dispatch_queue[c].count];
end;

procedure push_done(c: cluster_t);
begin
  assert done_return.count < SLOTS "more completions than slots";
  done_return.entry[done_return.count] := c;
  done_return.count := done_return.count + 1;
end;

procedure pop_done();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < done_return.count then
      done_return.entry[i] := done_return.entry[i + 1];
    end;
  end;
  done_return.count := done_return.count - 1;
  undefine done_return.entry[done_return.count];
end;

procedure push_return(c: cluster_t; t: thread_t);
begin
  assert release_return.count < RETURN_DEPTH "release return overflow";
  release_return.entry[release_return.count].cluster := c;
  release_return.entry[release_return.count].thread := t;
  release_return.count := release_return.count + 1;
end;

procedure pop_return();
begin
  for i: 0..RETURN_DEPTH-2 do
    if i + 1 < release_return.count then
      release_return.entry[i] := release_return.entry[i + 1];
    end;
  end;
  release_return.count := release_return.count - 1;
  undefine release_return.entry[release_return.count];
end;

function returns_pending(c: cluster_t): boolean;
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < release_return.count then
      if release_return.entry[i].cluster = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function has_free_thread(c: cluster_t): boolean;
begin
  return exists t: thread_t do free_map[c][t] end;
end;

function eligible(c: cluster_t): boolean;
begin
  return enabled[c]
       & !(RECLAIM_BLOCKS_CLAIMS & reclaim_pending[c])
       & has_free_thread(c)
       & occupancy[c] < QUEUE_DEPTH
       & credit > 0;
end;


-- Release check at the partition
--
-- A release of a thread the cluster does not hold must never be accepted
-- while another packet owns that thread.

procedure check_release(c: cluster_t; t: thread_t; good: boolean);
begin
  if delivered[c][t] then
    if !good & owned[c][t] then
      error "release of a thread the cluster does not hold freed a claimed thread";
    end;
    delivered[c][t] := false;
    push_return(c, t);
  else
    if good then
      error "good release dropped";
    end;
    release_error := true;
  end;
end;


-- Top: admission and claim

ruleset c: cluster_t do
  rule "claim"
    eligible(c)
  ==>
  var
    t: thread_t;
    h: header_t;
  begin
    t := 0;
    while !free_map[c][t] do
      t := t + 1;
    end;

    if owned[c][t] then
      error "thread claimed while another packet owns it";
    end;
    owned[c][t] := true;

    free_map[c][t] := false;
    occupancy[c] := occupancy[c] + 1;
    credit := credit - 1;

    h.cluster := c;
    h.thread := t;
    h.order := claim_order[c];
    claim_order[c] := (claim_order[c] + 1) % 4;
    push_header(h);
  end;
end;


-- Partition: header arrival

rule "header arrives"
  header_bus.count > 0
==>
var
  h: header_t;
  s: slot_t;
  e: queue_entry_t;
begin
  h := header_bus.entry[0];
  pop_header();

  if forall i: slot_t do slot_used[i] end then
    error "header arrived with no free slot";
  end;
  s := 0;
  while slot_used[s] do
    s := s + 1;
  end;
  slot_used[s] := true;
  header_store[s] := h;

  e.slot := s;
  e.thread := h.thread;
  push_queue(h.cluster, e);
end;


-- Partition: writer

ruleset c: cluster_t do
  rule "writer takes header"
    !writer.busy & dispatch_queue[c].count > 0
  ==>
  begin
    writer.busy := true;
    writer.cluster := c;
    writer.thread := dispatch_queue[c].entry[0].thread;
    writer.slot := dispatch_queue[c].entry[0].slot;
    writer.beat := 0;
    pop_queue(c);
  end;
end;

rule "writer launches beat"
  writer.busy
==>
var
  c: cluster_t;
  t: thread_t;
  h: header_t;
begin
  c := writer.cluster;
  t := writer.thread;
  h := header_store[writer.slot];

  -- cluster side of the beat
  if h.cluster != c | h.thread != t then
    error "beat carries a header claimed for another thread";
  end;
  switch writer.beat
  case 0:
    if thread_state[c][t] != IDLE then
      error "header written over a thread the cluster still owns";
    end;
    if h.order != expected_order[c] then
      error "headers reach the cluster out of claim order";
    end;
    expected_order[c] := (expected_order[c] + 1) % 4;

    -- Restart both tags when nothing is in flight, so that states differ
    -- only where it matters.
    if expected_order[c] = claim_order[c] then
      expected_order[c] := 0;
      claim_order[c] := 0;
    end;
    thread_state[c][t] := GOT_BEAT0;
    writer.beat := 1;
  case 1:
    if thread_state[c][t] != GOT_BEAT0 then
      error "beat 1 not expected";
    end;
    thread_state[c][t] := GOT_BEAT1;
    writer.beat := 2;
  case 2:
    if thread_state[c][t] != GOT_BEAT1 then
      error "beat 2 not expected";
    end;
    if DELIVERED_AT_LAUNCH then
      thread_state[c][t] := BEAT2_ON_WIRE;
    else
      thread_state[c][t] := HELD;
      old_release_allowed[c][t] := false;
    end;
    delivered[c][t] := true;
    slot_used[writer.slot] := false;
    undefine header_store[writer.slot];
    push_done(c);
    undefine writer;
    writer.busy := false;
  end;
end;


ruleset c: cluster_t; t: thread_t do
  rule "cluster captures beat 2"
    thread_state[c][t] = BEAT2_ON_WIRE
  ==>
  begin
    thread_state[c][t] := HELD;
    old_release_allowed[c][t] := false;
  end;
end;


-- Top: completions and releases

rule "completion reaches top"
  done_return.count > 0
==>
var
  c: cluster_t;
begin
  c := done_return.entry[0];
  pop_done();
  if occupancy[c] = 0 | credit = SLOTS then
    error "completion not expected";
  end;
  occupancy[c] := occupancy[c] - 1;
  credit := credit + 1;
end;

rule "release reaches top"
  release_return.count > 0
==>
var
  c: cluster_t;
  t: thread_t;
begin
  c := release_return.entry[0].cluster;
  t := release_return.entry[0].thread;
  pop_return();
  if free_map[c][t] then
    error "release of a free thread reached the free map";
  end;
  free_map[c][t] := true;
end;


-- Clusters

ruleset c: cluster_t; t: thread_t do
  rule "cluster releases held thread"
    thread_state[c][t] = HELD & release_return.count < RETURN_DEPTH
  ==>
  begin
    thread_state[c][t] := IDLE;
    owned[c][t] := false;
    check_release(c, t, true);
  end;

  rule "faulty cluster releases thread it does not hold"
    FAULTY_CLUSTERS & c = MANAGED & thread_state[c][t] != HELD
    & release_return.count < RETURN_DEPTH
  ==>
  begin
    check_release(c, t, false);
  end;

  rule "reset cluster sends old release"
    old_release_allowed[c][t] & release_return.count < RETURN_DEPTH
  ==>
  begin
    check_release(c, t, false);
  end;
end;


-- Software

ruleset c: MANAGED..MANAGED do
  rule "disable cluster"
    enabled[c]
  ==>
  begin
    enabled[c] := false;
  end;

  rule "enable cluster"
    !enabled[c] & !needs_reset[c] & (!reclaim_pending[c] | was_reset[c])
  ==>
  begin
    enabled[c] := true;
    was_reset[c] := false;
  end;

  -- Old releases of the held threads may still come after the reset.
  rule "reset cluster"
    !enabled[c] & occupancy[c] = 0
    & forall t: thread_t do thread_state[c][t] != BEAT2_ON_WIRE end
  ==>
  begin
    for t: thread_t do
      if thread_state[c][t] = HELD then
        old_release_allowed[c][t] := true;
        owned[c][t] := false;
      end;
      thread_state[c][t] := IDLE;
    end;
    was_reset[c] := true;
    needs_reset[c] := false;
  end;

  -- also written for an enabled cluster, by mistake
  rule "write reclaim"
    !reclaim_pending[c]
  ==>
  begin
    if !(RECLAIM_ONLY_DISABLED & enabled[c]) then
      reclaim_pending[c] := true;
    end;
  end;

  rule "reclaim completes"
    reclaim_pending[c] & occupancy[c] = 0
    & !(RECLAIM_WAITS_FOR_DRAIN & returns_pending(c))
  ==>
  begin
    for t: thread_t do
      free_map[c][t] := true;
      if RECLAIM_CLEARS_DELIVERED then
        delivered[c][t] := false;
      end;
    end;
    reclaim_pending[c] := false;

    -- A cluster not yet reset still believes it holds its threads.
    if !enabled[c] then
      for t: thread_t do
        if thread_state[c][t] = HELD then
          thread_state[c][t] := IDLE;
          old_release_allowed[c][t] := true;
          owned[c][t] := false;
        end;
      end;
      needs_reset[c] := !was_reset[c];
    end;
  end;
end;


startstate
begin
  for c: cluster_t do
    for t: thread_t do
      free_map[c][t] := true;
      delivered[c][t] := false;
      thread_state[c][t] := IDLE;
      old_release_allowed[c][t] := false;
      owned[c][t] := false;
    end;
    occupancy[c] := 0;
    enabled[c] := true;
    reclaim_pending[c] := false;
    claim_order[c] := 0;
    expected_order[c] := 0;
    was_reset[c] := false;
    needs_reset[c] := false;
    dispatch_queue[c].count := 0;
    undefine dispatch_queue[c].entry;
  end;
  credit := SLOTS;

  header_bus.count := 0;
  undefine header_bus.entry;
  done_return.count := 0;
  undefine done_return.entry;
  release_return.count := 0;
  undefine release_return.entry;

  for s: slot_t do
    slot_used[s] := false;
  end;
  undefine header_store;
  undefine writer;
  writer.busy := false;
  release_error := false;
end;


-- Counts for the invariants

function headers_in_flight(c: cluster_t): 0..8;
var
  n: 0..8;
begin
  n := dispatch_queue[c].count;
  for i: 0..SLOTS-1 do
    if i < header_bus.count then
      if header_bus.entry[i].cluster = c then
        n := n + 1;
      end;
    end;
    if i < done_return.count then
      if done_return.entry[i] = c then
        n := n + 1;
      end;
    end;
  end;
  if writer.busy then
    if writer.cluster = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function used_slots(): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot_used[s] then
      n := n + 1;
    end;
  end;
  return n;
end;


-- Properties

invariant "occupancy counts every header not yet written"
  forall c: cluster_t do
    occupancy[c] = headers_in_flight(c)
  end;

invariant "credits count every slot not yet returned"
  credit + header_bus.count + used_slots() + done_return.count = SLOTS;

invariant "delivered only while the cluster holds the thread or was reset"
  forall c: cluster_t do
    forall t: thread_t do
      delivered[c][t] -> (thread_state[c][t] = HELD
                          | thread_state[c][t] = BEAT2_ON_WIRE
                          | old_release_allowed[c][t])
    end
  end;

invariant "free thread has no owner"
  forall c: cluster_t do
    forall t: thread_t do
      free_map[c][t] -> !owned[c][t]
    end
  end;

liveness "every admitted header is delivered"
  header_bus.count = 0 & !writer.busy
  & forall c: cluster_t do dispatch_queue[c].count = 0 end;

liveness "every thread can be claimed again"
  forall c: cluster_t do
    forall t: thread_t do free_map[c][t] end
  end;

cover "bad release dropped and counted"
  release_error;

cover "new packet owns a thread that may still see an old release"
  exists t: thread_t do
    old_release_allowed[MANAGED][t] & owned[MANAGED][t]
  end;

cover "reclaim completes before the cluster is reset"
  needs_reset[MANAGED];

cover "release of the reclaimed cluster waits in the return path"
  reclaim_pending[MANAGED] & returns_pending(MANAGED);
