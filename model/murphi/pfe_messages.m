-- =============================================================================
-- pfe_messages.m         Flush protocol model at message level
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- Two pages with a longest interval of one page still give merging,
-- saturation, a range that overlaps all-dirty without covering it, and the
-- whole queue. Records and ranges other than the whole queue are one page
-- long, so the two pages are symmetric.
const
  NUM_CONTEXTS : 2;
  NUM_LINKS    : 2;
  NUM_PAGES    : 2;
  SPINE_DEPTH  : 2;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

-- Both links sit in one half, so they share the spine and one lookup. The
-- read queue of each link has one entry. A record reaches its bank in the
-- step that transfers it, which rule 1 of the ordering rules guarantees for
-- every later FLUSH (the pipeline model checks that rule cycle by cycle).
type
  context_t     : scalarset(NUM_CONTEXTS);
  link_t        : scalarset(NUM_LINKS);
  page_t        : scalarset(NUM_PAGES);
  slot_t        : 0..SPINE_DEPTH-1;
  context_set_t : array[context_t] of boolean;

  interval_t : record
    kind : enum {CLEAN, ONE_PAGE, ALL_DIRTY};
    page : page_t;
  end;

  range_t : record
    whole : boolean;
    page  : page_t;
  end;

  read_t : enum {READ_NONE, READ_QUEUED, READ_PENDING, READ_LATE_QUEUED, READ_LATE};

  -- unproven stands for the timeout and error status bits together
  flush_context_t : record
    state        : enum {CONTEXT_FREE, CONTEXT_STAGED, CONTEXT_LOOKUP, CONTEXT_HELD};
    range        : range_t;
    force        : array[link_t] of boolean;
    reported     : boolean;
    read         : array[link_t] of read_t;
    restore      : array[link_t] of boolean;
    unproven     : boolean;
    owes         : boolean;
  end;

  op_kind_t : enum {OP_LOOKUP, OP_RESTORE};

  spine_op_t : record
    kind    : op_kind_t;
    context : context_t;
    link    : link_t;
    range   : range_t;
  end;

  spine_t : record
    count : 0..SPINE_DEPTH;
    entry : array[slot_t] of spine_op_t;
  end;

  read_queue_t : record
    full    : boolean;
    context : context_t;
    free    : 0..1;
  end;

  -- stale marks reads held from before a core reset or a link disable
  controller_t : record
    held  : context_set_t;
    stale : boolean;
  end;

  watch_t : record
    active     : boolean;
    link       : link_t;
    page       : page_t;
    covered_by : context_set_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  phase       : enum {DRAIN, CLOSED, OPEN};
  traffic     : boolean;
  link_enable : array[link_t] of boolean;
  summary     : array[link_t] of interval_t;
  spine       : spine_t;
  read_queue  : array[link_t] of read_queue_t;
  controller  : array[link_t] of controller_t;
  ctx         : array[context_t] of flush_context_t;
  watch       : watch_t;

-- -----------------------------------------------------------------------------
-- Intervals and ranges
-- -----------------------------------------------------------------------------

function in_range(r : range_t; p : page_t) : boolean;
begin
  return r.whole | r.page = p;
end;

function in_interval(i : interval_t; p : page_t) : boolean;
begin
  switch i.kind
  case CLEAN:
    return false;
  case ALL_DIRTY:
    return true;
  else
    return i.page = p;
  endswitch;
end;

function overlaps(i : interval_t; r : range_t) : boolean;
begin
  switch i.kind
  case CLEAN:
    return false;
  case ALL_DIRTY:
    return true;
  else
    return r.whole | r.page = i.page;
  endswitch;
end;

function covers(r : range_t; i : interval_t) : boolean;
begin
  if r.whole then
    return true;
  endif;
  switch i.kind
  case CLEAN:
    return true;
  case ALL_DIRTY:
    return false;
  else
    return r.page = i.page;
  endswitch;
end;

-- Two different pages span more than the longest interval
procedure merge(var i : interval_t; p : page_t);
begin
  switch i.kind
  case CLEAN:
    i.kind := ONE_PAGE;
    i.page := p;
  case ONE_PAGE:
    if i.page != p then
      undefine i;
      i.kind := ALL_DIRTY;
    endif;
  endswitch;
end;

procedure merge_range(var i : interval_t; r : range_t);
begin
  if r.whole then
    undefine i;
    i.kind := ALL_DIRTY;
  else
    merge(i, r.page);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Spine
-- -----------------------------------------------------------------------------

procedure spine_pop();
begin
  for s : slot_t do
    if s + 1 < spine.count then
      spine.entry[s] := spine.entry[s + 1];
    endif;
  endfor;
  spine.count := spine.count - 1;
  undefine spine.entry[spine.count];
end;

procedure spine_push_lookup(c : context_t);
begin
  assert spine.count < SPINE_DEPTH "spine overflow";
  spine.entry[spine.count].kind    := OP_LOOKUP;
  spine.entry[spine.count].context := c;
  spine.count := spine.count + 1;
end;

procedure spine_push_restore(l : link_t; r : range_t);
begin
  assert spine.count < SPINE_DEPTH "spine overflow";
  spine.entry[spine.count].kind  := OP_RESTORE;
  spine.entry[spine.count].link  := l;
  spine.entry[spine.count].range := r;
  spine.count := spine.count + 1;
end;

function head_is(kind : op_kind_t) : boolean;
begin
  if spine.count = 0 then
    return false;
  endif;
  return spine.entry[0].kind = kind;
end;

-- -----------------------------------------------------------------------------
-- Watched write (ghost state for the checks)
-- -----------------------------------------------------------------------------

-- One posted write, chosen when its record transfers, is followed until an
-- ordering read transferred after it completes without error. Every write is
-- watched on some path, so checking the watched one checks them all.
-- covered_by holds the contexts whose read on its link was transferred after
-- the write, and a context owes the write if it was unproven at the FLUSH
-- transfer and lies in the FLUSH range.

procedure watch_clear();
begin
  undefine watch;
  watch.active := false;
end;

procedure read_transferred(l : link_t; c : context_t);
begin
  if watch.active then
    if watch.link = l then
      watch.covered_by[c] := true;
    endif;
  endif;
end;

procedure read_proved(l : link_t; c : context_t);
begin
  if watch.active then
    if watch.link = l & watch.covered_by[c] then
      watch_clear();
      for f : context_t do
        if ctx[f].state = CONTEXT_STAGED | ctx[f].state = CONTEXT_LOOKUP then
          ctx[f].owes := false;
        endif;
      endfor;
    endif;
  endif;
end;

procedure read_lost(l : link_t; c : context_t);
begin
  if watch.active then
    if watch.link = l then
      watch.covered_by[c] := false;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Tracker
-- -----------------------------------------------------------------------------

procedure free_context(c : context_t);
begin
  undefine ctx[c];
  ctx[c].state := CONTEXT_FREE;
  for l : link_t do
    ctx[c].read[l] := READ_NONE;
  endfor;
end;

procedure release_if_done(c : context_t);
begin
  if ctx[c].state = CONTEXT_HELD then
    if forall l : link_t do ctx[c].read[l] = READ_NONE end then
      free_context(c);
    endif;
  endif;
end;

-- Rule 2 of the ordering rules. A failed read counts until its restore has
-- entered the spine, and a timed-out read whose restore has entered no
-- longer counts.
function still_proving(d : context_t; l : link_t) : boolean;
begin
  if ctx[d].state != CONTEXT_STAGED & ctx[d].state != CONTEXT_LOOKUP then
    return false;
  endif;
  return !ctx[d].reported
       | ctx[d].read[l] = READ_QUEUED
       | ctx[d].read[l] = READ_PENDING
       | ctx[d].restore[l];
end;

procedure fail_read(c : context_t; l : link_t);
begin
  ctx[c].read[l]    := READ_NONE;
  ctx[c].restore[l] := true;
  ctx[c].unproven   := true;
  read_lost(l, c);
end;

-- live is false for a completion of a stale read. The engine cannot tell
-- the two apart, so live only feeds the checks.
procedure complete(l : link_t; c : context_t; failed : boolean; live : boolean);
begin
  if phase = DRAIN then
    assert !live "live read completed during the drain";
    return;
  endif;
  if !link_enable[l] then
    assert !live "live read completed on a disabled link";
    return;
  endif;

  switch ctx[c].read[l]
  case READ_PENDING:
    assert live "stale completion matched a new read";
    if failed then
      fail_read(c, l);
    else
      read_proved(l, c);
      ctx[c].read[l] := READ_NONE;
    endif;
  case READ_LATE:
    assert live "stale completion freed a timed-out read";
    ctx[c].read[l] := READ_NONE;
    release_if_done(c);
  else
    assert !live "completion of a live read dropped as stray";
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

-- The sweep is folded into the reset step because no port is ready until it
-- ends. Reads still held by a controller become stale.
procedure core_reset();
begin
  phase := DRAIN;
  for l : link_t do
    link_enable[l] := true;
    undefine summary[l];
    summary[l].kind := ALL_DIRTY;
    undefine read_queue[l];
    read_queue[l].full := false;
    read_queue[l].free := 1;
    for c : context_t do
      if controller[l].held[c] then
        controller[l].stale := true;
      endif;
      controller[l].held[c] := false;
    endfor;
  endfor;

  if watch.active then
    for c : context_t do
      watch.covered_by[c] := false;
    endfor;
  endif;

  undefine spine;
  spine.count := 0;
  for c : context_t do
    free_context(c);
  endfor;
end;

startstate "after reset"
begin
  for l : link_t do
    for c : context_t do
      controller[l].held[c] := false;
    endfor;
    controller[l].stale := false;
  endfor;
  watch_clear();
  core_reset();
  traffic := true;
end;

-- -----------------------------------------------------------------------------
-- Records
-- -----------------------------------------------------------------------------

ruleset l : link_t; p : page_t; watched : boolean do
  rule "record transfer"
    traffic & (watched -> !watch.active)
  ==>
  begin
    merge(summary[l], p);

    if watched then
      watch.active     := true;
      watch.link       := l;
      watch.page       := p;
      for c : context_t do
        watch.covered_by[c] := false;
      endfor;
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- FLUSH allocation and lookup
-- -----------------------------------------------------------------------------

-- The context stage holds one FLUSH, so lookups leave in allocation order.
ruleset c : context_t; whole : boolean; p : page_t do
  rule "flush transfer"
    traffic
    & phase = OPEN
    & ctx[c].state = CONTEXT_FREE
    & forall d : context_t do ctx[d].state != CONTEXT_STAGED end
  ==>
  begin
    ctx[c].state       := CONTEXT_STAGED;
    ctx[c].range.whole := whole;
    if !whole then
      ctx[c].range.page := p;
    endif;
    ctx[c].unproven := false;
    ctx[c].reported := false;

    for l : link_t do
      ctx[c].force[l] := false;
      for d : context_t do
        if d != c & still_proving(d, l) then
          ctx[c].force[l] := true;
        endif;
      endfor;
      ctx[c].read[l]         := READ_NONE;
      ctx[c].restore[l]      := false;
    endfor;

    ctx[c].owes := watch.active;
    if watch.active then
      ctx[c].owes := in_range(ctx[c].range, watch.page);
    endif;
  end;

  -- A lookup leaves the context stage only with an entry reserved on every
  -- link, so a link that stops taking reads holds up FLUSHes but never
  -- records or restores.
  rule "lookup issue"
    ctx[c].state = CONTEXT_STAGED
    & spine.count < SPINE_DEPTH
    & forall l : link_t do read_queue[l].free > 0 end
  ==>
  begin
    for l : link_t do
      read_queue[l].free := read_queue[l].free - 1;
    endfor;
    spine_push_lookup(c);
    ctx[c].state := CONTEXT_LOOKUP;
  end;
end;

rule "lookup"
  head_is(OP_LOOKUP)
==>
var
  c    : context_t;
  want : boolean;
begin
  c := spine.entry[0].context;
  assert ctx[c].state = CONTEXT_LOOKUP & !ctx[c].reported "lookup of a context not looking up";

  for l : link_t do
    want := overlaps(summary[l], ctx[c].range) | ctx[c].force[l];
    if link_enable[l] & want then
      assert !read_queue[l].full "read issued without a reserved entry";
      read_queue[l].full    := true;
      read_queue[l].context := c;
      ctx[c].read[l]        := READ_QUEUED;
    else
      read_queue[l].free := read_queue[l].free + 1;
    endif;
    if !link_enable[l] & want then
      ctx[c].unproven := true;
    endif;
    if link_enable[l] & covers(ctx[c].range, summary[l]) then
      undefine summary[l];
      summary[l].kind := CLEAN;
    endif;
  endfor;

  ctx[c].reported := true;
  undefine ctx[c].force;
  spine_pop();
end;

-- -----------------------------------------------------------------------------
-- Restores
-- -----------------------------------------------------------------------------

ruleset c : context_t; l : link_t do
  rule "restore issue"
    ctx[c].state = CONTEXT_LOOKUP & ctx[c].restore[l] & spine.count < SPINE_DEPTH
  ==>
  begin
    spine_push_restore(l, ctx[c].range);
    ctx[c].restore[l] := false;
  end;
end;

rule "restore merge"
  head_is(OP_RESTORE)
==>
begin
  merge_range(summary[spine.entry[0].link], spine.entry[0].range);
  spine_pop();
end;

-- -----------------------------------------------------------------------------
-- Ordering reads and completions
-- -----------------------------------------------------------------------------

ruleset l : link_t do
  rule "read transfer"
    read_queue[l].full & link_enable[l]
  ==>
  var
    c : context_t;
  begin
    c := read_queue[l].context;
    assert !controller[l].held[c] "second live read of one context on one link";
    switch ctx[c].read[l]
    case READ_QUEUED:
      ctx[c].read[l] := READ_PENDING;
      read_transferred(l, c);
    case READ_LATE_QUEUED:
      ctx[c].read[l] := READ_LATE;
    else
      error "read transfer of a read not queued";
    endswitch;
    controller[l].held[c] := true;

    undefine read_queue[l].context;
    read_queue[l].full := false;
    read_queue[l].free := 1;
  end;

  rule "stale discard"
    controller[l].stale
  ==>
  begin
    controller[l].stale := false;
  end;
end;

ruleset l : link_t; c : context_t; failed : boolean do
  rule "completion"
    controller[l].held[c]
  ==>
  begin
    controller[l].held[c] := false;
    complete(l, c, failed, true);
  end;

  -- A controller may hold several old reads, so one completing leaves the
  -- mark set until the controller has discarded the rest.
  rule "stale completion"
    traffic & controller[l].stale
  ==>
  begin
    complete(l, c, failed, false);
  end;
end;

-- -----------------------------------------------------------------------------
-- Timeout and acknowledgment
-- -----------------------------------------------------------------------------

-- A timeout that falls before the lookup has reported takes effect at the
-- report, so every read it finds has been issued.
ruleset c : context_t do
  rule "timeout"
    ctx[c].state = CONTEXT_LOOKUP
    & ctx[c].reported
    & exists l : link_t do ctx[c].read[l] = READ_QUEUED | ctx[c].read[l] = READ_PENDING end
  ==>
  begin
    for l : link_t do
      switch ctx[c].read[l]
      case READ_QUEUED:
        ctx[c].read[l]    := READ_LATE_QUEUED;
        ctx[c].restore[l] := true;
      case READ_PENDING:
        ctx[c].read[l]    := READ_LATE;
        ctx[c].restore[l] := true;
        read_lost(l, c);
      endswitch;
    endfor;
    ctx[c].unproven := true;
  end;

  rule "acknowledge"
    ctx[c].state = CONTEXT_LOOKUP
    & ctx[c].reported
    & forall l : link_t do
        ctx[c].read[l] != READ_QUEUED
        & ctx[c].read[l] != READ_PENDING
        & !ctx[c].restore[l]
      end
  ==>
  begin
    if !ctx[c].unproven then
      assert !ctx[c].owes "proven acknowledgment before an earlier write was proven";
    endif;

    if exists l : link_t do ctx[c].read[l] != READ_NONE end then
      undefine ctx[c].range;
      undefine ctx[c].unproven;
      undefine ctx[c].owes;
      undefine ctx[c].reported;
      undefine ctx[c].restore;
      ctx[c].state := CONTEXT_HELD;
    else
      free_context(c);
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Registers
-- -----------------------------------------------------------------------------

ruleset l : link_t do
  rule "link disable"
    traffic & link_enable[l]
  ==>
  var
    c : context_t;
  begin
    link_enable[l] := false;

    if read_queue[l].full then
      c := read_queue[l].context;
      if ctx[c].read[l] = READ_QUEUED then
        fail_read(c, l);
      else
        ctx[c].read[l] := READ_NONE;
      endif;
      undefine read_queue[l].context;
      read_queue[l].full := false;
      read_queue[l].free := 1;
    endif;

    for d : context_t do
      switch ctx[d].read[l]
      case READ_PENDING:
        fail_read(d, l);
      case READ_LATE:
        ctx[d].read[l] := READ_NONE;
      endswitch;
      release_if_done(d);

      if controller[l].held[d] then
        controller[l].held[d] := false;
        controller[l].stale   := true;
      endif;
    endfor;
  end;

  -- Software enables a link only after its controller dropped old reads
  rule "link enable"
    !link_enable[l] & !controller[l].stale
  ==>
  begin
    link_enable[l] := true;
  end;
end;

rule "core reset"
  traffic
==>
begin
  core_reset();
end;

rule "drain end"
  phase = DRAIN
==>
begin
  phase := CLOSED;
end;

-- Software sets FLUSH_EN only after every controller dropped its old reads
rule "flush enable"
  phase = CLOSED & forall l : link_t do !controller[l].stale end
==>
begin
  phase := OPEN;
end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

-- Traffic may stop in any state. From then on the only moves are the
-- engine's own and the answers of controllers and software, none of which
-- can repeat, so a state with no move left that still holds a FLUSH is a
-- deadlock. The verifier is built to report a state with no move at all.
rule "traffic stop"
  traffic
==>
begin
  traffic := false;
end;

rule "idle"
  !traffic
  & forall c : context_t do
      ctx[c].state != CONTEXT_STAGED & ctx[c].state != CONTEXT_LOOKUP
    end
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

function restore_queued(l : link_t; p : page_t) : boolean;
begin
  for s : slot_t do
    if s < spine.count then
      if spine.entry[s].kind = OP_RESTORE then
        if spine.entry[s].link = l & in_range(spine.entry[s].range, p) then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function read_will_cover(c : context_t; l : link_t; p : page_t) : boolean;
begin
  if ctx[c].state != CONTEXT_LOOKUP then
    return false;
  endif;
  if !in_range(ctx[c].range, p) then
    return false;
  endif;
  return ctx[c].read[l] = READ_QUEUED
       | (ctx[c].read[l] = READ_PENDING & watch.covered_by[c])
       | ctx[c].restore[l];
end;

function watch_covered() : boolean;
var
  l : link_t;
  p : page_t;
begin
  l := watch.link;
  p := watch.page;
  return in_interval(summary[l], p)
       | restore_queued(l, p)
       | exists c : context_t do read_will_cover(c, l, p) end;
end;

invariant "no dirty page lost"
  watch.active -> watch_covered();

function reserved(l : link_t) : 0..NUM_CONTEXTS;
var
  n : 0..NUM_CONTEXTS;
begin
  n := 0;
  for c : context_t do
    if ctx[c].state = CONTEXT_LOOKUP then
      if !ctx[c].reported then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "read queue entries accounted"
  forall l : link_t do
    read_queue[l].free + reserved(l) + (read_queue[l].full ? 1 : 0) = 1
  end;

invariant "no read queued on a disabled link"
  forall l : link_t do read_queue[l].full -> link_enable[l] end;
