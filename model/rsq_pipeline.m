-- One rule firing is one rising edge of core_clk. Versions are offsets from the
-- top's epoch register and move down by one when it advances, as in the
-- message model. The link side commits, loads or forces one link per cycle.
-- P0 has two links and P1 one, and each link holds one cell, which keeps the
-- run inside five minutes. A data cell that moves its link is covered by a
-- marker and a data cell in the next cycle.

const
  PART_COUNT: 2;
  LOCAL_COUNT: 2;
  LINK_COUNT: 3;
  QUEUE_DEPTH: 1;
  SLOT_STAGES: 4;

type
  Part: 0..PART_COUNT-1;
  Local: 0..LOCAL_COUNT-1;
  LinkIndex: 0..LINK_COUNT-1;
  Lane: 0..1;
  Parity: 0..1;
  Offset: enum { OLD, CURRENT, NEXT };

  -- grant choice of one partition: 0 none, else 1 + 2*link + lane
  Choice: 0..2*LOCAL_COUNT;
  SecondChoice: 0..2;

  -- link side event of one cycle
  EventKind: enum { NONE, COMMIT_DATA, COMMIT_MARKER, LOAD, TIMEOUT, TABLE_REQUEST };

  Stage: record
    valid: boolean;
    lane: Lane;
    parity: Parity;
    version: Offset;
  end;

  LinkState: record
    queue: array [0..QUEUE_DEPTH-1] of Offset;
    count: 0..QUEUE_DEPTH;
    loaded: 0..QUEUE_DEPTH;
    head_granted: boolean;
    version: Offset;

    -- partition report registers
    head_valid: boolean;
    head_version: Offset;
    report_version: Offset;
    report_oldest: Offset;

    -- top input registers
    top_version: Offset;
    top_oldest: Offset;

    -- scheduler mask, granted in the previous cycle
    mask: boolean;

    -- partition force register
    force: boolean;
    force_version: Offset;
  end;

  PartState: record
    grant_valid: boolean;
    grant_link: Local;
    grant_lane: Lane;
    cell: Stage;
    top: Stage;
  end;

var
  link: array [LinkIndex] of LinkState;
  part: array [Part] of PartState;
  lane: array [Lane] of Stage;
  epoch_parity: Parity;
  partition_epoch: Offset;
  table_tag: array [Parity] of Offset;
  table_request: boolean;
  slot: array [1..SLOT_STAGES] of boolean;
  write_half: Parity;
  write_version: Offset;

function shifted(v: Offset): Offset;
begin
  switch v
  case NEXT: return CURRENT;
  case CURRENT: return OLD;
  else
    error "version more than one behind the epoch";
  end;
end;

function half(v: Offset): Parity;
begin
  if v = CURRENT then
    return epoch_parity;
  end;
  return 1 - epoch_parity;
end;

function index(p: Part; i: Local): LinkIndex;
begin
  return p * LOCAL_COUNT + i;
end;

function oldest(l: LinkIndex): Offset;
begin
  if link[l].count > 0 then
    return link[l].queue[0];
  end;
  return link[l].version;
end;

function eligible(l: LinkIndex): boolean;
begin
  return link[l].head_valid & link[l].head_version = CURRENT & !link[l].mask;
end;

function choice_link(p: Part; c: Choice): LinkIndex;
begin
  return index(p, (c - 1) / 2);
end;

function choice_lane(c: Choice): Lane;
begin
  return (c - 1) % 2;
end;

-- a grant of cycle g must pass every check of the plan's release decision
function legal(first: Choice; second: SecondChoice; take_slot: boolean): boolean;
begin
  if take_slot & (first != 0 | second != 0) then
    return false;
  end;
  if take_slot & !table_request then
    return false;
  end;
  if first != 0 & !eligible(choice_link(0, first)) then
    return false;
  end;
  if second != 0 & !eligible(choice_link(1, second)) then
    return false;
  end;
  if first != 0 & second != 0 & choice_lane(first) = choice_lane(second) then
    return false;
  end;
  return true;
end;

function event_allowed(event: EventKind; l: LinkIndex): boolean;
begin
  switch event
  case NONE:
    return l = 0;
  case COMMIT_DATA:
    return link[l].count < QUEUE_DEPTH;
  case COMMIT_MARKER:
    return link[l].version = CURRENT
           & partition_epoch = CURRENT & table_tag[half(NEXT)] = NEXT;
  case LOAD:
    return link[l].loaded < link[l].count;
  case TIMEOUT:
    return !link[l].force & link[l].top_version = CURRENT
           & exists j: LinkIndex do link[j].top_version = NEXT end;
  case TABLE_REQUEST:
    return l = 0 & !table_request & table_tag[half(NEXT)] != NEXT
           & forall j: 1..SLOT_STAGES do !slot[j] end
           & forall j: LinkIndex do link[j].version != NEXT end;
  end;
  return false;
end;

procedure shift_stage(var s: Stage);
begin
  if s.valid then
    s.version := shifted(s.version);
  end;
end;

ruleset first: Choice; second: SecondChoice; take_slot: boolean; event: EventKind; target: LinkIndex do
  rule "clock"
    legal(first, second, take_slot) & event_allowed(event, target)
  ==>
  var next_link: array [LinkIndex] of LinkState;
  var next_part: array [Part] of PartState;
  var next_lane: array [Lane] of Stage;
  var choice: Choice;
  var granted: LinkIndex;
  var popped: LinkIndex;
  var advance: boolean;
  var forced: boolean;
  var lane_used: boolean;
  begin
    next_link := link;
    next_part := part;

    -- release decision, cycle g
    for l: LinkIndex do
      next_link[l].mask := false;
    end;
    for p: Part do
      if p = 0 then
        choice := first;
      else
        choice := second;
      end;
      if choice != 0 then
        granted := choice_link(p, choice);
        if link[granted].head_granted then
          error "link granted twice for one cell";
        end;
        assert link[granted].count > 0 & link[granted].loaded > 0 "grant of a head that is not whole";
        assert link[granted].queue[0] = link[granted].head_version "head report does not match the head";
        for j: LinkIndex do
          for i: 0..QUEUE_DEPTH-1 do
            if i < link[j].count then
              if link[j].queue[i] = OLD then
                error "newer cell granted while an older one is queued";
              end;
            end;
          end;
          if link[j].version = OLD then
            error "newer cell granted while a link has not passed to its version";
          end;
        end;
        next_link[granted].head_granted := true;
        next_link[granted].mask := true;
        next_part[p].grant_valid := true;
        next_part[p].grant_link := (choice - 1) / 2;
        next_part[p].grant_lane := choice_lane(choice);
      else
        next_part[p].grant_valid := false;
        undefine next_part[p].grant_link;
        undefine next_part[p].grant_lane;
      end;
    end;

    -- pop in the cycle after the grant register loads
    for p: Part do
      if part[p].grant_valid then
        popped := index(p, part[p].grant_link);
        assert link[popped].head_granted "pop of a head that was not granted";
        next_part[p].cell.valid := true;
        next_part[p].cell.lane := part[p].grant_lane;
        next_part[p].cell.version := link[popped].queue[0];
        next_part[p].cell.parity := half(link[popped].queue[0]);
        for i: 0..QUEUE_DEPTH-1 do
          if i < link[popped].count - 1 then
            next_link[popped].queue[i] := link[popped].queue[i+1];
          end;
        end;
        next_link[popped].count := link[popped].count - 1;
        undefine next_link[popped].queue[next_link[popped].count];
        next_link[popped].loaded := link[popped].loaded - 1;
        next_link[popped].head_granted := false;
      else
        next_part[p].cell.valid := false;
        undefine next_part[p].cell.lane;
        undefine next_part[p].cell.parity;
        undefine next_part[p].cell.version;
      end;
    end;

    -- report registers see the queue after this cycle's pop
    for l: LinkIndex do
      next_link[l].head_valid := next_link[l].loaded > 0;
      if next_link[l].loaded > 0 then
        next_link[l].head_version := next_link[l].queue[0];
      else
        undefine next_link[l].head_version;
      end;
      next_link[l].report_version := link[l].version;
      if next_link[l].count > 0 then
        next_link[l].report_oldest := next_link[l].queue[0];
      else
        next_link[l].report_oldest := link[l].version;
      end;
      next_link[l].top_version := link[l].report_version;
      next_link[l].top_oldest := link[l].report_oldest;
    end;

    -- force register taken only at the version being left
    for l: LinkIndex do
      forced := false;
      if link[l].force then
        if link[l].force_version = link[l].version then
          next_link[l].version := NEXT;
          forced := true;
        end;
        next_link[l].force := false;
        undefine next_link[l].force_version;
      end;

      if l = target then
        switch event
        case COMMIT_DATA:
          if forced & link[l].version = CURRENT then
            -- dropped with the link's uncommitted cells
          else
            next_link[l].queue[next_link[l].count] := link[l].version;
            next_link[l].count := next_link[l].count + 1;
          end;
        case COMMIT_MARKER:
          next_link[l].version := NEXT;
        case LOAD:
          next_link[l].loaded := next_link[l].loaded + 1;
        case TIMEOUT:
          next_link[l].force := true;
          next_link[l].force_version := CURRENT;
        else
        end;
      end;
    end;

    -- top input registers and crossbar
    for p: Part do
      next_part[p].top := part[p].cell;
    end;
    for ln: Lane do
      lane_used := false;
      undefine next_lane[ln];
      next_lane[ln].valid := false;
      for p: Part do
        if part[p].top.valid & part[p].top.lane = ln then
          if lane_used then
            error "two cells steered to one lane";
          end;
          lane_used := true;
          next_lane[ln] := part[p].top;
        end;
      end;
    end;

    -- group table lookups from the lane registers
    for ln: Lane do
      if lane[ln].valid then
        if slot[SLOT_STAGES] then
          error "table access meets a lookup";
        end;
        assert lane[ln].parity = half(lane[ln].version) "cell parity differs from its version";
        assert table_tag[lane[ln].parity] = lane[ln].version "lookup reads a half written for another version";
      end;
    end;

    -- table slot and register access
    if slot[SLOT_STAGES] then
      table_tag[write_half] := write_version;
      undefine write_half;
      undefine write_version;
    end;
    for j: 1..SLOT_STAGES do
      if j < SLOT_STAGES then
        slot[SLOT_STAGES + 1 - j] := slot[SLOT_STAGES - j];
      end;
    end;
    slot[1] := take_slot;
    if take_slot then
      table_request := false;
    end;
    if event = TABLE_REQUEST then
      table_request := true;
      write_half := half(NEXT);
      write_version := NEXT;
    end;

    -- epoch register and its copy in the partitions
    advance := forall l: LinkIndex do link[l].top_oldest != CURRENT end;
    partition_epoch := CURRENT;

    link := next_link;
    part := next_part;
    lane := next_lane;

    if advance then
      epoch_parity := 1 - epoch_parity;
      partition_epoch := OLD;
      for p: Parity do
        table_tag[p] := shifted(table_tag[p]);
      end;
      if !isundefined(write_version) then
        write_version := shifted(write_version);
      end;
      for l: LinkIndex do
        for i: 0..QUEUE_DEPTH-1 do
          if i < link[l].count then
            link[l].queue[i] := shifted(link[l].queue[i]);
          end;
        end;
        link[l].version := shifted(link[l].version);
        if link[l].head_valid then
          link[l].head_version := shifted(link[l].head_version);
        end;
        link[l].report_version := shifted(link[l].report_version);
        link[l].report_oldest := shifted(link[l].report_oldest);
        link[l].top_version := shifted(link[l].top_version);
        link[l].top_oldest := shifted(link[l].top_oldest);
        if link[l].force then
          link[l].force_version := shifted(link[l].force_version);
        end;
      end;
      for p: Part do
        shift_stage(part[p].cell);
        shift_stage(part[p].top);
      end;
      for ln: Lane do
        shift_stage(lane[ln]);
      end;
    end;
  end;
end;

startstate
begin
  undefine link;
  undefine part;
  undefine lane;
  for l: LinkIndex do
    link[l].count := 0;
    link[l].loaded := 0;
    link[l].head_granted := false;
    link[l].version := CURRENT;
    link[l].head_valid := false;
    link[l].report_version := CURRENT;
    link[l].report_oldest := CURRENT;
    link[l].top_version := CURRENT;
    link[l].top_oldest := CURRENT;
    link[l].mask := false;
    link[l].force := false;
  end;
  for p: Part do
    part[p].grant_valid := false;
    part[p].cell.valid := false;
    part[p].top.valid := false;
  end;
  for ln: Lane do
    lane[ln].valid := false;
  end;
  epoch_parity := 0;
  partition_epoch := CURRENT;
  table_tag[0] := CURRENT;
  table_tag[1] := NEXT;
  table_request := false;
  for j: 1..SLOT_STAGES do
    slot[j] := false;
  end;
  undefine write_half;
  undefine write_version;
end;

invariant "no queued cell older than the epoch"
  forall l: LinkIndex do
    forall i: 0..QUEUE_DEPTH-1 do
      i >= link[l].count | link[l].queue[i] != OLD
    end
  end;

invariant "every link at the epoch or the next"
  forall l: LinkIndex do link[l].version != OLD end;

liveness "every queue drains"
  forall l: LinkIndex do link[l].count = 0 end;

liveness "every table request gets a slot"
  !table_request;
