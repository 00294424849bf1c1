-- BCHD sector ordering, message level: ingress framing, dispatch, engines, ring write port, reorder, egress

const
  ENGINES: 2;
  BUFFERS: 2;
  SLOTS: 4;
  WORDS: 2;
  CODEWORD: 2;

  -- 0 all words and the status written, 1 last word alone, 2 last word and the record offered on stat_
  COMPLETION: 0;

  -- The neighbour holds in_tag over a whole frame. False is the specification as written, where in_tag is
  -- ignored after the first word, so the rest of a frame cut by a core reset has no defined tag.
  TAG_HELD: true;

  -- False lets a short frame reach the engine without its pad words, so the engine waits for ever
  PADDING: true;

type
  engine_t: 0..ENGINES-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..WORDS;
  sequence_t: 0..2*SLOTS-1;
  buffer_state_t: enum { FREE, RECEIVING, DECODING };

  -- reorder view of a slot
  slot_record: record
    busy: boolean;
    engine: engine_t;
    sequence: sequence_t;
    own_tag: boolean;
    written: count_t;
    status: boolean;
    released: boolean;
  end;

  -- engine view of a codeword buffer
  buffer_record: record
    state: buffer_state_t;
    slot: slot_t;
    sent: count_t;
  end;

  engine_record: record
    buffer: array [buffer_t] of buffer_record;
    owed: array [slot_t] of boolean;
    stat_valid: boolean;
    stat_slot: slot_t;
  end;

  -- fresh means written by the sector that owns the entry now
  ring_record: record
    tag_fresh: boolean;
    status_fresh: boolean;
  end;

  egress_record: record
    valid: boolean;
    slot: slot_t;
    sent: count_t;
    tag_ok: boolean;
    status_ok: boolean;
  end;

var
  core_reset: boolean;
  draining: boolean;

  neighbour_mid_frame: boolean;
  frame_started: boolean;
  padding: boolean;
  frame_engine: engine_t;
  frame_buffer: buffer_t;

  next_slot: slot_t;
  next_sequence: sequence_t;
  head: slot_t;
  expected: sequence_t;
  tag_pending: boolean;
  tag_slot: slot_t;
  ring_turn: engine_t;

  slot: array [slot_t] of slot_record;
  engine: array [engine_t] of engine_record;
  ring: array [slot_t] of ring_record;
  current: egress_record;
  upcoming: egress_record;

-- Helpers

function cw_free(e: engine_t): boolean;
var
  free_buffer: boolean;
begin
  free_buffer := false;
  for b: buffer_t do
    if engine[e].buffer[b].state = RECEIVING then
      return false;
    end;
    if engine[e].buffer[b].state = FREE then
      free_buffer := true;
    end;
  end;
  return free_buffer;
end;

function complete(r: slot_t): boolean;
var
  e: engine_t;
begin
  if slot[r].written != WORDS then
    return false;
  end;
  if COMPLETION = 1 then
    return true;
  end;
  if slot[r].status then
    return true;
  end;
  if COMPLETION = 2 then
    e := slot[r].engine;
    if engine[e].stat_valid then
      return engine[e].stat_slot = r;
    end;
  end;
  return false;
end;

function idle(): boolean;
begin
  if neighbour_mid_frame | frame_started | tag_pending then
    return false;
  end;
  for r: slot_t do
    if slot[r].busy then
      return false;
    end;
  end;
  return true;
end;

procedure clear_buffer(e: engine_t; b: buffer_t);
begin
  engine[e].buffer[b].state := FREE;
  undefine engine[e].buffer[b].slot;
  undefine engine[e].buffer[b].sent;
end;

-- Buffers of an engine are interchangeable, so they are kept sorted by slot, free ones last
procedure sort_buffers(e: engine_t);
var
  spare: buffer_record;
begin
  for i: buffer_t do
    for j: buffer_t do
      if i < j & engine[e].buffer[j].state != FREE &
         (engine[e].buffer[i].state = FREE | engine[e].buffer[i].slot > engine[e].buffer[j].slot) then
        if frame_started & frame_engine = e then
          if frame_buffer = i then
            frame_buffer := j;
          elsif frame_buffer = j then
            frame_buffer := i;
          end;
        end;
        spare := engine[e].buffer[i];
        engine[e].buffer[i] := engine[e].buffer[j];
        engine[e].buffer[j] := spare;
      end;
    end;
  end;
end;

procedure clear_slot(r: slot_t);
begin
  undefine slot[r];
  slot[r].busy := false;
  undefine ring[r];
end;

procedure clear_core();
begin
  frame_started := false;
  padding := false;
  undefine frame_engine;
  undefine frame_buffer;
  next_slot := 0;
  next_sequence := 0;
  head := 0;
  expected := 0;
  tag_pending := false;
  undefine tag_slot;
  ring_turn := 0;
  for r: slot_t do
    clear_slot(r);
  end;
  for e: engine_t do
    for b: buffer_t do
      clear_buffer(e, b);
    end;
    for r: slot_t do
      engine[e].owed[r] := false;
    end;
    engine[e].stat_valid := false;
    undefine engine[e].stat_slot;
  end;
  undefine current;
  current.valid := false;
  undefine upcoming;
  upcoming.valid := false;
end;

-- Slots and sequence numbers are used only by equality and increment, so every state is rotated to put the
-- oldest sector in slot 0 with sequence 0. This is called when slot 0 is freed.
procedure rotate();
var
  first_slot: slot_record;
  first_ring: ring_record;
  first_owed: boolean;
begin
  first_slot := slot[0];
  first_ring := ring[0];
  for r: slot_t do
    if r < SLOTS - 1 then
      slot[r] := slot[r + 1];
      ring[r] := ring[r + 1];
    end;
  end;
  slot[SLOTS - 1] := first_slot;
  ring[SLOTS - 1] := first_ring;

  for e: engine_t do
    first_owed := engine[e].owed[0];
    for r: slot_t do
      if r < SLOTS - 1 then
        engine[e].owed[r] := engine[e].owed[r + 1];
      end;
    end;
    engine[e].owed[SLOTS - 1] := first_owed;
    if engine[e].stat_valid then
      engine[e].stat_slot := (engine[e].stat_slot + SLOTS - 1) % SLOTS;
    end;
    for b: buffer_t do
      if engine[e].buffer[b].state != FREE then
        engine[e].buffer[b].slot := (engine[e].buffer[b].slot + SLOTS - 1) % SLOTS;
      end;
    end;
    sort_buffers(e);
  end;

  for r: slot_t do
    if slot[r].busy then
      slot[r].sequence := (slot[r].sequence + 2 * SLOTS - 1) % (2 * SLOTS);
    end;
  end;
  next_slot := (next_slot + SLOTS - 1) % SLOTS;
  head := (head + SLOTS - 1) % SLOTS;
  next_sequence := (next_sequence + 2 * SLOTS - 1) % (2 * SLOTS);
  expected := (expected + 2 * SLOTS - 1) % (2 * SLOTS);
  if tag_pending then
    tag_slot := (tag_slot + SLOTS - 1) % SLOTS;
  end;
  if upcoming.valid then
    upcoming.slot := (upcoming.slot + SLOTS - 1) % SLOTS;
  end;
end;

-- The codeword is complete at the engine, which starts decoding and owes one status record
procedure codeword_done();
var
  r: slot_t;
begin
  r := engine[frame_engine].buffer[frame_buffer].slot;
  engine[frame_engine].buffer[frame_buffer].state := DECODING;
  engine[frame_engine].buffer[frame_buffer].sent := 0;
  engine[frame_engine].owed[r] := true;
  frame_started := false;
  padding := false;
  undefine frame_engine;
  undefine frame_buffer;
end;

startstate "reset"
begin
  core_reset := false;
  draining := false;
  neighbour_mid_frame := false;
  clear_core();
end;

-- Ingress and distributor

-- The tag write waits at most one cycle and a codeword takes 133, so no later word of the frame reaches the
-- engine, and no further dispatch happens, while the tag is still pending.
ruleset e: engine_t; last: boolean do
  rule "first word of a frame, dispatch"
    !core_reset & (!draining | neighbour_mid_frame) & !frame_started & !tag_pending &
    (last | !neighbour_mid_frame) & !slot[next_slot].busy & cw_free(e)
  ==>
  var
    b: buffer_t;
  begin
    b := 0;
    for i: buffer_t do
      if engine[e].buffer[i].state = FREE then
        b := i;
      end;
    end;

    undefine slot[next_slot];
    slot[next_slot].busy := true;
    slot[next_slot].engine := e;
    slot[next_slot].sequence := next_sequence;
    slot[next_slot].own_tag := TAG_HELD | !neighbour_mid_frame;
    slot[next_slot].written := 0;
    slot[next_slot].status := false;
    slot[next_slot].released := false;
    ring[next_slot].tag_fresh := false;
    ring[next_slot].status_fresh := false;
    tag_pending := true;
    tag_slot := next_slot;

    engine[e].buffer[b].state := RECEIVING;
    engine[e].buffer[b].slot := next_slot;
    frame_engine := e;
    frame_buffer := b;
    frame_started := true;
    padding := last;
    neighbour_mid_frame := !last;
    next_slot := (next_slot + 1) % SLOTS;
    next_sequence := (next_sequence + 1) % (2 * SLOTS);
    sort_buffers(e);
  end;
end;

rule "last word of a frame"
  !core_reset & frame_started & !padding & !tag_pending & neighbour_mid_frame
==>
var
  e: engine_t;
begin
  e := frame_engine;
  neighbour_mid_frame := false;
  codeword_done();
  sort_buffers(e);
end;

rule "pad word"
  PADDING & !core_reset & frame_started & padding & !tag_pending
==>
var
  e: engine_t;
begin
  e := frame_engine;
  codeword_done();
  sort_buffers(e);
end;

-- Engines

-- A dec_ word reaches its reorder bank in one step, so the bank write port is not modelled here
ruleset e: engine_t; b: buffer_t do
  rule "dec_ word"
    !core_reset & engine[e].buffer[b].state = DECODING
  ==>
  var
    r: slot_t;
  begin
    r := engine[e].buffer[b].slot;
    if !slot[r].busy then
      error "dec_ word for a free reorder slot";
    end;
    if slot[r].engine != e | slot[r].released then
      error "dec_ word for a slot that the engine does not own";
    end;
    if slot[r].written != engine[e].buffer[b].sent then
      error "dec_ word out of index order";
    end;

    slot[r].written := slot[r].written + 1;
    engine[e].buffer[b].sent := engine[e].buffer[b].sent + 1;
    if engine[e].buffer[b].sent = WORDS then
      clear_buffer(e, b);
      sort_buffers(e);
    end;
  end;
end;

ruleset e: engine_t; r: slot_t do
  rule "stat_ record offered"
    !core_reset & engine[e].owed[r] & !engine[e].stat_valid
  ==>
  begin
    engine[e].owed[r] := false;
    engine[e].stat_valid := true;
    engine[e].stat_slot := r;
  end;
end;

-- Ring write port: the tag goes first, status records round-robin over the engines
rule "ring write"
  !core_reset & (tag_pending | exists e: engine_t do engine[e].stat_valid end)
==>
var
  e: engine_t;
  r: slot_t;
  found: boolean;
begin
  if tag_pending then
    ring[tag_slot].tag_fresh := true;
    tag_pending := false;
    undefine tag_slot;
  else
    found := false;
    for i: engine_t do
      if !found & engine[(ring_turn + i) % ENGINES].stat_valid then
        e := (ring_turn + i) % ENGINES;
        found := true;
      end;
    end;

    r := engine[e].stat_slot;
    if !slot[r].busy then
      error "status record for a free reorder slot";
    end;
    if slot[r].engine != e | slot[r].status then
      error "status record that the slot does not expect";
    end;

    slot[r].status := true;
    ring[r].status_fresh := true;
    engine[e].stat_valid := false;
    undefine engine[e].stat_slot;
    ring_turn := (e + 1) % ENGINES;
  end;
end;

-- Reorder and egress

rule "release the head, ring read"
  !core_reset & !upcoming.valid & slot[head].busy & !slot[head].released & complete(head)
==>
begin
  slot[head].released := true;
  upcoming.valid := true;
  upcoming.slot := head;
  upcoming.tag_ok := ring[head].tag_fresh & slot[head].own_tag;
  upcoming.status_ok := ring[head].status_fresh;
  head := (head + 1) % SLOTS;
end;

rule "egress takes the prefetched sector"
  !core_reset & !current.valid & upcoming.valid
==>
begin
  current := upcoming;
  current.sent := 0;
  undefine upcoming;
  upcoming.valid := false;
end;

rule "out_ word"
  !core_reset & current.valid
==>
var
  r: slot_t;
begin
  r := current.slot;
  if slot[r].written <= current.sent then
    error "out_ word read before it was written";
  end;

  if current.sent = 0 then
    if !current.tag_ok then
      error "sector released without its own tag";
    end;
    if !current.status_ok then
      error "sector released with the status of an earlier sector";
    end;
    if slot[r].sequence != expected then
      error "sector released out of dispatch order";
    end;
    expected := (expected + 1) % (2 * SLOTS);
  end;

  current.sent := current.sent + 1;
  if current.sent = WORDS then
    if r != 0 then
      error "the freed slot is not the oldest";
    end;
    clear_slot(r);
    undefine current;
    current.valid := false;
    rotate();
  end;
end;

-- Resets

rule "core reset asserted"
  !core_reset & !draining
==>
begin
  core_reset := true;
  clear_core();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- Progress: once draining starts, no core reset and no new frame, and every sector in flight must still leave

rule "start draining"
  !draining & !core_reset
==>
begin
  draining := true;
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
end;

liveness "sectors in flight can always drain"
  !draining | idle();

-- Ownership

invariant "a reorder slot is held by at most one engine buffer, of its own engine"
  forall e: engine_t do
    forall b: buffer_t do
      engine[e].buffer[b].state != FREE ->
      (slot[engine[e].buffer[b].slot].busy &
       slot[engine[e].buffer[b].slot].engine = e &
       !slot[engine[e].buffer[b].slot].released &
       forall f: engine_t do
         forall c: buffer_t do
           (f = e & c = b) | engine[f].buffer[c].state = FREE |
           engine[f].buffer[c].slot != engine[e].buffer[b].slot
         end
       end)
    end
  end;

invariant "an owed or offered status record belongs to an owned slot that has no status yet"
  forall e: engine_t do
    forall r: slot_t do
      (engine[e].owed[r] | engine[e].stat_valid & engine[e].stat_slot = r) ->
      (slot[r].busy & slot[r].engine = e & !slot[r].status &
       !(engine[e].owed[r] & engine[e].stat_valid & engine[e].stat_slot = r))
    end
  end;

invariant "egress registers hold distinct released slots"
  (current.valid -> slot[current.slot].busy & slot[current.slot].released) &
  (upcoming.valid -> slot[upcoming.slot].busy & slot[upcoming.slot].released) &
  (current.valid & upcoming.valid -> current.slot != upcoming.slot);
