-- Claim stage and flow tagger of Dupion-PDU, one rule firing per core cycle.
--
-- Sizes: one partition of two clusters with three threads each (three is the
-- smallest count at which the selection margin can hold), queue depth 3, one
-- writer bank of 4 slot credits; one sequence-table SRAM of two rows, each
-- row holding two buckets, and 2-bit sequence numbers that wrap.
--
-- The two halves meet only at admission, so we check them one at a time to
-- keep the state count down.  With TAGGER = 1 the claim stage admits or
-- holds a packet at will (only a clear blocks it), and the bucket of each
-- packet is chosen as it enters E3.  With TAGGER = 0 the claim stage is
-- exact and the tagger and the clear are not modelled.
--
-- Left out: cluster enable, the second partition and selection stage 2 (a
-- plain register with one partition), body segments, the parser and hash
-- logic (E1 and E2 only carry the packet), and the latency from a claim to
-- its completion or release, which may come in any later cycle.

const
  -- 1 checks the tagger, 0 the claim stage
  TAGGER: 1;
  CLAIM: 1 - TAGGER;

  CLUSTERS: 2;
  THREADS: 3;
  QUEUE_DEPTH: 3;
  CREDITS: 4;
  MARGIN: 3;
  SKID_DEPTH: 2;
  ROWS: 2;

  -- Fixes and design choices as make model runs them
  BYPASS_COMPARES_ROW: true;
  CLEAR_WAITS_FOR_DRAIN: true;

  -- The bypass holds only the row written at the previous edge.  With true
  -- it keeps the last row written at any age, which a clear leaves stale.
  BYPASS_KEEPS_OLD_WRITE: false;

type
  cluster_t: 0..CLUSTERS-1;
  thread_t: 0..THREADS-1;
  bucket_t: 0..2*ROWS-1;
  row_t: 0..ROWS-1;
  half_t: 0..1;
  sequence_t: 0..3;
  row_data_t: array [half_t] of sequence_t;
  clear_state_t: enum { CLEAR_IDLE, CLEAR_DRAIN, CLEAR_SWEEP };

  selection_t: record
    valid: boolean;
    cluster: cluster_t;
    margin: boolean;
  end;

  e3_t: record
    valid: boolean;
    bucket: bucket_t;
    expected: sequence_t;
  end;

  e4_t: record
    valid: boolean;
    bucket: bucket_t;
    expected: sequence_t;
    read_data: row_data_t;
  end;

  bypass_t: record
    valid: boolean;
    row: row_t;
    bucket: bucket_t;
    data: row_data_t;
  end;

var
  -- claim stage
  skid_count: 0..SKID_DEPTH;
  stage1: selection_t;
  stage2: selection_t;
  pointer: cluster_t;
  claim_failed: boolean;
  claim_with_release: boolean;
  free_map: array [cluster_t] of array [thread_t] of boolean;
  occupancy: array [cluster_t] of 0..QUEUE_DEPTH;
  credit: 0..CREDITS;
  held: array [cluster_t] of array [thread_t] of boolean;

  -- tagger
  e1_valid: boolean;
  e2_valid: boolean;
  e3: e3_t;
  e4: e4_t;
  table: array [row_t] of row_data_t;
  bypass: bypass_t;
  clear_state: clear_state_t;
  sweep_row: row_t;
  reference: array [bucket_t] of sequence_t;


function row_of(b: bucket_t): row_t;
begin
  return b / 2;
end;

function half_of(b: bucket_t): half_t;
begin
  return b % 2;
end;

function free_count(c: cluster_t; released: thread_t; any_released: boolean): 0..THREADS;
var
  n: 0..THREADS;
begin
  n := 0;
  for t: thread_t do
    if free_map[c][t] | (any_released & t = released) then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return !e1_valid & !e2_valid & !e3.valid & !e4.valid;
end;


-- One core cycle
--
-- Inputs of the cycle, 0 meaning none: a first segment arriving, a release
-- of thread r-1 from each cluster, a completion for cluster d-1 from the
-- writer bank, and a clear written by software; with the claim stage
-- abstracted, whether it admits, and the bucket of the packet entering E3.
-- Inputs of the half not checked have the single value 0.

ruleset arrive: 0..CLAIM;
        release0: 0..THREADS*CLAIM;
        release1: 0..THREADS*CLAIM;
        done_cluster: 0..CLUSTERS*CLAIM;
        clear_request: 0..TAGGER;
        admit_choice: 0..TAGGER;
        bucket: 0..(2*ROWS-1)*TAGGER do
rule "cycle"
  (arrive = 1 -> skid_count < SKID_DEPTH)
  & (release0 > 0 -> held[0][release0 - 1])
  & (release1 > 0 -> held[1][release1 - 1])
  & (done_cluster > 0 -> occupancy[done_cluster - 1] > 0)
  & (clear_request = 1 -> clear_state = CLEAR_IDLE)
  & (!e2_valid -> bucket = 0)
==>
var
  released: array [cluster_t] of thread_t;
  any_released: array [cluster_t] of boolean;
  blocked: boolean;
  admit: boolean;
  claim_cluster: cluster_t;
  claim_thread: thread_t;
  recheck: boolean;
  best: selection_t;
  free_now: array [cluster_t] of 0..THREADS;
  eligible: array [cluster_t] of boolean;
  with_margin: array [cluster_t] of boolean;
  any_margin: boolean;
  candidate: array [cluster_t] of boolean;
  row: row_t;
  half: half_t;
  old_data: row_data_t;
  new_data: row_data_t;
  write_valid: boolean;
  write_row: row_t;
  write_data: row_data_t;
  sweep_write: boolean;
  next_e4: e4_t;
  next_e3: e3_t;
begin
  any_released[0] := release0 > 0;
  any_released[1] := release1 > 0;
  if any_released[0] then released[0] := release0 - 1; else released[0] := 0; end;
  if any_released[1] then released[1] := release1 - 1; else released[1] := 0; end;

  -- no admission from the command's cycle until the sweep ends
  blocked := CLEAR_WAITS_FOR_DRAIN
             & (clear_state != CLEAR_IDLE | clear_request = 1);

  -- claim stage
  admit := false;
  claim_cluster := 0;
  claim_thread := 0;
  claim_failed := false;
  if TAGGER = 1 then
    admit := admit_choice = 1 & !blocked;
  elsif skid_count > 0 & !blocked & stage2.valid then
    claim_cluster := stage2.cluster;
    recheck := (exists t: thread_t do free_map[claim_cluster][t] end)
               & occupancy[claim_cluster] < QUEUE_DEPTH
               & credit > 0;
    if stage2.margin & !recheck then
      error "cluster chosen with the margin failed the claim re-check";
    end;
    claim_failed := !recheck;
    if recheck then
      admit := true;
      while !free_map[claim_cluster][claim_thread] do
        claim_thread := claim_thread + 1;
      end;
    end;
  end;

  -- selection stage 1 sees the map with this cycle's releases
  if CLAIM = 1 then
    any_margin := false;
    for c: cluster_t do
      free_now[c] := free_count(c, released[c], any_released[c]);
      eligible[c] := free_now[c] > 0 & occupancy[c] < QUEUE_DEPTH & credit > 0;
      with_margin[c] := free_now[c] >= MARGIN
                        & occupancy[c] <= QUEUE_DEPTH - MARGIN
                        & credit >= MARGIN;
      any_margin := any_margin | with_margin[c];
    end;
    for c: cluster_t do
      if any_margin then
        candidate[c] := with_margin[c];
      else
        candidate[c] := eligible[c];
      end;
    end;
    if candidate[0] & candidate[1] then
      best.valid := true;
      if occupancy[0] < occupancy[1] then
        best.cluster := 0;
      elsif occupancy[1] < occupancy[0] then
        best.cluster := 1;
      else
        best.cluster := pointer;
      end;
    elsif candidate[0] | candidate[1] then
      best.valid := true;
      if candidate[0] then best.cluster := 0; else best.cluster := 1; end;
    else
      best.valid := false;
    end;
    if best.valid then
      best.margin := any_margin;
    else
      undefine best;
      best.valid := false;
    end;
  end;

  -- E4: read data or bypass, increment, write back
  write_valid := false;
  write_row := 0;
  undefine write_data;
  if TAGGER = 1 & e4.valid then
    row := row_of(e4.bucket);
    half := half_of(e4.bucket);
    if BYPASS_COMPARES_ROW then
      if bypass.valid & bypass.row = row then
        old_data := bypass.data;
      else
        old_data := e4.read_data;
      end;
      new_data := old_data;
      new_data[half] := (old_data[half] + 1) % 4;
    else
      -- bucket compare, and only the packet's own half is written
      if bypass.valid & bypass.bucket = e4.bucket then
        old_data[half] := bypass.data[half];
      else
        old_data[half] := e4.read_data[half];
      end;
      new_data := table[row];
      new_data[half] := (old_data[half] + 1) % 4;
    end;
    if old_data[half] != e4.expected then
      error "wrong sequence number";
    end;
    write_valid := true;
    write_row := row;
    write_data := new_data;
  end;

  -- sweep
  sweep_write := false;
  if clear_state = CLEAR_SWEEP then
    sweep_write := true;
    if write_valid then
      -- only possible without the drain; the sweep takes the write port
      write_valid := false;
    end;
  end;

  -- E3: the read is captured at this edge, unknown when the row is written
  next_e3.valid := false;
  undefine next_e4;
  next_e4.valid := false;
  if e3.valid then
    next_e4.valid := true;
    next_e4.bucket := e3.bucket;
    next_e4.expected := e3.expected;
    if TAGGER = 1 then
      row := row_of(e3.bucket);
      if (write_valid & write_row = row) | (sweep_write & sweep_row = row) then
        undefine next_e4.read_data;
      else
        next_e4.read_data := table[row];
      end;
    end;
  end;

  -- E2 to E3: bucket ready, reference number taken in admission order
  undefine next_e3;
  next_e3.valid := e2_valid;
  if e2_valid & TAGGER = 1 then
    next_e3.bucket := bucket;
    next_e3.expected := reference[bucket];
    reference[bucket] := (reference[bucket] + 1) % 4;
  elsif e2_valid then
    next_e3.bucket := 0;
    next_e3.expected := 0;
  end;

  -- state update at the edge
  if write_valid then
    if BYPASS_COMPARES_ROW then
      table[write_row] := write_data;
    else
      table[write_row][half_of(e4.bucket)] := write_data[half_of(e4.bucket)];
    end;
    bypass.valid := true;
    bypass.row := write_row;
    bypass.bucket := e4.bucket;
    bypass.data := write_data;
  elsif !BYPASS_KEEPS_OLD_WRITE then
    undefine bypass;
    bypass.valid := false;
  end;

  if sweep_write then
    for h: half_t do
      table[sweep_row][h] := 0;
    end;
  end;

  e4 := next_e4;
  e3 := next_e3;
  e2_valid := e1_valid;
  e1_valid := admit & TAGGER = 1;

  -- clear sequence
  switch clear_state
  case CLEAR_IDLE:
    if clear_request = 1 then
      if CLEAR_WAITS_FOR_DRAIN then
        clear_state := CLEAR_DRAIN;
      else
        clear_state := CLEAR_SWEEP;
        sweep_row := 0;
        for b: bucket_t do reference[b] := 0; end;
      end;
    end;
  case CLEAR_DRAIN:
    if pipeline_empty() then
      clear_state := CLEAR_SWEEP;
      sweep_row := 0;
      for b: bucket_t do reference[b] := 0; end;
    end;
  case CLEAR_SWEEP:
    if sweep_row = ROWS - 1 then
      clear_state := CLEAR_IDLE;
      sweep_row := 0;
    else
      sweep_row := sweep_row + 1;
    end;
  end;

  if CLAIM = 1 then
    -- map_next = (map | released) & ~claimed, and the same for ownership
    for c: cluster_t do
      if any_released[c] then
        if free_map[c][released[c]] then
          error "release of a free thread";
        end;
        free_map[c][released[c]] := true;
        held[c][released[c]] := false;
      end;
    end;
    claim_with_release := admit & any_released[claim_cluster];
    if admit then
      if held[claim_cluster][claim_thread] then
        error "thread claimed while another packet owns it";
      end;
      free_map[claim_cluster][claim_thread] := false;
      held[claim_cluster][claim_thread] := true;
      occupancy[claim_cluster] := occupancy[claim_cluster] + 1;
      credit := credit - 1;
      pointer := (pointer + 1) % CLUSTERS;
    end;
    if done_cluster > 0 then
      occupancy[done_cluster - 1] := occupancy[done_cluster - 1] - 1;
      credit := credit + 1;
    end;

    stage2 := stage1;
    stage1 := best;

    if admit then
      skid_count := skid_count - 1;
    end;
    if arrive = 1 then
      skid_count := skid_count + 1;
    end;
  end;
end;
end;


startstate
begin
  skid_count := 0;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  pointer := 0;
  claim_failed := false;
  claim_with_release := false;
  for c: cluster_t do
    for t: thread_t do
      free_map[c][t] := true;
      held[c][t] := false;
    end;
    occupancy[c] := 0;
  end;
  credit := CREDITS;

  e1_valid := false;
  e2_valid := false;
  undefine e3;
  e3.valid := false;
  undefine e4;
  e4.valid := false;
  for r: row_t do
    for h: half_t do
      table[r][h] := 0;
    end;
  end;
  undefine bypass;
  bypass.valid := false;
  clear_state := CLEAR_IDLE;
  sweep_row := 0;
  for b: bucket_t do
    reference[b] := 0;
  end;
end;


-- Properties

invariant "table matches the reference when no packet is in E3 or E4"
  (TAGGER = 1 & !e3.valid & !e4.valid & clear_state = CLEAR_IDLE)
  -> forall b: bucket_t do table[row_of(b)][half_of(b)] = reference[b] end;

invariant "no packet is admitted while a clear is pending or sweeping"
  CLEAR_WAITS_FOR_DRAIN & clear_state = CLEAR_SWEEP -> pipeline_empty();

invariant "free map is the complement of ownership"
  forall c: cluster_t do
    forall t: thread_t do
      free_map[c][t] = !held[c][t]
    end
  end;

invariant "credits count the headers not yet written"
  credit + occupancy[0] + occupancy[1] = CREDITS;

liveness "waiting packets are admitted"
  skid_count = 0;

liveness "clear finishes"
  clear_state = CLEAR_IDLE;

-- Each cover belongs to one half and holds trivially in the other.

cover "claim stage holds a packet after a failed re-check"
  TAGGER = 1 | claim_failed;

cover "cluster chosen with the margin reaches the claim stage"
  TAGGER = 1 | (skid_count > 0 & stage2.valid & stage2.margin);

cover "release and claim on one cluster in one cycle"
  TAGGER = 1 | claim_with_release;

cover "back-to-back packets on one row"
  CLAIM = 1 | (e3.valid & e4.valid & row_of(e3.bucket) = row_of(e4.bucket));

cover "back-to-back packets on the two buckets of one row"
  CLAIM = 1 | (e3.valid & e4.valid & row_of(e3.bucket) = row_of(e4.bucket)
               & e3.bucket != e4.bucket);

cover "clear waits for the drain"
  CLAIM = 1 | (clear_state = CLEAR_DRAIN & e4.valid);
