-- Completion write pipeline

-- Left out
-- One port and one release direction. Reads of both directions share one
-- beat per cycle, so one read stream shows the whole bank contention.
-- Every read covers slot beats 1 to 3, so a split read has a one-beat and a
-- two-beat completion. Start offset, length and expected port are fixed
-- per read, and a wrong-port completion is a flag on its header.
-- Time is not modelled. A timeout can fire at any cycle while a read is
-- open, and the drain ends only when nothing of the tag is left.
-- Resets, the context SRAM, the funnel shifter and the read data return are
-- left out. Bank arbitration is modelled in the cycle of the macro access.

const
  TAGS: 2;
  FIRST_BEAT: 1;
  LAST_BEAT: 3;
  LENGTH: 3;

type
  tag_t: 0..TAGS-1;
  position_t: 0..TAGS-1;
  beat_t: FIRST_BEAT..LAST_BEAT;
  count_t: 0..LENGTH;
  remain_t: 1..LENGTH;
  piece_t: 0..1;
  shape_t: enum { WHOLE, SPLIT, FAILURE };
  data_t: enum { OLD, OWN };
  bank_t: 0..1;

  tag_record: record
    busy: boolean;
    listed: boolean;
    received: count_t;
    written: count_t;
    failed: boolean;
    quarantine: boolean;

    -- Checking and stimulus only
    counted: count_t;
    shape: shape_t;
    pending: array [piece_t] of boolean;
    slot: array [beat_t] of data_t;
  end;

  -- Beat on the wire and in the port register
  port_beat: record
    valid: boolean;
    tag: tag_t;
    stale: boolean;
    sop: boolean;
    eop: boolean;
    byte_count: remain_t;
    length: count_t;
    failure: boolean;
    wrong_port: boolean;
  end;

  -- Completion being sent by the host
  wire_state: record
    active: boolean;
    tag: tag_t;
    stale: boolean;
    beat: beat_t;
    last: beat_t;
  end;

  -- Open completion at the decoder
  context_state: record
    open: boolean;
    tag: tag_t;
    beat: beat_t;
    write: boolean;
  end;

  decoded_beat: record
    valid: boolean;
    tag: tag_t;
    stale: boolean;
    beat: beat_t;
    write: boolean;
    update: boolean;
    base: count_t;
    take: count_t;
    failure: boolean;
  end;

  write_beat: record
    valid: boolean;
    tag: tag_t;
    stale: boolean;
    beat: beat_t;
  end;

  tag_view: record
    received: count_t;
    failed: boolean;
    quarantine: boolean;
  end;

var
  tags: array [tag_t] of tag_record;
  wire: wire_state;
  port_register: port_beat;
  context: context_state;
  decode_register: decoded_beat;
  rotate_register: write_beat;
  write_queue: array [position_t] of write_beat;
  order_count: 0..TAGS;
  order: array [position_t] of tag_t;
  reading: boolean;
  read_beat: beat_t;

function bank_of(beat: beat_t): bank_t;
begin
  return beat % 2;
end;

function piece_first(shape: shape_t; piece: piece_t): beat_t;
begin
  if shape = SPLIT & piece = 1 then
    return 2;
  end;
  return FIRST_BEAT;
end;

function piece_length(shape: shape_t; piece: piece_t): count_t;
begin
  switch shape
  case WHOLE:
    return LENGTH;
  case SPLIT:
    if piece = 0 then
      return 1;
    end;
    return 2;
  else
    return 0;
  end;
end;

function piece_exists(shape: shape_t; piece: piece_t): boolean;
begin
  return piece = 0 | shape = SPLIT;
end;

-- Per-tag state as written at the coming edge, without the timer
function next_view(tag: tag_t): tag_view;
var
  view: tag_view;
  ended: boolean;
begin
  view.received := tags[tag].received;
  view.failed := tags[tag].failed;
  view.quarantine := tags[tag].quarantine;
  if decode_register.valid & decode_register.update & decode_register.tag = tag then
    view.received := decode_register.base + decode_register.take;
    view.failed := view.failed | decode_register.failure;
    ended := view.received = LENGTH;
    view.quarantine := !ended & (view.quarantine | decode_register.failure);
  end;
  return view;
end;

-- Anything of the tag between the port register and the macro
function in_path(tag: tag_t): boolean;
begin
  return (port_register.valid & port_register.sop & port_register.tag = tag)
    | (context.open & context.tag = tag)
    | (decode_register.valid & decode_register.tag = tag)
    | (rotate_register.valid & rotate_register.tag = tag)
    | (exists i: position_t do write_queue[i].valid & write_queue[i].tag = tag end);
end;

function outstanding(tag: tag_t): boolean;
begin
  return (wire.active & wire.tag = tag)
    | (exists p: piece_t do tags[tag].pending[p] end);
end;

-- Mark what is left of a freed tag, to catch it landing later
procedure mark_stale(tag: tag_t);
begin
  if wire.active & wire.tag = tag then
    wire.stale := true;
  end;
  if port_register.valid & port_register.tag = tag then
    port_register.stale := true;
  end;
  if decode_register.valid & decode_register.tag = tag then
    decode_register.stale := true;
  end;
  if rotate_register.valid & rotate_register.tag = tag then
    rotate_register.stale := true;
  end;
  for i: position_t do
    if write_queue[i].valid & write_queue[i].tag = tag then
      write_queue[i].stale := true;
    end;
  end;
end;

function shape_of(index: 0..2): shape_t;
begin
  switch index
  case 0:
    return WHOLE;
  case 1:
    return SPLIT;
  else
    return FAILURE;
  end;
end;

function start_allowed(input: 2..1+4*TAGS): boolean;
var
  tag: tag_t;
begin
  tag := (input - 2) / 4;
  return !wire.active & tags[tag].busy & tags[tag].pending[((input - 2) / 2) % 2];
end;

function timeout_allowed(tag: tag_t): boolean;
begin
  return tags[tag].busy & !tags[tag].failed & tags[tag].received < LENGTH;
end;

function drain_allowed(tag: tag_t): boolean;
begin
  return tags[tag].busy & tags[tag].quarantine & !outstanding(tag) & !in_path(tag);
end;

startstate "reset"
begin
  undefine tags;
  for t: tag_t do
    tags[t].busy := false;
  end;
  undefine wire;
  wire.active := false;
  undefine port_register;
  port_register.valid := false;
  undefine context;
  context.open := false;
  undefine decode_register;
  decode_register.valid := false;
  undefine rotate_register;
  rotate_register.valid := false;
  undefine write_queue;
  for i: position_t do
    write_queue[i].valid := false;
  end;
  order_count := 0;
  undefine order;
  reading := false;
  undefine read_beat;
end;

-- One core cycle
-- input 0 idle, 1 next beat, 2 to 9 start a completion (tag, piece, wrong port)
-- event 0 none, 1 and 2 timeout, 3 and 4 end of drain
-- grant 0 none, 1 to 6 grant (tag, shape)
ruleset input: 0..1+4*TAGS; event: 0..2*TAGS; grant: 0..3*TAGS do
  rule "cycle"
    (input != 1 | wire.active)
    & (input < 2 | start_allowed(input))
    & (event = 0 | event > TAGS | timeout_allowed(event - 1))
    & (event <= TAGS | drain_allowed(event - TAGS - 1))
    & (grant = 0 | (!tags[(grant - 1) / 3].busy & order_count < TAGS))
  ==>
  var
    input_tag: tag_t;
    input_piece: piece_t;
    wrong_port: boolean;
    event_tag: tag_t;
    grant_tag: tag_t;
    grant_shape: shape_t;
    view: tag_view;
    read_bank: 0..2;
    write_entry: 0..2;
    landing: write_beat;
    head: tag_t;
    pop: boolean;
    start: beat_t;
    next_decode: decoded_beat;
    next_port: port_beat;
    next_context: context_state;
    free_now: array [tag_t] of boolean;
    ended: boolean;
  begin
    -- Decode the choices of this cycle
    if input >= 2 then
      input_tag := (input - 2) / 4;
      input_piece := ((input - 2) / 2) % 2;
      wrong_port := (input - 2) % 2 = 1;
    end;
    if event > TAGS then
      event_tag := event - TAGS - 1;
    elsif event > 0 then
      event_tag := event - 1;
    end;
    if grant > 0 then
      grant_tag := (grant - 1) / 3;
      grant_shape := shape_of((grant - 1) % 3);
    end;

    -- Ask for a bank for the release read
    read_bank := 2;
    pop := false;
    if order_count > 0 then
      head := order[0];
      if !reading & tags[head].failed then
        pop := true;
      elsif !reading & tags[head].written = LENGTH then
        reading := true;
        read_beat := FIRST_BEAT;
        for b: beat_t do
          assert tags[head].slot[b] = OWN "release starts before every byte is written";
        end;
      end;
      if reading then
        read_bank := bank_of(read_beat);
      end;
    end;

    -- Pick a queue entry for the macros
    write_entry := 2;
    if write_queue[1].valid then
      if bank_of(write_queue[0].beat) != read_bank then
        write_entry := 0;
      elsif bank_of(write_queue[1].beat) != read_bank then
        write_entry := 1;
      else
        write_entry := 0;
      end;
    elsif write_queue[0].valid & bank_of(write_queue[0].beat) != read_bank then
      write_entry := 0;
    end;

    -- Read one beat unless the full queue took its bank
    if reading & (write_entry = 2 | bank_of(write_queue[write_entry].beat) != bank_of(read_beat)) then
      assert tags[head].slot[read_beat] = OWN "release reads a beat before its write";
      if read_beat = LAST_BEAT then
        reading := false;
        undefine read_beat;
        pop := true;
      else
        read_beat := read_beat + 1;
      end;
    end;

    -- Write the issued entry
    if write_entry != 2 then
      landing := write_queue[write_entry];
      assert tags[landing.tag].busy & !landing.stale "beat lands in a tag it was not issued for";
      assert tags[landing.tag].slot[landing.beat] = OLD "beat written twice";
      tags[landing.tag].slot[landing.beat] := OWN;
      tags[landing.tag].written := tags[landing.tag].written + 1;
      if write_entry = 0 then
        write_queue[0] := write_queue[1];
      end;
      undefine write_queue[1];
      write_queue[1].valid := false;
    end;

    -- Pop the release head
    if pop then
      tags[head].listed := false;
      for i: position_t do
        if i + 1 < order_count then
          order[i] := order[i + 1];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
    end;

    -- Find tags that go back to the free vector
    for t: tag_t do
      free_now[t] := tags[t].busy & !tags[t].listed & !tags[t].quarantine & !in_path(t);
    end;

    -- Decode the port register
    undefine next_decode;
    next_decode.valid := false;
    next_context := context;
    if port_register.valid & port_register.sop then
      if !tags[port_register.tag].busy | port_register.wrong_port then
        -- Dropped and counted
      else
        assert !port_register.stale "completion taken by a tag it was not issued for";
        -- Bypass the rotation stage for back-to-back completions of one tag
        if decode_register.valid & decode_register.update & decode_register.tag = port_register.tag then
          view := next_view(port_register.tag);
        else
          view.received := tags[port_register.tag].received;
          view.failed := tags[port_register.tag].failed;
          view.quarantine := tags[port_register.tag].quarantine;
        end;
        next_decode.valid := true;
        next_decode.tag := port_register.tag;
        next_decode.stale := port_register.stale;
        next_decode.update := true;
        next_decode.base := view.received;
        next_decode.failure := port_register.failure;
        if port_register.failure then
          next_decode.take := port_register.byte_count;
        else
          next_decode.take := port_register.length;
        end;
        assert view.received + next_decode.take <= LENGTH "unexpected completion beyond the request";
        next_decode.write := !(view.failed | view.quarantine | port_register.failure);
        if port_register.length > 0 then
          start := LAST_BEAT + 1 - port_register.byte_count;
          next_decode.beat := start;
          if !port_register.eop then
            next_context.open := true;
            next_context.tag := port_register.tag;
            next_context.beat := start + 1;
            next_context.write := next_decode.write;
          end;
        else
          next_decode.write := false;
        end;
      end;
    elsif port_register.valid then
      -- Data beat of the open completion
      if context.open then
        next_decode.valid := true;
        next_decode.tag := context.tag;
        next_decode.stale := port_register.stale;
        next_decode.beat := context.beat;
        next_decode.write := context.write;
        next_decode.update := false;
        if port_register.eop then
          undefine next_context;
          next_context.open := false;
        else
          next_context.beat := context.beat + 1;
        end;
      end;
    end;
    -- Write back per-tag state from the rotation stage
    if decode_register.valid & decode_register.update then
      view := next_view(decode_register.tag);
      tags[decode_register.tag].counted := tags[decode_register.tag].counted + decode_register.take;
      assert view.received = tags[decode_register.tag].counted "byte count differs from the completions";
      tags[decode_register.tag].received := view.received;
      tags[decode_register.tag].failed := view.failed;
      tags[decode_register.tag].quarantine := view.quarantine;
    end;

    -- Expire the timer
    if event > 0 & event <= TAGS then
      tags[event_tag].failed := true;
      ended := tags[event_tag].received = LENGTH;
      tags[event_tag].quarantine := !ended;
    end;

    -- End the drain time
    if event > TAGS then
      tags[event_tag].quarantine := false;
    end;

    -- Move the rotated beat into the write queue
    if rotate_register.valid then
      if write_queue[0].valid then
        assert !write_queue[1].valid "write queue overflow";
        write_queue[1] := rotate_register;
      else
        write_queue[0] := rotate_register;
      end;
    end;

    -- Move the decoded beat to the rotate stage
    undefine rotate_register;
    rotate_register.valid := false;
    if decode_register.valid & decode_register.write then
      rotate_register.valid := true;
      rotate_register.tag := decode_register.tag;
      rotate_register.stale := decode_register.stale;
      rotate_register.beat := decode_register.beat;
    end;

    decode_register := next_decode;
    context := next_context;

    -- Take the beat on the wire
    undefine next_port;
    next_port.valid := false;
    if input = 1 then
      next_port.valid := true;
      next_port.tag := wire.tag;
      next_port.stale := wire.stale;
      next_port.sop := false;
      next_port.eop := wire.beat = wire.last;
      if wire.beat = wire.last then
        undefine wire;
        wire.active := false;
      else
        wire.beat := wire.beat + 1;
      end;
    elsif input >= 2 then
      tags[input_tag].pending[input_piece] := false;
      next_port.valid := true;
      next_port.tag := input_tag;
      next_port.stale := false;
      next_port.sop := true;
      next_port.byte_count := LAST_BEAT + 1 - piece_first(tags[input_tag].shape, input_piece);
      next_port.length := piece_length(tags[input_tag].shape, input_piece);
      next_port.failure := tags[input_tag].shape = FAILURE;
      next_port.wrong_port := wrong_port;
      next_port.eop := next_port.length <= 1;
      if next_port.length > 1 then
        wire.active := true;
        wire.tag := input_tag;
        wire.stale := false;
        wire.beat := piece_first(tags[input_tag].shape, input_piece) + 1;
        wire.last := piece_first(tags[input_tag].shape, input_piece) + next_port.length - 1;
      end;
    end;
    port_register := next_port;

    -- Return freed tags
    for t: tag_t do
      if free_now[t] then
        assert !outstanding(t) "tag freed with a completion still to come";
        undefine tags[t];
        tags[t].busy := false;
        mark_stale(t);
      end;
    end;

    -- Grant a tag and issue its read
    if grant > 0 then
      tags[grant_tag].busy := true;
      tags[grant_tag].listed := true;
      tags[grant_tag].received := 0;
      tags[grant_tag].written := 0;
      tags[grant_tag].failed := false;
      tags[grant_tag].quarantine := false;
      tags[grant_tag].counted := 0;
      tags[grant_tag].shape := grant_shape;
      for p: piece_t do
        tags[grant_tag].pending[p] := piece_exists(grant_shape, p);
      end;
      for b: beat_t do
        tags[grant_tag].slot[b] := OLD;
      end;
      order[order_count] := grant_tag;
      order_count := order_count + 1;
    end;
  end;
end;

liveness "all tags return"
  forall t: tag_t do
    !tags[t].busy
  end;
