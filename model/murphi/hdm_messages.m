-- Tresco-HDM messages: snoop updates, decoder updates and credits against requests in flight

const
  REQUESTS: 2;
  TARGETS: 2;
  LINES: 2;
  QUEUE_DEPTH: 1;
  BOUNDARY_ROWS: 2;
  WINDOW_ROWS: 2;
  XBAR_CREDITS: 1;
  WB_SLOTS: 2;
  OUTSTANDING: 2;

  -- 1 waits for every request past stage 1 at U, 2 flags the ungranted ones and
  -- waits only for granted requests
  TRACKER_RULE: 2;

  -- environment
  SNOOP_UPDATES: true;
  REGISTER_ACCESSES: true;
  CFG_RESETS: false;

  -- a cfg reset lasts until an acknowledge raised for the dropped request has also fallen
  RESET_COVERS_ACK: true;

type
  RequestId: scalarset(REQUESTS);
  Target: 0..TARGETS - 1;
  Line: 0..LINES - 1;
  Version: 0..1;
  SlotId: 0..WB_SLOTS - 1;
  UpdateIndex: 0..OUTSTANDING - 1;

  -- S1 stands for stages 1 and 2, Boundary for stage 3 and the boundary rows
  Position: enum { Idle, S0, S1, Boundary, Window, Queue, Crossbar };

  -- fields that a position does not use stay undefined
  Request: record
    position: Position;
    line: Line;
    slot: SlotId;
    flag: boolean;
    version: Version;
    target: Target;
    waited: array[UpdateIndex] of boolean;
  end;

  Update: record
    valid: boolean;
    alloc: boolean;
    line: Line;
  end;

  AgentState: enum { AgentIdle, AgentAllocOut, AgentAnswered, AgentReleaseOut, AgentReleaseAllocOut };
  CfgState: enum { CfgIdle, CfgRequest, CfgDrop, CfgReset, CfgWaitAckLow };
  CoreState: enum { CoreIdle, CoreHold, CoreAck };

var
  request: array[RequestId] of Request;
  older: array[RequestId] of array[RequestId] of boolean;
  slot_owner: array[SlotId] of record valid: boolean; id: RequestId; end;

  -- lanes
  version: Version;
  tracker_valid: boolean;
  tracker_line: Line;

  -- credits, crossbar returns in flight
  credit: array[Target] of 0..QUEUE_DEPTH;
  xbar_credit: 0..XBAR_CREDITS;
  xbar_returns: 0..XBAR_CREDITS;

  -- snoop port
  snoop_reg: Update;
  pending: array[UpdateIndex] of Update;
  dones: 0..OUTSTANDING;
  agent: AgentState;
  blocked_valid: boolean;
  blocked_target: Target;

  -- register port
  cfg: CfgState;
  cfg_id: boolean;
  req_level: boolean;
  req_sync: boolean;
  core: CoreState;
  core_id: boolean;
  core_dropped: boolean;
  ack_level: boolean;
  ack_sync: boolean;

-- small functions

procedure Retire(id: RequestId);
begin
  undefine request[id];
  request[id].position := Idle;
  for i: RequestId do
    older[i][id] := false;
    older[id][i] := false;
  end;
end;

function Count(position: Position): 0..REQUESTS;
var
  count: 0..REQUESTS;
begin
  count := 0;
  for i: RequestId do
    if request[i].position = position then
      count := count + 1;
    end;
  end;
  return count;
end;

function At(position: Position): boolean;
begin
  return Count(position) > 0;
end;

-- no older request is still at this position (for a target when given)
function Oldest(id: RequestId; by_target: boolean): boolean;
begin
  for i: RequestId do
    if older[i][id] & request[i].position = request[id].position
       & (!by_target | request[i].target = request[id].target) then
      return false;
    end;
  end;
  return true;
end;

function Holding(target: Target): 0..REQUESTS;
var
  count: 0..REQUESTS;
begin
  count := 0;
  for i: RequestId do
    if (request[i].position = Window | request[i].position = Queue) & request[i].target = target then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeSlot(): 0..WB_SLOTS;
begin
  for s: SlotId do
    if !slot_owner[s].valid then
      return s;
    end;
  end;
  return WB_SLOTS;
end;

function Granted(position: Position): boolean;
begin
  return position = Window;
end;

function PastStage1(position: Position): boolean;
begin
  return position = S1 | position = Boundary | position = Window;
end;

function Live(): 0..OUTSTANDING;
var
  count: 0..OUTSTANDING;
begin
  count := 0;
  for u: UpdateIndex do
    if pending[u].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function LanesBusy(): boolean;
begin
  return At(S0) | At(S1);
end;

function Quiet(): boolean;
begin
  for i: RequestId do
    if request[i].position != Idle then
      return false;
    end;
  end;
  return !snoop_reg.valid & Live() = 0 & dones = 0
         & (agent = AgentIdle | agent = AgentAnswered)
         & cfg = CfgIdle & core = CoreIdle & !req_level & !ack_level;
end;

startstate
begin
  for i: RequestId do
    Retire(i);
  end;
  for s: SlotId do
    slot_owner[s].valid := false;
    undefine slot_owner[s].id;
  end;
  version := 0;
  tracker_valid := false;
  undefine tracker_line;
  for t: Target do
    credit[t] := QUEUE_DEPTH;
  end;
  xbar_credit := XBAR_CREDITS;
  xbar_returns := 0;
  undefine snoop_reg;
  snoop_reg.valid := false;
  for u: UpdateIndex do
    undefine pending[u];
    pending[u].valid := false;
  end;
  dones := 0;
  agent := AgentIdle;
  blocked_valid := false;
  undefine blocked_target;
  cfg := CfgIdle;
  cfg_id := false;
  req_level := false;
  req_sync := false;
  core := CoreIdle;
  undefine core_id;
  core_dropped := false;
  ack_level := false;
  ack_sync := false;
end;

-- link: an RwD header enters stage 0 in link order and its line takes the lowest free slot

ruleset id: RequestId; line: Line do
  rule "link header"
    request[id].position = Idle & !At(S0) & core != CoreHold & FreeSlot() < WB_SLOTS
  ==>
  var
    slot: SlotId;
  begin
    slot := FreeSlot();
    assert !slot_owner[slot].valid "write-buffer slot held twice";
    request[id].position := S0;
    request[id].line := line;
    slot_owner[slot].valid := true;
    slot_owner[slot].id := id;
    request[id].slot := slot;
    for u: UpdateIndex do
      request[id].waited[u] := false;
    end;
    for i: RequestId do
      older[i][id] := request[i].position != Idle & i != id;
    end;
  end;
end;

-- lanes

ruleset id: RequestId do
  rule "stage 1"
    request[id].position = S0 & !At(S1)
  ==>
  begin
    request[id].position := S1;
    request[id].version := version;
    request[id].flag := false;
    if tracker_valid then
      request[id].flag := tracker_line = request[id].line;
    end;
  end;

  rule "stage 3"
    request[id].position = S1 & Count(Boundary) < BOUNDARY_ROWS
  ==>
  begin
    assert request[id].version = version "decode mixes two decoder states";
    request[id].position := Boundary;
    request[id].target := (request[id].line + version) % TARGETS;
    undefine request[id].version;
  end;

  -- grant the oldest boundary request against its target's credit and the window
  rule "grant"
    request[id].position = Boundary & Oldest(id, false)
    & credit[request[id].target] > 0 & Count(Window) < WINDOW_ROWS
  ==>
  begin
    credit[request[id].target] := credit[request[id].target] - 1;
    request[id].position := Window;
  end;

  -- one queue write per target, oldest first
  rule "queue write"
    request[id].position = Window & Oldest(id, true)
  ==>
  begin
    for i: RequestId do
      if older[i][id] & !isundefined(request[i].target) & request[i].target = request[id].target then
        assert request[i].position = Queue | request[i].position = Crossbar "queue written out of link order";
      end;
    end;
    request[id].position := Queue;
    for u: UpdateIndex do
      request[id].waited[u] := false;
    end;
  end;

  -- drain: read the line, free its slot, send the header, return the queue credit
  rule "drain"
    request[id].position = Queue & Oldest(id, true) & xbar_credit > 0
  ==>
  begin
    for i: RequestId do
      if older[i][id] & !isundefined(request[i].target) & request[i].target = request[id].target then
        assert request[i].position = Crossbar "request left ahead of an older one to its target";
      end;
    end;
    xbar_credit := xbar_credit - 1;
    assert credit[request[id].target] < QUEUE_DEPTH "queue credit returned with none outstanding";
    credit[request[id].target] := credit[request[id].target] + 1;
    assert slot_owner[request[id].slot].valid & slot_owner[request[id].slot].id = id
      "write-buffer slot freed by a request that does not hold it";
    slot_owner[request[id].slot].valid := false;
    undefine slot_owner[request[id].slot].id;
    request[id].position := Crossbar;
  end;

  -- the target takes the header unless it waits for its back-invalidate
  rule "target accepts"
    request[id].position = Crossbar & Oldest(id, false)
    & !(blocked_valid & blocked_target = request[id].target)
  ==>
  begin
    xbar_returns := xbar_returns + 1;
    Retire(id);
  end;
end;

-- crossbar credit return

rule "crossbar credit return"
  xbar_returns > 0
==>
begin
  assert xbar_credit < XBAR_CREDITS "crossbar credit returned with none outstanding";
  xbar_credit := xbar_credit + 1;
  xbar_returns := xbar_returns - 1;
end;

-- snoop agent: a target sends a back-invalidate and stops taking requests until it is
-- answered, the host allocates the line and answers after snp_done, then releases

ruleset line: Line do
  rule "allocate sent"
    SNOOP_UPDATES & (agent = AgentIdle | agent = AgentReleaseOut) & !snoop_reg.valid & Live() + dones < OUTSTANDING
  ==>
  begin
    snoop_reg.valid := true;
    snoop_reg.alloc := true;
    snoop_reg.line := line;
    blocked_valid := true;
    blocked_target := (line + version) % TARGETS;
    agent := agent = AgentIdle ? AgentAllocOut : AgentReleaseAllocOut;
  end;
end;

rule "release sent"
  agent = AgentAnswered & !snoop_reg.valid & Live() + dones < OUTSTANDING
==>
begin
  snoop_reg.valid := true;
  snoop_reg.alloc := false;
  undefine snoop_reg.line;
  agent := AgentReleaseOut;
end;

rule "snp_done received"
  dones > 0
==>
begin
  dones := dones - 1;
  switch agent
  case AgentAllocOut:
    agent := AgentAnswered;
    blocked_valid := false;
    undefine blocked_target;
  case AgentReleaseOut:
    agent := AgentIdle;
  case AgentReleaseAllocOut:
    agent := AgentAllocOut;
  else
    error "snp_done with no update pending";
  end;
end;

-- tracker update at edge U
rule "tracker update"
  snoop_reg.valid & Live() < OUTSTANDING
==>
var
  index: UpdateIndex;
begin
  index := Live();
  pending[index] := snoop_reg;
  tracker_valid := snoop_reg.alloc;
  if snoop_reg.alloc then
    tracker_line := snoop_reg.line;
  else
    undefine tracker_line;
  end;
  for i: RequestId do
    if TRACKER_RULE = 2 then
      if Granted(request[i].position) then
        request[i].waited[index] := true;
      elsif snoop_reg.alloc & PastStage1(request[i].position) & request[i].line = snoop_reg.line then
        request[i].flag := true;
      end;
    elsif PastStage1(request[i].position) then
      request[i].waited[index] := true;
    end;
  end;
  undefine snoop_reg;
  snoop_reg.valid := false;
end;

-- snp_done for the oldest update, in order
rule "snp_done sent"
  pending[0].valid & !(exists i: RequestId do request[i].position != Idle & request[i].waited[0] end)
==>
begin
  if pending[0].alloc then
    for i: RequestId do
      if PastStage1(request[i].position) & request[i].line = pending[0].line then
        assert request[i].flag "snp_done before an earlier unflagged request on the line was queued";
      end;
    end;
  end;
  for u: UpdateIndex do
    if u < OUTSTANDING - 1 then
      pending[u] := pending[u + 1];
    end;
  end;
  undefine pending[OUTSTANDING - 1];
  pending[OUTSTANDING - 1].valid := false;
  for i: RequestId do
    if request[i].position != Idle then
      for u: UpdateIndex do
        if u < OUTSTANDING - 1 then
          request[i].waited[u] := request[i].waited[u + 1];
        end;
      end;
      request[i].waited[OUTSTANDING - 1] := false;
    end;
  end;
  dones := dones + 1;
end;

-- register port, cfg side

rule "cfg request"
  REGISTER_ACCESSES & cfg = CfgIdle
==>
begin
  cfg_id := !cfg_id;
  req_level := true;
  cfg := CfgRequest;
end;

rule "cfg sees acknowledge"
  cfg = CfgRequest & ack_sync
==>
begin
  assert core = CoreAck & core_id = cfg_id "acknowledge for another access";
  req_level := false;
  cfg := CfgDrop;
end;

rule "cfg sees acknowledge low"
  cfg = CfgDrop & !ack_sync
==>
begin
  cfg := CfgIdle;
end;

rule "cfg reset"
  CFG_RESETS & cfg != CfgReset
==>
begin
  req_level := false;
  cfg := CfgReset;
end;

-- the reset lasts until the core has seen the request low
rule "cfg reset ends"
  cfg = CfgReset & !req_sync & (!RESET_COVERS_ACK | (core != CoreAck & !ack_level & !ack_sync))
==>
begin
  cfg := CfgWaitAckLow;
end;

rule "cfg starts after acknowledge low"
  cfg = CfgWaitAckLow & !ack_sync
==>
begin
  cfg := CfgIdle;
end;

-- the core samples the synchronized request every cycle, so it never misses a drop
rule "request synchronizer"
  req_sync != req_level
==>
begin
  req_sync := req_level;
  if !req_level & core = CoreHold then
    core_dropped := true;
  end;
end;

rule "acknowledge synchronizer"
  ack_sync != ack_level
==>
begin
  ack_sync := ack_level;
end;

-- register port, core side: hold the ingress, wait for the lanes, write, acknowledge

rule "core captures"
  core = CoreIdle & req_sync & !ack_level
==>
begin
  core := CoreHold;
  core_id := cfg_id;
  core_dropped := false;
end;

rule "decoder update"
  core = CoreHold & !LanesBusy()
==>
begin
  version := 1 - version;
  if core_dropped | !req_sync then
    core := CoreIdle;
    undefine core_id;
  else
    ack_level := true;
    core := CoreAck;
  end;
  core_dropped := false;
end;

rule "core drops acknowledge"
  core = CoreAck & !req_sync
==>
begin
  ack_level := false;
  core := CoreIdle;
  undefine core_id;
end;

-- an acknowledge the cfg side does not expect

invariant "acknowledge with no request"
  !(ack_sync & cfg = CfgIdle);

-- ownership

invariant "write-buffer slot held twice"
  forall s: SlotId do
    slot_owner[s].valid ->
      (request[slot_owner[s].id].position != Idle & request[slot_owner[s].id].slot = s)
  end;

invariant "queue credits conserved"
  forall t: Target do
    credit[t] + Holding(t) = QUEUE_DEPTH
  end;

invariant "crossbar credits conserved"
  xbar_credit + xbar_returns + Count(Crossbar) = XBAR_CREDITS;

liveness "requests drain and every update and access completes"
  Quiet();
