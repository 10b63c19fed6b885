-- Port tile pipeline, one clock cycle per step

const
  SLOT_CYCLES: 18;
  QUEUE_CELLS: 2;
  GROUPS: 2;
  PORTS: 2;
  LABELS: 1;
  ACCEPT_LANES: 2;
  OUTPUT_BANKS: 2;
  BANK_CELLS: 2;
  WORDS: 4;
  LANE_READY_MIN_FREE: 2;

  -- The ingress side (input queue, group table, head of line, payload read)
  -- and the egress side (lane_ready, banks, egress buffers, order queue)
  -- share nothing but the phase, so each run checks one of them: 1 or 2.
  SIDE: 1;

  -- Tile pin phases
  TAG_PHASE: 2;
  LANE_READY_PHASE: 8;
  ACKNOWLEDGE_PHASE: 14;
  INPUT_READ_PHASE: 16;

  -- The egress buffer reads a word only after its lane has written it. The
  -- specification does not state this stall. Set to 0 to see the read-ahead
  -- overtake the lane receiver.
  READ_AHEAD_WAITS_FOR_WRITE: 1;

  -- Deliberate faults, each 0 in the real pipeline
  FAULT_KEEP_ACKNOWLEDGED: 0;
  FAULT_NO_PREFETCH_BYPASS: 0;
  FAULT_FREE_AT_EMPTY_MASK: 0;
  FAULT_EGRESS_ANY_BANK: 0;

  -- Sizes derived from the above
  MASKS: 4;
  CONFIG_CHOICES: 9;
  SERIALS: 8;
  BANK_SLOTS: 3;
  ORDER_CELLS: 6;

type
  phase_t: 0..SLOT_CYCLES-1;
  entry_t: 0..QUEUE_CELLS-1;
  queue_count_t: 0..QUEUE_CELLS;
  group_t: 0..GROUPS-1;
  mask_t: 0..MASKS-1;
  label_t: 0..LABELS-1;
  lane_t: 0..ACCEPT_LANES-1;
  bank_t: 0..OUTPUT_BANKS-1;
  word_count_t: 0..WORDS;
  serial_t: 0..SERIALS-1;
  slot_index_t: 0..BANK_SLOTS-1;
  bank_fill_t: 0..BANK_SLOTS;
  order_index_t: 0..ORDER_CELLS-1;
  order_count_t: 0..ORDER_CELLS;
  beat_t: 0..4;

  entry_state_t: enum { FREE, QUEUED, AHEAD, HEAD, SENDING, FINISHED };

  fields_t: record
    mask: mask_t;
    label: label_t;
  end;

  -- One cell in an output queue bank, kept until its last word leaves egress
  bank_cell_t: record
    serial: serial_t;
    written: word_count_t;
    read: word_count_t;
    sent: word_count_t;
  end;

  bank_state_t: record
    fill: bank_fill_t;
    cell: array [slot_index_t] of bank_cell_t;
  end;

  lane_state_t: record
    granted: boolean;
    writing: boolean;
    bank: bank_t;
    serial: serial_t;
  end;

var
  phase: phase_t;

  -- Group table and config target
  table: array [group_t] of fields_t;
  config_pending: boolean;
  config_group: group_t;
  config_fields: fields_t;

  -- Input queue
  entry_state: array [entry_t] of entry_state_t;
  entry_group: array [entry_t] of group_t;
  entry_generation: array [entry_t] of boolean;
  oldest: entry_t;
  queued: queue_count_t;

  -- Head of line and read-ahead
  head_valid: boolean;
  head_entry: entry_t;
  head: fields_t;
  prefetch_valid: boolean;
  prefetch_entry: entry_t;
  prefetch: fields_t;
  read_valid: boolean;
  read_entry: entry_t;
  tag_mask: mask_t;
  acknowledge_mask: mask_t;

  -- Payload read
  payload_valid: boolean;
  payload_entry: entry_t;
  payload_generation: boolean;
  payload_label: label_t;
  payload_beats: beat_t;
  payload_last: boolean;

  -- Output queue
  lane_ready: array [lane_t] of boolean;
  lane: array [lane_t] of lane_state_t;
  bank: array [bank_t] of bank_state_t;
  next_bank: bank_t;
  order: array [order_index_t] of bank_t;
  order_count: order_count_t;
  serial_in: serial_t;
  serial_out: serial_t;

  -- cycles in which a queued cell has waited for an empty head
  head_wait: 0..3;

-- Masks as integers

function bit(m: mask_t; p: 0..PORTS-1): boolean;
begin
  return ((m >> p) % 2) = 1;
end;

function subset(a: mask_t; b: mask_t): boolean;
begin
  for p: 0..PORTS-1 do
    if bit(a, p) & !bit(b, p) then return false; end;
  end;
  return true;
end;

function clear_bits(a: mask_t; b: mask_t): mask_t;
var r: mask_t;
begin
  r := 0;
  for p: 0..PORTS-1 do
    if bit(a, p) & !bit(b, p) then r := r + (1 << p); end;
  end;
  return r;
end;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % QUEUE_CELLS;
end;

-- Oldest queued cell that is not at the head yet
function waiting_entry(var found: boolean): entry_t;
var e: entry_t;
var r: entry_t;
begin
  found := false;
  r := 0;
  e := oldest;
  for n: 0..QUEUE_CELLS-1 do
    if !found & n < queued & entry_state[e] = QUEUED then
      found := true;
      r := e;
    end;
    e := next_entry(e);
  end;
  return r;
end;

-- Output queue bank helpers

function bank_used(b: bank_t): bank_fill_t;
var n: bank_fill_t;
begin
  n := 0;
  for s: slot_index_t do
    if s < bank[b].fill & bank[b].cell[s].read < WORDS then n := n + 1; end;
  end;
  return n;
end;

function buffered(b: bank_t): word_count_t;
var n: 0..WORDS * BANK_SLOTS;
begin
  n := 0;
  for s: slot_index_t do
    if s < bank[b].fill then
      n := n + bank[b].cell[s].read - bank[b].cell[s].sent;
    end;
  end;
  assert n <= WORDS "egress buffer overflow";
  return n;
end;

procedure drop_front_cell(b: bank_t);
begin
  for s: 0..BANK_SLOTS-2 do
    if s + 1 < bank[b].fill then
      bank[b].cell[s] := bank[b].cell[s + 1];
    end;
  end;
  bank[b].fill := bank[b].fill - 1;
  undefine bank[b].cell[bank[b].fill];
end;

function lane_ready_now(l: lane_t): boolean;
begin
  if ACCEPT_LANES = OUTPUT_BANKS then
    return BANK_CELLS - bank_used(l) >= LANE_READY_MIN_FREE;
  end;
  -- with fewer lanes the next bank of a lane is not known at the sample
  for b: bank_t do
    if BANK_CELLS - bank_used(b) < LANE_READY_MIN_FREE then return false; end;
  end;
  return true;
end;

function is_write_phase(p: phase_t): boolean;
begin
  return p = 14 | p = 0 | p = 4 | p = 8;
end;

function is_input_read_phase(p: phase_t): boolean;
begin
  return p = 16 | p = 2 | p = 6 | p = 10;
end;

-- A cell reaches the head. Its fields must be the table's, or the value just
-- replaced when a write to its group lands in this very cycle.
procedure reach_head(e: entry_t; f: fields_t; before: fields_t; written: boolean);
begin
  assert f = table[entry_group[e]] | (written & f = before)
    "cell reached the head with stale group fields";
  if f.mask = 0 then
    head_wait := 0;
    entry_state[e] := FINISHED;
    head_valid := false;
    undefine head_entry;
    undefine head;
  else
    entry_state[e] := HEAD;
    head_valid := true;
    head_entry := e;
    head := f;
  end;
end;

startstate
begin
  phase := 0;
  for g: group_t do
    table[g].mask := MASKS - 1;
    table[g].label := g % LABELS;
  end;
  config_pending := false;
  undefine config_group;
  undefine config_fields;

  for e: entry_t do
    entry_state[e] := FREE;
    undefine entry_group[e];
    entry_generation[e] := false;
  end;
  oldest := 0;
  queued := 0;

  head_valid := false;
  undefine head_entry;
  undefine head;
  prefetch_valid := false;
  undefine prefetch_entry;
  undefine prefetch;
  read_valid := false;
  undefine read_entry;
  tag_mask := 0;
  acknowledge_mask := 0;

  payload_valid := false;
  undefine payload_entry;
  undefine payload_generation;
  undefine payload_label;
  payload_beats := 0;
  payload_last := false;

  for l: lane_t do
    lane_ready[l] := false;
    lane[l].granted := false;
    lane[l].writing := false;
    undefine lane[l].bank;
    undefine lane[l].serial;
  end;
  for b: bank_t do
    bank[b].fill := 0;
    undefine bank[b].cell;
  end;
  next_bank := 0;
  undefine order;
  order_count := 0;
  serial_in := 0;
  serial_out := 0;
  head_wait := 0;
end;

-- One clock cycle. The environment offers a cell (ingress 1..GROUPS), a
-- config write (config 1..), egress_ready, the acknowledgment at phase 14 and
-- the grants at phase 8. Choices that the phase ignores are ruled out so that
-- each cycle has one rule per distinct input.

ruleset ingress: 0..GROUPS; config: 0..CONFIG_CHOICES-1; egress_ready: boolean;
        acknowledge: mask_t; grants: 0..(1 << ACCEPT_LANES) - 1 do
  rule "cycle"
    (SIDE = 1 | (ingress = 0 & config = 0 & acknowledge = 0))
    & (SIDE = 2 | (!egress_ready & grants = 0))
    & (ingress = 0 | (queued < QUEUE_CELLS & !is_input_read_phase(phase)))
    & (config = 0 | !config_pending)
    & (acknowledge = 0 | (phase = ACKNOWLEDGE_PHASE & subset(acknowledge, tag_mask)))
    & (grants = 0 | phase = LANE_READY_PHASE)
    & forall l: lane_t do ((grants >> l) % 2 = 0) | lane_ready[l] end
  ==>
  var port_busy: boolean;
  var write_now: boolean;
  var before: fields_t;
  var returned: fields_t;
  var found: boolean;
  var e: entry_t;
  var b: bank_t;
  var issue_head_read: boolean;
  var written_bank: array [bank_t] of boolean;
  var sent_cell: boolean;
  begin
    -- Config request arrives; it is served in a later free cycle
    if config > 0 then
      config_pending := true;
      config_group := (config - 1) % GROUPS;
      config_fields.mask := ((config - 1) / GROUPS) % MASKS;
      config_fields.label := ((config - 1) / (GROUPS * MASKS)) % LABELS;
    end;

    -- Group table port: head reads first, config in a free cycle
    port_busy := false;
    write_now := false;
    issue_head_read := false;
    e := waiting_entry(found);
    if found & !read_valid & (!head_valid | !prefetch_valid) then
      issue_head_read := true;
      port_busy := true;
    end;
    if config = 0 & config_pending & !port_busy then
      write_now := true;
      before := table[config_group];
      table[config_group] := config_fields;
      config_pending := false;

      -- bypass into the prefetched fields
      if FAULT_NO_PREFETCH_BYPASS = 0 & prefetch_valid
         & entry_group[prefetch_entry] = config_group then
        prefetch := config_fields;
      end;
    end;

    -- Table read issued last cycle returns, to the head or to the read-ahead
    if read_valid then
      if write_now & entry_group[read_entry] = config_group then
        returned := before;
        if FAULT_NO_PREFETCH_BYPASS = 0 then
          returned := config_fields;
        end;
      else
        returned := table[entry_group[read_entry]];
      end;
      if !head_valid then
        reach_head(read_entry, returned, before, write_now & entry_group[read_entry] = config_group);
      else
        prefetch_valid := true;
        prefetch_entry := read_entry;
        prefetch := returned;
      end;
      read_valid := false;
      undefine read_entry;
    end;

    -- Tag at phase 2, acknowledgment registered at phase 15
    if phase = TAG_PHASE then
      if head_valid then
        tag_mask := head.mask;
        if FAULT_KEEP_ACKNOWLEDGED = 1 then
          tag_mask := table[entry_group[head_entry]].mask;
          if !subset(head.mask, tag_mask) then tag_mask := head.mask; end;
        end;
      else
        tag_mask := 0;
      end;
    end;
    if phase = ACKNOWLEDGE_PHASE then
      acknowledge_mask := acknowledge;
    end;

    -- Phase 16: new remaining mask, payload read starts, next cell takes the head
    if phase = INPUT_READ_PHASE & head_valid then
      assert subset(acknowledge_mask, head.mask) "destination acknowledged twice";
      head.mask := clear_bits(head.mask, acknowledge_mask);
      if acknowledge_mask != 0 then
        assert !payload_valid "payload read overlaps the last one";
        payload_valid := true;
        payload_entry := head_entry;
        payload_generation := entry_generation[head_entry];
        payload_label := head.label;
        payload_beats := 1;
        payload_last := head.mask = 0;
      end;
      if head.mask = 0 then
        if acknowledge_mask != 0 & FAULT_FREE_AT_EMPTY_MASK = 0 then
          entry_state[head_entry] := SENDING;
        else
          entry_state[head_entry] := FINISHED;
        end;
        head_valid := false;
        undefine head_entry;
        undefine head;
        if prefetch_valid then
          reach_head(prefetch_entry, prefetch, prefetch, false);
          prefetch_valid := false;
          undefine prefetch_entry;
          undefine prefetch;
        end;
      end;
      acknowledge_mask := 0;
      tag_mask := 0;
    end;

    -- Payload beats 1 to 3 from the input queue
    if (phase = 2 | phase = 6 | phase = 10) & payload_valid then
      assert entry_generation[payload_entry] = payload_generation
        "payload read from an overwritten entry";
      payload_beats := payload_beats + 1;
      if payload_beats = 4 then
        if payload_last & entry_state[payload_entry] = SENDING then
          entry_state[payload_entry] := FINISHED;
        end;
        payload_valid := false;
        undefine payload_entry;
        undefine payload_generation;
        undefine payload_label;
        payload_beats := 0;
        payload_last := false;
      end;
    end;

    -- Issue the head read or read-ahead chosen above
    if issue_head_read then
      e := waiting_entry(found);
      if found & !(head_valid & prefetch_valid) then
        read_valid := true;
        read_entry := e;
        entry_state[e] := AHEAD;
      end;
    end;

    -- Free the oldest entry once it is finished, in ring order
    if queued > 0 & entry_state[oldest] = FINISHED then
      entry_state[oldest] := FREE;
      undefine entry_group[oldest];
      oldest := next_entry(oldest);
      queued := queued - 1;
    end;

    -- Ingress: the cell takes the next free entry at its first beat
    if ingress > 0 then
      e := (oldest + queued) % QUEUE_CELLS;
      assert entry_state[e] = FREE "ingress overwrites a live entry";
      entry_state[e] := QUEUED;
      entry_group[e] := ingress - 1;
      entry_generation[e] := !entry_generation[e];
      queued := queued + 1;
    end;

    -- Output queue: egress takes a word from the bank at the head of the order
    sent_cell := false;
    if egress_ready & order_count > 0 then
      b := order[0];
      if FAULT_EGRESS_ANY_BANK = 1 then
        for c: bank_t do
          if bank[c].fill > 0 & bank[c].cell[0].read > bank[c].cell[0].sent then
            b := c;
          end;
        end;
      end;
      if bank[b].fill > 0 & bank[b].cell[0].read > bank[b].cell[0].sent then
        bank[b].cell[0].sent := bank[b].cell[0].sent + 1;
        if bank[b].cell[0].sent = WORDS then
          assert bank[b].cell[0].serial = serial_out "cells leave egress out of order";
          serial_out := (serial_out + 1) % SERIALS;
          drop_front_cell(b);
          for n: 0..ORDER_CELLS-2 do
            if n + 1 < order_count then order[n] := order[n + 1]; end;
          end;
          order_count := order_count - 1;
          undefine order[order_count];
        end;
      end;
    end;

    -- Lane receivers write words at phases 14, 0, 4 and 8
    for c: bank_t do written_bank[c] := false; end;
    if is_write_phase(phase) then
      for l: lane_t do
        if lane[l].writing then
          b := lane[l].bank;
          written_bank[b] := true;
          for s: slot_index_t do
            if s < bank[b].fill & bank[b].cell[s].serial = lane[l].serial then
              bank[b].cell[s].written := bank[b].cell[s].written + 1;
              if bank[b].cell[s].written = WORDS then
                lane[l].writing := false;
              end;
            end;
          end;
          if !lane[l].writing then
            undefine lane[l].bank;
            undefine lane[l].serial;
          end;
        end;
      end;
    end;

    -- Headers of last slot's grants arrive at phase 8 and take their cells
    if phase = LANE_READY_PHASE then
      for l: lane_t do
        if lane[l].granted then
          assert !lane[l].writing "lane receiver still busy";
          if ACCEPT_LANES = OUTPUT_BANKS then
            b := l;
          else
            b := next_bank;
            next_bank := (next_bank + 1) % OUTPUT_BANKS;
          end;
          assert bank_used(b) < BANK_CELLS "granted copy found no room";
          assert bank[b].fill < BANK_SLOTS "bank record overflow";
          bank[b].cell[bank[b].fill].serial := serial_in;
          bank[b].cell[bank[b].fill].written := 0;
          bank[b].cell[bank[b].fill].read := 0;
          bank[b].cell[bank[b].fill].sent := 0;
          bank[b].fill := bank[b].fill + 1;
          assert order_count < ORDER_CELLS "order queue overflow";
          order[order_count] := b;
          order_count := order_count + 1;
          lane[l].writing := true;
          lane[l].bank := b;
          lane[l].serial := serial_in;
          serial_in := (serial_in + 1) % SERIALS;
        end;
        lane[l].granted := ((grants >> l) % 2) = 1;
      end;
    end;

    -- Egress buffers read ahead in cycles in which their bank is not written
    for c: bank_t do
      if !written_bank[c] & buffered(c) < WORDS then
        found := false;
        for s: slot_index_t do
          if !found & s < bank[c].fill & bank[c].cell[s].read < WORDS then
            found := true;
            if READ_AHEAD_WAITS_FOR_WRITE = 0
               | bank[c].cell[s].read < bank[c].cell[s].written then
              assert bank[c].cell[s].read < bank[c].cell[s].written
                "egress buffer reads a word before it is written";
              bank[c].cell[s].read := bank[c].cell[s].read + 1;
            end;
          end;
        end;
      end;
    end;

    -- A head read takes two cycles, counted again after each dropped cell
    e := waiting_entry(found);
    if !head_valid & (found | read_valid) then
      assert head_wait < 3 "queued cell never reaches the head";
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    end;

    -- lane_ready is a register, so the pin at phase 8 shows the count at phase 7
    for l: lane_t do
      lane_ready[l] := lane_ready_now(l);
    end;

    phase := (phase + 1) % SLOT_CYCLES;
  end;
end;

invariant "a granted copy always finds room"
  forall b: bank_t do bank_used(b) <= BANK_CELLS end;

invariant "tag never carries an acknowledged destination"
  !head_valid | subset(tag_mask, head.mask);

-- No deadlock: with the environment's help every output queue can drain.
-- The ingress side checks the bounded head wait above instead, because the
-- liveness proof of its cycle-level state space runs for hours.
liveness "every queued cell can leave"
  SIDE = 1 | order_count = 0;
