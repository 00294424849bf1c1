-- BCHD reorder and egress pipeline, cycle by cycle: write ports, completion flags, head, ring read, prefetch, slot reuse

const
  ENGINES: 2;
  BUFFERS: 1;
  SLOTS: 4;
  BANKS: 2;
  WORDS: 2;
  QUEUE: 2;

  -- 0 all words and the status written, 1 last word alone
  COMPLETION: 0;

  -- 0 the status flag is set at the ring write edge, 1 at the stat_ transfer edge
  STATUS_FLAG: 0;

  -- 0 the refresh threshold is sampled at the stat_ transfer, 1 at the ring write edge
  THRESHOLD_AT: 0;

type
  engine_t: 0..ENGINES-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  sequence_t: 0..2*SLOTS-1;
  queue_t: 0..QUEUE-1;
  depth_t: 0..QUEUE+2;

  slot_record: record
    busy: boolean;
    engine: engine_t;
    sequence: sequence_t;
    written: count_t;
    status: boolean;
    released: boolean;
  end;

  buffer_record: record
    active: boolean;
    slot: slot_t;
    offered: count_t;
  end;

  engine_record: record
    buffer: array [buffer_t] of buffer_record;
    owed: array [slot_t] of boolean;
    dec_valid: boolean;
    dec_slot: slot_t;
    dec_index: word_t;
    stat_valid: boolean;
    stat_slot: slot_t;
  end;

  bank_write_record: record
    valid: boolean;
    slot: slot_t;
    index: word_t;
  end;

  -- changed: the threshold has changed since the stat_ transfer of the record held here
  ring_write_record: record
    valid: boolean;
    status: boolean;
    slot: slot_t;
    changed: boolean;
  end;

  tag_request_record: record
    valid: boolean;
    slot: slot_t;
  end;

  -- fresh and ok mean written by, or read from, the sector that owns the slot now
  memory_record: record
    word_fresh: array [word_t] of boolean;
    tag_fresh: boolean;
    status_fresh: boolean;
    refresh_ok: boolean;
  end;

  header_record: record
    clean: boolean;
    tag_ok: boolean;
    status_ok: boolean;
    refresh_ok: boolean;
  end;

  word_record: record
    valid: boolean;
    slot: slot_t;
    index: word_t;
    word_ok: boolean;
    header: header_record;
  end;

  fetch_record: record
    valid: boolean;
    slot: slot_t;
    index: word_t;
    header: header_record;
  end;

var
  draining: boolean;

  next_slot: slot_t;
  next_sequence: sequence_t;
  head: slot_t;
  expected: sequence_t;
  tag_request: tag_request_record;
  bank_turn: array [bank_t] of engine_t;
  ring_turn: engine_t;

  slot: array [slot_t] of slot_record;
  memory: array [slot_t] of memory_record;
  engine: array [engine_t] of engine_record;
  bank_write: array [bank_t] of bank_write_record;
  ring_write: ring_write_record;

  fetch: fetch_record;
  macro_out: word_record;
  read_data: word_record;
  queue: array [queue_t] of word_record;

-- Helpers

function complete(r: slot_t): boolean;
begin
  if !slot[r].busy then
    return false;
  end;
  if slot[r].released | slot[r].written != WORDS then
    return false;
  end;
  return COMPLETION = 1 | slot[r].status;
end;

function words_in_egress(): depth_t;
var
  n: depth_t;
begin
  n := 0;
  if macro_out.valid then
    n := n + 1;
  end;
  if read_data.valid then
    n := n + 1;
  end;
  for q: queue_t do
    if queue[q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle(): boolean;
begin
  if tag_request.valid | ring_write.valid | words_in_egress() != 0 then
    return false;
  end;
  for r: slot_t do
    if slot[r].busy then
      return false;
    end;
  end;
  return true;
end;

function free_buffer(e: engine_t): boolean;
begin
  return exists b: buffer_t do !engine[e].buffer[b].active end;
end;

procedure clear_word(var w: word_record);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_buffer(e: engine_t; b: buffer_t);
begin
  undefine engine[e].buffer[b];
  engine[e].buffer[b].active := false;
end;

-- Buffers of an engine are interchangeable, so they are kept sorted by slot, free ones last
procedure sort_buffers(e: engine_t);
var
  spare: buffer_record;
begin
  for i: buffer_t do
    for j: buffer_t do
      if i < j & engine[e].buffer[j].active &
         (!engine[e].buffer[i].active | engine[e].buffer[i].slot > engine[e].buffer[j].slot) then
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
  undefine memory[r];
end;

procedure clear_core();
begin
  next_slot := 0;
  next_sequence := 0;
  head := 0;
  expected := 0;
  undefine tag_request;
  tag_request.valid := false;
  for k: bank_t do
    bank_turn[k] := 0;
    undefine bank_write[k];
    bank_write[k].valid := false;
  end;
  ring_turn := 0;
  undefine ring_write;
  ring_write.valid := false;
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
    engine[e].dec_valid := false;
    undefine engine[e].dec_slot;
    undefine engine[e].dec_index;
    engine[e].stat_valid := false;
    undefine engine[e].stat_slot;
  end;
  undefine fetch;
  fetch.valid := false;
  clear_word(macro_out);
  clear_word(read_data);
  for q: queue_t do
    clear_word(queue[q]);
  end;
end;

function older(r: slot_t): slot_t;
begin
  return (r + SLOTS - 1) % SLOTS;
end;

-- Slots and sequence numbers are used only by equality and increment, so every state is rotated to put the
-- oldest sector in slot 0 with sequence 0. Banks rotate with the slots, since slot r lies in bank r mod BANKS.
procedure rotate();
var
  first_slot: slot_record;
  first_memory: memory_record;
  first_owed: boolean;
  first_bank_write: bank_write_record;
  first_turn: engine_t;
begin
  first_slot := slot[0];
  first_memory := memory[0];
  for r: slot_t do
    if r < SLOTS - 1 then
      slot[r] := slot[r + 1];
      memory[r] := memory[r + 1];
    end;
  end;
  slot[SLOTS - 1] := first_slot;
  memory[SLOTS - 1] := first_memory;
  for r: slot_t do
    if slot[r].busy then
      slot[r].sequence := (slot[r].sequence + 2 * SLOTS - 1) % (2 * SLOTS);
    end;
  end;

  first_bank_write := bank_write[0];
  first_turn := bank_turn[0];
  for k: bank_t do
    if k < BANKS - 1 then
      bank_write[k] := bank_write[k + 1];
      bank_turn[k] := bank_turn[k + 1];
    end;
  end;
  bank_write[BANKS - 1] := first_bank_write;
  bank_turn[BANKS - 1] := first_turn;
  for k: bank_t do
    if bank_write[k].valid then
      bank_write[k].slot := older(bank_write[k].slot);
    end;
  end;

  for e: engine_t do
    first_owed := engine[e].owed[0];
    for r: slot_t do
      if r < SLOTS - 1 then
        engine[e].owed[r] := engine[e].owed[r + 1];
      end;
    end;
    engine[e].owed[SLOTS - 1] := first_owed;
    if engine[e].dec_valid then
      engine[e].dec_slot := older(engine[e].dec_slot);
    end;
    if engine[e].stat_valid then
      engine[e].stat_slot := older(engine[e].stat_slot);
    end;
    for b: buffer_t do
      if engine[e].buffer[b].active then
        engine[e].buffer[b].slot := older(engine[e].buffer[b].slot);
      end;
    end;
    sort_buffers(e);
  end;

  if tag_request.valid then
    tag_request.slot := older(tag_request.slot);
  end;
  if ring_write.valid then
    ring_write.slot := older(ring_write.slot);
  end;
  if fetch.valid then
    fetch.slot := older(fetch.slot);
  end;
  if macro_out.valid then
    macro_out.slot := older(macro_out.slot);
  end;
  if read_data.valid then
    read_data.slot := older(read_data.slot);
  end;
  for q: queue_t do
    if queue[q].valid then
      queue[q].slot := older(queue[q].slot);
    end;
  end;

  next_slot := older(next_slot);
  head := older(head);
  next_sequence := (next_sequence + 2 * SLOTS - 1) % (2 * SLOTS);
  expected := (expected + 2 * SLOTS - 1) % (2 * SLOTS);
end;

startstate "reset"
begin
  draining := false;
  clear_core();
end;

-- Engines offer between edges, so an offer made here is the value the engine register holds in the next cycle

ruleset e: engine_t; b: buffer_t do
  rule "dec_ word offered"
    !engine[e].dec_valid & engine[e].buffer[b].active & engine[e].buffer[b].offered < WORDS
  ==>
  begin
    engine[e].dec_valid := true;
    engine[e].dec_slot := engine[e].buffer[b].slot;
    engine[e].dec_index := engine[e].buffer[b].offered;
    engine[e].buffer[b].offered := engine[e].buffer[b].offered + 1;
  end;
end;

ruleset e: engine_t; r: slot_t do
  rule "stat_ record offered"
    engine[e].owed[r] & !engine[e].stat_valid
  ==>
  begin
    engine[e].owed[r] := false;
    engine[e].stat_valid := true;
    engine[e].stat_slot := r;
  end;
end;

-- AXI4-Lite domain. The threshold is one bit of state for the ordering, and only a change of it between the
-- stat_ transfer and the ring write of a record can show, so that is all that is kept of it.

rule "REFRESH_THRESHOLD changed by a write or an AXI reset"
  ring_write.valid & ring_write.status & !ring_write.changed
==>
begin
  ring_write.changed := true;
end;

-- Core clock edge. Every decision reads the registers as they were before the edge.

ruleset d: 0..ENGINES; ready: boolean do
  rule "clock edge"
    d = ENGINES | !draining & !slot[next_slot].busy & free_buffer(d)
  ==>
  var
    take: boolean;
    found: boolean;
    e: engine_t;
    r: slot_t;
    dec_taken: array [engine_t] of boolean;
    stat_taken: array [engine_t] of boolean;
    new_bank_write: array [bank_t] of bank_write_record;
    bank_winner: array [bank_t] of engine_t;
    new_ring_write: ring_write_record;
    new_word: word_record;
    release: boolean;
    freed: boolean;
  begin
    -- out_ transfer
    take := ready & queue[0].valid;

    -- Bank write ports, round-robin over the engines
    for i: engine_t do
      dec_taken[i] := false;
      stat_taken[i] := false;
    end;
    for k: bank_t do
      undefine new_bank_write[k];
      new_bank_write[k].valid := false;
      found := false;
      for i: engine_t do
        e := (bank_turn[k] + i) % ENGINES;
        if !found & engine[e].dec_valid then
          if engine[e].dec_slot % BANKS = k then
            found := true;
            dec_taken[e] := true;
            bank_winner[k] := e;
            new_bank_write[k].valid := true;
            new_bank_write[k].slot := engine[e].dec_slot;
            new_bank_write[k].index := engine[e].dec_index;
          end;
        end;
      end;
    end;

    -- Ring write port, the tag first and then status records round-robin
    undefine new_ring_write;
    new_ring_write.valid := false;
    if tag_request.valid then
      new_ring_write.valid := true;
      new_ring_write.status := false;
      new_ring_write.slot := tag_request.slot;
    else
      found := false;
      for i: engine_t do
        e := (ring_turn + i) % ENGINES;
        if !found & engine[e].stat_valid then
          found := true;
          stat_taken[e] := true;
          r := engine[e].stat_slot;
          if !slot[r].busy then
            error "status record for a free reorder slot";
          end;
          if slot[r].engine != e | slot[r].status then
            error "status record that the slot does not expect";
          end;
          new_ring_write.valid := true;
          new_ring_write.status := true;
          new_ring_write.slot := r;
          new_ring_write.changed := false;
        end;
      end;
    end;

    -- Egress read issue: the next word of the fetched sector, or word 0 and the ring entry of a complete head
    undefine new_word;
    new_word.valid := false;
    release := false;
    if words_in_egress() - (take ? 1 : 0) < QUEUE then
      if fetch.valid then
        new_word.valid := true;
        new_word.slot := fetch.slot;
        new_word.index := fetch.index;
        new_word.header := fetch.header;
      elsif complete(head) then
        release := true;
        new_word.valid := true;
        new_word.slot := head;
        new_word.index := 0;
        new_word.header.clean := true;
        new_word.header.tag_ok := memory[head].tag_fresh;
        new_word.header.status_ok := memory[head].status_fresh;
        if memory[head].status_fresh then
          new_word.header.refresh_ok := memory[head].refresh_ok;
        else
          new_word.header.refresh_ok := true;
        end;
        -- A ring write to the same entry at this edge leaves the read data undefined
        if ring_write.valid & ring_write.slot = head then
          new_word.header.clean := false;
        end;
      end;
    end;
    if new_word.valid then
      r := new_word.slot;
      new_word.word_ok := memory[r].word_fresh[new_word.index];
      if bank_write[r % BANKS].valid & bank_write[r % BANKS].slot = r &
         bank_write[r % BANKS].index = new_word.index then
        new_word.word_ok := false;
      end;
    end;

    -- Macro writes at this edge
    for k: bank_t do
      if bank_write[k].valid then
        r := bank_write[k].slot;
        if !slot[r].busy then
          error "bank write to a free reorder slot";
        end;
        if slot[r].released | slot[r].written != bank_write[k].index then
          error "bank write that the slot does not expect";
        end;
        memory[r].word_fresh[bank_write[k].index] := true;
        slot[r].written := slot[r].written + 1;
      end;
    end;
    if ring_write.valid then
      r := ring_write.slot;
      if ring_write.status then
        memory[r].status_fresh := true;
        memory[r].refresh_ok := THRESHOLD_AT = 0 | !ring_write.changed;
        if STATUS_FLAG = 0 then
          slot[r].status := true;
        end;
      else
        memory[r].tag_fresh := true;
      end;
    end;

    -- Engines see their transfers
    for i: engine_t do
      if dec_taken[i] then
        if engine[i].dec_index = WORDS - 1 then
          for b: buffer_t do
            if engine[i].buffer[b].active then
              if engine[i].buffer[b].slot = engine[i].dec_slot then
                clear_buffer(i, b);
              end;
            end;
          end;
          sort_buffers(i);
        end;
        engine[i].dec_valid := false;
        undefine engine[i].dec_slot;
        undefine engine[i].dec_index;
      end;
      if stat_taken[i] then
        if STATUS_FLAG = 1 then
          slot[engine[i].stat_slot].status := true;
        end;
        engine[i].stat_valid := false;
        undefine engine[i].stat_slot;
        ring_turn := (i + 1) % ENGINES;
      end;
    end;

    -- Write registers
    for k: bank_t do
      if new_bank_write[k].valid then
        bank_turn[k] := (bank_winner[k] + 1) % ENGINES;
      end;
      bank_write[k] := new_bank_write[k];
    end;
    ring_write := new_ring_write;
    if tag_request.valid then
      undefine tag_request;
      tag_request.valid := false;
    end;

    -- Egress: the out_ word leaves, then every stage moves up
    freed := false;
    if take then
      r := queue[0].slot;
      if !queue[0].word_ok then
        error "out_ word read from the bank before it was written";
      end;
      if queue[0].index = 0 then
        if !queue[0].header.clean then
          error "ring entry read at the edge that writes it";
        end;
        if !queue[0].header.tag_ok then
          error "sector released without its own tag";
        end;
        if !queue[0].header.status_ok then
          error "sector released with the status of an earlier sector";
        end;
        if !queue[0].header.refresh_ok then
          error "out_refresh differs from the IRQ_STATUS refresh decision";
        end;
        if slot[r].sequence != expected then
          error "sector released out of dispatch order";
        end;
        expected := (expected + 1) % (2 * SLOTS);
      end;
      if queue[0].index = WORDS - 1 then
        if r != 0 then
          error "the freed slot is not the oldest";
        end;
        freed := true;
      end;
      for q: queue_t do
        if q < QUEUE - 1 then
          queue[q] := queue[q + 1];
        end;
      end;
      clear_word(queue[QUEUE - 1]);
    end;
    if read_data.valid then
      found := false;
      for q: queue_t do
        if !found & !queue[q].valid then
          queue[q] := read_data;
          found := true;
        end;
      end;
      if !found then
        error "egress queue overflow";
      end;
    end;
    read_data := macro_out;
    macro_out := new_word;

    if release then
      slot[head].released := true;
      head := (head + 1) % SLOTS;
      if WORDS > 1 then
        fetch.valid := true;
        fetch.slot := new_word.slot;
        fetch.index := 1;
        fetch.header := new_word.header;
      end;
    elsif new_word.valid then
      if fetch.index = WORDS - 1 then
        undefine fetch;
        fetch.valid := false;
      else
        fetch.index := fetch.index + 1;
      end;
    end;

    -- Distributor: dispatch into the next slot, tag write requested for the next edge
    if d != ENGINES then
      r := next_slot;
      undefine slot[r];
      slot[r].busy := true;
      slot[r].engine := d;
      slot[r].sequence := next_sequence;
      slot[r].written := 0;
      slot[r].status := false;
      slot[r].released := false;
      for i: word_t do
        memory[r].word_fresh[i] := false;
      end;
      memory[r].tag_fresh := false;
      memory[r].status_fresh := false;
      undefine memory[r].refresh_ok;
      tag_request.valid := true;
      tag_request.slot := r;
      found := false;
      for b: buffer_t do
        if !found & !engine[d].buffer[b].active then
          found := true;
          engine[d].buffer[b].active := true;
          engine[d].buffer[b].slot := r;
          engine[d].buffer[b].offered := 0;
        end;
      end;
      sort_buffers(d);
      engine[d].owed[r] := true;
      next_slot := (next_slot + 1) % SLOTS;
      next_sequence := (next_sequence + 1) % (2 * SLOTS);
    end;

    -- The slot of the sector whose last word left is free from the next cycle
    if freed then
      clear_slot(0);
      rotate();
    end;
  end;
end;

rule "core reset"
  !draining
==>
begin
  clear_core();
end;

-- Progress: once draining starts, no core reset and no dispatch, and every sector in flight must still leave

rule "start draining"
  !draining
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
      engine[e].buffer[b].active ->
      (slot[engine[e].buffer[b].slot].busy &
       slot[engine[e].buffer[b].slot].engine = e &
       !slot[engine[e].buffer[b].slot].released &
       forall f: engine_t do
         forall c: buffer_t do
           (f = e & c = b) | !engine[f].buffer[c].active |
           engine[f].buffer[c].slot != engine[e].buffer[b].slot
         end
       end)
    end
  end;

invariant "an offered dec_ word belongs to a buffer of its engine"
  forall e: engine_t do
    engine[e].dec_valid ->
    exists b: buffer_t do
      engine[e].buffer[b].active & engine[e].buffer[b].slot = engine[e].dec_slot &
      engine[e].buffer[b].offered = engine[e].dec_index + 1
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

invariant "egress stages hold words of released slots"
  (macro_out.valid -> slot[macro_out.slot].busy & slot[macro_out.slot].released) &
  (read_data.valid -> slot[read_data.slot].busy & slot[read_data.slot].released) &
  (fetch.valid -> slot[fetch.slot].busy & slot[fetch.slot].released) &
  forall q: queue_t do
    queue[q].valid -> slot[queue[q].slot].busy & slot[queue[q].slot].released
  end;
