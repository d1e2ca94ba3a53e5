-- SIZES
const
  STRIPES: 2;
  ROWS: 2;                  -- LINES = 8
  BEATS: 2;                 -- cell beats of one row (each stands for a group of cells)
  CREDITS: 1;               -- stripe port credits and receive buffer, each way
  WFIFO: 2;                 -- write staging room, beats (one burst)
  RFIFO: 2;                 -- read staging room, beats (one burst)
  CMDS: 2;                  -- command FIFO pix to fab
  COMPS: 4;                 -- completion FIFO fab to pix
  PEVENTS: 5;               -- partition event queue entries in use (the RTL has six)
  OWED: 2;                  -- writebacks a partition keeps, running and waiting
  JOBS: 4;                  -- top job list per stripe
  VERSIONS: 2;

-- FEATURES AND RULE SELECTION
-- BREAK_LOAD_FIRST 1: the sequencer may load a released half before writing it back.
-- BREAK_PIX_CLEAR 1: a pixel reset clears the staging pointers at once.
-- HOLD_OWED_LOAD 1: a LOAD_START for a half that owes writeback beats is held instead of discarded.
  COMMITS: 0;               -- commit requests and frame counting
  STREAMING: 1;             -- row loads and writebacks
  REG_READS: 0;             -- partition register reads
  SWAPS: 4;                 -- row starts and sofs of stripe 0 in one run
  SWAPS_OTHER: 4;           -- the same for the other stripes
  RESETS: 1;                -- pixel and fabric resets in one run
  AXI_ERRORS: 1;            -- SLVERR responses
  BREAK_LOAD_FIRST: 0;
  BREAK_PIX_CLEAR: 0;
  HOLD_OWED_LOAD: 0;

type
  stripe_t: 0..STRIPES-1;
  half_t: 0..1;
  row_t: 0..ROWS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS+1;
  data_t: 0..VERSIONS-1;
  frames_t: 0..SWAPS+SWAPS_OTHER;

  down_kind_t: enum { D_ENABLE, D_LOAD_START, D_CELL, D_LOAD_END, D_GRANT, D_COMMIT, D_REG };
  up_kind_t: enum { U_SWAP, U_UNDERRUN, U_COMMIT_DONE, U_CELL, U_REPLY };

  down_t: record
    kind: down_kind_t;
    half: half_t;
    row: row_t;             -- LOAD_START, and the DRAM row of a cell beat
    index: beat_t;
    data: data_t;
    failed: boolean;        -- LOAD_END, and the R response of a cell beat
  end;

  up_t: record
    kind: up_kind_t;
    frame_start: boolean;
    released: boolean;
    half: half_t;           -- the released half
    wb_valid: boolean;
    wb_row: row_t;
    new_row: row_t;         -- SWAP with a release, and UNDERRUN
    row: row_t;             -- half tag of a cell beat
    index: beat_t;
    data: data_t;
  end;

  down_queue_t: record
    n: 0..CREDITS;
    q: array [0..CREDITS-1] of down_t;
  end;

  up_queue_t: record
    n: 0..CREDITS;
    q: array [0..CREDITS-1] of up_t;
  end;

  half_state_t: record
    valid: boolean;
    tag: row_t;
    count: count_t;         -- beats stored by the open load
    dirty: boolean;         -- released valid and not every beat sent
    released: data_t;       -- version at the valid release
    data: array [beat_t] of data_t;
  end;

  partition_t: record
    enabled: boolean;
    sof_seen: boolean;
    swapped: boolean;       -- a swap since enable
    active: half_t;
    row: row_t;
    lines_done: boolean;
    halves: array [half_t] of half_state_t;
    load_open: boolean;
    load_half: half_t;
    owed: array [0..OWED-1] of half_t;  -- running writeback first
    owed_count: 0..OWED;
    wb_sent: count_t;
    wb_grant: 0..BEATS;
    events: array [0..PEVENTS-1] of up_t;
    event_count: 0..PEVENTS;
    underrun_pending: boolean;
    underrun_row: row_t;
    done_pending: boolean;
    reply_owed: boolean;
    commit_pending: boolean;
  end;

  job_t: record
    half: half_t;
    do_wb: boolean;
    wb_row: row_t;
    do_load: boolean;
    load_row: row_t;
  end;

  phase_t: enum { IDLE, WB, WB_CMD, LOAD };

  sequencer_t: record
    jobs: array [0..JOBS-1] of job_t;   -- head is the job worked on
    job_count: 0..JOBS;
    phase: phase_t;
    wb_row: row_t;
    granted: boolean;
    received: count_t;
    drop: boolean;
    load_half: half_t;
    load_row: row_t;
    started: boolean;
    issued: boolean;
    forwarded: count_t;
    load_error: boolean;
    failed: boolean;
    commit_seen: boolean;               -- frame start since the request
    commit_done: boolean;
  end;

  beat_tag_t: record
    stripe: stripe_t;
    row: row_t;
    index: beat_t;
    data: data_t;
    failed: boolean;
  end;

  command_t: record
    write: boolean;
    stripe: stripe_t;
    row: row_t;
  end;

  completion_t: record
    stripe: stripe_t;
    row: row_t;
  end;

var
  part: array [stripe_t] of partition_t;
  down: array [stripe_t] of down_queue_t;
  up: array [stripe_t] of up_queue_t;
  seq: array [stripe_t] of sequencer_t;
  top_enabled: boolean;
  read_pending: boolean;
  commit_request: boolean;
  commit_sent: boolean;
  frame_lead: -1..1;                   -- frames of stripe 0 minus frames of stripe 1

  -- staging and commands
  wfifo: array [0..WFIFO-1] of beat_tag_t;
  wfifo_count: 0..WFIFO;
  wfifo_reserved: 0..WFIFO;
  rfifo: array [0..RFIFO-1] of beat_tag_t;
  rfifo_count: 0..RFIFO;
  cmds: array [0..CMDS-1] of command_t;
  cmd_count: 0..CMDS;
  comps: array [0..COMPS-1] of completion_t;
  comp_count: 0..COMPS;
  writes_out: array [stripe_t] of array [row_t] of 0..3;

  -- AXI master and DRAM
  aw_busy: boolean;
  aw: command_t;
  w_sent: count_t;
  w_data: array [beat_t] of data_t;
  b_pending: boolean;
  ar_busy: boolean;
  ar: command_t;
  r_sent: count_t;
  dram: array [stripe_t] of array [row_t] of array [beat_t] of data_t;

  -- resets
  pix_reset: boolean;
  stop_request: boolean;
  fab_frozen: boolean;
  swaps_left: array [stripe_t] of 0..SWAPS+SWAPS_OTHER;
  resets_left: 0..RESETS;

  -- ghosts
  latest: array [stripe_t] of array [row_t] of data_t;
  known: array [stripe_t] of array [row_t] of boolean;
  started: array [stripe_t] of frames_t;
  applied: array [stripe_t] of frames_t;
  applied_valid: array [stripe_t] of boolean;
  waited: array [stripe_t] of 0..3;    -- sofs since the request without the commit
  in_step: boolean;                    -- every sof so far came in all stripes at once

-- QUEUES
procedure push_down(s: stripe_t; m: down_t);
begin
  assert down[s].n < CREDITS "down credit overrun";
  down[s].q[down[s].n] := m;
  down[s].n := down[s].n + 1;
end;

procedure pop_down(s: stripe_t);
begin
  for i: 0..CREDITS-1 do
    if i + 1 < down[s].n then
      down[s].q[i] := down[s].q[i+1];
    endif;
  endfor;
  down[s].n := down[s].n - 1;
  undefine down[s].q[down[s].n];
end;

procedure push_up(s: stripe_t; m: up_t);
begin
  assert up[s].n < CREDITS "up credit overrun";
  up[s].q[up[s].n] := m;
  up[s].n := up[s].n + 1;
end;

procedure pop_up(s: stripe_t);
begin
  for i: 0..CREDITS-1 do
    if i + 1 < up[s].n then
      up[s].q[i] := up[s].q[i+1];
    endif;
  endfor;
  up[s].n := up[s].n - 1;
  undefine up[s].q[up[s].n];
end;

procedure pop_wfifo();
begin
  for i: 0..WFIFO-1 do
    if i + 1 < wfifo_count then
      wfifo[i] := wfifo[i+1];
    endif;
  endfor;
  wfifo_count := wfifo_count - 1;
  undefine wfifo[wfifo_count];
end;

procedure pop_rfifo();
begin
  for i: 0..RFIFO-1 do
    if i + 1 < rfifo_count then
      rfifo[i] := rfifo[i+1];
    endif;
  endfor;
  rfifo_count := rfifo_count - 1;
  undefine rfifo[rfifo_count];
end;

procedure pop_cmd();
begin
  for i: 0..CMDS-1 do
    if i + 1 < cmd_count then
      cmds[i] := cmds[i+1];
    endif;
  endfor;
  cmd_count := cmd_count - 1;
  undefine cmds[cmd_count];
end;

procedure pop_comp();
begin
  for i: 0..COMPS-1 do
    if i + 1 < comp_count then
      comps[i] := comps[i+1];
    endif;
  endfor;
  comp_count := comp_count - 1;
  undefine comps[comp_count];
end;

procedure pop_part_event(s: stripe_t);
begin
  for i: 0..PEVENTS-1 do
    if i + 1 < part[s].event_count then
      part[s].events[i] := part[s].events[i+1];
    endif;
  endfor;
  part[s].event_count := part[s].event_count - 1;
  undefine part[s].events[part[s].event_count];
end;

procedure pop_owed(s: stripe_t);
begin
  for i: 0..OWED-1 do
    if i + 1 < part[s].owed_count then
      part[s].owed[i] := part[s].owed[i+1];
    endif;
  endfor;
  part[s].owed_count := part[s].owed_count - 1;
  undefine part[s].owed[part[s].owed_count];
end;

procedure pop_job(s: stripe_t);
begin
  for i: 0..JOBS-1 do
    if i + 1 < seq[s].job_count then
      seq[s].jobs[i] := seq[s].jobs[i+1];
    endif;
  endfor;
  seq[s].job_count := seq[s].job_count - 1;
  undefine seq[s].jobs[seq[s].job_count];
end;

-- RESET STATES
procedure clear_partition(s: stripe_t);
begin
  undefine part[s];
  part[s].enabled := false;
  part[s].sof_seen := false;
  part[s].swapped := false;
  part[s].active := 1;
  part[s].lines_done := false;
  for h: half_t do
    part[s].halves[h].valid := false;
    part[s].halves[h].dirty := false;
    part[s].halves[h].count := 0;
  endfor;
  part[s].load_open := false;
  part[s].owed_count := 0;
  part[s].wb_sent := 0;
  part[s].wb_grant := 0;
  part[s].event_count := 0;
  part[s].underrun_pending := false;
  part[s].done_pending := false;
  part[s].reply_owed := false;
  part[s].commit_pending := false;
end;

procedure clear_sequencer(s: stripe_t);
begin
  undefine seq[s];
  seq[s].job_count := 0;
  seq[s].phase := IDLE;
  seq[s].commit_seen := false;
  seq[s].commit_done := false;
end;

procedure end_load_phase(s: stripe_t);
begin
  seq[s].phase := IDLE;
  undefine seq[s].load_half;
  undefine seq[s].load_row;
  undefine seq[s].started;
  undefine seq[s].issued;
  undefine seq[s].forwarded;
  undefine seq[s].load_error;
  undefine seq[s].failed;
  if !seq[s].jobs[0].do_wb then
    pop_job(s);
  endif;
end;

procedure end_wb_phase(s: stripe_t);
begin
  seq[s].phase := IDLE;
  undefine seq[s].wb_row;
  undefine seq[s].granted;
  undefine seq[s].received;
  undefine seq[s].drop;
  if !seq[s].jobs[0].do_load then
    pop_job(s);
  endif;
end;

procedure clear_staging();
begin
  undefine wfifo;
  wfifo_count := 0;
  wfifo_reserved := 0;
  undefine rfifo;
  rfifo_count := 0;
  undefine cmds;
  cmd_count := 0;
  undefine comps;
  comp_count := 0;
  for s: stripe_t do
    for r: row_t do
      writes_out[s][r] := 0;
    endfor;
  endfor;
end;

procedure forget_all();
begin
  for s: stripe_t do
    for r: row_t do
      known[s][r] := false;
      undefine latest[s][r];
    endfor;
  endfor;
end;

procedure clear_commit_ghosts();
begin
  for s: stripe_t do
    applied_valid[s] := false;
    undefine applied[s];
    waited[s] := 0;
  endfor;
end;

-- PARTITION
function uniform(s: stripe_t; h: half_t): boolean;
begin
  for b: beat_t do
    if part[s].halves[h].data[b] != part[s].halves[h].data[0] then
      return false;
    endif;
  endfor;
  return true;
end;

-- A half that goes active with valid data must hold the last version of its row.
procedure check_active(s: stripe_t);
var
  h: half_t;
  r: row_t;
begin
  h := part[s].active;
  r := part[s].halves[h].tag;
  assert uniform(s, h) "active half holds cells of different versions";
  if known[s][r] then
    assert part[s].halves[h].data[0] = latest[s][r] "active half misses an earlier update of its row";
  else
    known[s][r] := true;
    latest[s][r] := part[s].halves[h].data[0];
  endif;
end;

-- A SWAP without a valid release merges into the newest queued one without, keeping every frame start.
procedure queue_swap(s: stripe_t; e: up_t);
var
  tail: 0..PEVENTS-1;
  frame_start: boolean;
begin
  if !e.wb_valid & part[s].event_count > 0 then
    tail := part[s].event_count - 1;
    if !part[s].events[tail].wb_valid then
      frame_start := part[s].events[tail].frame_start | e.frame_start;
      if e.released then
        part[s].events[tail] := e;
      endif;
      part[s].events[tail].frame_start := frame_start;
      return;
    endif;
  endif;
  assert part[s].event_count < PEVENTS "partition event queue needs a sixth entry";
  part[s].events[part[s].event_count] := e;
  part[s].event_count := part[s].event_count + 1;
end;

procedure release(s: stripe_t; h: half_t; var e: up_t);
begin
  e.released := true;
  e.half := h;
  e.wb_valid := part[s].halves[h].valid;
  if part[s].halves[h].valid then
    assert uniform(s, h) "released half holds cells of different versions";
    assert part[s].owed_count < OWED "partition owes a third writeback";
    e.wb_row := part[s].halves[h].tag;
    part[s].halves[h].dirty := true;
    part[s].halves[h].released := part[s].halves[h].data[0];
    part[s].owed[part[s].owed_count] := h;
    part[s].owed_count := part[s].owed_count + 1;
  endif;
end;

procedure swap(s: stripe_t; r: row_t; frame_start: boolean);
var
  e: up_t;
  other: half_t;
begin
  undefine e;
  e.kind := U_SWAP;
  e.frame_start := frame_start;
  e.released := false;
  e.wb_valid := false;
  other := 1 - part[s].active;

  if part[s].halves[part[s].active].valid & part[s].halves[part[s].active].tag = r then
    -- the active half keeps a row it already holds
    check_active(s);
  else
    if part[s].swapped then
      release(s, part[s].active, e);
      e.new_row := r;
    endif;
    part[s].active := other;
    -- a half that owes writeback beats is not taken back, so its writeback holds one version
    if part[s].halves[other].valid & !part[s].halves[other].dirty & part[s].halves[other].tag = r then
      check_active(s);
    else
      part[s].halves[other].valid := false;
      if !part[s].halves[other].dirty then
        undefine part[s].halves[other].tag;
        undefine part[s].halves[other].data;
      endif;
      if part[s].load_open & part[s].load_half = other then
        part[s].load_open := false;
        undefine part[s].load_half;
      endif;
      part[s].underrun_pending := true;
      part[s].underrun_row := r;
    endif;
  endif;

  part[s].swapped := true;
  part[s].row := r;
  part[s].lines_done := false;
  queue_swap(s, e);
end;

procedure start_frame(s: stripe_t);
var
  other: stripe_t;
begin
  other := 1 - s;
  if COMMITS = 1 then
    started[s] := started[s] + 1;
  endif;
  part[s].sof_seen := true;
  if part[s].commit_pending then
    part[s].commit_pending := false;
    applied[s] := started[s];
    applied_valid[s] := true;
    if applied_valid[other] then
      assert applied[s] <= applied[other] + 1 & applied[other] <= applied[s] + 1
        "commit applied two frames apart";
      assert !in_step | applied[s] = applied[other] "stripes in step apply a commit on different frames";
    endif;
    assert !part[s].done_pending "second COMMIT_DONE before the first is sent";
    part[s].done_pending := true;
  elsif commit_request & !applied_valid[s] then
    assert waited[s] < 3 "commit not applied by the fourth sof after the request";
    waited[s] := waited[s] + 1;
  endif;
  swap(s, 0, true);
end;

-- SEQUENCER
function write_pending(s: stripe_t; r: row_t): boolean;
begin
  return writes_out[s][r] > 0;
end;

function stripe_writes_pending(s: stripe_t): boolean;
begin
  for r: row_t do
    if writes_out[s][r] > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

function sequencer_busy(s: stripe_t): boolean;
begin
  return seq[s].phase != IDLE | seq[s].job_count > 0;
end;

-- A release cancels the loads aimed at the half it makes active and drops waiting jobs left empty.
procedure add_job(s: stripe_t; e: up_t);
var
  kept: 0..JOBS;
begin
  for i: 0..JOBS-1 do
    if i < seq[s].job_count then
      if seq[s].jobs[i].half != e.half & seq[s].jobs[i].do_load then
        seq[s].jobs[i].do_load := false;
        undefine seq[s].jobs[i].load_row;
      endif;
    endif;
  endfor;

  kept := (seq[s].job_count > 0 ? 1 : 0);
  for i: 1..JOBS-1 do
    if i < seq[s].job_count then
      if seq[s].jobs[i].do_wb | seq[s].jobs[i].do_load then
        seq[s].jobs[kept] := seq[s].jobs[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: 0..JOBS-1 do
    if i >= kept then
      undefine seq[s].jobs[i];
    endif;
  endfor;
  seq[s].job_count := kept;

  assert seq[s].job_count < JOBS "top job list needs a fifth entry";
  seq[s].jobs[kept].half := e.half;
  seq[s].jobs[kept].do_wb := e.wb_valid;
  if e.wb_valid then
    seq[s].jobs[kept].wb_row := e.wb_row;
  endif;
  seq[s].jobs[kept].do_load := STREAMING = 1;
  if STREAMING = 1 then
    seq[s].jobs[kept].load_row := (e.new_row + 1) % ROWS;
  endif;
  seq[s].job_count := kept + 1;
end;

-- START
startstate "reset"
begin
  for s: stripe_t do
    clear_partition(s);
    clear_sequencer(s);
    undefine down[s];
    down[s].n := 0;
    undefine up[s];
    up[s].n := 0;
    for r: row_t do
      for b: beat_t do
        dram[s][r][b] := 0;
      endfor;
      latest[s][r] := 0;
      known[s][r] := true;
    endfor;
    started[s] := 0;
  endfor;
  clear_commit_ghosts();
  in_step := true;
  top_enabled := false;
  read_pending := false;
  commit_request := false;
  commit_sent := false;
  frame_lead := 0;
  clear_staging();
  aw_busy := false;
  undefine aw;
  undefine w_sent;
  undefine w_data;
  b_pending := false;
  ar_busy := false;
  undefine ar;
  undefine r_sent;
  pix_reset := false;
  stop_request := false;
  fab_frozen := false;
  for s: stripe_t do
    swaps_left[s] := (s = 0 ? SWAPS : SWAPS_OTHER);
  endfor;
  resets_left := RESETS;
end;

-- HOST
rule "host enables video"
  !top_enabled & !pix_reset & down[0].n = 0 & down[1].n = 0
==>
var
  m: down_t;
begin
  top_enabled := true;
  frame_lead := 0;
  for s: stripe_t do
    started[s] := 0;
  endfor;
  for s: stripe_t do
    undefine m;
    m.kind := D_ENABLE;
    push_down(s, m);
    if STREAMING = 1 then
      seq[s].jobs[0].half := 0;
      seq[s].jobs[0].do_wb := false;
      seq[s].jobs[0].do_load := true;
      seq[s].jobs[0].load_row := 0;
      seq[s].jobs[1].half := 1;
      seq[s].jobs[1].do_wb := false;
      seq[s].jobs[1].do_load := true;
      seq[s].jobs[1].load_row := 1 % ROWS;
      seq[s].job_count := 2;
    endif;
  endfor;
end;

ruleset s: stripe_t do
  rule "host reads a partition register"
    REG_READS = 1 & top_enabled & !read_pending & down[s].n < CREDITS
  ==>
  var
    m: down_t;
  begin
    undefine m;
    m.kind := D_REG;
    push_down(s, m);
    read_pending := true;
  end;
endruleset;

rule "host requests a commit"
  COMMITS = 1 & top_enabled & !commit_request
==>
begin
  commit_request := true;
  commit_sent := false;
  for s: stripe_t do
    seq[s].commit_seen := false;
    seq[s].commit_done := false;
  endfor;
  clear_commit_ghosts();
end;

function commit_due(): boolean;
begin
  return commit_request & !commit_sent & seq[0].commit_seen & seq[1].commit_seen;
end;

rule "top sends COMMIT"
  commit_due() & down[0].n < CREDITS & down[1].n < CREDITS
==>
var
  m: down_t;
begin
  undefine m;
  m.kind := D_COMMIT;
  for s: stripe_t do
    push_down(s, m);
  endfor;
  commit_sent := true;
end;

rule "commit completes"
  commit_request & commit_sent & seq[0].commit_done & seq[1].commit_done
==>
begin
  for s: stripe_t do
    assert applied_valid[s] "commit done in a stripe that did not apply it";
  endfor;
  commit_request := false;
  commit_sent := false;
  for s: stripe_t do
    seq[s].commit_seen := false;
    seq[s].commit_done := false;
  endfor;
  clear_commit_ghosts();
end;

-- VIDEO
function commit_in_flight(s: stripe_t): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < down[s].n then
      if down[s].q[i].kind = D_COMMIT then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function frame_start_in_flight(s: stripe_t): boolean;
begin
  for i: 0..PEVENTS-1 do
    if i < part[s].event_count then
      if part[s].events[i].frame_start then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < up[s].n then
      if up[s].q[i].kind = U_SWAP & up[s].q[i].frame_start then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A frame outlasts the trip of its frame-start SWAP to the top and of the COMMIT back.
function long_frame(s: stripe_t): boolean;
begin
  return COMMITS = 0 | (!commit_in_flight(s) & !frame_start_in_flight(s) & !commit_due());
end;

ruleset s: stripe_t do
  rule "sof"
    part[s].enabled & long_frame(s) & swaps_left[s] > 0
    & ((COMMITS = 1 & s = 0) -> frame_lead <= 0)
    & ((COMMITS = 1 & s = 1) -> frame_lead >= 0)
  ==>
  begin
    swaps_left[s] := swaps_left[s] - 1;
    if COMMITS = 0 then
    elsif s = 0 then
      frame_lead := frame_lead + 1;
    else
      frame_lead := frame_lead - 1;
    endif;
    in_step := false;
    start_frame(s);
  end;

  rule "row start"
    part[s].enabled & part[s].sof_seen & part[s].row + 1 < ROWS
    & swaps_left[s] > 0
  ==>
  begin
    swaps_left[s] := swaps_left[s] - 1;
    swap(s, part[s].row + 1, false);
  end;

  rule "lines of the active row update the counters"
    part[s].enabled & part[s].sof_seen & part[s].swapped & !part[s].lines_done
    & part[s].halves[part[s].active].valid
  ==>
  var
    h: half_t;
    v: data_t;
  begin
    h := part[s].active;
    part[s].lines_done := true;
    assert uniform(s, h) "active half holds cells of different versions";
    v := (part[s].halves[h].data[0] + 1) % VERSIONS;
    for b: beat_t do
      part[s].halves[h].data[b] := v;
    endfor;
    latest[s][part[s].halves[h].tag] := v;
  end;
endruleset;

rule "sof in every stripe"
  COMMITS = 1 & frame_lead = 0 & swaps_left[0] > 0 & swaps_left[1] > 0
  & part[0].enabled & part[1].enabled & long_frame(0) & long_frame(1)
==>
begin
  for s: stripe_t do
    swaps_left[s] := swaps_left[s] - 1;
    start_frame(s);
  endfor;
end;

-- PARTITION PORT
ruleset s: stripe_t do
  -- With HOLD_OWED_LOAD, a LOAD_START waits at the head of the receive buffer while its half owes writeback beats.
  rule "partition takes a down beat"
    down[s].n > 0
    & !(HOLD_OWED_LOAD = 1 & down[s].q[0].kind = D_LOAD_START & part[s].halves[down[s].q[0].half].dirty)
  ==>
  var
    m: down_t;
    h: half_t;
  begin
    m := down[s].q[0];
    pop_down(s);
    switch m.kind
    case D_ENABLE:
      clear_partition(s);
      part[s].enabled := true;

    case D_LOAD_START:
      assert part[s].enabled "LOAD_START while disabled";
      if part[s].swapped & part[s].active = m.half | part[s].halves[m.half].dirty then
        -- the sequencer acted on a SWAP older than the last swap
        part[s].load_open := false;
        undefine part[s].load_half;
      else
        part[s].load_open := true;
        part[s].load_half := m.half;
        part[s].halves[m.half].valid := false;
        part[s].halves[m.half].tag := m.row;
        part[s].halves[m.half].count := 0;
        undefine part[s].halves[m.half].data;
      endif;

    case D_CELL:
      if part[s].load_open then
        h := part[s].load_half;
        assert m.row = part[s].halves[h].tag "load data stored as another row";
        if part[s].halves[h].count < BEATS then
          assert m.index = part[s].halves[h].count "load beats out of cell order";
          part[s].halves[h].data[m.index] := m.data;
        endif;
        if part[s].halves[h].count <= BEATS then
          part[s].halves[h].count := part[s].halves[h].count + 1;
        endif;
      endif;

    case D_LOAD_END:
      if part[s].load_open then
        h := part[s].load_half;
        part[s].halves[h].valid := !m.failed & part[s].halves[h].count = BEATS;
        part[s].halves[h].count := 0;
        if !part[s].halves[h].valid then
          undefine part[s].halves[h].data;
          undefine part[s].halves[h].tag;
        endif;
        part[s].load_open := false;
        undefine part[s].load_half;
      endif;

    case D_GRANT:
      assert part[s].enabled "WB_GRANT while disabled";
      assert part[s].owed_count > 0 & part[s].wb_grant = 0 "WB_GRANT with no writeback owed";
      part[s].wb_grant := BEATS;

    case D_COMMIT:
      assert !part[s].commit_pending "second COMMIT before the first is applied";
      part[s].commit_pending := true;

    case D_REG:
      assert !part[s].reply_owed "second register read before the reply";
      part[s].reply_owed := true;

    else
      error "unexpected down beat";
    endswitch;
  end;

  -- UP PORT, IN PRIORITY ORDER
  rule "partition sends a SWAP"
    part[s].event_count > 0 & up[s].n < CREDITS
  ==>
  begin
    push_up(s, part[s].events[0]);
    pop_part_event(s);
  end;

  rule "partition sends UNDERRUN"
    part[s].event_count = 0 & part[s].underrun_pending & up[s].n < CREDITS
  ==>
  var
    m: up_t;
  begin
    undefine m;
    m.kind := U_UNDERRUN;
    m.new_row := part[s].underrun_row;
    push_up(s, m);
    part[s].underrun_pending := false;
    undefine part[s].underrun_row;
  end;

  rule "partition sends COMMIT_DONE"
    part[s].event_count = 0 & !part[s].underrun_pending & part[s].done_pending & up[s].n < CREDITS
  ==>
  var
    m: up_t;
  begin
    undefine m;
    m.kind := U_COMMIT_DONE;
    push_up(s, m);
    part[s].done_pending := false;
  end;

  rule "partition sends a register reply"
    part[s].event_count = 0 & !part[s].underrun_pending & !part[s].done_pending
    & part[s].reply_owed & up[s].n < CREDITS
  ==>
  var
    m: up_t;
  begin
    undefine m;
    m.kind := U_REPLY;
    push_up(s, m);
    part[s].reply_owed := false;
  end;

  rule "partition sends a writeback beat"
    part[s].event_count = 0 & !part[s].underrun_pending & !part[s].done_pending & !part[s].reply_owed
    & part[s].wb_grant > 0 & up[s].n < CREDITS
  ==>
  var
    m: up_t;
    h: half_t;
  begin
    h := part[s].owed[0];
    assert part[s].halves[h].dirty "writeback of a half that is not owed";
    assert !(part[s].active = h & part[s].halves[h].valid) "writeback reads a half that the loop is updating";
    assert part[s].halves[h].data[part[s].wb_sent] = part[s].halves[h].released
      "writeback beat is not the version released";
    undefine m;
    m.kind := U_CELL;
    m.row := part[s].halves[h].tag;
    m.index := part[s].wb_sent;
    m.data := part[s].halves[h].data[part[s].wb_sent];
    push_up(s, m);
    part[s].wb_grant := part[s].wb_grant - 1;
    part[s].wb_sent := part[s].wb_sent + 1;
    if part[s].wb_sent = BEATS then
      part[s].halves[h].dirty := false;
      undefine part[s].halves[h].released;
      part[s].wb_sent := 0;
      pop_owed(s);
    endif;
  end;
endruleset;

-- TOP PORT
ruleset s: stripe_t do
  rule "top takes an up beat"
    up[s].n > 0
  ==>
  var
    m: up_t;
  begin
    m := up[s].q[0];
    pop_up(s);
    switch m.kind
    case U_SWAP:
      assert top_enabled "event while disabled";
      if m.frame_start & commit_request then
        seq[s].commit_seen := true;
      endif;
      if m.released then
        add_job(s, m);
      endif;

    case U_UNDERRUN:
      assert top_enabled "event while disabled";

    case U_COMMIT_DONE:
      assert commit_request & commit_sent "COMMIT_DONE with no commit sent";
      seq[s].commit_done := true;

    case U_REPLY:
      assert read_pending "register reply with no read";
      read_pending := false;

    case U_CELL:
      assert (seq[s].phase = WB & seq[s].granted) "writeback beat that the top did not grant";
      assert m.row = seq[s].wb_row "writeback beat of another row";
      assert m.index = seq[s].received "writeback beats out of cell order";
      if seq[s].drop then
        -- a fabric reset failed this burst: its room was given back
      else
        assert wfifo_count < WFIFO & wfifo_reserved > 0 "write staging overflows";
        wfifo[wfifo_count].stripe := s;
        wfifo[wfifo_count].row := m.row;
        wfifo[wfifo_count].index := m.index;
        wfifo[wfifo_count].data := m.data;
        wfifo[wfifo_count].failed := false;
        wfifo_count := wfifo_count + 1;
        wfifo_reserved := wfifo_reserved - 1;
      endif;
      seq[s].received := seq[s].received + 1;
      if seq[s].received = BEATS then
        if seq[s].drop then
          end_wb_phase(s);
        else
          seq[s].phase := WB_CMD;
        endif;
      endif;

    else
      error "unexpected up beat";
    endswitch;
  end;

  -- JOBS
  rule "sequencer drops an empty job"
    seq[s].phase = IDLE & seq[s].job_count > 0 & !seq[s].jobs[0].do_wb & !seq[s].jobs[0].do_load
  ==>
  begin
    pop_job(s);
  end;

  -- The writer takes a stripe only when that stripe has no write without its B response.
  rule "sequencer starts a writeback"
    seq[s].phase = IDLE & seq[s].job_count > 0 & seq[s].jobs[0].do_wb
    & !stripe_writes_pending(s) & !pix_reset
  ==>
  begin
    seq[s].phase := WB;
    seq[s].wb_row := seq[s].jobs[0].wb_row;
    seq[s].jobs[0].do_wb := false;
    undefine seq[s].jobs[0].wb_row;
    seq[s].granted := false;
    seq[s].received := 0;
    seq[s].drop := false;
  end;

  rule "sequencer grants a burst"
    seq[s].phase = WB & !seq[s].granted & !fab_frozen
    & WFIFO - wfifo_count - wfifo_reserved >= BEATS
    & down[s].n < CREDITS
  ==>
  var
    m: down_t;
  begin
    undefine m;
    m.kind := D_GRANT;
    push_down(s, m);
    wfifo_reserved := wfifo_reserved + BEATS;
    seq[s].granted := true;
  end;

  rule "sequencer queues the write"
    seq[s].phase = WB_CMD & cmd_count < CMDS & !fab_frozen
  ==>
  begin
    cmds[cmd_count].write := true;
    cmds[cmd_count].stripe := s;
    cmds[cmd_count].row := seq[s].wb_row;
    cmd_count := cmd_count + 1;
    writes_out[s][seq[s].wb_row] := writes_out[s][seq[s].wb_row] + 1;
    end_wb_phase(s);
  end;

  -- The reader takes a load only once every write of its row has its B response back.
  rule "sequencer starts a load"
    seq[s].phase = IDLE & seq[s].job_count > 0 & seq[s].jobs[0].do_load
    & (!seq[s].jobs[0].do_wb | BREAK_LOAD_FIRST = 1)
    & !write_pending(s, seq[s].jobs[0].load_row) & !pix_reset
  ==>
  begin
    seq[s].phase := LOAD;
    seq[s].load_half := seq[s].jobs[0].half;
    seq[s].load_row := seq[s].jobs[0].load_row;
    seq[s].jobs[0].do_load := false;
    undefine seq[s].jobs[0].load_row;
    seq[s].started := false;
    seq[s].issued := false;
    seq[s].forwarded := 0;
    seq[s].load_error := false;
    seq[s].failed := false;
  end;

  rule "sequencer sends LOAD_START"
    seq[s].phase = LOAD & !seq[s].started & down[s].n < CREDITS
  ==>
  var
    m: down_t;
  begin
    undefine m;
    m.kind := D_LOAD_START;
    m.half := seq[s].load_half;
    m.row := seq[s].load_row;
    push_down(s, m);
    seq[s].started := true;
  end;

  rule "sequencer queues the read"
    seq[s].phase = LOAD & seq[s].started & !seq[s].issued & !seq[s].failed
    & cmd_count < CMDS & !fab_frozen
  ==>
  begin
    cmds[cmd_count].write := false;
    cmds[cmd_count].stripe := s;
    cmds[cmd_count].row := seq[s].load_row;
    cmd_count := cmd_count + 1;
    seq[s].issued := true;
  end;

  rule "sequencer forwards a load beat"
    seq[s].phase = LOAD & seq[s].issued & !seq[s].failed & !fab_frozen
    & rfifo_count > 0 & down[s].n < CREDITS
  ==>
  var
    m: down_t;
  begin
    -- read data returns in command order, so the head belongs to this stripe's open load
    if rfifo[0].stripe = s then
      assert rfifo[0].row = seq[s].load_row "read data of another row";
      undefine m;
      m.kind := D_CELL;
      m.row := rfifo[0].row;
      m.index := rfifo[0].index;
      m.data := rfifo[0].data;
      m.failed := rfifo[0].failed;
      push_down(s, m);
      seq[s].load_error := seq[s].load_error | rfifo[0].failed;
      seq[s].forwarded := seq[s].forwarded + 1;
      pop_rfifo();
    endif;
  end;

  rule "sequencer sends LOAD_END"
    seq[s].phase = LOAD & seq[s].started
    & (seq[s].forwarded = BEATS | seq[s].failed)
    & down[s].n < CREDITS
  ==>
  var
    m: down_t;
  begin
    undefine m;
    m.kind := D_LOAD_END;
    m.failed := seq[s].load_error | seq[s].failed;
    push_down(s, m);
    end_load_phase(s);
  end;
endruleset;

rule "sequencer takes a write completion"
  comp_count > 0 & !pix_reset
==>
begin
  writes_out[comps[0].stripe][comps[0].row] := writes_out[comps[0].stripe][comps[0].row] - 1;
  pop_comp();
end;

-- AXI MASTER AND DRAM
rule "master issues AW"
  !aw_busy & !b_pending & cmd_count > 0 & cmds[0].write & !stop_request & !fab_frozen
==>
begin
  aw := cmds[0];
  pop_cmd();
  aw_busy := true;
  w_sent := 0;
  undefine w_data;
end;

rule "master issues AR"
  !ar_busy & cmd_count > 0 & !cmds[0].write & !stop_request & !fab_frozen
  & rfifo_count = 0
==>
begin
  ar := cmds[0];
  pop_cmd();
  -- a read never passes a write of its row
  assert !(aw_busy & aw.stripe = ar.stripe & aw.row = ar.row) "read issued while a write of its row is in flight";
  assert !(b_pending & aw.stripe = ar.stripe & aw.row = ar.row) "read issued before the write of its row is done";
  ar_busy := true;
  r_sent := 0;
end;

-- The burst is staged whole before its AW, so its W beats go out together.
rule "master sends the W beats"
  aw_busy & wfifo_count >= BEATS & !fab_frozen
==>
begin
  for b: beat_t do
    assert wfifo[0].stripe = aw.stripe & wfifo[0].row = aw.row & wfifo[0].index = b
      "W beat does not belong to the issued AW";
    w_data[b] := wfifo[0].data;
    pop_wfifo();
  endfor;
  aw_busy := false;
  b_pending := true;
  undefine w_sent;
end;

ruleset ok: boolean do
  rule "DRAM answers B"
    b_pending & !fab_frozen & (ok | AXI_ERRORS = 1)
  ==>
  begin
    for b: beat_t do
      assert w_data[b] = w_data[0] "DRAM row written with cells of different versions";
    endfor;
    if ok then
      for b: beat_t do
        dram[aw.stripe][aw.row][b] := w_data[b];
      endfor;
    else
      known[aw.stripe][aw.row] := false;
      undefine latest[aw.stripe][aw.row];
    endif;
    if !stop_request then
      assert comp_count < COMPS "completion FIFO overflows";
      comps[comp_count].stripe := aw.stripe;
      comps[comp_count].row := aw.row;
      comp_count := comp_count + 1;
    endif;
    b_pending := false;
    undefine aw;
    undefine w_data;
  end;

  -- The read staging room was taken at AR, so the R beats of a burst go in together.
  rule "DRAM answers the R beats"
    ar_busy & !fab_frozen & (ok | AXI_ERRORS = 1)
  ==>
  begin
    for b: beat_t do
      if !stop_request then
        assert rfifo_count < RFIFO "read staging overflows";
        rfifo[rfifo_count].stripe := ar.stripe;
        rfifo[rfifo_count].row := ar.row;
        rfifo[rfifo_count].index := b;
        rfifo[rfifo_count].data := dram[ar.stripe][ar.row][b];
        rfifo[rfifo_count].failed := !ok;
        rfifo_count := rfifo_count + 1;
      endif;
    endfor;
    ar_busy := false;
    undefine ar;
    undefine r_sent;
  end;
endruleset;

-- RESETS
rule "pixel reset asserts"
  resets_left > 0 & !pix_reset
==>
begin
  resets_left := resets_left - 1;
  for s: stripe_t do
    clear_partition(s);
    clear_sequencer(s);
    undefine down[s];
    down[s].n := 0;
    undefine up[s];
    up[s].n := 0;
    started[s] := 0;
  endfor;
  clear_commit_ghosts();
  top_enabled := false;
  read_pending := false;
  commit_request := false;
  commit_sent := false;
  frame_lead := 0;
  pix_reset := true;
  stop_request := true;
  forget_all();
  if BREAK_PIX_CLEAR = 1 then
    clear_staging();
  endif;
end;

rule "pixel reset ends after the master drains"
  pix_reset & !aw_busy & !b_pending & !ar_busy & !fab_frozen
==>
begin
  clear_staging();
  pix_reset := false;
  stop_request := false;
end;

rule "fabric reset asserts"
  resets_left > 0 & !fab_frozen
==>
begin
  resets_left := resets_left - 1;
  -- the interconnect drops everything in flight
  if aw_busy | b_pending then
    known[aw.stripe][aw.row] := false;
    undefine latest[aw.stripe][aw.row];
  endif;
  aw_busy := false;
  undefine aw;
  undefine w_sent;
  undefine w_data;
  b_pending := false;
  ar_busy := false;
  undefine ar;
  undefine r_sent;
  for i: 0..CMDS-1 do
    if i < cmd_count then
      if cmds[i].write then
        known[cmds[i].stripe][cmds[i].row] := false;
        undefine latest[cmds[i].stripe][cmds[i].row];
      endif;
    endif;
  endfor;
  fab_frozen := true;

  -- the pixel side fails the loads and writes in flight
  for s: stripe_t do
    if seq[s].phase = LOAD then
      if seq[s].issued then
        seq[s].failed := true;
      endif;
    elsif seq[s].phase = WB then
      if seq[s].granted then
        seq[s].drop := true;
        known[s][seq[s].wb_row] := false;
        undefine latest[s][seq[s].wb_row];
      endif;
    elsif seq[s].phase = WB_CMD then
      known[s][seq[s].wb_row] := false;
      undefine latest[s][seq[s].wb_row];
      end_wb_phase(s);
    endif;
  endfor;
end;

rule "fabric reset ends"
  fab_frozen
==>
begin
  clear_staging();
  fab_frozen := false;
end;


-- PROPERTIES
function streaming_idle(): boolean;
begin
  for s: stripe_t do
    if down[s].n > 0 | up[s].n > 0 | part[s].event_count > 0 | part[s].underrun_pending
       | part[s].done_pending | part[s].reply_owed | part[s].owed_count > 0 | part[s].wb_grant > 0
       | sequencer_busy(s) then
      return false;
    endif;
  endfor;
  return !pix_reset & !fab_frozen & !aw_busy & !b_pending & !ar_busy
         & cmd_count = 0 & wfifo_count = 0 & rfifo_count = 0 & comp_count = 0;
end;

-- Video and faults run out, so every state that no rule leaves must be one with streaming idle.
rule "streaming idle"
  streaming_idle()
==>
begin
end;

invariant "staging reservation within room"
  wfifo_count + wfifo_reserved <= WFIFO;

-- Each cover holds trivially in a run without its feature.
cover "commit applied in both stripes" COMMITS = 0 | (applied_valid[0] & applied_valid[1]);
cover "commit applied in step" COMMITS = 0 | (in_step & applied_valid[0] & applied_valid[1]);
cover "commit applied on different frames" COMMITS = 0
  | (applied_valid[0] & applied_valid[1] & applied[0] != applied[1]);
cover "active half invalid after an underrun" part[0].swapped & !part[0].halves[part[0].active].valid;
cover "underrun makes an owing half active" STREAMING = 0 | SWAPS < 3
  | (part[0].swapped & part[0].halves[part[0].active].dirty);
cover "partition owes two writebacks" STREAMING = 0 | SWAPS < 3 | part[0].owed_count = 2;
cover "writeback beat in the write staging" STREAMING = 0 | wfifo_count > 0;
cover "two stripes write back at once" STREAMING = 0 | SWAPS_OTHER < 2 | (seq[0].phase = WB & seq[1].phase = WB);
cover "load waits for a write of its row" STREAMING = 0
  | (seq[0].phase = IDLE & seq[0].job_count > 0 & seq[0].jobs[0].do_load & !seq[0].jobs[0].do_wb
     & write_pending(0, seq[0].jobs[0].load_row));
cover "pixel reset drains the master" RESETS = 0 | (pix_reset & (aw_busy | ar_busy | b_pending));
cover "fabric reset fails a load" RESETS = 0 | (fab_frozen & seq[0].phase = LOAD & seq[0].failed);
cover "partition event queue full" HOLD_OWED_LOAD = 1 | SWAPS < 6 | part[0].event_count = PEVENTS;
cover "top job list full" HOLD_OWED_LOAD = 1 | SWAPS < 6 | seq[0].job_count = JOBS;
