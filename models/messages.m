-- Tag and completion messages

-- Left out
-- Time is not modelled. A timeout can fire at any point while a read is
-- open, also before its request has left the port. A drain ends only once
-- the request has left and no message of the tag is left in flight, because
-- the drain time exceeds the life of any completion.
-- Requests are two 64-byte units, so a read has at most two completions.
-- Data is a ghost mark per unit, not bytes. Status values, the 56-tag cap
-- per direction, the release funnel, the markers and the notifier are not
-- modelled. Grant takes any free tag, which covers the find-first-set order.
-- A port sends its waiting requests in any order, and a request that a reset
-- discards is the same as one that is sent and lost.

const
  TAGS: 2;
  UNITS: 2;
  NET_SIZE: 4;

type
  tag_t: scalarset(TAGS);
  position_t: 0..TAGS-1;
  unit_t: 0..UNITS-1;
  count_t: 0..UNITS;
  remain_t: 1..UNITS;
  net_t: scalarset(NET_SIZE);

  direction_t: enum { PUTS, GETS };
  port_t: enum { HOST, FABRIC };
  kind_t: enum { WAITING, REQUEST, COMPLETION };
  data_t: enum { OLD, OWN };

  -- POISONED stands for the poisoned bit and for err from the controller
  status_t: enum { SUCCESS, POISONED, BAD_STATUS };
  second_t: enum { NONE, SPLIT_SUCCESS, SPLIT_POISONED, SPLIT_BAD_STATUS };

  tag_record: record
    busy: boolean;
    direction: direction_t;
    listed: boolean;
    received: count_t;
    failed: boolean;
    quarantine: boolean;
    drain_only: boolean;

    -- Checking only
    older: 0..TAGS-1;
    slot: array [unit_t] of data_t;
  end;

  message: record
    kind: kind_t;
    tag: tag_t;
    port: port_t;
    byte_count: remain_t;
    length: count_t;
    status: status_t;

    -- Checking only
    stale: boolean;
  end;

  order_list: record
    count: 0..TAGS;
    entry: array [position_t] of tag_t;
  end;

var
  tags: array [tag_t] of tag_record;
  net: array [net_t] of message;
  order: array [direction_t] of order_list;
  fabric_up: boolean;
  core_reset_spare: boolean;
  fabric_reset_spare: boolean;

function port_of(direction: direction_t): port_t;
begin
  if direction = PUTS then
    return HOST;
  end;
  return FABRIC;
end;

function free_slots(): 0..NET_SIZE;
var
  count: 0..NET_SIZE;
begin
  count := 0;
  for n: net_t do
    if isundefined(net[n].kind) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Request of the tag still held at its port
function waiting(tag: tag_t): boolean;
begin
  return exists n: net_t do
    !isundefined(net[n].kind) & net[n].kind = WAITING & net[n].tag = tag
  end;
end;

-- Request or completion of the tag that has left its port
function in_flight(tag: tag_t): boolean;
begin
  return exists n: net_t do
    !isundefined(net[n].kind) & net[n].kind != WAITING & net[n].tag = tag
  end;
end;

procedure queue_request(tag: tag_t; port: port_t);
var
  placed: boolean;
begin
  placed := false;
  for n: net_t do
    if !placed & isundefined(net[n].kind) then
      net[n].kind := WAITING;
      net[n].tag := tag;
      net[n].port := port;
      net[n].stale := false;
      placed := true;
    end;
  end;
  assert placed "network full";
end;

procedure send_completion(tag: tag_t; port: port_t; byte_count: remain_t; length: count_t; status: status_t; stale: boolean);
var
  placed: boolean;
begin
  placed := false;
  for n: net_t do
    if !placed & isundefined(net[n].kind) then
      net[n].kind := COMPLETION;
      net[n].tag := tag;
      net[n].port := port;
      net[n].byte_count := byte_count;
      net[n].length := length;
      net[n].status := status;
      net[n].stale := stale;
      placed := true;
    end;
  end;
  assert placed "network full";
end;

-- Free a tag once it is read out and out of quarantine
procedure try_free(tag: tag_t);
begin
  if tags[tag].busy & !tags[tag].listed & !tags[tag].quarantine & !tags[tag].drain_only then
    undefine tags[tag];
    tags[tag].busy := false;

    -- Mark anything still in flight for the old read
    for n: net_t do
      if !isundefined(net[n].kind) & net[n].tag = tag then
        net[n].stale := true;
      end;
    end;
  end;
end;

-- Fail a read and drop its slot data
procedure fail(tag: tag_t);
begin
  tags[tag].failed := true;
  undefine tags[tag].slot;
end;

-- Take a completion at its port
-- A completion cut by a fabric reset is counted by its own length or not at
-- all, so that both choices of the port are checked.
procedure accept(cpl: message; cut: boolean; cut_counted: boolean);
var
  tag: tag_t;
  take: count_t;
  first: count_t;
begin
  tag := cpl.tag;

  if !tags[tag].busy then
    -- Not outstanding, dropped and counted
  elsif tags[tag].drain_only then
    -- After a core reset, dropped and counted
  elsif port_of(tags[tag].direction) != cpl.port then
    -- Wrong port, dropped and counted
  else
    assert !cpl.stale "completion taken by a tag it was not issued for";

    -- Count a bad status to the request end, any other by its own length
    if cpl.status = BAD_STATUS then
      take := cpl.byte_count;
    elsif cut & !cut_counted then
      take := 0;
    else
      take := cpl.length;
    end;
    assert tags[tag].received + take <= UNITS "unexpected completion beyond the request";

    if tags[tag].failed | tags[tag].quarantine then
      -- Failed read, data dropped and counted
    elsif cut | cpl.status != SUCCESS then
      fail(tag);
    else
      first := UNITS - cpl.byte_count;
      for u: unit_t do
        if u >= first & u < first + cpl.length then
          assert tags[tag].slot[u] = OLD "unexpected completion over written data";
          tags[tag].slot[u] := OWN;
        end;
      end;
    end;
    tags[tag].received := tags[tag].received + take;

    -- End quarantine when the whole request is accounted for
    if tags[tag].received = UNITS then
      tags[tag].quarantine := false;
    elsif tags[tag].failed then
      tags[tag].quarantine := true;
    end;

    try_free(tag);
  end;
end;

-- Fail and quarantine every open fabric read
procedure reset_fabric();
begin
  fabric_up := false;
  fabric_reset_spare := false;
  for t: tag_t do
    if tags[t].busy & !tags[t].drain_only & tags[t].direction = GETS & tags[t].received < UNITS then
      if !tags[t].failed then
        fail(t);
      end;
      tags[t].quarantine := true;
    end;
  end;
end;

startstate "reset"
begin
  undefine tags;
  for t: tag_t do
    tags[t].busy := false;
  end;
  undefine net;
  undefine order;
  for d: direction_t do
    order[d].count := 0;
  end;
  fabric_up := true;
  core_reset_spare := true;
  fabric_reset_spare := true;
end;

-- Grant a tag and queue its read request at the port
ruleset t: tag_t; d: direction_t do
  rule "grant"
    !tags[t].busy & (d = PUTS | fabric_up) & free_slots() >= 1
  ==>
  begin
    assert !waiting(t) & !in_flight(t) "tag issued while a completion of its last read can still arrive";
    tags[t].busy := true;
    tags[t].direction := d;
    tags[t].listed := true;
    tags[t].received := 0;
    tags[t].failed := false;
    tags[t].quarantine := false;
    tags[t].drain_only := false;
    tags[t].older := order[d].count;
    for u: unit_t do
      tags[t].slot[u] := OLD;
    end;

    order[d].entry[order[d].count] := t;
    order[d].count := order[d].count + 1;

    queue_request(t, port_of(d));
  end;
end;

-- Send a waiting request from its port
-- The port may hold it for any time, as when credits are withheld.
ruleset n: net_t do
  rule "send request"
    !isundefined(net[n].kind) & net[n].kind = WAITING & (net[n].port = HOST | fabric_up)
  ==>
  begin
    net[n].kind := REQUEST;
  end;
end;

-- Answer a request with one completion or two splits in address order
-- A bad status ends the request at the completer, so nothing follows it.
ruleset n: net_t; first: status_t; second: second_t do
  rule "complete"
    !isundefined(net[n].kind) & net[n].kind = REQUEST
    & (first != BAD_STATUS | second = NONE)
    & free_slots() + 1 >= (second = NONE ? 1 : 2)
  ==>
  var
    tag: tag_t;
    port: port_t;
    stale: boolean;
  begin
    tag := net[n].tag;
    port := net[n].port;
    stale := net[n].stale;
    undefine net[n];

    switch second
    case NONE:
      if first = BAD_STATUS then
        send_completion(tag, port, 2, 0, first, stale);
      else
        send_completion(tag, port, 2, 2, first, stale);
      end;
    case SPLIT_SUCCESS:
      send_completion(tag, port, 2, 1, first, stale);
      send_completion(tag, port, 1, 1, SUCCESS, stale);
    case SPLIT_POISONED:
      send_completion(tag, port, 2, 1, first, stale);
      send_completion(tag, port, 1, 1, POISONED, stale);
    case SPLIT_BAD_STATUS:
      send_completion(tag, port, 2, 1, first, stale);
      send_completion(tag, port, 1, 0, BAD_STATUS, stale);
    end;
  end;
end;

-- Deliver a completion at its port
-- Fabric completions wait at the port while it is in reset.
ruleset n: net_t do
  rule "deliver"
    !isundefined(net[n].kind) & net[n].kind = COMPLETION & (net[n].port = HOST | fabric_up)
  ==>
  var
    cpl: message;
  begin
    cpl := net[n];
    undefine net[n];
    accept(cpl, false, false);
  end;
end;

-- Lose a message, as a completer that never answers
ruleset n: net_t do
  rule "lose"
    !isundefined(net[n].kind)
  ==>
  begin
    undefine net[n];
  end;
end;

-- Route a completion to the other port
ruleset n: net_t do
  rule "misroute"
    !isundefined(net[n].kind) & net[n].kind = COMPLETION
  ==>
  begin
    if net[n].port = HOST then
      net[n].port := FABRIC;
    else
      net[n].port := HOST;
    end;
  end;
end;

-- Expire the completion timer
ruleset t: tag_t do
  rule "timeout"
    tags[t].busy & !tags[t].drain_only & !tags[t].failed & tags[t].received < UNITS
  ==>
  begin
    fail(t);
    tags[t].quarantine := true;
  end;
end;

-- End the drain time of a quarantined tag
-- The drain runs only after the request has left the port.
ruleset t: tag_t do
  rule "drain"
    tags[t].busy & (tags[t].quarantine | tags[t].drain_only) & !waiting(t) & !in_flight(t)
  ==>
  begin
    tags[t].quarantine := false;
    tags[t].drain_only := false;
    try_free(t);
  end;
end;

-- Release the head slot of a direction in issue order
ruleset d: direction_t do
  rule "release"
    order[d].count > 0
    & (tags[order[d].entry[0]].failed | tags[order[d].entry[0]].received = UNITS)
  ==>
  var
    tag: tag_t;
  begin
    tag := order[d].entry[0];
    assert tags[tag].older = 0 "release out of issue order";

    -- Check the data of a successful slot
    if !tags[tag].failed then
      for u: unit_t do
        assert tags[tag].slot[u] = OWN "released slot holds other data";
      end;
    end;

    -- Pop the list head
    for i: position_t do
      if i + 1 < order[d].count then
        order[d].entry[i] := order[d].entry[i + 1];
      end;
    end;
    order[d].count := order[d].count - 1;
    undefine order[d].entry[order[d].count];

    tags[tag].listed := false;
    undefine tags[tag].older;
    undefine tags[tag].slot;

    -- Age the reads issued after it
    for t: tag_t do
      if tags[t].busy & !tags[t].drain_only & tags[t].listed & tags[t].direction = d then
        tags[t].older := tags[t].older - 1;
      end;
    end;

    try_free(tag);
  end;
end;

-- Reset the fabric port
-- Each reset is taken once, so that the check of return below cannot lean
-- on a later reset to recover a lost tag.
rule "fabric reset"
  fabric_up & fabric_reset_spare
==>
begin
  reset_fabric();
end;

-- Reset the fabric port while it takes a completion
ruleset n: net_t; counted: boolean do
  rule "fabric reset during a completion"
    fabric_up & fabric_reset_spare
    & !isundefined(net[n].kind) & net[n].kind = COMPLETION & net[n].port = FABRIC
    & net[n].length > 0
  ==>
  var
    cpl: message;
  begin
    cpl := net[n];
    undefine net[n];
    accept(cpl, true, counted);
    reset_fabric();
  end;
end;

rule "fabric up"
  !fabric_up
==>
begin
  fabric_up := true;
end;

-- Reset the core, abandoning every read
-- A request still waiting at a port may leave after the reset.
rule "core reset"
  core_reset_spare
==>
begin
  core_reset_spare := false;
  undefine tags;
  for t: tag_t do
    tags[t].busy := true;
    tags[t].listed := false;
    tags[t].quarantine := false;
    tags[t].drain_only := true;
  end;
  undefine order;
  for d: direction_t do
    order[d].count := 0;
  end;
end;

invariant "list holds busy tags"
  forall d: direction_t do
    forall i: position_t do
      i < order[d].count -> (tags[order[d].entry[i]].busy & tags[order[d].entry[i]].listed)
    end
  end;

liveness "all tags return"
  forall t: tag_t do
    !tags[t].busy
  end;
