-- Tresco-HDM lane, boundary, grant, window, queue and drain, one rule per core_clk edge

const
  SLOTS: 2;
  TARGETS: 2;
  LINES: 2;
  QUEUE_DEPTH: 2;
  WINDOW_ROWS: 2;
  PORTS: 2;
  XBAR_CREDITS: 1;

  -- link row offers: each slot empty or on one of the lines, (LINES + 1) ^ SLOTS codes
  OFFERS: 9;

  -- the link stops offering while this many requests are between ingress and the queues
  IN_FLIGHT: 3;

  -- tracker rule: 0 waits for rows past stage 1 before U, 1 also for the row captured
  -- into stage 1 at U, 2 flags every ungranted row past stage 1 and waits for granted rows
  TRACKER_RULE: 2;

  -- snoop updates come from a target that stops taking requests until its
  -- back-invalidate is answered, decoder updates from the register port
  SNOOP_UPDATES: true;
  DECODER_UPDATES: false;

  -- the crossbar may also leave both ports' entries at any edge, withholding credits
  XBAR_STALLS: false;

  -- decoder update: hold off while the ingress register holds a row, and count s2 as busy
  DECODER_WAIT_INGRESS: true;
  BUSY_INCLUDES_S2: true;

  -- the allocate flags rows that the stall holds as well as rows that move
  FLAG_HELD_ROWS: true;

  -- the allocate also flags the rows ahead of stage 1, in the ingress register and s0
  FLAG_AHEAD_ROWS: true;

type
  Slot: 0..SLOTS - 1;
  Target: 0..TARGETS - 1;
  Line: 0..LINES - 1;
  Version: 0..1;
  Port: 0..PORTS - 1;
  Stage: 0..3;
  WindowIndex: 0..WINDOW_ROWS - 1;
  Offer: 0..OFFERS - 1;
  Rank: 0..15;

  -- fields that a position does not use stay undefined
  Request: record
    valid: boolean;
    line: Line;
    flag: boolean;
    ahead: boolean;
    version: Version;
    target: Target;
    rank: Rank;
    waited: boolean;
  end;

  Row: array[Slot] of Request;

  XbarEntry: record
    valid: boolean;
    target: Target;
  end;

  -- none, release, or an allocate of a line
  SnoopChoice: 0..LINES + 1;
  AgentState: enum { AgentIdle, AgentAllocWait, AgentAnswered, AgentReleaseWait };
  ConfigState: enum { ConfigIdle, ConfigHold, ConfigWrite };

var
  -- lanes
  version: Version;
  tracker_valid: boolean;
  tracker_line: Line;
  link_ready: boolean;
  advance: boolean;
  ingress: Row;
  stage: array[Stage] of Row;
  in_flight: 0..32;

  -- boundary, grant and window
  head: Row;
  skid: Row;
  room: boolean;
  credit: array[Target] of 0..QUEUE_DEPTH;
  window: array[WindowIndex] of Row;
  window_rows: 0..WINDOW_ROWS;

  -- queues and drain
  queue: array[Target] of 0..QUEUE_DEPTH;
  round_robin: Target;
  xbar_credit: array[Port] of 0..XBAR_CREDITS;
  xbar_entry: array[Port] of XbarEntry;

  -- snoop port and the agent behind it
  snoop_valid: boolean;
  snoop_alloc: boolean;
  snoop_line: Line;
  update_pending: boolean;
  update_alloc: boolean;
  update_line: Line;
  done: boolean;
  agent: AgentState;
  blocked_valid: boolean;
  blocked_target: Target;

  -- decoder update sequence
  config: ConfigState;

-- row functions

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure ClearRow(var row: Row);
begin
  for k: Slot do
    ClearRequest(row[k]);
  end;
end;

function RowValid(row: Row): boolean;
begin
  for k: Slot do
    if row[k].valid then
      return true;
    end;
  end;
  return false;
end;

function CountTarget(row: Row; target: Target): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for k: Slot do
    if row[k].valid & row[k].target = target then
      count := count + 1;
    end;
  end;
  return count;
end;

function TargetOf(line: Line; decoder: Version): Target;
begin
  return (line + decoder) % TARGETS;
end;

function Matches(request: Request; line: Line): boolean;
begin
  return request.valid & request.line = line;
end;

procedure MarkRow(var row: Row);
begin
  for k: Slot do
    if row[k].valid then
      row[k].waited := true;
    end;
  end;
end;

procedure FlagRow(var row: Row; line: Line);
begin
  for k: Slot do
    if Matches(row[k], line) then
      row[k].flag := true;
    end;
  end;
end;

-- requests accepted before A on the line that make their stage-1 compare after U
procedure MarkAhead(var row: Row; line: Line);
begin
  for k: Slot do
    if Matches(row[k], line) then
      row[k].ahead := true;
    end;
  end;
end;

procedure LowerRank(var row: Row; target: Target);
begin
  for k: Slot do
    if row[k].valid & row[k].target = target then
      assert row[k].rank > 0 "younger request to a target written first";
      row[k].rank := row[k].rank - 1;
    end;
  end;
end;

function AnyWaited(): boolean;
begin
  for s: Stage do
    for k: Slot do
      if stage[s][k].valid & stage[s][k].waited then
        return true;
      end;
    end;
  end;
  for k: Slot do
    if (head[k].valid & head[k].waited) | (skid[k].valid & skid[k].waited) then
      return true;
    end;
  end;
  for w: WindowIndex do
    for k: Slot do
      if w < window_rows & window[w][k].valid & window[w][k].waited then
        return true;
      end;
    end;
  end;
  return false;
end;

function UnflaggedOnLine(row: Row; line: Line): boolean;
begin
  for k: Slot do
    if Matches(row[k], line) & !row[k].flag then
      return true;
    end;
  end;
  return false;
end;

function WindowCount(target: Target): 0..WINDOW_ROWS * SLOTS;
var
  count: 0..WINDOW_ROWS * SLOTS;
begin
  count := 0;
  for w: WindowIndex do
    if w < window_rows then
      count := count + CountTarget(window[w], target);
    end;
  end;
  return count;
end;

function InFlight(): 0..32;
var
  count: 0..32;
begin
  count := 0;
  for k: Slot do
    if ingress[k].valid then count := count + 1; end;
    if head[k].valid then count := count + 1; end;
    if skid[k].valid then count := count + 1; end;
    for s: Stage do
      if stage[s][k].valid then count := count + 1; end;
    end;
    for w: WindowIndex do
      if w < window_rows & window[w][k].valid then count := count + 1; end;
    end;
  end;
  return count;
end;

function OfferSize(offer: Offer): 0..SLOTS;
var
  code: 0..OFFERS;
  count: 0..SLOTS;
begin
  code := offer;
  count := 0;
  for k: Slot do
    if code % (LINES + 1) > 0 then
      count := count + 1;
    end;
    code := code / (LINES + 1);
  end;
  return count;
end;

function Busy(): boolean;
begin
  return RowValid(stage[0]) | RowValid(stage[1]) | (BUSY_INCLUDES_S2 & RowValid(stage[2]));
end;

function Empty(): boolean;
begin
  if RowValid(ingress) | RowValid(head) | RowValid(skid) | window_rows > 0 then
    return false;
  end;
  for s: Stage do
    if RowValid(stage[s]) then
      return false;
    end;
  end;
  for t: Target do
    if queue[t] > 0 then
      return false;
    end;
  end;
  for p: Port do
    if xbar_entry[p].valid then
      return false;
    end;
  end;
  return true;
end;

-- one core_clk edge

procedure Edge(offer: Offer; op: SnoopChoice; decoder_request: boolean; xbar_hold: boolean);
var
  old_version: Version;
  old_tracker_valid: boolean;
  old_tracker_line: Line;
  old_advance: boolean;
  old_room: boolean;
  old_link_ready: boolean;
  old_xbar_credit: array[Port] of 0..XBAR_CREDITS;
  old_queue: array[Target] of 0..QUEUE_DEPTH;
  old_busy: boolean;
  old_ingress: boolean;
  old_done: boolean;
  release_done: boolean;
  update: boolean;
  update_is_alloc: boolean;
  line: Line;
  written: array[Target] of boolean;
  picked: array[Target] of boolean;
  take: array[Target] of 0..SLOTS;
  granted: Row;
  moving: Row;
  captured: Row;
  rest: boolean;
  next_window: array[WindowIndex] of Row;
  next_rows: 0..WINDOW_ROWS;
  target: Target;
  code: 0..OFFERS;
  ahead: 0..15;
  found: boolean;
begin
  old_version := version;
  old_tracker_valid := tracker_valid;
  if tracker_valid then
    old_tracker_line := tracker_line;
  end;
  old_advance := advance;
  old_room := room;
  old_link_ready := link_ready;
  old_xbar_credit := xbar_credit;
  old_queue := queue;
  old_busy := Busy();
  old_ingress := RowValid(ingress);
  old_done := done;

  -- snp_done, decided on the state before the edge
  release_done := false;
  if update_pending & !AnyWaited() then
    if update_alloc then
      for s: Stage do
        if s > 0 then
          assert !UnflaggedOnLine(stage[s], update_line) "snp_done while an unflagged request on the line is in a lane";
        end;
      end;
      assert !UnflaggedOnLine(head, update_line) & !UnflaggedOnLine(skid, update_line)
        "snp_done while an unflagged request on the line is at the boundary";
      for w: WindowIndex do
        if w < window_rows then
          assert !UnflaggedOnLine(window[w], update_line) "snp_done while an unflagged request on the line is in the window";
        end;
      end;
    end;
    release_done := true;
  end;

  -- tracker update at edge U
  update := snoop_valid;
  update_is_alloc := snoop_valid & snoop_alloc;
  if update_is_alloc then
    line := snoop_line;
  end;
  if update then
    if TRACKER_RULE < 2 then
      for s: Stage do
        if s > 0 | (TRACKER_RULE = 1 & old_advance) then
          MarkRow(stage[s]);
        end;
      end;
      MarkRow(head);
      MarkRow(skid);
      for w: WindowIndex do
        if w < window_rows then
          MarkRow(window[w]);
        end;
      end;
    end;
    tracker_valid := snoop_alloc;
    update_pending := true;
    update_alloc := snoop_alloc;
    if snoop_alloc then
      tracker_line := snoop_line;
      update_line := snoop_line;
    else
      undefine tracker_line;
    end;
    snoop_valid := false;
    undefine snoop_alloc;
    undefine snoop_line;
  end;
  if release_done then
    update_pending := false;
    undefine update_alloc;
    undefine update_line;
  end;
  done := release_done;

  -- the crossbar takes every entry whose target is not held, and its credit pulse
  -- arrives at the same edge
  for p: Port do
    if xbar_entry[p].valid & !xbar_hold & !(blocked_valid & xbar_entry[p].target = blocked_target) then
      assert xbar_credit[p] < XBAR_CREDITS "crossbar credit returned with none outstanding";
      xbar_entry[p].valid := false;
      undefine xbar_entry[p].target;
      xbar_credit[p] := xbar_credit[p] + 1;
    end;
  end;

  -- drain: up to one head per port, round robin, one pop per queue
  for t: Target do
    picked[t] := false;
  end;
  for p: Port do
    if old_xbar_credit[p] > 0 then
      found := false;
      for i: Target do
        target := (round_robin + i) % TARGETS;
        if !found & old_queue[target] > 0 & !picked[target] then
          found := true;
          picked[target] := true;
          assert !xbar_entry[p].valid "crossbar port sent with its buffer full";
          xbar_entry[p].valid := true;
          xbar_entry[p].target := target;
          xbar_credit[p] := xbar_credit[p] - 1;
          queue[target] := queue[target] - 1;
          round_robin := (target + 1) % TARGETS;
        end;
      end;
    end;
  end;

  -- window: one queue write per target, oldest row first
  for t: Target do
    written[t] := false;
  end;
  for w: WindowIndex do
    if w < window_rows then
      for k: Slot do
        if window[w][k].valid then
          target := window[w][k].target;
          if !written[target] then
            assert old_queue[target] < QUEUE_DEPTH "queue written while full";
            assert window[w][k].rank = 0 "queue write out of link order";

            -- An ahead request can miss its flag only by a stage-1 compare after the
            -- release, and the agent releases only after snp_done.
            assert !window[w][k].ahead | window[w][k].flag
              "unflagged request accepted before the allocate written after snp_done";
            written[target] := true;
            queue[target] := queue[target] + 1;
            ClearRequest(window[w][k]);
          end;
        end;
      end;
    end;
  end;
  for t: Target do
    if written[t] then
      for w: WindowIndex do
        if w < window_rows then
          LowerRank(window[w], t);
        end;
      end;
      LowerRank(head, t);
      LowerRank(skid, t);
      LowerRank(stage[3], t);
    end;
  end;

  -- rows whose every entry is written leave the window
  next_rows := 0;
  for w: WindowIndex do
    ClearRow(next_window[w]);
  end;
  for w: WindowIndex do
    if w < window_rows & RowValid(window[w]) then
      next_window[next_rows] := window[w];
      next_rows := next_rows + 1;
    end;
  end;

  -- grant the head row in slot order
  ClearRow(granted);
  for t: Target do
    take[t] := 0;
  end;
  rest := false;
  for k: Slot do
    if head[k].valid then
      target := head[k].target;
      if old_room & credit[target] > take[target] then
        granted[k] := head[k];
        take[target] := take[target] + 1;
        ClearRequest(head[k]);
      else
        rest := true;
      end;
    end;
  end;
  for t: Target do
    credit[t] := credit[t] - take[t];
    if picked[t] then
      assert credit[t] < QUEUE_DEPTH "queue credit returned with none outstanding";
      credit[t] := credit[t] + 1;
    end;
  end;
  if RowValid(granted) then
    assert next_rows < WINDOW_ROWS "write window overflow";
    next_window[next_rows] := granted;
    next_rows := next_rows + 1;
  end;
  window := next_window;
  window_rows := next_rows;

  -- boundary head and skid
  ClearRow(moving);
  if old_advance then
    moving := stage[3];
  end;
  if !rest then
    if RowValid(skid) then
      assert !RowValid(moving) "row arrived at a full boundary";
      head := skid;
      ClearRow(skid);
    else
      head := moving;
    end;
  elsif RowValid(moving) then
    assert !RowValid(skid) "row arrived at a full boundary";
    skid := moving;
  end;

  -- lane stages
  if old_advance then
    -- stage 3: target from the decoder as it stands before the edge
    ClearRow(captured);
    for k: Slot do
      if stage[2][k].valid then
        assert stage[2][k].version = old_version "held row decoded with two decoder states";
        captured[k].valid := true;
        captured[k].line := stage[2][k].line;
        captured[k].flag := stage[2][k].flag;
        captured[k].ahead := stage[2][k].ahead;
        captured[k].waited := stage[2][k].waited;
        captured[k].target := TargetOf(stage[2][k].line, old_version);
      end;
    end;
    stage[3] := captured;

    -- stage 2
    for k: Slot do
      if stage[1][k].valid then
        assert stage[1][k].version = old_version "held row decoded with two decoder states";
      end;
    end;
    stage[2] := stage[1];

    -- stage 1: decoder compare and tracker compare
    ClearRow(captured);
    for k: Slot do
      if stage[0][k].valid then
        captured[k].valid := true;
        captured[k].line := stage[0][k].line;
        captured[k].version := old_version;
        captured[k].flag := stage[0][k].flag;
        if old_tracker_valid & old_tracker_line = stage[0][k].line then
          captured[k].flag := true;
        end;
        captured[k].ahead := stage[0][k].ahead & !captured[k].flag;
        captured[k].waited := stage[0][k].waited;
      end;
    end;
    stage[1] := captured;

    stage[0] := ingress;
    ClearRow(ingress);
    if old_link_ready then
      code := offer;
      for k: Slot do
        if code % (LINES + 1) > 0 then
          ingress[k].valid := true;
          ingress[k].line := code % (LINES + 1) - 1;
          ingress[k].flag := false;
          ingress[k].ahead := false;
          ingress[k].waited := false;
        end;
        code := code / (LINES + 1);
      end;
    end;
  else
    assert !old_link_ready "link ready while the lanes hold";
  end;

  -- ranks of the new stage-3 row, counted against every older request to its target
  for k: Slot do
    if stage[3][k].valid & isundefined(stage[3][k].rank) then
      target := stage[3][k].target;
      ahead := CountTarget(head, target) + CountTarget(skid, target);
      for w: WindowIndex do
        if w < window_rows then
          ahead := ahead + CountTarget(window[w], target);
        end;
      end;
      for j: Slot do
        if j < k & stage[3][j].valid & stage[3][j].target = target then
          ahead := ahead + 1;
        end;
      end;
      stage[3][k].rank := ahead;
    end;
  end;

  -- allocate at U flags every ungranted row past stage 1, held or moving
  if update_is_alloc & TRACKER_RULE = 2 & (FLAG_HELD_ROWS | old_advance) then
    for s: Stage do
      if s > 0 then
        FlagRow(stage[s], line);
      end;
    end;
    FlagRow(head, line);
    FlagRow(skid, line);
  end;

  -- and the rows ahead of stage 1: the one now in s0, moved or held, and a held ingress row
  if update_is_alloc & TRACKER_RULE = 2 & FLAG_AHEAD_ROWS then
    FlagRow(stage[0], line);
    if !old_advance then
      FlagRow(ingress, line);
    end;
  end;
  if update & TRACKER_RULE = 2 then
    for w: WindowIndex do
      if w < window_rows then
        MarkRow(window[w]);
      end;
    end;
  end;

  -- snoop agent
  if old_done then
    assert agent = AgentAllocWait | agent = AgentReleaseWait "snp_done with no update pending";
    if agent = AgentAllocWait then
      agent := AgentAnswered;
      blocked_valid := false;
      undefine blocked_target;
    else
      agent := AgentIdle;
    end;
  end;
  if op > 0 then
    assert !snoop_valid & !update_pending "snoop update accepted while not ready";
    snoop_valid := true;
    snoop_alloc := op > 1;
    if op > 1 then
      snoop_line := op - 2;
      agent := AgentAllocWait;
      blocked_valid := true;
      blocked_target := TargetOf(op - 2, version);

      -- A held ingress row was accepted before A, and a row taken at this edge was not.
      MarkAhead(stage[0], op - 2);
      if !old_advance then
        MarkAhead(ingress, op - 2);
      end;
    else
      agent := AgentReleaseWait;
    end;
  end;

  -- decoder update: hold the ingress, wait for the lanes, write, acknowledge
  switch config
  case ConfigIdle:
    if decoder_request then
      config := ConfigHold;
    end;
  case ConfigHold:
    if !old_busy & (!DECODER_WAIT_INGRESS | !old_ingress) then
      config := ConfigWrite;
    end;
  case ConfigWrite:
    version := 1 - version;
    config := ConfigIdle;
  end;

  -- registered controls
  advance := !RowValid(skid);
  room := window_rows < WINDOW_ROWS;
  link_ready := advance & config = ConfigIdle;
  in_flight := InFlight();
end;

startstate
begin
  version := 0;
  tracker_valid := false;
  undefine tracker_line;
  link_ready := true;
  advance := true;
  ClearRow(ingress);
  for s: Stage do
    ClearRow(stage[s]);
  end;
  ClearRow(head);
  ClearRow(skid);
  room := true;
  for t: Target do
    credit[t] := QUEUE_DEPTH;
    queue[t] := 0;
  end;
  for w: WindowIndex do
    ClearRow(window[w]);
  end;
  window_rows := 0;
  round_robin := 0;
  for p: Port do
    xbar_credit[p] := XBAR_CREDITS;
    xbar_entry[p].valid := false;
    undefine xbar_entry[p].target;
  end;
  snoop_valid := false;
  undefine snoop_alloc;
  undefine snoop_line;
  update_pending := false;
  undefine update_alloc;
  undefine update_line;
  done := false;
  agent := AgentIdle;
  blocked_valid := false;
  undefine blocked_target;
  config := ConfigIdle;
  in_flight := 0;
end;

-- environment choices at each edge
ruleset offer: Offer; op: SnoopChoice; decoder_request: boolean; xbar_hold: boolean do
  rule "edge"
    (offer = 0 | (link_ready & in_flight + OfferSize(offer) <= IN_FLIGHT))
    & (op = 0 | (SNOOP_UPDATES & !snoop_valid & !update_pending & !done
        & ((op > 1 & agent = AgentIdle) | (op = 1 & agent = AgentAnswered))))
    & (!decoder_request | (DECODER_UPDATES & config = ConfigIdle))
    & (!xbar_hold | XBAR_STALLS)
  ==>
  begin
    Edge(offer, op, decoder_request, xbar_hold);
  end;
end;

-- ownership of credits
invariant "queue credits conserved"
  forall t: Target do
    credit[t] + WindowCount(t) + queue[t] = QUEUE_DEPTH
  end;

invariant "crossbar credits conserved"
  forall p: Port do
    xbar_credit[p] + (xbar_entry[p].valid ? 1 : 0) = XBAR_CREDITS
  end;

-- tracker update against every stage offset, trivially hit without snoop updates
cover "allocate with a matching row in the ingress register"
  !SNOOP_UPDATES | (snoop_valid & snoop_alloc & Matches(ingress[0], snoop_line));
cover "allocate with a matching row in s0"
  !SNOOP_UPDATES | (snoop_valid & snoop_alloc & Matches(stage[0][0], snoop_line));
cover "allocate with a matching row in s1"
  !SNOOP_UPDATES | (snoop_valid & snoop_alloc & Matches(stage[1][0], snoop_line));
cover "allocate with a matching row in s2"
  !SNOOP_UPDATES | (snoop_valid & snoop_alloc & Matches(stage[2][0], snoop_line));
cover "allocate with a matching row in s3"
  !SNOOP_UPDATES | (snoop_valid & snoop_alloc & Matches(stage[3][0], snoop_line));
cover "allocate with a matching row at the head"
  !SNOOP_UPDATES | (snoop_valid & snoop_alloc & Matches(head[0], snoop_line));
cover "allocate with a matching row in the window"
  !SNOOP_UPDATES | (snoop_valid & snoop_alloc & window_rows > 0 & Matches(window[0][0], snoop_line));

-- release before a request ahead of stage 1 at U has made its compare, which needs a
-- stall that outlasts snp_done
cover "release with a request from ahead of stage 1 still ahead of it"
  !SNOOP_UPDATES | !XBAR_STALLS | (snoop_valid & !snoop_alloc & exists k: Slot do
    (ingress[k].valid & ingress[k].ahead) | (stage[0][k].valid & stage[0][k].ahead) end);

-- a one-entry queue never lets the window fill
cover "row partly granted"
  RowValid(head) & window_rows > 0 & RowValid(window[window_rows - 1]);
cover "window full"
  QUEUE_DEPTH = 1 | window_rows = WINDOW_ROWS;

liveness "every request drains and every update is answered"
  Empty() & !snoop_valid & !update_pending & config = ConfigIdle;
