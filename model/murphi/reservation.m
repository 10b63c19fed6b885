-- Reservation protocol of the fabric plane: tag, retry, acknowledgment and payload

const
  INPUTS: 2;
  PORTS: 2;
  LANES: 1;
  BANK_CELLS: 2;
  QUEUE_CELLS: 2;
  LANE_READY_MIN_FREE: 2;

  -- (INPUTS + 1) to the power PORTS * LANES, one owner or none per lane
  GRANT_CHOICES: 9;

  -- Deliberate faults, each 0 in the real protocol. Set one to 1 to see its
  -- invariant fail.
  FAULT_KEEP_ACKNOWLEDGED: 0;
  FAULT_ANY_HEAD: 0;
  FAULT_PAYLOAD_OF_HEAD: 0;
  FAULT_KEEP_SETTINGS: 0;
  FAULT_NO_ACK_WHEN_BLOCKED: 0;

type
  input_t: 0..INPUTS-1;
  port_t: 0..PORTS-1;
  lane_t: 0..LANES-1;
  entry_t: 0..QUEUE_CELLS-1;
  count_t: 0..QUEUE_CELLS;
  bank_count_t: 0..BANK_CELLS;
  mask_t: array [port_t] of boolean;

  slot_phase_t: enum { START, PAYLOAD, TAGS, ACKNOWLEDGE };
  entry_state_t: enum { FREE, WAITING, HEAD, DONE };
  tag_kind_t: enum { TAG, RETRY };

  -- Messages
  tag_message_t: record
    valid: boolean;
    kind: tag_kind_t;
    mask: mask_t;
  end;

  acknowledge_message_t: record
    valid: boolean;
    mask: mask_t;
  end;

  payload_message_t: record
    valid: boolean;
    entry: entry_t;
  end;

  copy_message_t: record
    valid: boolean;
    source: input_t;
    entry: entry_t;
  end;

  -- Port tile, ingress side
  tile_t: record
    state: array [entry_t] of entry_state_t;
    oldest: entry_t;
    count: count_t;
    head: entry_t;
    has_head: boolean;
    remaining: mask_t;
    tag_sent: boolean;
    awaiting_acknowledge: boolean;
    payload_now: entry_t;
    payload_now_valid: boolean;
    payload_next: entry_t;
    payload_next_valid: boolean;
    -- ghost record of every copy
    want: array [entry_t] of mask_t;
    reserved: array [entry_t] of mask_t;
    delivered: array [entry_t] of mask_t;
  end;

  lane_owner_t: record
    owned: boolean;
    source: input_t;
  end;

  settings_t: array [port_t] of array [lane_t] of lane_owner_t;

var
  slot_phase: slot_phase_t;
  tile: array [input_t] of tile_t;
  reserve_bus: array [input_t] of tag_message_t;
  acknowledge_bus: array [input_t] of acknowledge_message_t;
  uplink: array [input_t] of payload_message_t;
  lane: array [port_t] of array [lane_t] of copy_message_t;
  reserve_settings: settings_t;
  payload_settings: settings_t;
  bank_used: array [port_t] of array [lane_t] of bank_count_t;

-- Mask helpers

function empty(m: mask_t): boolean;
begin
  for p: port_t do
    if m[p] then return false; end;
  end;
  return true;
end;

function disjoint(a: mask_t; b: mask_t): boolean;
begin
  for p: port_t do
    if a[p] & b[p] then return false; end;
  end;
  return true;
end;

procedure clear_mask(var m: mask_t);
begin
  for p: port_t do m[p] := false; end;
end;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % QUEUE_CELLS;
end;

-- Ring position counted from the oldest entry
function age(i: input_t; e: entry_t): count_t;
begin
  return (e + QUEUE_CELLS - tile[i].oldest) % QUEUE_CELLS;
end;

-- Head of line

procedure take_head(i: input_t);
var e: entry_t;
var found: boolean;
begin
  found := false;
  e := tile[i].oldest;
  for n: 0..QUEUE_CELLS-1 do
    if !found & n < tile[i].count & tile[i].state[e] = WAITING then
      found := true;
      tile[i].head := e;
    end;
    e := next_entry(e);
  end;

  -- fault: any waiting cell may take the head, not only the oldest
  if FAULT_ANY_HEAD = 1 then
    e := tile[i].oldest;
    for n: 0..QUEUE_CELLS-1 do
      if n < tile[i].count & tile[i].state[e] = WAITING then
        tile[i].head := e;
      end;
      e := next_entry(e);
    end;
  end;

  if found then
    tile[i].has_head := true;
    tile[i].state[tile[i].head] := HEAD;
    tile[i].remaining := tile[i].want[tile[i].head];
  else
    tile[i].has_head := false;
    undefine tile[i].head;
    undefine tile[i].remaining;
  end;
end;

startstate
var product: 0..GRANT_CHOICES * (INPUTS + 1);
begin
  product := 1;
  for n: 1..PORTS * LANES do
    if product <= GRANT_CHOICES then product := product * (INPUTS + 1); end;
  end;
  assert product = GRANT_CHOICES "GRANT_CHOICES does not match the sizes";

  slot_phase := START;
  for i: input_t do
    undefine tile[i];
    for e: entry_t do
      tile[i].state[e] := FREE;
    end;
    tile[i].oldest := 0;
    tile[i].count := 0;
    tile[i].has_head := false;
    tile[i].tag_sent := false;
    tile[i].awaiting_acknowledge := false;
    tile[i].payload_now_valid := false;
    tile[i].payload_next_valid := false;
    undefine reserve_bus[i];
    reserve_bus[i].valid := false;
    undefine acknowledge_bus[i];
    acknowledge_bus[i].valid := false;
    undefine uplink[i];
    uplink[i].valid := false;
  end;
  for p: port_t do
    for l: lane_t do
      undefine lane[p][l];
      lane[p][l].valid := false;
      undefine reserve_settings[p][l];
      reserve_settings[p][l].owned := false;
      undefine payload_settings[p][l];
      payload_settings[p][l].owned := false;
      bank_used[p][l] := 0;
    end;
  end;
end;

-- Ingress and egress act at the start of a slot only. A cell that arrives
-- later in the slot sends its first tag in the next slot anyway, and an
-- egress read later in the slot counts at the next sample, so nothing is lost.

ruleset i: input_t; group_mask: 1..(1 << PORTS) - 1 do
  rule "ingress"
    slot_phase = START & tile[i].count < QUEUE_CELLS
  ==>
  var e: entry_t;
  begin
    e := (tile[i].oldest + tile[i].count) % QUEUE_CELLS;
    tile[i].state[e] := WAITING;
    for p: port_t do
      tile[i].want[e][p] := ((group_mask >> p) % 2) = 1;
      tile[i].reserved[e][p] := false;
      tile[i].delivered[e][p] := false;
    end;
    tile[i].count := tile[i].count + 1;
    if !tile[i].has_head then
      take_head(i);
    end;
  end;
end;

-- The slot runs in the order of the tile pin schedule: payload header at
-- phase 0, tag at phase 2, lane_ready sample at phase 8 before the header of
-- the last slot's grant is taken, and acknowledgment at phase 14. Messages of
-- different ports within one step of the slot may interleave freely.

rule "slot start"
  slot_phase = START
==>
begin
  slot_phase := PAYLOAD;
end;

rule "tag phase"
  slot_phase = PAYLOAD
  & forall i: input_t do !tile[i].payload_now_valid & !uplink[i].valid end
==>
begin
  slot_phase := TAGS;
end;

-- Tag or retry, once per slot while the tile holds a head cell

ruleset i: input_t do
  rule "send tag"
    slot_phase = TAGS & tile[i].has_head & !tile[i].tag_sent
    & !tile[i].awaiting_acknowledge
  ==>
  begin
    assert !reserve_bus[i].valid "tag bus busy";
    reserve_bus[i].valid := true;
    if tile[i].remaining = tile[i].want[tile[i].head] then
      reserve_bus[i].kind := TAG;
    else
      reserve_bus[i].kind := RETRY;
    end;
    reserve_bus[i].mask := tile[i].remaining;
    if FAULT_KEEP_ACKNOWLEDGED = 1 then
      reserve_bus[i].mask := tile[i].want[tile[i].head];
    end;
    tile[i].tag_sent := true;
    tile[i].awaiting_acknowledge := true;
  end;
end;

-- Payload of the last slot's reservation, sent once over the reserved paths

ruleset i: input_t do
  rule "send payload"
    slot_phase = PAYLOAD & tile[i].payload_now_valid & !uplink[i].valid
  ==>
  begin
    uplink[i].valid := true;
    uplink[i].entry := tile[i].payload_now;
    if FAULT_PAYLOAD_OF_HEAD = 1 & tile[i].has_head then
      uplink[i].entry := tile[i].head;
    end;
    tile[i].payload_now_valid := false;
    undefine tile[i].payload_now;
  end;
end;

-- Network: the payload follows the settings taken on at the last idle cycle

ruleset i: input_t do
  rule "network copies payload"
    uplink[i].valid
  ==>
  var copies: 0..PORTS * LANES;
  begin
    copies := 0;
    for p: port_t do
      for l: lane_t do
        if payload_settings[p][l].owned & payload_settings[p][l].source = i then
          assert !lane[p][l].valid "lane carries two cells in one slot";
          lane[p][l].valid := true;
          lane[p][l].source := i;
          lane[p][l].entry := uplink[i].entry;
          copies := copies + 1;
        end;
      end;
    end;
    assert copies > 0 "payload from an input that owns no path";
    undefine uplink[i];
    uplink[i].valid := false;
  end;
end;

-- Network: rank and grant once every tile that holds a head has sent its tag.
-- The grant is any choice of one owner or none for each lane. Inner-stage
-- blocking and the rank order are left free, so that every outcome of the
-- real elements is covered.

ruleset choice: 0..GRANT_CHOICES - 1 do
  rule "network grants"
    slot_phase = TAGS
    & forall i: input_t do
        !tile[i].has_head | tile[i].tag_sent | tile[i].awaiting_acknowledge
      end
  ==>
  var digits: 0..GRANT_CHOICES;
  var owner: 0..INPUTS;
  var legal: boolean;
  var granted: array [input_t] of mask_t;
  begin
    legal := true;
    digits := choice;
    for i: input_t do clear_mask(granted[i]); end;

    for p: port_t do
      for l: lane_t do
        owner := digits % (INPUTS + 1);
        digits := digits / (INPUTS + 1);
        reserve_settings[p][l].owned := false;
        undefine reserve_settings[p][l].source;
        if owner < INPUTS then
          -- lane_ready at phase 8 sees only cells already taken
          if !reserve_bus[owner].valid | !reserve_bus[owner].mask[p]
             | granted[owner][p]
             | BANK_CELLS - bank_used[p][l] < LANE_READY_MIN_FREE then
            legal := false;
          else
            granted[owner][p] := true;
            reserve_settings[p][l].owned := true;
            reserve_settings[p][l].source := owner;
          end;
        end;
      end;
    end;

    -- fault: reservations of the slot before are not cleared
    if FAULT_KEEP_SETTINGS = 1 then
      for p: port_t do
        for l: lane_t do
          if !reserve_settings[p][l].owned & payload_settings[p][l].owned then
            reserve_settings[p][l] := payload_settings[p][l];
          end;
        end;
      end;
    end;

    assume legal;

    for i: input_t do
      if reserve_bus[i].valid then
        if !(FAULT_NO_ACK_WHEN_BLOCKED = 1 & empty(granted[i])) then
          acknowledge_bus[i].valid := true;
          acknowledge_bus[i].mask := granted[i];
        end;
      end;
      undefine reserve_bus[i];
      reserve_bus[i].valid := false;
    end;
    slot_phase := ACKNOWLEDGE;
  end;
end;

-- Tile: acknowledgment clears delivered destinations from the head cell

ruleset i: input_t do
  rule "acknowledgment"
    acknowledge_bus[i].valid
  ==>
  var e: entry_t;
  begin
    assert tile[i].awaiting_acknowledge & tile[i].has_head
      "acknowledgment without a tag";
    e := tile[i].head;
    for p: port_t do
      if acknowledge_bus[i].mask[p] then
        assert tile[i].want[e][p] "acknowledged port outside the group";
        assert !tile[i].reserved[e][p] & !tile[i].delivered[e][p]
          "destination acknowledged twice";
        tile[i].reserved[e][p] := true;
        tile[i].remaining[p] := false;
      end;
    end;
    tile[i].awaiting_acknowledge := false;

    if !empty(acknowledge_bus[i].mask) then
      assert !tile[i].payload_next_valid "two payloads for one slot";
      tile[i].payload_next_valid := true;
      tile[i].payload_next := e;
    end;

    if empty(tile[i].remaining) then
      tile[i].state[e] := DONE;
      take_head(i);
    end;

    undefine acknowledge_bus[i];
    acknowledge_bus[i].valid := false;
  end;
end;

-- Output queue: a copy takes a cell in the bank of its lane

ruleset p: port_t; l: lane_t do
  rule "lane receives copy"
    slot_phase = ACKNOWLEDGE & lane[p][l].valid
  ==>
  var i: input_t;
  var e: entry_t;
  var f: entry_t;
  begin
    i := lane[p][l].source;
    e := lane[p][l].entry;
    assert bank_used[p][l] < BANK_CELLS "granted copy found no room";
    assert tile[i].state[e] != FREE & tile[i].reserved[e][p]
      "copy that was not reserved, or delivered twice";

    -- every older cell of this input has reached this port already
    f := tile[i].oldest;
    for n: 0..QUEUE_CELLS-1 do
      if n < age(i, e) then
        assert !tile[i].want[f][p] | tile[i].delivered[f][p]
          "cells of one input overtake at an output";
      end;
      f := next_entry(f);
    end;

    tile[i].reserved[e][p] := false;
    tile[i].delivered[e][p] := true;
    bank_used[p][l] := bank_used[p][l] + 1;
    undefine lane[p][l];
    lane[p][l].valid := false;
  end;
end;

ruleset p: port_t; l: lane_t do
  rule "egress"
    slot_phase = START & bank_used[p][l] > 0
  ==>
  begin
    bank_used[p][l] := bank_used[p][l] - 1;
  end;
end;

-- Idle cycle: every element takes on its next settings, and input queue
-- entries whose last payload has gone are freed in ring order.

rule "idle cycle"
  slot_phase = ACKNOWLEDGE
  & forall i: input_t do
      !acknowledge_bus[i].valid & !uplink[i].valid & !tile[i].payload_now_valid
    end
  & forall p: port_t do forall l: lane_t do !lane[p][l].valid end end
==>
begin
  payload_settings := reserve_settings;
  for p: port_t do
    for l: lane_t do
      if FAULT_KEEP_SETTINGS = 0 then
        reserve_settings[p][l].owned := false;
        undefine reserve_settings[p][l].source;
      end;
    end;
  end;

  for i: input_t do
    for n: 0..QUEUE_CELLS-1 do
      if tile[i].count > 0 & tile[i].state[tile[i].oldest] = DONE
         & !(tile[i].payload_next_valid & tile[i].payload_next = tile[i].oldest) then
        assert tile[i].delivered[tile[i].oldest] = tile[i].want[tile[i].oldest]
          "cell freed with a copy lost";
        tile[i].state[tile[i].oldest] := FREE;
        undefine tile[i].want[tile[i].oldest];
        undefine tile[i].reserved[tile[i].oldest];
        undefine tile[i].delivered[tile[i].oldest];
        tile[i].oldest := next_entry(tile[i].oldest);
        tile[i].count := tile[i].count - 1;
      end;
    end;

    tile[i].payload_now_valid := tile[i].payload_next_valid;
    if tile[i].payload_next_valid then
      tile[i].payload_now := tile[i].payload_next;
    end;
    tile[i].payload_next_valid := false;
    undefine tile[i].payload_next;
    tile[i].tag_sent := false;
  end;
  slot_phase := START;
end;

-- Every destination of a queued cell is in exactly one place: still to
-- reserve, reserved and carried next slot, or delivered

function places(i: input_t; e: entry_t; p: port_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if tile[i].state[e] = WAITING & tile[i].want[e][p] then n := n + 1; end;
  if tile[i].state[e] = HEAD & tile[i].remaining[p] then n := n + 1; end;
  if tile[i].reserved[e][p] then n := n + 1; end;
  if tile[i].delivered[e][p] then n := n + 1; end;
  return n;
end;

invariant "no copy lost or delivered twice"
  forall i: input_t do
    forall e: entry_t do
      tile[i].state[e] = FREE
      | forall p: port_t do
          places(i, e, p) = (tile[i].want[e][p] ? 1 : 0)
        end
    end
  end;

invariant "a granted copy always finds room"
  forall p: port_t do
    forall l: lane_t do
      !lane[p][l].valid | bank_used[p][l] < BANK_CELLS
    end
  end;

-- No deadlock: from every state the plane can drain
liveness "every queued cell can leave"
  forall i: input_t do tile[i].count = 0 end
  & forall p: port_t do forall l: lane_t do bank_used[p][l] = 0 end end;
