-- One boundary store bank cycle by cycle, one rule firing per clock edge

const
  PORTS: 3;
  QUEUE_DEPTH: 2;
  SCRIPT: 3;
  EDGES: 4;
  TASK_QUEUE: 2;

  PF_STALL: false;
  TRANSPORT_STAGE: true;
  PROBE_CHECKS_SLOT_STAGE: true;

type
  port_t: 0..PORTS - 1;
  step_t: 0..SCRIPT;
  edge_t: 0..EDGES - 1;
  half_t: enum { EMPTY, UPPER, LOWER };
  credit_t: 0..TASK_QUEUE;
  task_count_t: 0..TASK_QUEUE;

  record_t: record
    edge: edge_t;
    half: half_t;
  end;

  stage_t: record
    valid: boolean;
    rec: record_t;
    reserved: boolean;
    pairs: boolean;
  end;

  probe_t: record
    valid: boolean;
    port: port_t;
    write: boolean;
  end;

var
  arrived: array [port_t] of step_t;
  granted: array [port_t] of step_t;
  grant_pointer: port_t;
  probe_pointer: port_t;
  probe: probe_t;
  credits: credit_t;

  bank_input: stage_t;
  slot_stage: stage_t;
  sram_stage: stage_t;
  strength1: stage_t;
  strength2: stage_t;
  task_queue: array [0..TASK_QUEUE - 1] of edge_t;
  task_count: task_count_t;

  slot: array [edge_t] of half_t;
  sram_holds: array [edge_t] of boolean;
  tasks: array [edge_t] of 0..2;

-- The port scripts give each edge's two halves to different ports, and edge
-- 1 to one port in both halves.
function script(p: port_t; i: 0..SCRIPT - 1): record_t;
var r: record_t;
begin
  switch p
  case 0:
    switch i
    case 0: r.edge := 0; r.half := UPPER;
    case 1: r.edge := 1; r.half := UPPER;
    else r.edge := 1; r.half := LOWER;
    endswitch;
  case 1:
    switch i
    case 0: r.edge := 0; r.half := LOWER;
    case 1: r.edge := 2; r.half := UPPER;
    else r.edge := 3; r.half := LOWER;
    endswitch;
  else
    switch i
    case 0: r.edge := 3; r.half := UPPER;
    case 1: r.edge := 2; r.half := LOWER;
    else r.edge := 0; r.half := EMPTY;
    endswitch;
  endswitch;
  return r;
end;

function script_length(p: port_t): step_t;
begin
  if p = 2 then return 2; else return 3; end;
end;

function has_head(p: port_t): boolean;
begin
  return granted[p] < arrived[p];
end;

function head(p: port_t): record_t;
begin
  return script(p, granted[p]);
end;

function other(h: half_t): half_t;
begin
  if h = UPPER then return LOWER; else return UPPER; end;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.rec;
  undefine s.reserved;
  undefine s.pairs;
end;

function in_flight_to(e: edge_t): boolean;
begin
  return (bank_input.valid & bank_input.rec.edge = e)
       | (slot_stage.valid & slot_stage.rec.edge = e);
end;

function reserved_in_pipeline(): 0..5;
var n: 0..5;
begin
  n := 0;
  if bank_input.valid & bank_input.reserved then n := n + 1; end;
  if slot_stage.valid & slot_stage.reserved then n := n + 1; end;
  if sram_stage.valid & sram_stage.reserved then n := n + 1; end;
  if strength1.valid & strength1.reserved then n := n + 1; end;
  if strength2.valid & strength2.reserved then n := n + 1; end;
  return n;
end;

function all_done(): boolean;
begin
  return (forall p: port_t do granted[p] = script_length(p) end)
       & !bank_input.valid & !slot_stage.valid & !sram_stage.valid
       & !strength1.valid & !strength2.valid & task_count = 0;
end;

startstate "reset"
begin
  for p: port_t do
    arrived[p] := 0;
    granted[p] := 0;
  end;
  grant_pointer := 0;
  probe_pointer := 0;
  probe.valid := false;
  undefine probe.port;
  undefine probe.write;
  credits := TASK_QUEUE;
  clear_stage(bank_input);
  clear_stage(slot_stage);
  clear_stage(sram_stage);
  clear_stage(strength1);
  clear_stage(strength2);
  undefine task_queue;
  task_count := 0;
  for e: edge_t do
    slot[e] := EMPTY;
    sram_holds[e] := false;
    tasks[e] := 0;
  end;
end;

ruleset pf_ready: boolean; arrive0: boolean; arrive1: boolean; arrive2: boolean do
rule "clock"
  !all_done() & (!PF_STALL | !pf_ready)
==>
var
  next_credits: 0..TASK_QUEUE + 2;
  grant: boolean;
  chosen: port_t;
  p: port_t;
  r: record_t;
  next_probe: probe_t;
  new_input: stage_t;
  arrive: array [port_t] of boolean;
begin
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  arrive[2] := arrive2;
  next_credits := credits;

  -- arbitration: one grant, pointer moves past the granted port
  grant := false;
  for k: 0..PORTS - 1 do
    p := (grant_pointer + k) % PORTS;
    if !grant & has_head(p) then
      if credits > 0 | (probe.valid & probe.port = p & probe.write) then
        grant := true;
        chosen := p;
      end;
    end;
  end;
  clear_stage(new_input);
  if grant then
    new_input.valid := true;
    new_input.rec := head(chosen);
    new_input.reserved := !(probe.valid & probe.port = chosen & probe.write);
    if new_input.reserved then
      next_credits := next_credits - 1;
    end;
  end;

  -- probe: one head a cycle, round robin over the ports. The slot flops
  -- read here miss the record in the slot stage, whose update lands at this
  -- edge, so it is compared like the one in the bank input stage.
  next_probe.valid := false;
  undefine next_probe.port;
  undefine next_probe.write;
  for k: 0..PORTS - 1 do
    p := (probe_pointer + k) % PORTS;
    if !next_probe.valid & has_head(p) then
      next_probe.valid := true;
      next_probe.port := p;
      r := head(p);
      next_probe.write := slot[r.edge] != other(r.half)
                          & !(bank_input.valid & bank_input.rec.edge = r.edge)
                          & !(PROBE_CHECKS_SLOT_STAGE & slot_stage.valid
                              & slot_stage.rec.edge = r.edge)
                          & !(grant & new_input.rec.edge = r.edge);
      probe_pointer := (p + 1) % PORTS;
    end;
  end;
  if grant & next_probe.valid then
    if next_probe.port = chosen then
      next_probe.valid := false;
      undefine next_probe.port;
      undefine next_probe.write;
    end;
  end;
  probe := next_probe;

  -- merge toward the post-filter
  if pf_ready & task_count > 0 then
    for i: 0..TASK_QUEUE - 2 do
      if i + 1 < task_count then
        task_queue[i] := task_queue[i + 1];
      else
        undefine task_queue[i];
      end;
    end;
    undefine task_queue[TASK_QUEUE - 1];
    task_count := task_count - 1;
    next_credits := next_credits + 1;
  end;

  -- strength 2 into the task queue
  if strength2.valid & strength2.pairs then
    assert task_count < TASK_QUEUE "task pushed without a free queue entry";
    assert strength2.reserved "paired record granted without a credit";
    task_queue[task_count] := strength2.rec.edge;
    task_count := task_count + 1;
  end;

  -- SRAM: write the half or read the partner
  if sram_stage.valid then
    if sram_stage.pairs then
      assert sram_holds[sram_stage.rec.edge] "partner read before its write";
      sram_holds[sram_stage.rec.edge] := false;
    else
      sram_holds[sram_stage.rec.edge] := true;
    end;
  end;

  -- slot stage: state read and updated in the same cycle
  if slot_stage.valid then
    r := slot_stage.rec;
    if slot[r.edge] = other(r.half) then
      slot_stage.pairs := true;
      slot[r.edge] := EMPTY;
      assert tasks[r.edge] = 0 "edge paired twice";
      tasks[r.edge] := 1;
    else
      assert slot[r.edge] = EMPTY "own half already held";
      slot_stage.pairs := false;
      slot[r.edge] := r.half;
      if slot_stage.reserved then
        next_credits := next_credits + 1;
        slot_stage.reserved := false;
      end;
    end;
  end;

  -- A paired record keeps its reservation until the merge pops its task.
  strength2 := strength1;
  strength1 := sram_stage;
  sram_stage := slot_stage;
  if TRANSPORT_STAGE then
    slot_stage := bank_input;
    bank_input := new_input;
  else
    slot_stage := new_input;
  end;
  if grant then
    granted[chosen] := granted[chosen] + 1;
    grant_pointer := (chosen + 1) % PORTS;
  end;

  -- port queues fill
  for q: port_t do
    if arrive[q] & arrived[q] < script_length(q)
       & arrived[q] - granted[q] < QUEUE_DEPTH then
      arrived[q] := arrived[q] + 1;
    end;
  end;

  assert next_credits <= TASK_QUEUE "credit count overflow";
  credits := next_credits;
end;
end;

rule "idle after the last task"
  all_done()
==>
begin
end;

-- properties

invariant "every edge has one task at the end"
  !all_done() | forall e: edge_t do tasks[e] = 1 & slot[e] = EMPTY end;

invariant "credits, queued tasks and reservations add up to the queue"
  credits + task_count + reserved_in_pipeline() = TASK_QUEUE;

liveness "every record is granted and every task leaves"
  PF_STALL | all_done();

function head_would_write(p: port_t): boolean;
var r: record_t;
begin
  if !has_head(p) then return false; end;
  r := head(p);
  return slot[r.edge] != other(r.half) & !in_flight_to(r.edge);
end;

liveness "writes go on while the post-filter stalls"
  !PF_STALL | forall p: port_t do !head_would_write(p) end;
