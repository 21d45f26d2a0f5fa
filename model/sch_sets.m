-- SCH edge sets and slices at message level

const
  COLS: 4;
  MBS: 12;
  CORES: 2;
  PICTURES: 3;
  SETS: 11;
  MAX_SLICES: 4;
  MAX_RECORDS: 12;
  QUEUE_DEPTH: 2;
  PLANES: 2;
  WINDOW: 4;
  TABLE: 8;
  EDGES: 24;

  LAYOUT: 0;
  STRAY: false;
  PLANE_HOLD: true;
  MACROBLOCK_ORDER: false;
  KIND1_EARLY: false;
  UNOPENED_WAITS: true;
  PORT_DROPS_DUPLICATES: true;

type
  mb_t: 0..MBS - 1;
  col_t: 0..COLS - 1;
  core_t: 0..CORES - 1;
  picture_t: 0..PICTURES - 1;
  seq_t: 0..SETS - 1;
  seq_count_t: 0..SETS;
  slice_num_t: 0..MAX_SLICES - 1;
  record_index_t: 0..MAX_RECORDS - 1;
  record_count_t: 0..MAX_RECORDS;
  queue_count_t: 0..QUEUE_DEPTH;
  plane_t: 0..PLANES - 1;
  gen_t: 0..1;
  kind_t: 0..3;
  edge_t: 0..EDGES - 1;
  count_t: 0..MBS;

  record_t: record
    kind: kind_t;
    mb: mb_t;
    set: seq_t;
  end;

  entry_t: record
    kind: kind_t;
    index: record_index_t;
  end;

  half_t: enum { EMPTY, UPPER, LOWER };

  slot_t: record
    half: half_t;
    gen: gen_t;
    owner: seq_t;
    edge: edge_t;
  end;

  set_state_t: enum { UNOPENED, OPEN, CLOSED, RETIRED };

  port_t: record
    busy: boolean;
    slice: seq_t;
    sent: array [kind_t] of record_count_t;
    done: boolean;
    count: queue_count_t;
    queue: array [0..QUEUE_DEPTH - 1] of entry_t;
  end;

var
  parser_next: seq_count_t;
  assign_next: seq_count_t;
  open_next: seq_count_t;
  release_next: 0..PICTURES;

  finished: array [seq_t] of boolean;
  set_state: array [seq_t] of set_state_t;
  closed_edges: array [seq_t] of count_t;
  halves_held: array [seq_t] of count_t;

  port: array [core_t] of port_t;
  top_slot: array [plane_t] of array [col_t] of slot_t;
  left_slot: array [0..1] of array [slice_num_t] of slot_t;

  tasks: array [picture_t] of array [edge_t] of 0..2;
  error_bit: array [0..4] of boolean;
  stray_sent: boolean;

  -- layout tables, filled once at reset to keep the rules cheap
  layout_picture: array [seq_t] of picture_t;
  layout_count: array [seq_t] of array [kind_t] of record_count_t;
  layout_mb: array [seq_t] of array [0..1] of array [record_index_t] of mb_t;
  layout_set0: array [seq_t] of array [record_index_t] of seq_t;
  layout_need0: array [seq_t] of array [record_index_t] of record_count_t;
  layout_overlap: array [seq_t] of boolean;

-- picture layouts
--
-- Layout 0 cuts pictures 0 and 2 into slices of 2, 2, 3 and 5 macroblocks and
-- picture 1 into 5, 3 and 4. Layout 1 crowds a row: pictures 0 and 2 are cut
-- 4, 1, 1, 1, 1, 4, so four slices hold the lower neighbours of one set.
-- Layout 2 is one picture five columns wide, cut 5, 1, 1, 1, 2, 5, so the
-- fourth slice after the first holds two of its lower neighbours. Layout 3 has
-- pictures of 4 x 4 cut 3, 1, 8, 4, then 1, 1, 9, 5, then 3, 1, 8, 4 again.
-- Slice 2 is at least two rows long and holds lower neighbours of slice 0,
-- whose set shares its plane.

function last_seq(p: picture_t): seq_t;
begin
  if LAYOUT = 2 then return 5; end;
  if LAYOUT = 3 then return 4 * p + 3; end;
  if LAYOUT = 0 then
    switch p
    case 0: return 3;
    case 1: return 6;
    else return 10;
    endswitch;
  else
    switch p
    case 0: return 5;
    case 1: return 8;
    else return 14;
    endswitch;
  end;
end;

function compute_picture_of(s: seq_t): picture_t;
begin
  for p: picture_t do
    if s <= last_seq(p) then return p; end;
  end;
  return PICTURES - 1;
end;

function picture_of(s: seq_t): picture_t;
begin
  return layout_picture[s];
end;

function seq_base(p: picture_t): seq_t;
begin
  if p = 0 then return 0; else return last_seq(p - 1) + 1; end;
end;

function first_mb(s: seq_t): mb_t;
var n: slice_num_t;
begin
  n := s - seq_base(picture_of(s));
  if LAYOUT = 2 then
    switch n
    case 0: return 0;
    case 5: return 10;
    else return n + 4;
    endswitch;
  end;
  if LAYOUT = 3 & picture_of(s) = 1 then
    switch n
    case 3: return 11;
    else return n;
    endswitch;
  elsif LAYOUT = 3 then
    switch n
    case 0: return 0;
    case 1: return 3;
    case 2: return 4;
    else return 12;
    endswitch;
  end;
  if picture_of(s) = 1 then
    switch n
    case 1: return 5;
    case 2: return 8;
    else return 0;
    endswitch;
  elsif LAYOUT = 0 then
    switch n
    case 1: return 2;
    case 2: return 4;
    case 3: return 7;
    else return 0;
    endswitch;
  else
    switch n
    case 0: return 0;
    case 5: return 8;
    else return n + 3;
    endswitch;
  end;
end;

function number_of(s: seq_t): slice_num_t;
begin
  return s - seq_base(picture_of(s));
end;

function is_last(s: seq_t): boolean;
begin
  return s = last_seq(picture_of(s));
end;

function last_mb(s: seq_t): mb_t;
begin
  if is_last(s) then return MBS - 1; else return first_mb(s + 1) - 1; end;
end;

function slice_len(s: seq_t): count_t;
begin
  return last_mb(s) - first_mb(s) + 1;
end;

function k_of(s: seq_t): count_t;
begin
  if slice_len(s) < COLS then return slice_len(s); else return COLS; end;
end;

function slice_at(p: picture_t; m: mb_t): seq_t;
var s: seq_t;
begin
  s := seq_base(p);
  while last_mb(s) < m do s := s + 1; end;
  return s;
end;

-- record legality

function has_kind0(s: seq_t; m: mb_t): boolean;
begin
  return m - first_mb(s) < k_of(s) & m >= COLS;
end;

function has_kind1(s: seq_t; m: mb_t): boolean;
begin
  return m + k_of(s) > last_mb(s) & m < MBS - COLS;
end;

function has_kind2(s: seq_t): boolean;
begin
  return first_mb(s) % COLS != 0;
end;

function has_kind3(s: seq_t): boolean;
begin
  return !is_last(s) & (last_mb(s) + 1) % COLS != 0;
end;

-- records of a slice by kind

function entry_record(s: seq_t; e: entry_t): record_t;
var r: record_t;
begin
  r.kind := e.kind;
  switch e.kind
  case 0:
    r.mb := layout_mb[s][0][e.index];
    r.set := layout_set0[s][e.index];
  case 1:
    r.mb := layout_mb[s][1][e.index];
    r.set := s;
  case 2:
    r.mb := first_mb(s);
    r.set := s - 1;
  else
    r.mb := last_mb(s);
    r.set := s;
  endswitch;
  return r;
end;

-- macroblock order of the records, for MACROBLOCK_ORDER
function next_place(c: core_t; kind: kind_t): 0..4 * MBS + 3;
var s: seq_t; sent: record_count_t; m: mb_t;
begin
  s := port[c].slice;
  sent := port[c].sent[kind];
  switch kind
  case 0: m := layout_mb[s][0][sent];
  case 1: m := layout_mb[s][1][sent];
  case 2: m := first_mb(s);
  else m := last_mb(s);
  endswitch;
  switch kind
  case 2: return 4 * m;
  case 0: return 4 * m + 1;
  case 1: return 4 * m + 2;
  else return 4 * m + 3;
  endswitch;
end;

-- A core sends each kind in increasing position, and a kind 1 record only
-- after the kind 0 records of its slice up to its own macroblock. With
-- MACROBLOCK_ORDER the core keeps one order of the many allowed: macroblock
-- order, and within a macroblock kinds 2, 0, 1 and 3.
function may_send(c: core_t; kind: kind_t): boolean;
var s: seq_t; sent: record_count_t;
begin
  s := port[c].slice;
  sent := port[c].sent[kind];
  if sent >= layout_count[s][kind] then return false; end;
  if MACROBLOCK_ORDER then
    return forall other: kind_t do
      port[c].sent[other] >= layout_count[s][other]
      | next_place(c, kind) <= next_place(c, other)
    end;
  end;
  if kind = 1 then
    return port[c].sent[0] >= layout_need0[s][sent];
  end;
  return true;
end;

function all_sent(c: core_t): boolean;
begin
  return forall kind: kind_t do
    port[c].sent[kind] = layout_count[port[c].slice][kind]
  end;
end;

-- set tracking

function record_set(s: seq_t; r: record_t): seq_t;
begin
  if !isundefined(r.set) then return r.set; end;
  switch r.kind
  case 0: return slice_at(picture_of(s), r.mb - COLS);
  case 2: return s - 1;
  else return s;
  endswitch;
end;

function record_edge(r: record_t): edge_t;
begin
  switch r.kind
  case 0: return r.mb;
  case 1: return r.mb + COLS;
  case 2: return MBS + r.mb;
  else return MBS + r.mb + 1;
  endswitch;
end;

function edge_exists(p: picture_t; e: edge_t): boolean;
var m: mb_t;
begin
  if e < MBS then
    return e >= COLS & slice_at(p, e - COLS) != slice_at(p, e);
  end;
  m := e - MBS;
  return m % COLS != 0 & first_mb(slice_at(p, m)) = m;
end;

-- sets and the window

function expected_edges(s: seq_t): count_t;
var n: count_t;
begin
  n := 0;
  for m: mb_t do
    if m + k_of(s) > last_mb(s) & m <= last_mb(s) & m < MBS - COLS then
      n := n + 1;
    end;
  end;
  if has_kind3(s) then n := n + 1; end;
  return n;
end;

function has_column(s: seq_t; c: col_t): boolean;
begin
  for m: mb_t do
    if m + k_of(s) > last_mb(s) & m <= last_mb(s) & m % COLS = c then
      return true;
    end;
  end;
  return false;
end;

function columns_overlap(a: seq_t; b: seq_t): boolean;
begin
  for c: col_t do
    if has_column(a, c) & has_column(b, c) then return true; end;
  end;
  return false;
end;

function oldest_open(): seq_count_t;
begin
  for s: seq_t do
    if set_state[s] = OPEN then return s; end;
  end;
  return open_next;
end;

function table_entries(): seq_count_t;
var n: seq_count_t;
begin
  n := 0;
  for s: seq_t do
    if set_state[s] = OPEN | set_state[s] = CLOSED then n := n + 1; end;
  end;
  return n;
end;

function oldest_unfinished(): seq_count_t;
begin
  for s: seq_t do
    if !finished[s] then return s; end;
  end;
  return SETS;
end;

function in_window(u: seq_t): boolean;
var oldest: seq_count_t;
begin
  oldest := oldest_open();
  if set_state[u] = UNOPENED | u < oldest | u >= oldest + WINDOW then
    return false;
  end;
  if PLANE_HOLD & u >= oldest + PLANES then
    if set_state[u - PLANES] = OPEN & layout_overlap[u] then
      return false;
    end;
  end;
  return true;
end;

function admitted(c: core_t): boolean;
var s: seq_t; r: record_t; u: seq_t;
begin
  s := port[c].slice;
  r := entry_record(s, port[c].queue[0]);
  u := record_set(s, r);
  if UNOPENED_WAITS & set_state[u] = UNOPENED then
    return false;
  end;
  return in_window(u) | s = oldest_unfinished() | r.kind >= 2;
end;

-- slot stage

function gen_of(u: seq_t): gen_t;
begin
  return (u / PLANES) % 2;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.half := EMPTY;
  undefine slot.gen;
  undefine slot.owner;
  undefine slot.edge;
end;

-- Closed entries at the head of the table retire one a cycle, which is
-- taken as immediate here.
procedure close_set(u: seq_t);
var head: boolean;
begin
  set_state[u] := CLOSED;
  closed_edges[u] := 0;
  if halves_held[u] != 0 then
    error_bit[2] := true;
  end;
  head := true;
  for s: seq_t do
    if head & set_state[s] = CLOSED then
      set_state[s] := RETIRED;
      halves_held[s] := 0;
    elsif set_state[s] != RETIRED then
      head := false;
    end;
  end;
end;

procedure store_record(s: seq_t; r: record_t);
var u: seq_t; p: picture_t; gen: gen_t; half: half_t; edge: edge_t;
    slot: slot_t; plane: plane_t; column: col_t; index: slice_num_t;
    left: boolean;
begin
  u := record_set(s, r);
  p := picture_of(s);
  edge := record_edge(r);
  assert set_state[u] != UNOPENED "record for a set the window has not opened";

  -- late record of a closed or retired set
  if set_state[u] != OPEN then
    error_bit[1] := true;
    return;
  end;

  gen := gen_of(u);
  if r.kind = 1 | r.kind = 3 then half := UPPER; else half := LOWER; end;
  left := r.kind >= 2;
  if left then
    if r.kind = 2 then index := number_of(s); else index := number_of(s) + 1; end;
    slot := left_slot[p % 2][index];
  else
    plane := u % PLANES;
    column := r.mb % COLS;
    slot := top_slot[plane][column];
  end;

  if slot.half = EMPTY then
    slot.half := half;
    slot.gen := gen;
    slot.owner := u;
    slot.edge := edge;
    halves_held[u] := halves_held[u] + 1;
  elsif slot.gen != gen then
    -- stale half of another set in the plane
    error_bit[2] := true;
    if halves_held[slot.owner] > 0 then
      halves_held[slot.owner] := halves_held[slot.owner] - 1;
    end;
    slot.half := half;
    slot.gen := gen;
    slot.owner := u;
    slot.edge := edge;
    halves_held[u] := halves_held[u] + 1;
  elsif slot.half = half then
    error_bit[1] := true;
  else
    assert slot.owner = u & slot.edge = edge "record paired with a half of another set or edge";
    assert tasks[p][edge] = 0 "edge paired twice";
    tasks[p][edge] := tasks[p][edge] + 1;
    halves_held[slot.owner] := halves_held[slot.owner] - 1;
    clear_slot(slot);
    closed_edges[u] := closed_edges[u] + 1;
    if closed_edges[u] = expected_edges(u) then
      close_set(u);
    end;
  end;

  if left then
    left_slot[p % 2][index] := slot;
  else
    top_slot[plane][column] := slot;
  end;
end;

-- ports

procedure clear_port(c: core_t);
begin
  port[c].busy := false;
  undefine port[c].slice;
  for kind: kind_t do port[c].sent[kind] := 0; end;
  port[c].done := false;
  port[c].count := 0;
  undefine port[c].queue;
end;

procedure try_finish(c: core_t);
begin
  if port[c].done & port[c].count = 0 then
    finished[port[c].slice] := true;
    clear_port(c);
  end;
end;

procedure push_record(c: core_t; e: entry_t);
begin
  port[c].queue[port[c].count] := e;
  port[c].count := port[c].count + 1;
end;

function picture_may_start(s: seq_t): boolean;
var p: picture_t;
begin
  p := picture_of(s);
  if p = 0 then return true; end;
  for t: seq_t do
    if picture_of(t) = p - 1 & !finished[t] then return false; end;
  end;
  return true;
end;

function slot_in_use(s: seq_t): boolean;
var p: picture_t;
begin
  p := picture_of(s);
  return p >= 2 & release_next <= p - 2;
end;

function all_released(): boolean;
begin
  return release_next = PICTURES;
end;

startstate "reset"
begin
  for s: seq_t do
    layout_picture[s] := compute_picture_of(s);
  end;
  for s: seq_t do
    for kind: kind_t do layout_count[s][kind] := 0; end;
    undefine layout_mb[s];
    undefine layout_set0[s];
    undefine layout_need0[s];
    for m: mb_t do
      if m >= first_mb(s) & m <= last_mb(s) then
        if has_kind0(s, m) then
          layout_mb[s][0][layout_count[s][0]] := m;
          layout_set0[s][layout_count[s][0]] := slice_at(layout_picture[s], m - COLS);
          layout_count[s][0] := layout_count[s][0] + 1;
        end;
        -- A kind 1 record waits for the kind 0 records up to its own
        -- macroblock, which gives none on row 0. KIND1_EARLY keeps the
        -- earlier order, in which it waits only for its own macroblock's.
        if has_kind1(s, m) then
          layout_mb[s][1][layout_count[s][1]] := m;
          if KIND1_EARLY & !has_kind0(s, m) then
            layout_need0[s][layout_count[s][1]] := 0;
          else
            layout_need0[s][layout_count[s][1]] := layout_count[s][0];
          end;
          layout_count[s][1] := layout_count[s][1] + 1;
        end;
      end;
    end;
    if has_kind2(s) then layout_count[s][2] := 1; end;
    if has_kind3(s) then layout_count[s][3] := 1; end;
    layout_overlap[s] := s >= PLANES & columns_overlap(s, s - PLANES);
  end;
  parser_next := 0;
  assign_next := 0;
  open_next := 0;
  release_next := 0;
  for s: seq_t do
    finished[s] := false;
    set_state[s] := UNOPENED;
    closed_edges[s] := 0;
    halves_held[s] := 0;
  end;
  for c: core_t do clear_port(c); end;
  for pl: plane_t do
    for col: col_t do clear_slot(top_slot[pl][col]); end;
  end;
  for t: 0..1 do
    for n: slice_num_t do clear_slot(left_slot[t][n]); end;
  end;
  for p: picture_t do
    for e: edge_t do tasks[p][e] := 0; end;
  end;
  for b: 0..4 do error_bit[b] := false; end;
  stray_sent := false;
end;

-- stream parser

rule "descriptor"
  parser_next < SETS & !slot_in_use(parser_next)
==>
begin
  parser_next := parser_next + 1;
end;

-- dispatcher

-- A set opens a few cycles after its descriptor while the window has room,
-- long before the core's first record can reach a bank, so assignment is taken
-- to follow the opening unless the table is full.
rule "assign slice"
  assign_next < parser_next & picture_may_start(assign_next)
  & (set_state[assign_next] != UNOPENED | table_entries() = TABLE)
  & exists c: core_t do !port[c].busy end
==>
var chosen: boolean;
begin
  chosen := false;
  for c: core_t do
    if !chosen & !port[c].busy then
      port[c].busy := true;
      port[c].slice := assign_next;
      chosen := true;
    end;
  end;
  assign_next := assign_next + 1;
end;

rule "open set"
  open_next < parser_next & table_entries() < TABLE
==>
begin
  set_state[open_next] := OPEN;
  if expected_edges(open_next) = 0 then
    close_set(open_next);
  end;
  open_next := open_next + 1;
end;

rule "release picture"
  !all_released()
  & (forall s: seq_t do picture_of(s) != release_next | finished[s] end)
  & oldest_open() > last_seq(release_next)
==>
begin
  for e: edge_t do
    assert tasks[release_next][e] = (edge_exists(release_next, e) ? 1 : 0)
      "edge without exactly one task at picture release";
  end;
  release_next := release_next + 1;
end;

-- cores and ports

ruleset c: core_t do

  ruleset kind: kind_t do

    rule "send record"
      port[c].busy & port[c].count < QUEUE_DEPTH & may_send(c, kind)
    ==>
    var e: entry_t;
    begin
      e.kind := kind;
      e.index := port[c].sent[kind];
      push_record(c, e);
      port[c].sent[kind] := port[c].sent[kind] + 1;
    end;

    -- The port drops a record whose position is not above the last one of
    -- its kind, so the repeat never reaches a queue.
    rule "send duplicate record"
      STRAY & !stray_sent & port[c].busy & !port[c].done
      & port[c].sent[kind] > 0
      & (PORT_DROPS_DUPLICATES | port[c].count < QUEUE_DEPTH)
    ==>
    var e: entry_t;
    begin
      if PORT_DROPS_DUPLICATES then
        error_bit[1] := true;
      else
        e.kind := kind;
        e.index := port[c].sent[kind] - 1;
        push_record(c, e);
      end;
      stray_sent := true;
    end;

  end;

  rule "slice done"
    port[c].busy & !port[c].done & all_sent(c)
  ==>
  begin
    port[c].done := true;
    try_finish(c);
  end;

  -- A grant reaches its slot in the same step. The bank pipeline and its
  -- task credits are checked in sch_bank.m.
  rule "grant"
    port[c].busy & port[c].count > 0 & admitted(c)
  ==>
  begin
    store_record(port[c].slice, entry_record(port[c].slice, port[c].queue[0]));
    for i: 0..QUEUE_DEPTH - 2 do
      if i + 1 < port[c].count then
        port[c].queue[i] := port[c].queue[i + 1];
      else
        undefine port[c].queue[i];
      end;
    end;
    undefine port[c].queue[QUEUE_DEPTH - 1];
    port[c].count := port[c].count - 1;
    try_finish(c);
  end;

end;

rule "idle after the last picture"
  all_released()
==>
begin
end;

-- properties

invariant "no error bit but a dropped duplicate"
  !error_bit[0] & !error_bit[3] & !error_bit[4]
  & (!error_bit[1] | STRAY)
  & (!error_bit[2] | (STRAY & !PORT_DROPS_DUPLICATES));

function held_by(slot: slot_t): boolean;
begin
  if slot.half = EMPTY then return true; end;
  if STRAY & !PORT_DROPS_DUPLICATES then return true; end;
  return set_state[slot.owner] = OPEN & gen_of(slot.owner) = slot.gen;
end;

invariant "a held half belongs to a live set"
  (forall pl: plane_t do forall col: col_t do
     held_by(top_slot[pl][col]) & (top_slot[pl][col].half = EMPTY
       | top_slot[pl][col].owner % PLANES = pl)
   end end)
  & (forall t: 0..1 do forall n: slice_num_t do held_by(left_slot[t][n]) end end);

invariant "table holds at most its entries"
  table_entries() <= TABLE;

liveness "every picture is released"
  all_released();
