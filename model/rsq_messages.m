-- Versions are held as offsets from the epoch (OLD, CURRENT, NEXT) and every
-- offset moves down by one when the epoch advances. The design compares 4-bit
-- versions modulo 16, which gives the same result while no more than three
-- versions are live, and the model checks that bound on every advance.

const
  LINK_COUNT: 2;
  CHANNEL_DEPTH: 1;
  QUEUE_DEPTH: 2;

type
  Link: scalarset(LINK_COUNT);
  Offset: enum { OLD, CURRENT, NEXT };
  Parity: 0..1;
  Kind: enum { DATA, CONTROL };
  Fate: enum { GOOD, BAD_CRC, CUT };

  Cell: record
    kind: Kind;
    version: Offset;
    fate: Fate;
  end;

  -- origin is the version the fabric gave the cell, version the one RSQ queued
  Entry: record
    version: Offset;
    origin: Offset;
  end;

  LinkState: record
    -- fabric side
    send_version: Offset;
    channel: array [0..CHANNEL_DEPTH-1] of Cell;
    channel_count: 0..CHANNEL_DEPTH;

    -- receiver
    open: boolean;
    open_cell: Cell;
    open_slot: boolean;

    -- judged, not yet committed
    pending: boolean;
    pending_cell: Cell;

    -- queue
    queue: array [0..QUEUE_DEPTH-1] of Entry;
    queue_count: 0..QUEUE_DEPTH;
    reserved: 0..QUEUE_DEPTH;

    version: Offset;
    force: boolean;

    -- set by a force until the fabric's own cells catch up
    forced: boolean;
  end;

var
  link: array [Link] of LinkState;
  epoch_parity: Parity;
  table_tag: array [Parity] of Offset;

function later(v: Offset): Offset;
begin
  switch v
  case OLD: return CURRENT;
  case CURRENT: return NEXT;
  else
    error "version more than one ahead of the epoch";
  end;
end;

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
  switch v
  case CURRENT: return epoch_parity;
  else
    return 1 - epoch_parity;
  end;
end;

function oldest(k: Link): Offset;
begin
  if link[k].queue_count > 0 then
    return link[k].queue[0].version;
  end;
  return link[k].version;
end;

-- a good data cell of version v that RSQ must still take in on link k
function can_arrive(k: Link; v: Offset): boolean;
begin
  if link[k].forced then
    return false;
  end;
  if link[k].send_version = v & link[k].version = v then
    return true;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < link[k].channel_count then
      if link[k].channel[i].kind = DATA & link[k].channel[i].version = v
         & link[k].channel[i].fate = GOOD then
        return true;
      end;
    end;
  end;
  if link[k].open & link[k].open_cell.kind = DATA
     & link[k].open_cell.version = v & link[k].open_cell.fate = GOOD then
    return true;
  end;
  if link[k].pending & link[k].pending_cell.kind = DATA
     & link[k].pending_cell.version = v then
    return true;
  end;
  return false;
end;

function queued(k: Link; v: Offset): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < link[k].queue_count & link[k].queue[i].origin = v then
      return true;
    end;
  end;
  return false;
end;

procedure release_slot(k: Link);
begin
  assert link[k].reserved > 0 "slot released that was never reserved";
  link[k].reserved := link[k].reserved - 1;
end;

procedure close_open(k: Link);
begin
  link[k].open := false;
  undefine link[k].open_cell;
  undefine link[k].open_slot;
end;

-- good cells fall to the version checks only on a link that was forced past them
procedure stale_drop(k: Link; c: Cell);
begin
  if c.fate = GOOD & !link[k].forced then
    error "good cell dropped by the version checks on a link that was never forced";
  end;
end;

-- fabric

ruleset k: Link; kind: Kind; fate: Fate do
  rule "fabric sends a data or idle cell"
    link[k].channel_count < CHANNEL_DEPTH
  ==>
  begin
    link[k].channel[link[k].channel_count].kind := kind;
    link[k].channel[link[k].channel_count].version := link[k].send_version;
    link[k].channel[link[k].channel_count].fate := fate;
    link[k].channel_count := link[k].channel_count + 1;
  end;
end;

-- The fabric starts a version only when the epoch is at most one behind it,
-- its table half is written, and no link is still two versions behind.
ruleset k: Link; fate: Fate do
  rule "fabric sends a marker"
    link[k].channel_count < CHANNEL_DEPTH
    & link[k].send_version != NEXT
    & table_tag[half(later(link[k].send_version))] = later(link[k].send_version)
    & forall j: Link do
        link[j].send_version = link[k].send_version
        | link[j].send_version = later(link[k].send_version)
      end
  ==>
  begin
    link[k].send_version := later(link[k].send_version);
    link[k].channel[link[k].channel_count].kind := CONTROL;
    link[k].channel[link[k].channel_count].version := link[k].send_version;
    link[k].channel[link[k].channel_count].fate := fate;
    link[k].channel_count := link[k].channel_count + 1;
  end;
end;

-- software writes the next version's half before the fabric starts it
rule "table write"
  table_tag[1 - epoch_parity] != NEXT
  & forall j: Link do link[j].send_version != NEXT end
==>
begin
  table_tag[1 - epoch_parity] := NEXT;
end;

-- receiver

ruleset k: Link do
  rule "start of cell"
    link[k].channel_count > 0
    & (!link[k].open | link[k].open_cell.fate = CUT)
  ==>
  var c: Cell;
  begin
    if link[k].open then
      -- FRAMING, the link failed inside the open cell
      if link[k].open_slot then
        release_slot(k);
      end;
      close_open(k);
    end;

    c := link[k].channel[0];
    for i: 0..CHANNEL_DEPTH-1 do
      if i < link[k].channel_count - 1 then
        link[k].channel[i] := link[k].channel[i+1];
      end;
    end;
    link[k].channel_count := link[k].channel_count - 1;
    undefine link[k].channel[link[k].channel_count];

    link[k].open := true;
    link[k].open_cell := c;
    link[k].open_slot := false;
    if c.kind = DATA & link[k].queue_count + link[k].reserved < QUEUE_DEPTH then
      link[k].open_slot := true;
      link[k].reserved := link[k].reserved + 1;
    end;
  end;

  rule "judge cell"
    link[k].open & link[k].open_cell.fate != CUT & !link[k].pending
  ==>
  var c: Cell;
  var slot: boolean;
  begin
    c := link[k].open_cell;
    slot := link[k].open_slot;
    close_open(k);

    if c.kind = DATA & !slot then
      -- QUEUE_FULL
    elsif c.fate = BAD_CRC then
      -- CRC_DATA or CRC_CONTROL
      if slot then
        release_slot(k);
      end;
    elsif c.version = OLD then
      -- VERSION_WINDOW
      stale_drop(k, c);
      if slot then
        release_slot(k);
      end;
    elsif c.version = CURRENT & link[k].version = NEXT then
      -- VERSION_OLD
      stale_drop(k, c);
      if slot then
        release_slot(k);
      end;
    else
      if c.version = link[k].version then
        link[k].forced := false;
      end;
      if c.kind = DATA | c.version != link[k].version then
        link[k].pending := true;
        link[k].pending_cell := c;
      end;
    end;
  end;

  rule "commit cell"
    link[k].pending
  ==>
  var c: Cell;
  begin
    c := link[k].pending_cell;
    link[k].pending := false;
    undefine link[k].pending_cell;

    if c.version = NEXT & link[k].version = CURRENT then
      link[k].version := NEXT;
    elsif c.version != link[k].version then
      error "commit of a version neither the link's nor the next";
    end;

    if c.kind = DATA then
      release_slot(k);
      assert link[k].queue_count < QUEUE_DEPTH "commit into a full queue";
      link[k].queue[link[k].queue_count].version := c.version;
      link[k].queue[link[k].queue_count].origin := c.version;
      link[k].queue_count := link[k].queue_count + 1;
    end;
  end;
end;

-- epoch unit and link timeout

-- A force strobe lands in the partition before the epoch can move, so the
-- advance waits for it here and the strobe always carries CURRENT.
rule "epoch advance"
  forall k: Link do oldest(k) != CURRENT & !link[k].force end
==>
begin
  epoch_parity := 1 - epoch_parity;
  table_tag[epoch_parity] := CURRENT;
  table_tag[1 - epoch_parity] := OLD;
  for k: Link do
    link[k].send_version := shifted(link[k].send_version);
    link[k].version := shifted(link[k].version);
    for i: 0..CHANNEL_DEPTH-1 do
      if i < link[k].channel_count then
        link[k].channel[i].version := shifted(link[k].channel[i].version);
      end;
    end;
    if link[k].open then
      link[k].open_cell.version := shifted(link[k].open_cell.version);
    end;
    if link[k].pending then
      link[k].pending_cell.version := shifted(link[k].pending_cell.version);
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < link[k].queue_count then
        link[k].queue[i].version := shifted(link[k].queue[i].version);
        link[k].queue[i].origin := shifted(link[k].queue[i].origin);
      end;
    end;
  end;
end;

-- the timer may run out at any time while its conditions hold
ruleset k: Link do
  rule "link timeout"
    !link[k].force
    & link[k].version = CURRENT
    & exists j: Link do link[j].version = NEXT end
  ==>
  begin
    link[k].force := true;
  end;

  rule "force strobe"
    link[k].force
  ==>
  begin
    if link[k].version = CURRENT then
      link[k].version := NEXT;
      link[k].forced := true;
      if link[k].open then
        if link[k].open_slot then
          release_slot(k);
        end;
        close_open(k);
      end;
      if link[k].pending then
        if link[k].pending_cell.kind = DATA then
          release_slot(k);
        end;
        link[k].pending := false;
        undefine link[k].pending_cell;
      end;
    end;
    link[k].force := false;
  end;
end;

-- release, with credit always given

ruleset k: Link do
  rule "release"
    link[k].queue_count > 0 & link[k].queue[0].version = CURRENT
  ==>
  var v: Offset;
  begin
    v := link[k].queue[0].origin;
    if v = OLD then
      error "cell released after its version was closed";
    end;
    for j: Link do
      if queued(j, shifted(v)) then
        error "newer cell released while an older one is queued";
      end;
      if can_arrive(j, shifted(v)) then
        error "newer cell released while an older one can still arrive";
      end;
    end;
    assert table_tag[half(v)] = v "bitmap taken from the wrong table half";

    for i: 0..QUEUE_DEPTH-1 do
      if i < link[k].queue_count - 1 then
        link[k].queue[i] := link[k].queue[i+1];
      end;
    end;
    link[k].queue_count := link[k].queue_count - 1;
    undefine link[k].queue[link[k].queue_count];
  end;

  rule "queued cell older than the epoch"
    link[k].queue_count > 0 & link[k].queue[0].version = OLD
  ==>
  begin
    error "queue holds a cell older than the epoch";
  end;
end;

startstate
begin
  undefine link;
  for k: Link do
    link[k].send_version := CURRENT;
    link[k].channel_count := 0;
    link[k].open := false;
    link[k].pending := false;
    link[k].queue_count := 0;
    link[k].reserved := 0;
    link[k].version := CURRENT;
    link[k].force := false;
    link[k].forced := false;
  end;
  epoch_parity := 0;
  table_tag[0] := CURRENT;
  table_tag[1] := NEXT;
end;

invariant "link versions within the window"
  forall k: Link do link[k].version != OLD end;

liveness "every queue drains"
  forall k: Link do link[k].queue_count = 0 end;
