-- SIZES
const
  CELLS: 8;                 -- WIDTH = 32, one cell a bank
  WIDTH: 32;
  ROW_LINES: 4;
  LINES: 8;
  UPDATE_LATENCY: 24;       -- 4th pixel at the input register to the update write request
  SETTLE: 32;               -- swap to the first writeback read of the released half
  LOOP_WRITES: 2;           -- loop write queue per bank
  STREAM_QUEUE: 2;          -- streaming access queue
  VALUES: 2;                -- counter values modulo this
  LINE_BUDGET: 5;           -- line starts in one run
  GAP_BUDGET: 2;            -- cycles without a valid pixel in one run

-- RULE SELECTION
-- STREAM_HOLD 0: the port keeps handing beats to a full streaming queue.
-- BREAK_NO_FORWARD 1: a read ignores updates that wait in the write queue.
-- BREAK_NO_HOLD 1: runt lines update the counters.
  STREAM_HOLD: 1;
  BREAK_NO_FORWARD: 0;
  BREAK_NO_HOLD: 0;

type
  cell_t: 0..CELLS-1;
  half_t: 0..1;
  value_t: 0..VALUES-1;
  column_t: 0..WIDTH;       -- WIDTH means outside
  line_t: 0..LINES;         -- LINES means outside
  timer_t: 0..UPDATE_LATENCY;

  input_t: enum { GAP, PIXEL, LINE_START, FRAME_START };
  stream_kind_t: enum { WB_READ, LOAD_WRITE };

  update_t: record
    busy: boolean;          -- formed or in the pipeline, not yet queued
    timer: timer_t;         -- cycles until formed
    half: half_t;
    value: value_t;
    confirmed: boolean;     -- the line reached its 32nd pixel
  end;

  write_t: record
    half: half_t;
    value: value_t;
  end;

  stream_t: record
    kind: stream_kind_t;
    half: half_t;
    cell: cell_t;
  end;

var
  column: column_t;
  line: line_t;
  seen_sof: boolean;
  active: half_t;
  frozen: boolean;          -- underrun: zero counters, no update
  settle: 0..SETTLE;
  read_value: array [cell_t] of value_t;
  pending: array [cell_t] of update_t;
  writes: array [cell_t] of record
    n: 0..LOOP_WRITES;
    q: array [0..LOOP_WRITES-1] of write_t;
  end;
  bank: array [half_t] of array [cell_t] of value_t;
  stream: array [0..STREAM_QUEUE-1] of stream_t;
  stream_count: 0..STREAM_QUEUE;
  stream_next: 0..2*CELLS;  -- writeback reads of cells 0..7, then load writes of cells 0..7
  stream_spacing: boolean;  -- two beats a cell: at most one request every other cycle
  lines_left: 0..LINE_BUDGET;
  gaps_left: 0..GAP_BUDGET;

  -- ghosts
  expected: array [half_t] of array [cell_t] of value_t;
  loaded: array [cell_t] of boolean;

-- FORWARDING
function queued(c: cell_t; h: half_t): boolean;
begin
  for i: 0..LOOP_WRITES-1 do
    if i < writes[c].n then
      if writes[c].q[i].half = h then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function queued_value(c: cell_t; h: half_t): value_t;
var
  v: value_t;
begin
  for i: 0..LOOP_WRITES-1 do
    if i < writes[c].n then
      if writes[c].q[i].half = h then
        v := writes[c].q[i].value;
      endif;
    endif;
  endfor;
  return v;
end;

-- LINE END
-- Updates of a line that ends before its 32nd pixel are dropped, formed or not.
procedure end_line();
begin
  for c: cell_t do
    if pending[c].busy & !pending[c].confirmed then
      undefine pending[c];
      pending[c].busy := false;
    endif;
  endfor;
  undefine read_value;
end;

procedure read_cell(c: cell_t);
var
  v: value_t;
begin
  -- the update of this cell must be formed before the cell is read again
  assert !(pending[c].busy & pending[c].half = active & pending[c].timer > 0)
    "cell read again before its update is formed";
  if pending[c].busy & pending[c].half = active & BREAK_NO_FORWARD = 0 then
    v := pending[c].value;
  elsif queued(c, active) & BREAK_NO_FORWARD = 0 then
    v := queued_value(c, active);
  else
    v := bank[active][c];
  endif;
  assert v = expected[active][c] "counter read misses an earlier update of its cell";
  read_value[c] := v;
end;

-- CYCLE
startstate "reset"
begin
  column := WIDTH;
  line := LINES;
  seen_sof := false;
  active := 1;
  frozen := false;
  settle := SETTLE;
  undefine read_value;
  for c: cell_t do
    undefine pending[c];
    pending[c].busy := false;
    undefine writes[c];
    writes[c].n := 0;
    loaded[c] := false;
    for h: half_t do
      bank[h][c] := 0;
      expected[h][c] := 0;
    endfor;
  endfor;
  undefine stream;
  stream_count := 0;
  stream_next := 2 * CELLS;
  stream_spacing := false;
  lines_left := LINE_BUDGET;
  gaps_left := GAP_BUDGET;
end;

ruleset input: input_t; request: boolean do
  rule "cycle"
    (input = GAP -> gaps_left > 0)
    & (input = LINE_START | input = FRAME_START -> lines_left > 0)
  ==>
  var
    read_bank: 0..CELLS;    -- CELLS: no loop read this cycle
    c: cell_t;
    s: stream_t;
    served: boolean;
  begin
    read_bank := CELLS;

    -- UPDATE PIPELINE
    for k: cell_t do
      if pending[k].busy & pending[k].timer > 0 then
        pending[k].timer := pending[k].timer - 1;
      endif;
      if pending[k].busy & pending[k].timer = 0 & pending[k].confirmed then
        assert writes[k].n < LOOP_WRITES "loop write queue overflows";
        writes[k].q[writes[k].n].half := pending[k].half;
        writes[k].q[writes[k].n].value := pending[k].value;
        writes[k].n := writes[k].n + 1;
        undefine pending[k];
        pending[k].busy := false;
      endif;
    endfor;
    if settle < SETTLE then
      settle := settle + 1;
    endif;

    -- INPUT REGISTER
    if input = GAP then
      gaps_left := gaps_left - 1;
    else
      if input = LINE_START | input = FRAME_START then
        lines_left := lines_left - 1;
        end_line();
        if input = FRAME_START then
          line := 0;
          seen_sof := true;
        elsif line < LINES then
          line := line + 1;
        endif;
        column := 0;
        -- row swap, or an underrun while the other half is still streaming
        if seen_sof & line < LINES & line % ROW_LINES = 0 then
          if stream_next = 2 * CELLS & stream_count = 0 then
            active := 1 - active;
            frozen := false;
            settle := 0;
            stream_next := 0;
            for k: cell_t do
              loaded[k] := false;
            endfor;
          else
            frozen := true;
          endif;
        endif;
      elsif column < WIDTH then
        column := column + 1;
      endif;

      if seen_sof & column < WIDTH & line < LINES then
        c := column / 4;
        if column % 4 = 0 then
          if frozen then
            read_value[c] := 0;
          else
            read_cell(c);
            read_bank := c;
          endif;
        endif;
        if column % 4 = 3 & !frozen then
          assert !pending[c].busy "second update of a cell in the pipeline";
          pending[c].busy := true;
          pending[c].timer := UPDATE_LATENCY;
          pending[c].half := active;
          pending[c].value := (read_value[c] + 1) % VALUES;
          pending[c].confirmed := false;
          if BREAK_NO_HOLD = 1 then
            pending[c].confirmed := true;
            expected[active][c] := pending[c].value;
          endif;
        endif;
        if column = WIDTH - 1 then
          for k: cell_t do
            if pending[k].busy & !pending[k].confirmed then
              pending[k].confirmed := true;
              expected[pending[k].half][k] := pending[k].value;
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- STREAMING REQUEST
    -- the released half is read back only after every update in flight has landed
    if request & stream_next < 2 * CELLS & !stream_spacing
       & (stream_next < CELLS -> settle = SETTLE)
       & (STREAM_HOLD = 1 -> stream_count < STREAM_QUEUE) then
      assert stream_count < STREAM_QUEUE "streaming queue overflows";
      if stream_next < CELLS then
        stream[stream_count].kind := WB_READ;
        stream[stream_count].cell := stream_next;
      else
        stream[stream_count].kind := LOAD_WRITE;
        stream[stream_count].cell := stream_next - CELLS;
      endif;
      stream[stream_count].half := 1 - active;
      stream_count := stream_count + 1;
      stream_next := stream_next + 1;
      stream_spacing := true;
    else
      stream_spacing := false;
    endif;

    -- BANK SLOTS
    -- loop read first, then the loop write queue, then the head of the streaming queue
    served := false;
    for k: cell_t do
      if k != read_bank & writes[k].n > 0 then
        assert !(writes[k].q[0].half != active & loaded[k]) "loop write lands on a loaded cell";
        bank[writes[k].q[0].half][k] := writes[k].q[0].value;
        for i: 0..LOOP_WRITES-1 do
          if i + 1 < writes[k].n then
            writes[k].q[i] := writes[k].q[i+1];
          endif;
        endfor;
        writes[k].n := writes[k].n - 1;
        undefine writes[k].q[writes[k].n];
      elsif k != read_bank & stream_count > 0 & !served then
        if stream[0].cell = k then
          s := stream[0];
          served := true;
          if s.kind = WB_READ then
            assert !(pending[k].busy & pending[k].half = s.half) "writeback reads a cell with an update in the pipeline";
            assert !queued(k, s.half) "writeback reads a cell with an update in the write queue";
            assert bank[s.half][k] = expected[s.half][k] "writeback reads a stale counter";
          else
            assert !(pending[k].busy & pending[k].half = s.half) "load writes a cell with an update in the pipeline";
            assert !queued(k, s.half) "load writes a cell with an update in the write queue";
            bank[s.half][k] := 0;
            expected[s.half][k] := 0;
            loaded[k] := true;
          endif;
          for i: 0..STREAM_QUEUE-1 do
            if i + 1 < stream_count then
              stream[i] := stream[i+1];
            endif;
          endfor;
          stream_count := stream_count - 1;
          undefine stream[stream_count];
        endif;
      endif;
    endfor;
  end;
endruleset;

liveness "streaming queue drains" stream_count = 0;

cover "read forwarded from the write queue" column = 0 & line < LINES & writes[0].n > 0;
cover "formed update held for the 32nd pixel" pending[0].busy & pending[0].timer = 0 & !pending[0].confirmed;
cover "streaming waits for a loop read" stream_count = STREAM_QUEUE;
cover "underrun row" frozen;
