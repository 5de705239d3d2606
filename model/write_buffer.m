-- ============================================================================
-- write_buffer.m    Receive pipeline, rx_tready room rule and write buffer
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------
const
  WRITE_DEPTH : 4;

  -- rx_tready counts the beat that it may admit in the current cycle among
  -- the beats on their way to the buffer.
  READY_TERM  : true;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
-- Registers of wetherby_receive (ready_q, offered_q, loaded_q and the
-- ingress valid bit) and the write buffer's count
var
  ready_q         : boolean;
  offered_q       : boolean;
  loaded_q        : boolean;
  ingress_valid_q : boolean;
  count_q         : 0 .. WRITE_DEPTH;

function Bit(value : boolean) : 0 .. 1;
begin
  if value then
    return 1;
  end;
  return 0;
end;

startstate "reset"
begin
  ready_q         := false;
  offered_q       := false;
  loaded_q        := false;
  ingress_valid_q := false;
  count_q         := 0;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------
-- The environment chooses rx_tvalid, whether a slot and enable let rx_tready
-- rise (allowed), and whether the write buffer's head gets its bank (grant),
-- which a transmit port can refuse it in any cycle.
ruleset valid : boolean; allowed : boolean; grant : boolean do
  rule "cycle"
    true
  ==>
  var
    arrived    : boolean;
    beat_valid : boolean;
    empty      : boolean;
    commit     : boolean;
    store      : boolean;
    release    : boolean;
    in_flight  : 0 .. 3;
    count_next : 0 .. WRITE_DEPTH + 1;
  begin
    arrived    := offered_q & loaded_q;
    beat_valid := ingress_valid_q;

    -- Write buffer: an empty buffer passes the arriving beat as its head
    empty   := count_q = 0;
    commit  := (!empty | beat_valid) & grant;
    store   := beat_valid & !(empty & commit);
    release := commit & !empty;
    count_next := count_q + Bit(store) - Bit(release);
    assert count_next <= WRITE_DEPTH "write buffer overflows";

    -- rx_tready for the next cycle
    in_flight := Bit(beat_valid) + Bit(arrived);
    if READY_TERM then
      in_flight := in_flight + Bit(ready_q);
    end;

    loaded_q        := ready_q;
    ready_q         := (count_q + in_flight < WRITE_DEPTH) & allowed;
    offered_q       := valid;
    ingress_valid_q := arrived;
    count_q         := count_next;
  end;
end;
