-- ============================================================================
-- slot_table.m    Cycle model of slot table, copy engines and read pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------
const
  SLOT_COUNT       : 2;
  CHILD_COUNT      : 2;
  PORT_COUNT       : 2;
  GENERATION_COUNT : 3;

  -- Chunks are one beat long, so a slot never has more than one beat in the
  -- write buffer. With two slots the count of unallocated slots holds
  -- rx_tready low whenever the room left in the write buffer would, so the
  -- room rule is left out here.
  WRITE_DEPTH      : 2;

  -- Terms of the free condition: a copy start on its way from the scheduler
  -- to the slot table, and a copy that stays active until the cycle after
  -- the port handshake of its last beat. With the pipeline term off, a copy
  -- ends at the grant of its last read instead.
  START_TERM       : true;
  PIPELINE_TERM    : true;

  -- Scheduler candidates are registered a cycle before use. A candidate
  -- whose child is acknowledged in that cycle is withdrawn.
  ACK_WITHDRAW     : true;

  -- An acknowledge being applied hides its child from the event in the
  -- second validation stage.
  EVENT_FORWARD    : true;

  -- The allocation candidate passes over the slot being allocated, and
  -- rx_tready counts a first beat that it may take in the current cycle.
  CANDIDATE_SKIP   : true;
  READY_CLAIM      : true;

  -- Chunks that may be allocated or arriving at once
  CHUNK_LIMIT      : 2;

  -- A read may lose its bank to the other port's read, and a transmit port
  -- may hold tready low.
  READ_WAITS       : true;
  TREADY_STALLS    : true;

  -- The ownership invariants stop a run at the first slot freed while held.
  -- Switched off only to let a run go on to the damage that follows.
  OWNERSHIP_CHECK  : true;

  -- Uncorrectable lanes found at ingress and at egress
  INGRESS_ERRORS   : true;
  EGRESS_ERRORS    : true;

  -- Event beats with two events, the event beats that may be in validation
  -- at once, and the NACKs a child may send for one chunk (EVENT_BEATS 1
  -- sends a beat only into an empty validation pipeline)
  EVENT_PAIRS      : true;
  EVENT_BEATS      : 2;
  NACK_LIMIT       : 0;

  -- Bound on the cycles a cooperative environment needs to empty the engine.
  -- The drain check is switched off only where another check is to fail
  -- first.
  DRAIN_CYCLES     : 32;
  DRAIN_CHECK      : true;

  -- Equivalent states are merged. Switched off only to print readable traces.
  CANONICAL_FORM   : true;

  NO_SLOT          : SLOT_COUNT;

  -- Stages of a beat after its read is granted: read address at the macro
  -- pins, macro output, crossbar register, egress syndrome register and
  -- output register
  READ             : 0;
  MACRO            : 1;
  CROSSBAR         : 2;
  EGRESS           : 3;
  OUTPUT           : 4;

  NONE             : 0;
  ACKNOWLEDGE      : 1;
  NACK             : 2;

  EVENT_INPUT      : 0;
  EVENT_LOOKUP     : 1;
  EVENT_APPLY      : 2;

  KEY_COUNT        : 9;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  SlotIndex  : 0 .. SLOT_COUNT - 1;
  SlotChoice : 0 .. SLOT_COUNT;
  ChildIndex : 0 .. CHILD_COUNT - 1;
  PortIndex  : 0 .. PORT_COUNT - 1;
  Generation : 0 .. GENERATION_COUNT - 1;
  Stage      : 0 .. 4;
  EventKind  : 0 .. 2;
  EventStage : 0 .. 2;
  BeatCode   : 0 .. 26;
  ChildBits  : array [ChildIndex] of boolean;
  SortKey    : 0 .. 4294967295;

  SlotEntry : record
    allocated  : boolean;
    writing    : boolean;
    bad        : boolean;
    written    : boolean;
    hold       : boolean;
    generation : Generation;
    pending    : ChildBits;
    owed       : ChildBits;
    active     : ChildBits;
    replay     : ChildBits;
    offered    : ChildBits;

    -- Children that have received a copy, and their NACKs, which follow the
    -- environment rather than the design
    received   : ChildBits;
    nacks      : array [ChildIndex] of 0 .. NACK_LIMIT;
  end;

  -- A copy held by a copy engine or waiting in its next register. The
  -- generation is the slot's at the hand-out, as the header will show it.
  Copy : record
    valid      : boolean;
    slot       : SlotIndex;
    child      : ChildIndex;
    generation : Generation;
    written    : boolean;
  end;

  -- A beat read for a copy. The data is the generation of the chunk found in
  -- the buffer row.
  Beat : record
    valid      : boolean;
    stage      : Stage;
    slot       : SlotIndex;
    child      : ChildIndex;
    generation : Generation;
    data       : Generation;
  end;

  -- A copy start, copy end or egress error on its way to the slot table
  Tag : record
    valid      : boolean;
    slot       : SlotIndex;
    child      : ChildIndex;
    generation : Generation;
  end;

  Port : record
    engine     : Copy;
    next       : Copy;
    beat       : Beat;
    start      : Tag;
    finish     : Tag;
    fault      : Tag;
  end;

  -- A beat in the ingress register, the write buffer or the write register
  -- at the macro pins. Bad marks an uncorrectable lane found at ingress.
  WriteEntry : record
    valid      : boolean;
    slot       : SlotIndex;
    generation : Generation;
    bad        : boolean;
  end;

  -- The two events of one beat in one validation stage. Current is false
  -- once the slot has been allocated again since the event was sent.
  EventBeat : record
    slot       : SlotIndex;
    current    : boolean;
    kind       : array [0 .. 1] of EventKind;
    child      : array [0 .. 1] of ChildIndex;
  end;

  SlotTable : array [SlotIndex] of SlotEntry;
  PortSet   : array [PortIndex] of Port;
  Buffer    : array [SlotIndex] of Generation;
  WriteList : array [0 .. WRITE_DEPTH - 1] of WriteEntry;
  KeyList   : array [0 .. KEY_COUNT - 1] of SortKey;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  slots        : SlotTable;
  buffer       : Buffer;
  ports        : PortSet;
  writes       : WriteList;
  write_count  : 0 .. WRITE_DEPTH;

  -- Receive input register, rx_tready and the allocation candidate
  rx_ready     : boolean;
  arrived      : boolean;
  input_mask   : ChildBits;
  input_bad    : boolean;
  candidate    : SlotChoice;

  -- Mask load a cycle after allocation, ingress register and the write
  -- register at the macro pins
  load_valid   : boolean;
  load_slot    : SlotIndex;
  load_mask    : ChildBits;
  ingress      : WriteEntry;
  write_pin    : WriteEntry;

  -- Event input register, validation stage 2 and the applied events
  events       : array [EventStage] of EventBeat;

  -- Inputs of the current cycle, chosen before the cycle is evaluated
  phase        : 0 .. 2;
  rx_choice    : 0 .. 8;
  write_go     : boolean;
  stall        : array [PortIndex] of boolean;
  egress_error : array [PortIndex] of boolean;
  withhold     : array [PortIndex] of boolean;
  handout      : array [PortIndex] of 0 .. 4;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function LowestFree(table : SlotTable) : SlotChoice;
begin
  for s : SlotIndex do
    if !table[s].allocated then
      return s;
    end;
  end;
  return NO_SLOT;
end;

function FreeCount(table : SlotTable) : 0 .. SLOT_COUNT;
var
  count : 0 .. SLOT_COUNT;
begin
  count := 0;
  for s : SlotIndex do
    if !table[s].allocated then
      count := count + 1;
    end;
  end;
  return count;
end;

function Bit(value : boolean) : 0 .. 1;
begin
  if value then
    return 1;
  end;
  return 0;
end;

function ChunksHeld() : 0 .. SLOT_COUNT + 1;
begin
  return SLOT_COUNT - FreeCount(slots) + Bit(arrived);
end;

function PortReady(p : PortIndex) : boolean;
begin
  return !ports[p].next.valid & (!ports[p].engine.valid | ports[p].engine.written);
end;

function ReadRequest(p : PortIndex) : boolean;
begin
  return ports[p].engine.valid & ports[p].engine.written & !ports[p].beat.valid;
end;

function HeadValid() : boolean;
begin
  return write_count > 0 | ingress.valid;
end;

function HandoutSlot(code : 0 .. 4) : SlotIndex;
begin
  return (code - 1) / CHILD_COUNT;
end;

function HandoutChild(code : 0 .. 4) : ChildIndex;
begin
  return (code - 1) % CHILD_COUNT;
end;

function Offered(code : 0 .. 4) : boolean;
begin
  return code != 0 & slots[HandoutSlot(code)].offered[HandoutChild(code)];
end;

function OfferCount() : 0 .. SLOT_COUNT * CHILD_COUNT;
var
  count : 0 .. SLOT_COUNT * CHILD_COUNT;
begin
  count := 0;
  for s : SlotIndex do
    for c : ChildIndex do
      if slots[s].offered[c] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A ready port takes a copy whenever one is offered. With both ports ready
-- and one copy offered, either port may take it.
function HandoutsAllowed(first : 0 .. 4; second : 0 .. 4) : boolean;
var
  ready0 : boolean;
  ready1 : boolean;
  count  : 0 .. SLOT_COUNT * CHILD_COUNT;
begin
  ready0 := PortReady(0);
  ready1 := PortReady(1);
  count  := OfferCount();
  if first != 0 & (!ready0 | !Offered(first)) then
    return false;
  end;
  if second != 0 & (!ready1 | !Offered(second) | second = first) then
    return false;
  end;
  if ready0 & ready1 & count >= 2 then
    return first != 0 & second != 0;
  end;
  if ready0 & ready1 & count = 1 then
    return (first != 0 & second = 0) | (first = 0 & second != 0);
  end;
  if ready0 & count > 0 then
    return first != 0;
  end;
  if ready1 & count > 0 then
    return second != 0;
  end;
  return true;
end;

-- Event beat codes
-- 0 is none, 1 + slot * 4 + (kind - 1) * 2 + child one event,
-- 9 + slot * 8 + child * 4 + (kind0 - 1) * 2 + (kind1 - 1) two events on one
-- child, and 25 + slot acknowledges of children 0 and 1.
function BeatSlot(code : BeatCode) : SlotIndex;
begin
  if code = 0 then
    return 0;
  elsif code <= 8 then
    return (code - 1) / 4;
  elsif code <= 24 then
    return (code - 9) / 8;
  end;
  return code - 25;
end;

function BeatKind(code : BeatCode; k : 0 .. 1) : EventKind;
begin
  if code = 0 then
    return NONE;
  elsif code <= 8 then
    if k = 1 then
      return NONE;
    end;
    return 1 + ((code - 1) % 4) / 2;
  elsif code <= 24 then
    if k = 0 then
      return 1 + ((code - 9) % 4) / 2;
    end;
    return 1 + (code - 9) % 2;
  end;
  return ACKNOWLEDGE;
end;

function BeatChild(code : BeatCode; k : 0 .. 1) : ChildIndex;
begin
  if code = 0 then
    return 0;
  elsif code <= 8 then
    if k = 1 then
      return 0;
    end;
    return (code - 1) % 2;
  elsif code <= 24 then
    return ((code - 9) % 8) / 4;
  end;
  return k;
end;

function EventsEmpty(e : EventBeat) : boolean;
begin
  return e.kind[0] = NONE & e.kind[1] = NONE;
end;

procedure ClearEvents(var e : EventBeat);
begin
  undefine e;
  e.kind[0] := NONE;
  e.kind[1] := NONE;
end;

procedure ClearCopy(var c : Copy);
begin
  undefine c;
  c.valid := false;
end;

procedure ClearBeat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearTag(var t : Tag);
begin
  undefine t;
  t.valid := false;
end;

procedure ClearWrite(var w : WriteEntry);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearPort(var port : Port);
begin
  ClearCopy(port.engine);
  ClearCopy(port.next);
  ClearBeat(port.beat);
  ClearTag(port.start);
  ClearTag(port.finish);
  ClearTag(port.fault);
end;

procedure ClearSlot(var entry : SlotEntry);
begin
  entry.bad     := false;
  entry.written := true;
  for c : ChildIndex do
    entry.replay[c]   := false;
    entry.received[c] := false;
    entry.nacks[c]    := 0;
  end;
end;

-- A child sends its first NACK of a chunk at any time, and repeats one only
-- while a copy to it is owed or under way, up to NACK_LIMIT in all
function NackAllowed(s : SlotIndex; c : ChildIndex; before : 0 .. 1) : boolean;
begin
  if NACK_LIMIT = 0 then
    return false;
  end;
  if slots[s].nacks[c] + before = 0 then
    return true;
  end;
  return slots[s].nacks[c] + before < NACK_LIMIT & (slots[s].owed[c] | slots[s].active[c]);
end;

function Lives(s : SlotIndex; g : Generation) : boolean;
begin
  return slots[s].allocated & slots[s].generation = g;
end;

-- Copies of one chunk to one child in the engines, next registers, beats in
-- flight and end registers
function Holders(s : SlotIndex; c : ChildIndex; g : Generation) : 0 .. 4 * PORT_COUNT;
var
  count : 0 .. 4 * PORT_COUNT;
begin
  count := 0;
  for p : PortIndex do
    alias port : ports[p] do
      if port.engine.valid & port.engine.slot = s & port.engine.child = c
         & port.engine.generation = g then
        count := count + 1;
      end;
      if port.next.valid & port.next.slot = s & port.next.child = c
         & port.next.generation = g then
        count := count + 1;
      end;
      if port.beat.valid & port.beat.slot = s & port.beat.child = c
         & port.beat.generation = g then
        count := count + 1;
      end;
      if port.finish.valid & port.finish.slot = s & port.finish.child = c
         & port.finish.generation = g then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Canonical form
-- ----------------------------------------------------------------------------
-- The ports are alike and so are the children, and each slot's generation
-- only counts relative to the copies, beats and writes that carry it. After
-- every cycle each slot's generations are rotated so that the slot itself
-- shows 0, the children are swapped when that gives a smaller state, and the
-- ports are sorted.
function Rotate(value : Generation; shift : Generation) : Generation;
begin
  return (value + GENERATION_COUNT - shift) % GENERATION_COUNT;
end;

procedure RotateGenerations();
var
  shift : Generation;
begin
  for s : SlotIndex do
    shift := slots[s].generation;
    if shift != 0 then
      slots[s].generation := 0;
      if !isundefined(buffer[s]) then
        buffer[s] := Rotate(buffer[s], shift);
      end;
      for i : 0 .. WRITE_DEPTH - 1 do
        if writes[i].valid & writes[i].slot = s then
          writes[i].generation := Rotate(writes[i].generation, shift);
        end;
      end;
      if ingress.valid & ingress.slot = s then
        ingress.generation := Rotate(ingress.generation, shift);
      end;
      if write_pin.valid & write_pin.slot = s then
        write_pin.generation := Rotate(write_pin.generation, shift);
      end;
      for p : PortIndex do
        alias port : ports[p] do
          if port.engine.valid & port.engine.slot = s then
            port.engine.generation := Rotate(port.engine.generation, shift);
          end;
          if port.next.valid & port.next.slot = s then
            port.next.generation := Rotate(port.next.generation, shift);
          end;
          if port.beat.valid & port.beat.slot = s then
            port.beat.generation := Rotate(port.beat.generation, shift);
            if !isundefined(port.beat.data) then
              port.beat.data := Rotate(port.beat.data, shift);
            end;
          end;
          if port.start.valid & port.start.slot = s then
            port.start.generation := Rotate(port.start.generation, shift);
          end;
          if port.finish.valid & port.finish.slot = s then
            port.finish.generation := Rotate(port.finish.generation, shift);
          end;
          if port.fault.valid & port.fault.slot = s then
            port.fault.generation := Rotate(port.fault.generation, shift);
          end;
        end;
      end;
    end;
  end;
end;

-- Keys of the state with the children taken in swapped order when flip is
-- set, so that both orders are compared without changing the state
function Map(c : ChildIndex; flip : boolean) : ChildIndex;
begin
  if flip then
    return CHILD_COUNT - 1 - c;
  end;
  return c;
end;

function SlotKey(s : SlotIndex; flip : boolean) : SortKey;
var
  key : SortKey;
  m   : ChildIndex;
begin
  alias entry : slots[s] do
    key := Bit(entry.allocated);
    key := key * 2 + Bit(entry.writing);
    key := key * 2 + Bit(entry.bad);
    key := key * 2 + Bit(entry.written);
    key := key * 2 + Bit(entry.hold);
    for c : ChildIndex do
      m := Map(c, flip);
      key := key * 2 + Bit(entry.pending[m]);
      key := key * 2 + Bit(entry.owed[m]);
      key := key * 2 + Bit(entry.active[m]);
      key := key * 2 + Bit(entry.replay[m]);
      key := key * 2 + Bit(entry.offered[m]);
      key := key * 2 + Bit(entry.received[m]);
      key := key * (NACK_LIMIT + 1) + entry.nacks[m];
    end;
  end;
  return key;
end;

function PortKey(p : PortIndex; flip : boolean) : SortKey;
var
  key : SortKey;
begin
  alias port : ports[p] do
    key := 0;
    if port.engine.valid then
      key := 1 + ((port.engine.slot * CHILD_COUNT + Map(port.engine.child, flip))
                  * GENERATION_COUNT + port.engine.generation) * 2 + Bit(port.engine.written);
    end;
    key := key * 25;
    if port.next.valid then
      key := key + 1 + ((port.next.slot * CHILD_COUNT + Map(port.next.child, flip))
                        * GENERATION_COUNT + port.next.generation) * 2 + Bit(port.next.written);
    end;
    key := key * 241;
    if port.beat.valid then
      key := key + 1
           + (((port.beat.stage * SLOT_COUNT + port.beat.slot) * CHILD_COUNT
               + Map(port.beat.child, flip)) * GENERATION_COUNT + port.beat.generation)
             * (GENERATION_COUNT + 1);
      if !isundefined(port.beat.data) then
        key := key + 1 + port.beat.data;
      end;
    end;
    key := key * 13;
    if port.start.valid then
      key := key + 1 + (port.start.slot * CHILD_COUNT + Map(port.start.child, flip))
                       * GENERATION_COUNT + port.start.generation;
    end;
    key := key * 13;
    if port.finish.valid then
      key := key + 1 + (port.finish.slot * CHILD_COUNT + Map(port.finish.child, flip))
                       * GENERATION_COUNT + port.finish.generation;
    end;
    key := key * 7;
    if port.fault.valid then
      key := key + 1 + port.fault.slot * GENERATION_COUNT + port.fault.generation;
    end;
  end;
  return key;
end;

function EventKey(i : EventStage; flip : boolean) : SortKey;
var
  key : SortKey;
begin
  alias e : events[i] do
    if e.kind[0] = NONE & e.kind[1] = NONE then
      return 0;
    end;
    key := e.slot * 2 + Bit(e.current);
    for k : 0 .. 1 do
      key := key * 3 + e.kind[k];
      key := key * 2;
      if e.kind[k] != NONE then
        key := key + Map(e.child[k], flip);
      end;
    end;
  end;
  return 1 + key;
end;

function MaskKey(valid : boolean; mask : ChildBits; flip : boolean) : SortKey;
var
  key : SortKey;
begin
  key := 0;
  if valid then
    key := 1;
    for c : ChildIndex do
      key := key * 2 + Bit(mask[Map(c, flip)]);
    end;
  end;
  return key;
end;

procedure StateKeys(var keys : KeyList; flip : boolean);
var
  low  : SortKey;
  high : SortKey;
begin
  for s : SlotIndex do
    keys[s] := SlotKey(s, flip);
  end;
  low  := PortKey(0, flip);
  high := PortKey(1, flip);
  if high < low then
    keys[SLOT_COUNT] := high;
    keys[SLOT_COUNT + 1] := low;
  else
    keys[SLOT_COUNT] := low;
    keys[SLOT_COUNT + 1] := high;
  end;
  for i : EventStage do
    keys[SLOT_COUNT + 2 + i] := EventKey(i, flip);
  end;
  keys[SLOT_COUNT + 5] := MaskKey(load_valid, load_mask, flip);
  keys[SLOT_COUNT + 6] := MaskKey(arrived, input_mask, flip);
end;

function KeysLess(a : KeyList; b : KeyList) : boolean;
begin
  for i : 0 .. KEY_COUNT - 1 do
    if a[i] != b[i] then
      return a[i] < b[i];
    end;
  end;
  return false;
end;

procedure SwapBits(var bits : ChildBits);
var
  bit : boolean;
begin
  bit := bits[0];
  bits[0] := bits[1];
  bits[1] := bit;
end;

procedure SwapChildren();
var
  count : 0 .. NACK_LIMIT;
begin
  for s : SlotIndex do
    SwapBits(slots[s].pending);
    SwapBits(slots[s].owed);
    SwapBits(slots[s].active);
    SwapBits(slots[s].replay);
    SwapBits(slots[s].offered);
    SwapBits(slots[s].received);
    count := slots[s].nacks[0];
    slots[s].nacks[0] := slots[s].nacks[1];
    slots[s].nacks[1] := count;
  end;
  if load_valid then
    SwapBits(load_mask);
  end;
  if arrived then
    SwapBits(input_mask);
  end;
  for p : PortIndex do
    alias port : ports[p] do
      if port.engine.valid then port.engine.child := Map(port.engine.child, true); end;
      if port.next.valid then port.next.child := Map(port.next.child, true); end;
      if port.beat.valid then port.beat.child := Map(port.beat.child, true); end;
      if port.start.valid then port.start.child := Map(port.start.child, true); end;
      if port.finish.valid then port.finish.child := Map(port.finish.child, true); end;
    end;
  end;
  for i : EventStage do
    for k : 0 .. 1 do
      if events[i].kind[k] != NONE then
        events[i].child[k] := Map(events[i].child[k], true);
      end;
    end;
  end;
end;

procedure SortPorts();
var
  port : Port;
begin
  if PortKey(1, false) < PortKey(0, false) then
    port := ports[0];
    ports[0] := ports[1];
    ports[1] := port;
  end;
end;

procedure Canonicalize();
var
  plain   : KeyList;
  swapped : KeyList;
begin
  if !CANONICAL_FORM then
    return;
  end;

  RotateGenerations();
  StateKeys(plain, false);
  StateKeys(swapped, true);
  if KeysLess(swapped, plain) then
    SwapChildren();
  end;
  SortPorts();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for s : SlotIndex do
    undefine slots[s];
    slots[s].allocated  := false;
    slots[s].writing    := false;
    slots[s].hold       := false;
    slots[s].generation := 0;
    for c : ChildIndex do
      slots[s].pending[c] := false;
      slots[s].owed[c]    := false;
      slots[s].active[c]  := false;
      slots[s].offered[c] := false;
    end;
    ClearSlot(slots[s]);
  end;
  undefine buffer;
  for p : PortIndex do
    ClearPort(ports[p]);
  end;
  for i : 0 .. WRITE_DEPTH - 1 do
    ClearWrite(writes[i]);
  end;
  write_count := 0;

  rx_ready  := false;
  arrived   := false;
  undefine input_mask;
  undefine input_bad;
  candidate := 0;

  load_valid := false;
  undefine load_slot;
  undefine load_mask;
  ClearWrite(ingress);
  ClearWrite(write_pin);

  ClearEvents(events[EVENT_INPUT]);
  ClearEvents(events[EVENT_LOOKUP]);
  ClearEvents(events[EVENT_APPLY]);

  phase := 0;
  undefine rx_choice;
  undefine write_go;
  undefine stall;
  undefine egress_error;
  undefine withhold;
  undefine handout;
end;

-- ----------------------------------------------------------------------------
-- Cycle bookkeeping
-- ----------------------------------------------------------------------------
function Quiescent() : boolean;
begin
  return !arrived & !ingress.valid & write_count = 0 & !write_pin.valid & !load_valid
       & EventsEmpty(events[EVENT_INPUT]) & EventsEmpty(events[EVENT_LOOKUP]) & EventsEmpty(events[EVENT_APPLY])
       & (forall s : SlotIndex do
            !slots[s].allocated
            & (forall c : ChildIndex do !slots[s].offered[c] end)
          end)
       & (forall p : PortIndex do
            !ports[p].engine.valid & !ports[p].next.valid & !ports[p].beat.valid
            & !ports[p].start.valid & !ports[p].finish.valid & !ports[p].fault.valid
          end);
end;

procedure ClearInputs();
begin
  phase := 0;
  undefine rx_choice;
  undefine write_go;
  undefine stall;
  undefine egress_error;
  undefine withhold;
  undefine handout;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- Step evaluates one cycle from the latched inputs and the event beat at the
-- port. Every update reads the registers as they were at the start of the
-- cycle (the old_ copies), and all updates of the cycle are merged per bit.
procedure Step(kind0 : EventKind; kind1 : EventKind; event_slot : SlotIndex;
               child0 : ChildIndex; child1 : ChildIndex);
var
  old_slots    : SlotTable;
  old_ports    : PortSet;
  old_buffer   : Buffer;
  old_writes   : WriteList;
  old_count    : 0 .. WRITE_DEPTH;
  old_ingress  : WriteEntry;
  old_pin      : WriteEntry;
  old_lookup   : EventBeat;
  old_apply    : EventBeat;
  old_input  : EventBeat;
  old_arrived  : boolean;
  old_mask     : ChildBits;
  old_bad      : boolean;
  old_ready    : boolean;
  old_load     : boolean;
  old_load_at  : SlotIndex;
  old_load_bit : ChildBits;

  allocate     : boolean;
  alloc_slot   : SlotIndex;
  head         : WriteEntry;
  from_list    : boolean;
  commit       : boolean;
  commit_to    : array [SlotIndex] of boolean;
  claims       : 0 .. 2;
  start_here   : array [SlotIndex] of ChildBits;
  end_here     : array [SlotIndex] of ChildBits;
  ack_here     : array [SlotIndex] of ChildBits;
  nack_here    : array [SlotIndex] of ChildBits;
  taken        : array [SlotIndex] of ChildBits;
  start_held   : array [SlotIndex] of boolean;
  become_bad   : array [SlotIndex] of boolean;
  free_here    : array [SlotIndex] of boolean;
  grant        : array [PortIndex] of boolean;
  advance      : boolean;
  exhausted    : boolean;
  nack_set     : boolean;
  forwarded    : boolean;
  pass         : boolean;
  ref_pending  : ChildBits;
  ref_owed     : ChildBits;
  s            : SlotIndex;
  c            : ChildIndex;
  fresh        : Copy;
  lowest       : SlotChoice;
begin
  old_slots    := slots;
  old_ports    := ports;
  old_buffer   := buffer;
  old_writes   := writes;
  old_count    := write_count;
  old_ingress  := ingress;
  old_pin      := write_pin;
  old_input  := events[EVENT_INPUT];
  old_lookup   := events[EVENT_LOOKUP];
  old_apply    := events[EVENT_APPLY];
  old_arrived  := arrived;
  old_mask     := input_mask;
  if arrived then
    old_bad := input_bad;
  end;
  old_ready    := rx_ready;
  old_load     := load_valid;
  if load_valid then
    old_load_at := load_slot;
  end;
  old_load_bit := load_mask;

  for s2 : SlotIndex do
    start_held[s2] := false;
    become_bad[s2] := false;
    for c2 : ChildIndex do
      start_here[s2][c2] := false;
      end_here[s2][c2]   := false;
      ack_here[s2][c2]   := false;
      nack_here[s2][c2]  := false;
      taken[s2][c2]      := false;
    end;
  end;

  -- Allocation from the registered candidate
  -- The first beat left the input register this cycle. Its slot is the
  -- candidate found a cycle ahead.
  allocate := old_arrived;
  if allocate then
    assert candidate != NO_SLOT & !old_slots[candidate].allocated
      "allocation finds no free slot";
    assert candidate = LowestFree(old_slots) "allocation takes the lowest free slot";
    alloc_slot := candidate;
  end;

  -- Starts, ends and egress errors from their registers
  for p : PortIndex do
    alias port : old_ports[p] do
      if port.start.valid then
        start_here[port.start.slot][port.start.child] := true;
        start_held[port.start.slot] := true;
      end;
      if port.finish.valid then
        end_here[port.finish.slot][port.finish.child] := true;
      end;
      if port.fault.valid then
        assert old_slots[port.fault.slot].allocated
             & old_slots[port.fault.slot].generation = port.fault.generation
          "egress error marks another chunk";
        become_bad[port.fault.slot] := true;
      end;
    end;
  end;

  -- Ingress mark
  if old_ingress.valid & old_ingress.bad then
    become_bad[old_ingress.slot] := true;
  end;

  -- Applied events
  -- The sequential reference applies event 0 and then event 1 to the
  -- registered bits. An event may find its chunk turned bad since it was
  -- validated.
  if !EventsEmpty(old_apply) then
    s := old_apply.slot;
    ref_pending := old_slots[s].pending;
    ref_owed    := old_slots[s].owed;
    for k : 0 .. 1 do
      if old_apply.kind[k] != NONE then
        c := old_apply.child[k];
        assert old_slots[s].allocated & old_apply.current "event applied to another chunk";
        assert ref_pending[c] | old_slots[s].bad "applied event finds no pending child";
        if old_apply.kind[k] = ACKNOWLEDGE then
          ack_here[s][c] := true;
          ref_pending[c] := false;
          ref_owed[c]    := false;
        else
          nack_here[s][c] := true;
          if ref_pending[c] & !ref_owed[c] & !old_slots[s].active[c] then
            ref_owed[c] := true;
          end;
        end;
      end;
    end;
    for c2 : ChildIndex do
      nack_set := nack_here[s][c2] & old_slots[s].pending[c2] & !old_slots[s].owed[c2]
                & !old_slots[s].active[c2];
      assert ref_pending[c2] = (old_slots[s].pending[c2] & !ack_here[s][c2])
           & ref_owed[c2] = ((old_slots[s].owed[c2] | nack_set) & !ack_here[s][c2])
        "event merge differs from event order";
    end;
  end;

  -- Write buffer head
  -- With the buffer empty the beat in the ingress register is the head.
  from_list := old_count > 0;
  if from_list then
    head := old_writes[0];
  else
    head := old_ingress;
  end;
  commit := write_go & head.valid;
  for s2 : SlotIndex do
    commit_to[s2] := commit & head.slot = s2;
  end;
  if commit then
    assert old_slots[head.slot].allocated & old_slots[head.slot].writing
         & old_slots[head.slot].generation = head.generation
      "write into a reused slot";
  end;

  -- Read grants
  for p : PortIndex do
    grant[p] := ReadRequest(p) & !withhold[p];
    if grant[p] & !PIPELINE_TERM then
      end_here[old_ports[p].engine.slot][old_ports[p].engine.child] := true;
    end;
    if handout[p] != 0 then
      taken[HandoutSlot(handout[p])][HandoutChild(handout[p])] := true;
    end;
  end;

  -- Free condition
  for s2 : SlotIndex do
    alias entry : old_slots[s2] do
      free_here[s2] := entry.allocated & !entry.writing & !entry.hold
                     & (forall c2 : ChildIndex do
                          !entry.pending[c2] & !entry.owed[c2] & !entry.active[c2]
                        end);
      if START_TERM then
        free_here[s2] := free_here[s2] & !start_held[s2];
      end;
    end;
  end;

  -- Slot table
  for s2 : SlotIndex do
    alias entry : slots[s2] do
    alias was : old_slots[s2] do
      exhausted := !(exists c2 : ChildIndex do
                       was.owed[c2] & !was.replay[c2] & !start_here[s2][c2]
                     end);

      for c2 : ChildIndex do
        entry.active[c2] := (was.active[c2] | start_here[s2][c2]) & !end_here[s2][c2];
        if old_load & old_load_at = s2 then
          entry.pending[c2] := old_load_bit[c2] & !become_bad[s2];
          entry.owed[c2]    := old_load_bit[c2];
        else
          nack_set := nack_here[s2][c2] & was.pending[c2] & !was.owed[c2] & !was.active[c2];
          entry.pending[c2] := was.pending[c2] & !ack_here[s2][c2] & !become_bad[s2];
          entry.owed[c2]    := (was.owed[c2] | nack_set) & !ack_here[s2][c2]
                             & !start_here[s2][c2];
        end;
        entry.offered[c2] := was.owed[c2] & !start_here[s2][c2] & !taken[s2][c2];
        if ACK_WITHDRAW then
          entry.offered[c2] := entry.offered[c2] & !ack_here[s2][c2];
        end;
      end;

      if old_load & old_load_at = s2 & (exists c2 : ChildIndex do old_load_bit[c2] end) then
        entry.hold := true;
      elsif was.hold & exhausted then
        entry.hold := false;
      end;

      entry.writing := was.writing & !commit_to[s2];

      if allocate & alloc_slot = s2 then
        entry.allocated  := true;
        entry.writing    := true;
        entry.generation := (was.generation + 1) % GENERATION_COUNT;
        entry.bad        := false;
        entry.written    := false;
        for c2 : ChildIndex do
          entry.replay[c2]   := false;
          entry.received[c2] := false;
          entry.nacks[c2]    := 0;
        end;
      elsif free_here[s2] then
        entry.allocated := false;
        ClearSlot(entry);
        undefine buffer[s2];
      elsif was.allocated then
        entry.bad     := was.bad | become_bad[s2];
        entry.written := was.written | commit_to[s2];
        for c2 : ChildIndex do
          entry.replay[c2]   := was.replay[c2] | start_here[s2][c2];
          entry.received[c2] := was.received[c2] | end_here[s2][c2];
        end;
      end;
    end;
    end;
  end;

  -- Allocation candidate, found a cycle ahead
  -- The lowest slot that is unallocated or freed now, passing over the one
  -- that this cycle allocates.
  lowest := NO_SLOT;
  for s2 : SlotIndex do
    if lowest = NO_SLOT & (!old_slots[s2].allocated | free_here[s2])
       & !(CANDIDATE_SKIP & allocate & alloc_slot = s2) then
      lowest := s2;
    end;
  end;
  candidate := lowest;

  -- Receive input register, rx_tready, mask load and ingress register
  -- rx_tready for the next cycle counts this cycle's allocation and a first
  -- beat that may arrive now against the unallocated slots.
  arrived := rx_choice != 0;
  undefine input_mask;
  undefine input_bad;
  if arrived then
    for c2 : ChildIndex do
      input_mask[c2] := (((rx_choice - 1) % 4) / (c2 + 1)) % 2 = 1;
    end;
    input_bad := rx_choice > 4;
  end;
  claims := 0;
  if allocate then
    claims := claims + 1;
  end;
  if old_ready & READY_CLAIM then
    claims := claims + 1;
  end;
  rx_ready := FreeCount(old_slots) >= claims + 1;

  load_valid := allocate;
  undefine load_slot;
  undefine load_mask;
  ClearWrite(ingress);
  if allocate then
    load_slot := alloc_slot;
    load_mask := old_mask;
    ingress.valid      := true;
    ingress.slot       := alloc_slot;
    ingress.generation := slots[alloc_slot].generation;
    ingress.bad        := old_bad;
  end;

  -- Write buffer and macro write
  -- The macro is written from the pin register a cycle after the commit.
  if old_pin.valid then
    buffer[old_pin.slot] := old_pin.generation;
  end;
  ClearWrite(write_pin);
  if commit then
    write_pin := head;
    write_pin.bad := false;
  end;
  if commit & from_list then
    for i : 0 .. WRITE_DEPTH - 2 do
      writes[i] := old_writes[i + 1];
    end;
    ClearWrite(writes[WRITE_DEPTH - 1]);
    write_count := old_count - 1;
  end;
  if old_ingress.valid & !(commit & !from_list) then
    writes[write_count] := old_ingress;
    write_count := write_count + 1;
  end;

  -- Copy engines and read pipeline
  for p : PortIndex do
    alias port : ports[p] do
    alias was : old_ports[p] do
      advance := !was.engine.valid | grant[p];

      -- Copy handed out this cycle, with its written state
      ClearCopy(fresh);
      ClearTag(port.start);
      if handout[p] != 0 then
        s := HandoutSlot(handout[p]);
        c := HandoutChild(handout[p]);
        fresh.valid      := true;
        fresh.slot       := s;
        fresh.child      := c;
        fresh.generation := old_slots[s].generation;
        fresh.written    := old_slots[s].written | commit_to[s];
        port.start.valid      := true;
        port.start.slot       := s;
        port.start.child      := c;
        port.start.generation := old_slots[s].generation;
      end;

      if advance then
        if was.next.valid then
          port.engine := was.next;
          port.engine.written := was.next.written | commit_to[was.next.slot];
        else
          port.engine := fresh;
        end;
        ClearCopy(port.next);
      else
        port.engine.written := was.engine.written | commit_to[was.engine.slot];
        if fresh.valid then
          port.next := fresh;
        elsif was.next.valid then
          port.next.written := was.next.written | commit_to[was.next.slot];
        end;
      end;

      -- Beat in flight
      ClearTag(port.fault);
      ClearTag(port.finish);
      if was.beat.valid then
        switch was.beat.stage
        case READ:
          port.beat.stage := MACRO;
          undefine port.beat.data;
          if !isundefined(old_buffer[was.beat.slot]) then
            port.beat.data := old_buffer[was.beat.slot];
          end;
        case MACRO:
          port.beat.stage := CROSSBAR;
        case CROSSBAR:
          port.beat.stage := EGRESS;
        case EGRESS:
          port.beat.stage := OUTPUT;
          if egress_error[p] then
            port.fault.valid      := true;
            port.fault.slot       := was.beat.slot;
            port.fault.generation := was.beat.generation;
          end;
        case OUTPUT:
          if !stall[p] then
            assert !isundefined(was.beat.data) & was.beat.data = was.beat.generation
              "copy carries data of another chunk";
            ClearBeat(port.beat);
            if PIPELINE_TERM then
              port.finish.valid      := true;
              port.finish.slot       := was.beat.slot;
              port.finish.child      := was.beat.child;
              port.finish.generation := was.beat.generation;
            end;
          end;
        end;
      end;
      if grant[p] then
        port.beat.valid      := true;
        port.beat.stage      := READ;
        port.beat.slot       := was.engine.slot;
        port.beat.child      := was.engine.child;
        port.beat.generation := was.engine.generation;
        undefine port.beat.data;
      end;
    end;
    end;
  end;

  -- Event validation
  -- Stage 2 reads the registered pending bits, less an acknowledge being
  -- applied now. Event 1 is dropped after an applied acknowledge of the same
  -- child in event 0. Stage 1 compares slot and generation.
  ClearEvents(events[EVENT_APPLY]);
  if !EventsEmpty(old_lookup) then
    s := old_lookup.slot;
    events[EVENT_APPLY].slot    := s;
    events[EVENT_APPLY].current := old_lookup.current;
    for k : 0 .. 1 do
      if old_lookup.kind[k] != NONE then
        c := old_lookup.child[k];
        forwarded := false;
        if EVENT_FORWARD & !EventsEmpty(old_apply) then
          forwarded := old_apply.slot = s
                     & (exists j : 0 .. 1 do
                          old_apply.kind[j] = ACKNOWLEDGE & old_apply.child[j] = c
                        end);
        end;
        pass := old_slots[s].pending[c] & !forwarded;
        if k = 1 & events[EVENT_APPLY].kind[0] = ACKNOWLEDGE then
          pass := pass & events[EVENT_APPLY].child[0] != c;
        end;
        if pass then
          events[EVENT_APPLY].kind[k]  := old_lookup.kind[k];
          events[EVENT_APPLY].child[k] := c;
        end;
      end;
    end;
    if EventsEmpty(events[EVENT_APPLY]) then
      ClearEvents(events[EVENT_APPLY]);
    end;
  end;

  ClearEvents(events[EVENT_LOOKUP]);
  if !EventsEmpty(old_input) then
    if old_slots[old_input.slot].allocated & old_input.current then
      events[EVENT_LOOKUP] := old_input;
    end;
  end;

  -- NACKs sent, counted for the environment's limit
  if NACK_LIMIT > 0 & kind0 = NACK & slots[event_slot].allocated then
    slots[event_slot].nacks[child0] := slots[event_slot].nacks[child0] + 1;
  end;
  if NACK_LIMIT > 0 & kind1 = NACK & slots[event_slot].allocated then
    slots[event_slot].nacks[child1] := slots[event_slot].nacks[child1] + 1;
  end;

  ClearEvents(events[EVENT_INPUT]);
  if kind0 != NONE then
    events[EVENT_INPUT].slot     := event_slot;
    events[EVENT_INPUT].current  := true;
    events[EVENT_INPUT].kind[0]  := kind0;
    events[EVENT_INPUT].child[0] := child0;
    if kind1 != NONE then
      events[EVENT_INPUT].kind[1]  := kind1;
      events[EVENT_INPUT].child[1] := child1;
    end;
  end;

  -- An allocation makes every event still naming the slot stale
  if allocate then
    if !EventsEmpty(events[EVENT_INPUT]) & events[EVENT_INPUT].slot = alloc_slot then
      events[EVENT_INPUT].current := false;
    end;
    if !EventsEmpty(events[EVENT_LOOKUP]) & events[EVENT_LOOKUP].slot = alloc_slot then
      events[EVENT_LOOKUP].current := false;
    end;
    if !EventsEmpty(events[EVENT_APPLY]) & events[EVENT_APPLY].slot = alloc_slot then
      events[EVENT_APPLY].current := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Inputs of a cycle
-- ----------------------------------------------------------------------------
-- The inputs are chosen in two steps and the cycle is evaluated in the
-- third. The choices with the most alternatives come last, so that they lead
-- straight to the states between cycles. Port code bit 0 holds tready low and
-- bit 1 finds an uncorrectable lane at the egress check, each chosen only
-- where a beat sees it. When both ports request a read, one of them may lose
-- its bank to the other (lose 1 or 2). The write buffer head is committed
-- (write 1) unless a read is granted that may hold its bank.
ruleset code0 : 0 .. 3; code1 : 0 .. 3; lose : 0 .. 2; write : 0 .. 1 do
  rule "ports and banks"
    phase = 0
    & (code0 % 2 = 1 -> (TREADY_STALLS & ports[0].beat.valid & ports[0].beat.stage = OUTPUT))
    & (code1 % 2 = 1 -> (TREADY_STALLS & ports[1].beat.valid & ports[1].beat.stage = OUTPUT))
    & (code0 / 2 = 1 -> (EGRESS_ERRORS & ports[0].beat.valid & ports[0].beat.stage = EGRESS))
    & (code1 / 2 = 1 -> (EGRESS_ERRORS & ports[1].beat.valid & ports[1].beat.stage = EGRESS))
    & (lose != 0 -> (READ_WAITS & ReadRequest(0) & ReadRequest(1)))
    & (write = 1 -> HeadValid())
    & ((write = 0 & HeadValid()) -> (ReadRequest(0) | ReadRequest(1)))
  ==>
  begin
    phase           := 1;
    stall[0]        := code0 % 2 = 1;
    stall[1]        := code1 % 2 = 1;
    egress_error[0] := code0 / 2 = 1;
    egress_error[1] := code1 / 2 = 1;
    withhold[0]     := lose = 1;
    withhold[1]     := lose = 2;
    write_go        := write = 1;
  end;
end;

-- Hand-out code 0 is none and 1 + slot * 2 + child hands that candidate to
-- the port. A ready port takes a copy whenever one is offered, and both
-- ports never take the same one.
ruleset start0 : 0 .. 4; start1 : 0 .. 4 do
  rule "hand-outs"
    phase = 1
    & HandoutsAllowed(start0, start1)
  ==>
  begin
    phase      := 2;
    handout[0] := start0;
    handout[1] := start1;
  end;
end;

-- Receive code 0 is no beat and 1 + mask + 4 * bad a one-beat chunk with that
-- child mask, bad when it has an uncorrectable lane. The event beat code is
-- decoded by the Beat functions: none, one event, two events on one child, or
-- acknowledges of both children. A child answers only while it is pending and
-- after a copy to it has ended, which includes a repeat of an acknowledge that
-- is still being validated. An event beat is sent only when one of the two
-- before it was empty.
ruleset receive : 0 .. 8; beat : BeatCode do
  rule "cycle"
    phase = 2
    & (receive != 0 -> (rx_ready & (CHUNK_LIMIT >= SLOT_COUNT | ChunksHeld() < CHUNK_LIMIT)))
    & (receive > 4 -> INGRESS_ERRORS)
    & (beat > 8 -> EVENT_PAIRS)
    & (beat != 0 -> (slots[BeatSlot(beat)].allocated
                     & (EventsEmpty(events[EVENT_INPUT]) | EventsEmpty(events[EVENT_LOOKUP]))
                     & (EVENT_BEATS > 1
                        | (EventsEmpty(events[EVENT_INPUT]) & EventsEmpty(events[EVENT_LOOKUP])))
                     & (BeatKind(beat, 0) = NACK
                        -> (NackAllowed(BeatSlot(beat), BeatChild(beat, 0), 0)))
                     & (BeatKind(beat, 1) = NACK
                        -> (NackAllowed(BeatSlot(beat), BeatChild(beat, 1),
                                                Bit(BeatKind(beat, 0) = NACK
                                                    & BeatChild(beat, 0) = BeatChild(beat, 1)))))
                     & slots[BeatSlot(beat)].pending[BeatChild(beat, 0)]
                     & slots[BeatSlot(beat)].received[BeatChild(beat, 0)]
                     & (BeatKind(beat, 1) != NONE
                        -> (slots[BeatSlot(beat)].pending[BeatChild(beat, 1)]
                            & slots[BeatSlot(beat)].received[BeatChild(beat, 1)]))))
  ==>
  begin
    rx_choice := receive;
    Step(BeatKind(beat, 0), BeatKind(beat, 1), BeatSlot(beat), BeatChild(beat, 0),
         BeatChild(beat, 1));
    ClearInputs();
    Canonicalize();
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------
-- From every state between cycles, a cooperative environment must empty the
-- engine within DRAIN_CYCLES cycles: no new chunk, every write committed at
-- once, tready high, no errors, every read granted, each ready port taking
-- the first offered copy and every pending child of the first slot with one
-- that has received a copy acknowledging it. The rule leaves the state as it found
-- it.
rule "drain"
  DRAIN_CHECK & phase = 0 & !Quiescent()
==>
var
  kept_slots     : SlotTable;
  kept_buffer    : Buffer;
  kept_ports     : PortSet;
  kept_writes    : WriteList;
  kept_count     : 0 .. WRITE_DEPTH;
  kept_ready     : boolean;
  kept_arrived   : boolean;
  kept_mask      : ChildBits;
  kept_bad       : boolean;
  kept_candidate : SlotChoice;
  kept_load      : boolean;
  kept_load_at   : SlotIndex;
  kept_load_bit  : ChildBits;
  kept_ingress   : WriteEntry;
  kept_pin       : WriteEntry;
  kept_input   : EventBeat;
  kept_lookup    : EventBeat;
  kept_apply     : EventBeat;
  cycles         : 0 .. DRAIN_CYCLES;
  code           : 0 .. 4;
  kind0          : EventKind;
  kind1          : EventKind;
  event_slot     : SlotIndex;
  child0         : ChildIndex;
  child1         : ChildIndex;
begin
  kept_slots     := slots;
  kept_buffer    := buffer;
  kept_ports     := ports;
  kept_writes    := writes;
  kept_count     := write_count;
  kept_ready     := rx_ready;
  kept_arrived   := arrived;
  kept_mask      := input_mask;
  if arrived then
    kept_bad := input_bad;
  end;
  kept_candidate := candidate;
  kept_load      := load_valid;
  if load_valid then
    kept_load_at := load_slot;
  end;
  kept_load_bit  := load_mask;
  kept_ingress   := ingress;
  kept_pin       := write_pin;
  kept_input   := events[EVENT_INPUT];
  kept_lookup    := events[EVENT_LOOKUP];
  kept_apply     := events[EVENT_APPLY];

  cycles := 0;
  while !Quiescent() & cycles < DRAIN_CYCLES do
    -- Cooperative inputs
    rx_choice := 0;
    write_go  := HeadValid();
    for p : PortIndex do
      stall[p]        := false;
      egress_error[p] := false;
      withhold[p]     := false;
      handout[p]      := 0;
    end;

    -- First offered copy for each ready port
    for p : PortIndex do
      if PortReady(p) then
        for s : SlotIndex do
          for c : ChildIndex do
            code := 1 + s * CHILD_COUNT + c;
            if handout[p] = 0 & slots[s].offered[c]
               & !(exists q : PortIndex do handout[q] = code end) then
              handout[p] := code;
            end;
          end;
        end;
      end;
    end;

    -- Acknowledges of the first slot with a pending child that has a copy
    kind0 := NONE;
    kind1 := NONE;
    event_slot := 0;
    child0 := 0;
    child1 := 0;
    for s : SlotIndex do
      for c : ChildIndex do
        if kind1 = NONE & slots[s].allocated & slots[s].pending[c] & slots[s].received[c] then
          if kind0 = NONE then
            kind0 := ACKNOWLEDGE;
            event_slot := s;
            child0 := c;
          elsif event_slot = s then
            kind1 := ACKNOWLEDGE;
            child1 := c;
          end;
        end;
      end;
    end;

    Step(kind0, kind1, event_slot, child0, child1);
    cycles := cycles + 1;
  end;
  assert Quiescent() "engine does not drain";

  ClearInputs();
  slots        := kept_slots;
  buffer       := kept_buffer;
  ports        := kept_ports;
  writes       := kept_writes;
  write_count  := kept_count;
  rx_ready     := kept_ready;
  arrived      := kept_arrived;
  input_mask   := kept_mask;
  undefine input_bad;
  if kept_arrived then
    input_bad := kept_bad;
  end;
  candidate    := kept_candidate;
  load_valid   := kept_load;
  undefine load_slot;
  if kept_load then
    load_slot := kept_load_at;
  end;
  load_mask    := kept_load_bit;
  ingress      := kept_ingress;
  write_pin    := kept_pin;
  events[EVENT_INPUT]   := kept_input;
  events[EVENT_LOOKUP] := kept_lookup;
  events[EVENT_APPLY]  := kept_apply;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "copy engine holds a live slot"
  !OWNERSHIP_CHECK
  | (forall p : PortIndex do
       (ports[p].engine.valid -> Lives(ports[p].engine.slot, ports[p].engine.generation))
       & (ports[p].next.valid -> Lives(ports[p].next.slot, ports[p].next.generation))
       & (ports[p].start.valid -> Lives(ports[p].start.slot, ports[p].start.generation))
     end);

invariant "beat in flight belongs to a live slot"
  !OWNERSHIP_CHECK
  | (forall p : PortIndex do
       (ports[p].beat.valid -> Lives(ports[p].beat.slot, ports[p].beat.generation))
       & (ports[p].finish.valid -> Lives(ports[p].finish.slot, ports[p].finish.generation))
       & (ports[p].fault.valid -> Lives(ports[p].fault.slot, ports[p].fault.generation))
     end);

invariant "buffered write belongs to a writing slot"
  (forall i : 0 .. WRITE_DEPTH - 1 do
     (i < write_count) = writes[i].valid
     & (writes[i].valid ->
          (Lives(writes[i].slot, writes[i].generation) & slots[writes[i].slot].writing))
   end)
  & (ingress.valid ->
       (Lives(ingress.slot, ingress.generation) & slots[ingress.slot].writing))
  & (write_pin.valid -> Lives(write_pin.slot, write_pin.generation));

invariant "one copy per chunk and child"
  forall s : SlotIndex do forall c : ChildIndex do
    Holders(s, c, slots[s].generation) <= 1
  end end;
