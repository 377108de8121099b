-- =============================================================================
-- pfe_pipeline.m         Summary pipeline model, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- One half with its two links feeds one summary pipeline. Both rows sit in
-- the same macro. Records and ranges other than the whole queue are one
-- page long, and two pages with a longest interval of one page give
-- saturation. The run is bounded by the number of operations offered.
const
  NUM_LINKS   : 2;
  NUM_ROWS    : 2;
  NUM_PAGES   : 2;
  MAX_PAGES   : 1;
  QUEUE_DEPTH : 3;
  FIFO_DEPTH  : 4;
  RESULTS     : 1;
  OPERATIONS  : 4;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  link_t  : 0..NUM_LINKS-1;
  row_t   : 0..NUM_ROWS-1;
  page_t  : 0..NUM_PAGES-1;
  count_t : 0..OPERATIONS;

  -- Pipeline form: start and end, not saturated
  interval_t : record
    kind  : enum {CLEAN, SPAN, ALL_DIRTY};
    first : page_t;
    last  : page_t;
  end;

  row_value_t : array[link_t] of interval_t;
  rows_t      : array[row_t] of row_value_t;
  link_set_t  : array[link_t] of boolean;
  record_in_t : array[link_t] of 0..5;

  operation_t : record
    valid     : boolean;
    kind      : enum {OP_UPDATE, OP_LOOKUP};
    row       : row_t;
    update    : row_value_t;
    whole     : boolean;
    page      : page_t;
    force     : link_set_t;
    expect    : link_set_t;
  end;

  -- source 0 is the macro read, 1 to 3 the issue distance of a fold. A
  -- fold at distance 2 or 3 loads its value into the correct stage in the
  -- stored format.
  stage_t : record
    op     : operation_t;
    source : 0..3;
    value  : row_value_t;
    writes : boolean;
  end;

  record_t : record
    valid     : boolean;
    row       : row_t;
    page      : page_t;
    parity_ok : boolean;
  end;

  fifo_t : record
    count : 0..FIFO_DEPTH;
    entry : array[0..FIFO_DEPTH-1] of record_t;
  end;

  -- held marks an operation in the crossbar's holding register. pending
  -- and bad_parity are ghost fields for the rule 1 check.
  spine_op_t : record
    op         : operation_t;
    snapshot   : array[link_t] of count_t;
    held       : boolean;
    reached    : boolean;
    offered    : boolean;
    pending    : array[link_t] of count_t;
    bad_parity : link_set_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array[0..QUEUE_DEPTH-1] of operation_t;
  end;

  state_t : record
    port           : array[link_t] of record_t;
    record_ready   : link_set_t;
    fifo           : array[link_t] of fifo_t;
    transfer_count : array[link_t] of count_t;
    dispatch_count : array[link_t] of count_t;
    parity_flag    : link_set_t;
    drained        : boolean;
    last_loser     : link_t;
    tracker        : spine_op_t;
    tracker_ready  : boolean;
    spine          : spine_op_t;
    spine_ready    : boolean;
    queue          : queue_t;
    op_ready       : boolean;
    read           : stage_t;
    correct        : stage_t;
    merge          : stage_t;
    write          : stage_t;
    results        : 0..RESULTS;
    macro          : rows_t;
    reference      : rows_t;
    offers_left    : count_t;
  end;

var
  s : state_t;

-- -----------------------------------------------------------------------------
-- Intervals
-- -----------------------------------------------------------------------------

function clean() : interval_t;
var
  i : interval_t;
begin
  undefine i;
  i.kind := CLEAN;
  return i;
end;

function all_dirty() : interval_t;
var
  i : interval_t;
begin
  undefine i;
  i.kind := ALL_DIRTY;
  return i;
end;

function one_page(p : page_t) : interval_t;
var
  i : interval_t;
begin
  i.kind  := SPAN;
  i.first := p;
  i.last  := p;
  return i;
end;

function join(a : interval_t; b : interval_t) : interval_t;
var
  i : interval_t;
begin
  if a.kind = ALL_DIRTY | b.kind = ALL_DIRTY then
    return all_dirty();
  endif;
  if a.kind = CLEAN then
    return b;
  endif;
  if b.kind = CLEAN then
    return a;
  endif;
  i.kind  := SPAN;
  i.first := (a.first < b.first) ? a.first : b.first;
  i.last  := (a.last > b.last) ? a.last : b.last;
  return i;
end;

-- Stored form, and the view of a lookup in the merge stage
function saturate(a : interval_t) : interval_t;
begin
  if a.kind = SPAN then
    if a.last - a.first >= MAX_PAGES then
      return all_dirty();
    endif;
  endif;
  return a;
end;

function overlaps(a : interval_t; whole : boolean; p : page_t) : boolean;
begin
  switch a.kind
  case CLEAN:
    return false;
  case ALL_DIRTY:
    return true;
  else
    return whole | (a.first <= p & p <= a.last);
  endswitch;
end;

function covers(whole : boolean; p : page_t; a : interval_t) : boolean;
begin
  if whole then
    return true;
  endif;
  switch a.kind
  case CLEAN:
    return true;
  case ALL_DIRTY:
    return false;
  else
    return a.first = p & a.last = p;
  endswitch;
end;

-- Interval rules applied in bank queue order, saturating at every merge
procedure apply_reference(var reference : rows_t; var op : operation_t);
begin
  for l : link_t do
    if op.kind = OP_UPDATE then
      reference[op.row][l] := saturate(join(reference[op.row][l], op.update[l]));
    else
      op.expect[l] := overlaps(reference[op.row][l], op.whole, op.page) | op.force[l];
      if covers(op.whole, op.page, reference[op.row][l]) then
        reference[op.row][l] := clean();
      endif;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------

function no_op() : operation_t;
var
  op : operation_t;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function empty_stage() : stage_t;
var
  st : stage_t;
begin
  undefine st;
  st.op.valid := false;
  return st;
end;

-- After the merge stage only the row, the value and the write flag matter
function merged(st : stage_t) : stage_t;
var
  out : stage_t;
begin
  out := empty_stage();
  if st.op.valid then
    out.op.valid := true;
    out.op.row   := st.op.row;
    out.value    := st.value;
  endif;
  return out;
end;

function same_row(st : stage_t; r : row_t) : boolean;
begin
  if !st.op.valid then
    return false;
  endif;
  return st.op.row = r;
end;

-- An update names one link, the one whose interval is not clean. A queue
-- entry holds the pages of that link only, so a fold merges the incoming
-- pages into the entry's own link.
function update_link(op : operation_t) : link_t;
begin
  return (op.update[0].kind = CLEAN) ? 1 : 0;
end;

function same_link(a : operation_t; b : operation_t) : boolean;
begin
  return update_link(a) = update_link(b);
end;

function is_lookup(st : stage_t) : boolean;
begin
  if !st.op.valid then
    return false;
  endif;
  return st.op.kind = OP_LOOKUP;
end;

-- The inputs are the record offered on each link (0 for none, 5 for bad
-- parity), the operation from the tracker (0 for none) and result_ready.
procedure clock(record_in : record_in_t; tracker_in : 0..8; result_ready : boolean);
var
  n          : state_t;
  head       : operation_t;
  incoming   : operation_t;
  issue      : boolean;
  source     : 0..3;
  base       : row_value_t;
  outcome    : boolean;
  younger    : boolean;
  lookups    : 0..3;
  fold_link  : link_t;
  chosen     : enum {NONE, SPINE, LINK0, LINK1};
  taken      : boolean;
  spine_can  : boolean;
  good_head  : link_set_t;
  dispatched : link_set_t;
  r          : record_t;
begin
  n := s;

  -- Macro write
  if s.write.op.valid & s.write.writes then
    for l : link_t do
      n.macro[s.write.op.row][l] := saturate(s.write.value[l]);
    endfor;
  endif;

  -- Queue head issue
  issue := false;
  source := 0;
  if s.queue.count > 0 then
    head := s.queue.entry[0];
    if same_row(s.merge, head.row) then
      source := 3;
    endif;
    if same_row(s.correct, head.row) then
      source := 2;
    endif;
    if same_row(s.read, head.row) then
      source := 1;
    endif;
    lookups := s.results;
    if is_lookup(s.read) then
      lookups := lookups + 1;
    endif;
    if is_lookup(s.correct) then
      lookups := lookups + 1;
    endif;
    issue := true;
    if source = 0 & s.write.op.valid & s.write.writes then
      issue := false;
    endif;
    if head.kind = OP_LOOKUP & lookups >= RESULTS then
      issue := false;
    endif;
  endif;

  -- Write stage and squash
  n.write := merged(s.merge);
  if s.merge.op.valid then
    younger := same_row(s.correct, s.merge.op.row) | same_row(s.read, s.merge.op.row);
    if issue then
      younger := younger | head.row = s.merge.op.row;
    endif;
    n.write.writes := !younger;
  endif;

  -- Merge stage with forwarding
  n.merge := merged(s.correct);
  if n.results > 0 & result_ready then
    n.results := n.results - 1;
  endif;
  if s.correct.op.valid then
    if s.correct.source = 1 then
      assert same_row(s.merge, s.correct.op.row) "forwarding at distance 1 from another row";
      base := s.merge.value;
    else
      base := s.correct.value;
    endif;

    for l : link_t do
      if s.correct.op.kind = OP_UPDATE then
        n.merge.value[l] := join(base[l], s.correct.op.update[l]);
      else
        outcome := overlaps(saturate(base[l]), s.correct.op.whole, s.correct.op.page)
                 | s.correct.op.force[l];
        assert outcome = s.correct.op.expect[l] "lookup outcome differs from the interval rules";
        if covers(s.correct.op.whole, s.correct.op.page, saturate(base[l])) then
          n.merge.value[l] := clean();
        else
          n.merge.value[l] := base[l];
        endif;
      endif;
    endfor;
    if s.correct.op.kind = OP_LOOKUP then
      assert n.results < RESULTS "result buffer overflow";
      n.results := n.results + 1;
    endif;
  endif;

  -- Correct stage, with the forwarded value at distance 2 or 3
  n.correct := s.read;
  if s.read.op.valid then
    switch s.read.source
    case 2:
      assert same_row(s.merge, s.read.op.row) "forwarding at distance 2 from another row";
      for l : link_t do
        n.correct.value[l] := saturate(s.merge.value[l]);
      endfor;
    case 3:
      assert same_row(s.write, s.read.op.row) "forwarding at distance 3 from another row";
      for l : link_t do
        n.correct.value[l] := saturate(s.write.value[l]);
      endfor;
    endswitch;
  endif;

  -- Read stage
  n.read := empty_stage();
  if issue then
    n.read.op     := head;
    n.read.source := source;
    if source = 0 then
      n.read.value := s.macro[head.row];
    endif;
  endif;

  -- Crossbar. A lookup offered straight from the tracker's register needs
  -- the drained flag, one in the holding register its snapshot.
  spine_can := false;
  if s.spine.op.valid then
    spine_can := s.spine.op.kind = OP_UPDATE
               | (s.spine.held & s.spine.reached)
               | (!s.spine.held & s.drained);
  endif;
  for l : link_t do
    good_head[l] := false;
    dispatched[l] := false;
    if s.fifo[l].count > 0 then
      good_head[l] := s.fifo[l].entry[0].parity_ok;
    endif;
  endfor;
  chosen := NONE;
  if spine_can & s.spine.offered then
    chosen := SPINE;
  elsif good_head[0] & good_head[1] then
    chosen := (s.last_loser = 0) ? LINK0 : LINK1;
    n.last_loser := (s.last_loser = 0) ? 1 : 0;
  elsif good_head[0] then
    chosen := LINK0;
  elsif good_head[1] then
    chosen := LINK1;
  elsif spine_can then
    chosen := SPINE;
  endif;
  taken := chosen != NONE & s.op_ready;
  if s.spine.op.valid then
    n.spine.offered := chosen = SPINE & !taken;
    n.spine.held    := true;
  endif;

  incoming := no_op();
  if taken then
    if chosen = SPINE then
      incoming := s.spine.op;
      if incoming.kind = OP_LOOKUP then
        for l : link_t do
          assert s.spine.pending[l] = 0 "lookup entered its bank ahead of an earlier record";
          incoming.force[l] := s.parity_flag[l];
          assert s.spine.bad_parity[l] -> incoming.force[l] "lookup missed a parity error";
        endfor;
      endif;
      undefine n.spine;
      n.spine.op.valid := false;
    else
      for l : link_t do
        if (chosen = LINK0 & l = 0) | (chosen = LINK1 & l = 1) then
          r := s.fifo[l].entry[0];
          incoming.valid := true;
          incoming.kind  := OP_UPDATE;
          incoming.row   := r.row;
          for k : link_t do
            incoming.update[k] := (k = l) ? one_page(r.page) : clean();
          endfor;
          dispatched[l] := true;
        endif;
      endfor;
    endif;
  endif;

  -- A record with bad parity leaves its FIFO without a bank
  for l : link_t do
    if s.fifo[l].count > 0 & !good_head[l] then
      dispatched[l] := true;
      n.parity_flag[l] := true;
    endif;
  endfor;

  -- Bank queue, folding into the youngest entry of the same row and link
  if issue then
    for k : 0..QUEUE_DEPTH-2 do
      n.queue.entry[k] := n.queue.entry[k + 1];
    endfor;
    n.queue.count := n.queue.count - 1;
    undefine n.queue.entry[n.queue.count];
  endif;
  if incoming.valid then
    apply_reference(n.reference, incoming);
    if incoming.kind = OP_UPDATE
       & n.queue.count > 0
       & n.queue.entry[n.queue.count - 1].kind = OP_UPDATE
       & n.queue.entry[n.queue.count - 1].row = incoming.row
       & same_link(n.queue.entry[n.queue.count - 1], incoming) then
      fold_link := update_link(n.queue.entry[n.queue.count - 1]);
      n.queue.entry[n.queue.count - 1].update[fold_link] :=
        join(n.queue.entry[n.queue.count - 1].update[fold_link], incoming.update[update_link(incoming)]);
    else
      assert n.queue.count < QUEUE_DEPTH "bank queue overflow";
      n.queue.entry[n.queue.count] := incoming;
      n.queue.count := n.queue.count + 1;
    endif;
  endif;
  n.op_ready := n.queue.count <= QUEUE_DEPTH - 1;

  -- Ingress FIFOs and ports
  for l : link_t do
    if dispatched[l] then
      for k : 0..FIFO_DEPTH-2 do
        n.fifo[l].entry[k] := n.fifo[l].entry[k + 1];
      endfor;
      n.fifo[l].count := n.fifo[l].count - 1;
      undefine n.fifo[l].entry[n.fifo[l].count];
      n.dispatch_count[l] := n.dispatch_count[l] + 1;
      if n.tracker.op.valid & n.tracker.op.kind = OP_LOOKUP then
        if n.tracker.pending[l] > 0 then
          n.tracker.pending[l] := n.tracker.pending[l] - 1;
        endif;
      endif;
      if n.spine.op.valid & n.spine.op.kind = OP_LOOKUP then
        if n.spine.pending[l] > 0 then
          n.spine.pending[l] := n.spine.pending[l] - 1;
        endif;
      endif;
    endif;
    if s.port[l].valid then
      assert n.fifo[l].count < FIFO_DEPTH "ingress FIFO overflow";
      n.fifo[l].entry[n.fifo[l].count] := s.port[l];
      n.fifo[l].count := n.fifo[l].count + 1;
    endif;
    undefine n.port[l];
    n.port[l].valid := false;
    if record_in[l] = 5 then
      n.port[l].valid     := true;
      n.port[l].parity_ok := false;
      n.transfer_count[l] := n.transfer_count[l] + 1;
    elsif record_in[l] != 0 then
      n.port[l].valid     := true;
      n.port[l].row       := (record_in[l] - 1) / 2;
      n.port[l].page      := (record_in[l] - 1) % 2;
      n.port[l].parity_ok := true;
      n.transfer_count[l] := n.transfer_count[l] + 1;
    endif;
    n.record_ready[l] := n.fifo[l].count + (n.port[l].valid ? 1 : 0) <= FIFO_DEPTH;
  endfor;

  -- Spine and holding register
  -- spine_ready is taken to need both registers empty, so one operation at
  -- a time is in the crossbar.
  if s.spine_ready & s.tracker.op.valid then
    n.spine := s.tracker;
    n.spine.offered := false;
    n.spine.held    := false;
    for l : link_t do
      if dispatched[l] & n.spine.op.kind = OP_LOOKUP then
        if n.spine.pending[l] > 0 then
          n.spine.pending[l] := n.spine.pending[l] - 1;
        endif;
      endif;
    endfor;
    undefine n.tracker;
    n.tracker.op.valid := false;
  endif;
  if n.spine.op.valid & n.spine.op.kind = OP_LOOKUP then
    n.spine.reached := forall l : link_t do n.dispatch_count[l] >= n.spine.snapshot[l] end;
  endif;
  n.spine_ready := !n.spine.op.valid;
  n.drained := forall l : link_t do n.dispatch_count[l] = n.transfer_count[l] end;

  -- Tracker port register and the rule 1 snapshot
  if tracker_in != 0 then
    assert s.tracker_ready "operation offered while the tracker port is busy";
    undefine n.tracker;
    n.tracker.op.valid := true;
    n.tracker.op.row   := (tracker_in - 1) % 2;
    if tracker_in <= 6 then
      n.tracker.op.kind  := OP_LOOKUP;
      n.tracker.op.whole := tracker_in > 4;
      if tracker_in <= 4 then
        n.tracker.op.page := (tracker_in - 1) / 2;
      endif;
      for l : link_t do
        n.tracker.snapshot[l]   := n.transfer_count[l];
        n.tracker.pending[l]    := n.fifo[l].count + (n.port[l].valid ? 1 : 0);
        n.tracker.bad_parity[l] := n.port[l].valid & !n.port[l].parity_ok;
        for k : 0..FIFO_DEPTH-1 do
          if k < n.fifo[l].count then
            if !n.fifo[l].entry[k].parity_ok then
              n.tracker.bad_parity[l] := true;
            endif;
          endif;
        endfor;
      endfor;
    else
      n.tracker.op.kind := OP_UPDATE;
      for l : link_t do
        n.tracker.op.update[l] := (tracker_in - 7 = l) ? all_dirty() : clean();
      endfor;
    endif;
  endif;
  n.tracker_ready := !n.tracker.op.valid;

  s := n;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

-- Every row starts clean. Restores bring all-dirty rows in, which is what
-- the sweep leaves after reset.
startstate "clean rows"
begin
  undefine s;
  for l : link_t do
    s.port[l].valid     := false;
    s.record_ready[l]   := true;
    s.fifo[l].count     := 0;
    s.transfer_count[l] := 0;
    s.dispatch_count[l] := 0;
    s.parity_flag[l]    := false;
  endfor;
  s.drained          := true;
  s.last_loser       := 0;
  s.tracker.op.valid := false;
  s.tracker_ready    := true;
  s.spine.op.valid   := false;
  s.spine_ready      := true;
  s.queue.count      := 0;
  s.op_ready         := true;
  s.read             := empty_stage();
  s.correct          := empty_stage();
  s.merge            := empty_stage();
  s.write            := empty_stage();
  s.results          := 0;
  for r : row_t do
    for l : link_t do
      s.macro[r][l] := clean();
    endfor;
  endfor;
  s.reference   := s.macro;
  s.offers_left := OPERATIONS;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

function busy() : boolean;
begin
  return s.read.op.valid | s.correct.op.valid | s.merge.op.valid
       | s.write.op.valid | s.queue.count > 0 | s.results > 0
       | s.tracker.op.valid | s.spine.op.valid
       | exists l : link_t do s.port[l].valid | s.fifo[l].count > 0 end;
end;

ruleset record0 : 0..5; record1 : 0..5; tracker_in : 0..8; result_ready : boolean do
  rule "cycle"
    (record0 != 0 -> s.record_ready[0])
    & (record1 != 0 -> s.record_ready[1])
    & (tracker_in != 0 -> s.tracker_ready)
    & (record0 != 0 ? 1 : 0) + (record1 != 0 ? 1 : 0) + (tracker_in != 0 ? 1 : 0) <= s.offers_left
    & (busy() | record0 != 0 | record1 != 0 | tracker_in != 0)
  ==>
  var
    inputs : record_in_t;
    before : state_t;
  begin
    inputs[0] := record0;
    inputs[1] := record1;
    s.offers_left := s.offers_left - (record0 != 0 ? 1 : 0) - (record1 != 0 ? 1 : 0)
                   - (tracker_in != 0 ? 1 : 0);
    before := s;
    clock(inputs, tracker_in, result_ready);
    if record0 = 0 & record1 = 0 & tracker_in = 0 & result_ready then
      assert s != before "pipeline makes no progress";
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

function row_in_flight(r : row_t) : boolean;
begin
  if same_row(s.read, r) | same_row(s.correct, r) | same_row(s.merge, r) | same_row(s.write, r) then
    return true;
  endif;
  for k : 0..QUEUE_DEPTH-1 do
    if k < s.queue.count then
      if s.queue.entry[k].row = r then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

invariant "idle row equals the interval rules"
  forall r : row_t do
    !row_in_flight(r) ->
      forall l : link_t do s.macro[r][l] = s.reference[r][l] end
  end;
