// ============================================================================
// wetherby_tb_pkg.sv    Testbench code, register map and chunk record
// ============================================================================

package wetherby_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG           = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
  localparam logic [11:0] ADDRESS_SCRATCH          = 12'h00C;
  localparam logic [11:0] ADDRESS_CONTROL          = 12'h010;
  localparam logic [11:0] ADDRESS_INJECT           = 12'h014;
  localparam logic [11:0] ADDRESS_SLOTS_USED       = 12'h018;
  localparam logic [11:0] ADDRESS_RX_CHUNKS        = 12'h040;
  localparam logic [11:0] ADDRESS_TX0_COPIES       = 12'h044;
  localparam logic [11:0] ADDRESS_TX1_COPIES       = 12'h048;
  localparam logic [11:0] ADDRESS_REPLAYS          = 12'h04C;
  localparam logic [11:0] ADDRESS_EV_APPLIED       = 12'h050;
  localparam logic [11:0] ADDRESS_EV_DROPPED       = 12'h054;
  localparam logic [11:0] ADDRESS_IN_CORRECTED     = 12'h058;
  localparam logic [11:0] ADDRESS_IN_UNCORRECTABLE = 12'h05C;
  localparam logic [11:0] ADDRESS_EG_CORRECTED     = 12'h060;
  localparam logic [11:0] ADDRESS_EG_UNCORRECTABLE = 12'h064;
  localparam logic [11:0] ADDRESS_BAD_CHUNKS       = 12'h068;
  localparam logic [11:0] ADDRESS_TREE0            = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5746_0001;

  localparam int COUNTER_COUNT = 11;

  // Event types
  localparam logic [1:0] EVENT_NONE     = 2'd0;
  localparam logic [1:0] EVENT_ACK      = 2'd1;
  localparam logic [1:0] EVENT_NACK     = 2'd2;
  localparam logic [1:0] EVENT_RESERVED = 2'd3;

  // AHB transfer types and sizes
  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_BUSY   = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ    = 2'd3;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // ==========================================================================
  // SEC-DED (72,64) code
  // ==========================================================================

  function automatic logic [63:0] check_mask(int bit_index);
    logic [63:0] mask;
    int          data_bit;
    mask     = '0;
    data_bit = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[data_bit] = ((position >> bit_index) & 1) == 1;
        data_bit++;
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] CHECK_MASK_0 = check_mask(0);
  localparam logic [63:0] CHECK_MASK_1 = check_mask(1);
  localparam logic [63:0] CHECK_MASK_2 = check_mask(2);
  localparam logic [63:0] CHECK_MASK_3 = check_mask(3);
  localparam logic [63:0] CHECK_MASK_4 = check_mask(4);
  localparam logic [63:0] CHECK_MASK_5 = check_mask(5);
  localparam logic [63:0] CHECK_MASK_6 = check_mask(6);

  function automatic logic [7:0] lane_check(logic [63:0] data);
    logic [7:0] check;
    check[0] = ^(data & CHECK_MASK_0);
    check[1] = ^(data & CHECK_MASK_1);
    check[2] = ^(data & CHECK_MASK_2);
    check[3] = ^(data & CHECK_MASK_3);
    check[4] = ^(data & CHECK_MASK_4);
    check[5] = ^(data & CHECK_MASK_5);
    check[6] = ^(data & CHECK_MASK_6);
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic logic [63:0] beat_check(logic [511:0] data);
    logic [63:0] check;
    for (int lane = 0; lane < 8; lane++) begin
      check[8*lane +: 8] = lane_check(data[64*lane +: 64]);
    end
    return check;
  endfunction

  // Outcome of one received lane: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int lane_outcome(logic [63:0] data, logic [7:0] check);
    logic [7:0] recomputed;
    logic [6:0] syndrome;
    logic       parity;
    recomputed = lane_check(data);
    syndrome   = recomputed[6:0] ^ check[6:0];
    parity   = (^data) ^ (^check);
    if (syndrome == 0) begin
      return parity ? 1 : 0;
    end
    if (!parity) begin
      return 2;
    end
    return (syndrome > 71) ? 2 : 1;
  endfunction

  // Position 0 to 511 is a data bit, 512 to 575 a check bit, above that nothing
  function automatic void flip_position(inout logic [511:0] data, inout logic [63:0] check, input int position);
    if (position < 512) begin
      data[position] = ~data[position];
    end else if (position < 576) begin
      check[position - 512] = ~check[position - 512];
    end
  endfunction

  function automatic int position_lane(int position);
    if (position < 512) begin
      return position / 64;
    end
    if (position < 576) begin
      return (position - 512) / 8;
    end
    return -1;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // ==========================================================================
  // Transmit beat as seen at a port
  // ==========================================================================

  typedef struct packed {
    logic         tvalid;
    logic [511:0] tdata;
    logic [63:0]  tcheck;
    logic         tlast;
    logic [2:0]   child;
    logic [6:0]   slot;
    logic [7:0]   generation;
    logic [3:0]   tree;
    logic [15:0]  sequence_number;
    logic [5:0]   length;
    logic         replay;
    logic         terror;
  } tx_beat_t;

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================

  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          done;
    int          waits;
  } ahb_transfer_t;

  // Alignment of a job's first address phase
  localparam int ALIGN_NONE         = 0;
  localparam int ALIGN_FABRIC_RESET = 1;
  localparam int ALIGN_CORE_RESET   = 2;

  class ahb_job_c;
    ahb_transfer_t list [$];
    int            align;
    bit            finished;

    function new(int alignment = ALIGN_NONE);
      align    = alignment;
      finished = 0;
    endfunction

    function void add(logic [11:0] address, bit write, logic [31:0] wdata, logic [2:0] size = SIZE_WORD,
                      logic [1:0] trans = TRANS_NONSEQ);
      ahb_transfer_t t;
      t.address = address;
      t.write   = write;
      t.wdata   = wdata;
      t.size    = size;
      t.trans   = trans;
      t.rdata   = '0;
      t.error   = 0;
      t.aborted = 0;
      t.done    = 0;
      t.waits   = 0;
      list.push_back(t);
    endfunction

    function logic [31:0] rdata(int index);
      return list[index].rdata;
    endfunction

    function bit error(int index);
      return list[index].error;
    endfunction

    function bit aborted(int index);
      return list[index].aborted;
    endfunction

    function bit done(int index);
      return list[index].done;
    endfunction

    function int waits(int index);
      return list[index].waits;
    endfunction
  endclass

  // ==========================================================================
  // Chunk record
  // ==========================================================================

  class chunk_c;

    // Plan
    int           id;
    logic [3:0]   tree;
    logic [15:0]  sequence_number;
    logic [5:0]   length_field;
    int           beats;
    int           stored;
    bit           hold;
    logic [511:0] clean [];
    logic [511:0] wire_data [];
    logic [63:0]  wire_check [];
    logic [511:0] stored_data [];
    logic [63:0]  stored_check [];
    logic [7:0]   skip_lanes [];
    int           ingress_corrected [];
    int           ingress_uncorrectable [];
    int           egress_corrected [];
    int           egress_uncorrectable [];
    int           gap [];
    bit           bad_frame;
    bit           bad_ingress;
    bit           bad_egress;

    // Receive
    bit           accepted;
    longint       accept_cycle;
    int           received;
    logic [7:0]   mask_old;
    logic [7:0]   mask_new;
    int           unknown_at_accept;
    int           expect_slot;
    logic [127:0] expect_also;
    bit           probe;

    // Transmit and events
    int           slot;
    int           generation;
    bit           bad_seen;
    bit           first_started [8];
    bit           first_done [8];
    bit           first_optional [8];
    bit           acked [8];
    int           owed [8];
    int           maybe [8];
    int           active_port [8];
    int           nacks [8];
    int           copies_active;
    longint       first_transmit_cycle;
    longint       last_activity;
    bit           released;
    longint       release_cycle;

    function new(int identifier, int beat_count, int slot_beats);
      id                   = identifier;
      beats                = beat_count;
      stored               = (beat_count < slot_beats) ? beat_count : slot_beats;
      hold                 = 0;
      clean                = new[beat_count];
      wire_data            = new[beat_count];
      wire_check           = new[beat_count];
      stored_data          = new[beat_count];
      stored_check         = new[beat_count];
      skip_lanes           = new[beat_count];
      ingress_corrected    = new[beat_count];
      ingress_uncorrectable = new[beat_count];
      egress_corrected     = new[beat_count];
      egress_uncorrectable = new[beat_count];
      gap                  = new[beat_count];
      for (int k = 0; k < beat_count; k++) begin
        clean[k]                 = random_beat();
        wire_data[k]             = clean[k];
        wire_check[k]            = beat_check(clean[k]);
        stored_data[k]           = clean[k];
        stored_check[k]          = wire_check[k];
        skip_lanes[k]            = '0;
        ingress_corrected[k]     = 0;
        ingress_uncorrectable[k] = 0;
        egress_corrected[k]      = 0;
        egress_uncorrectable[k]  = 0;
        gap[k]                   = 0;
      end
      bad_frame            = 0;
      bad_ingress          = 0;
      bad_egress           = 0;
      accepted             = 0;
      accept_cycle         = 0;
      received             = 0;
      mask_old             = '0;
      mask_new             = '0;
      unknown_at_accept    = 0;
      expect_slot          = -1;
      expect_also          = '0;
      probe                = 0;
      slot                 = -1;
      generation           = -1;
      bad_seen             = 0;
      for (int child = 0; child < 8; child++) begin
        first_started[child]  = 0;
        first_done[child]     = 0;
        first_optional[child] = 0;
        acked[child]          = 0;
        owed[child]           = 0;
        maybe[child]          = 0;
        active_port[child]    = -1;
        nacks[child]          = 0;
      end
      copies_active        = 0;
      first_transmit_cycle = -1;
      last_activity        = 0;
      released             = 0;
      release_cycle        = 0;
    endfunction

    // Framing outcome once the beat count and length are set
    function void finish_plan(int slot_beats);
      bad_frame = (beats != int'(length_field)) || (beats > slot_beats);
    endfunction

    // Flip wire bits of one beat and record what ingress must make of it
    function void add_ingress_error(int beat, int lane, int first_bit, int second_bit);
      logic [511:0] data;
      logic [63:0]  check;
      int           outcome;
      data  = wire_data[beat];
      check = wire_check[beat];
      if (first_bit < 64) begin
        data[64*lane + first_bit] = ~data[64*lane + first_bit];
      end else begin
        check[8*lane + first_bit - 64] = ~check[8*lane + first_bit - 64];
      end
      if (second_bit >= 0) begin
        if (second_bit < 64) begin
          data[64*lane + second_bit] = ~data[64*lane + second_bit];
        end else begin
          check[8*lane + second_bit - 64] = ~check[8*lane + second_bit - 64];
        end
      end
      wire_data[beat]  = data;
      wire_check[beat] = check;
      outcome = lane_outcome(data[64*lane +: 64], check[8*lane +: 8]);
      if (outcome == 1) begin
        ingress_corrected[beat]++;
      end else if (outcome == 2) begin
        ingress_uncorrectable[beat]++;
        egress_uncorrectable[beat]++;
        skip_lanes[beat][lane] = 1'b1;
        stored_data[beat][64*lane +: 64] = data[64*lane +: 64];
        stored_check[beat][8*lane +: 8]  = check[8*lane +: 8];
        bad_ingress = 1;
      end
    endfunction

    // Stored-data error from INJECT, found again by egress on every copy
    function void add_egress_error(int beat, int first_position, int second_position);
      logic [511:0] data;
      logic [63:0]  check;
      int           lanes [$];
      data  = clean[beat];
      check = beat_check(data);
      flip_position(data, check, first_position);
      if (second_position >= 0) begin
        flip_position(data, check, second_position);
      end
      for (int lane = 0; lane < 8; lane++) begin
        case (lane_outcome(data[64*lane +: 64], check[8*lane +: 8]))
          1: egress_corrected[beat]++;
          2: begin
            egress_uncorrectable[beat]++;
            skip_lanes[beat][lane] = 1'b1;
            stored_data[beat][64*lane +: 64] = data[64*lane +: 64];
            stored_check[beat][8*lane +: 8]  = check[8*lane +: 8];
            bad_egress = 1;
          end
          default: ;
        endcase
      end
    endfunction

    function bit terror_expected(int beat);
      return (skip_lanes[beat] != 0) || (bad_frame && beat == stored - 1);
    endfunction

    function bit is_bad();
      return bad_frame || bad_ingress || bad_egress;
    endfunction

    function logic [7:0] started_mask();
      logic [7:0] mask;
      for (int child = 0; child < 8; child++) begin
        mask[child] = first_started[child];
      end
      return mask;
    endfunction

    // Candidate masks that the children seen so far still allow
    function logic [7:0] mask_union();
      logic [7:0] seen;
      seen = started_mask();
      if ((seen & ~mask_old) != 0) begin
        return mask_new;
      end
      if ((seen & ~mask_new) != 0) begin
        return mask_old;
      end
      return mask_old | mask_new;
    endfunction

    function bit mask_resolved();
      logic [7:0] seen;
      seen = started_mask();
      return (mask_old == mask_new) || ((seen & ~mask_old) != 0) || ((seen & ~mask_new) != 0);
    endfunction

    function string name();
      return $sformatf("chunk %0d (sequence 0x%04h tree %0d length %0d beats %0d slot %0d generation %0d)",
                       id, sequence_number, tree, length_field, beats, slot, generation);
    endfunction

    function logic [31:0] event_word(logic [1:0] kind, int child);
      return {kind, 3'(child), 7'(slot), 8'(generation), sequence_number[11:0]};
    endfunction

    function bit all_first_done();
      logic [7:0] mask;
      mask = mask_union();
      for (int child = 0; child < 8; child++) begin
        if (mask[child] && !first_done[child]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function logic [7:0] mask_final();
      logic [7:0] seen;
      seen = started_mask();
      if ((seen & ~mask_old) != 0) begin
        return mask_new;
      end
      return mask_old;
    endfunction

  endclass

endpackage
