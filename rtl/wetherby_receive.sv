// ============================================================================
// wetherby_receive.sv    Receive port, ingress SEC-DED and framing
// ============================================================================

module wetherby_receive
  import wetherby_pkg::*;
#(
  parameter  int SLOTS     = 64,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  // Receive port
  input  logic                   rx_tvalid,
  output logic                   rx_tready,
  input  logic [DATA_WIDTH-1:0]  rx_tdata,
  input  logic [CHECK_WIDTH-1:0] rx_tcheck,
  input  logic                   rx_tlast,
  input  logic [3:0]             rx_tree,
  input  logic [15:0]            rx_sequence,
  input  logic [5:0]             rx_length,

  input  logic                   enable,
  input  logic [2:0]             write_count,

  // Allocation: the registered candidate slot, and whether at least one,
  // two or three slots are unallocated
  input  logic [SLOT_BITS-1:0]   free_slot,
  input  logic [2:0]             free_at_least,
  output logic                   allocate,
  output logic [3:0]             first_tree,
  output logic [15:0]            first_sequence,
  output logic [5:0]             first_length,
  output logic [1:0]             first_bank,

  // Corrected beat for the write buffer
  output logic                   beat_valid,
  output logic                   beat_write,
  output logic                   beat_last,
  output logic [SLOT_BITS-1:0]   beat_slot,
  output logic [1:0]             beat_bank,
  output logic [ROW_BITS-1:0]    beat_row,
  output logic [ROW_WIDTH-1:0]   beat_data,

  // Bad and framing marks
  output logic                   mark_valid,
  output logic                   mark_framing,
  output logic [SLOT_BITS-1:0]   mark_slot,

  // Lane counts
  output logic [3:0]             count_corrected,
  output logic [3:0]             count_uncorrectable
);

  localparam int BEATS     = BUFFER_BEATS / SLOTS;
  localparam int BEAT_BITS = $clog2(BEATS);

  logic                   arrived;
  logic                   latest_in_chunk;
  logic                   in_chunk_next;
  logic                   first_claim;
  logic [1:0]             claims;
  logic                   first_allowed;
  logic [2:0]             in_flight;
  logic                   write_room;
  logic [BEAT_BITS:0]     beat_index;
  logic [SLOT_BITS-1:0]   slot;
  logic [5:0]             chunk_length;
  logic                   in_slot;
  logic                   beyond;
  logic                   ended_short;
  logic                   framing;
  logic                   input_clock;
  logic                   ingress_clock;
  logic [LANES-1:0][6:0]  syndrome;
  logic [LANES-1:0]       parity;
  logic                   lane_bad;
  logic [LANES-1:0]       corrected;
  logic [LANES-1:0]       uncorrectable;

  logic                   ready_q;
  logic                   offered_q;
  logic                   loaded_q;
  logic                   in_chunk_q;

  logic                   input_first_q;
  logic                   input_last_q;
  logic [3:0]             input_tree_q;
  logic [15:0]            input_sequence_q;
  logic [5:0]             input_length_q;
  logic [DATA_WIDTH-1:0]  input_data_q;
  logic [CHECK_WIDTH-1:0] input_check_q;

  logic [SLOT_BITS-1:0]   chunk_slot_q;
  logic [BEAT_BITS:0]     index_q;
  logic [5:0]             length_q;
  logic [1:0]             next_bank_q;

  logic                   ingress_valid_q;
  logic                   ingress_write_q;
  logic                   ingress_last_q;
  logic                   ingress_framing_q;
  logic [SLOT_BITS-1:0]   ingress_slot_q;
  logic [1:0]             ingress_bank_q;
  logic [ROW_BITS-1:0]    ingress_row_q;
  logic [DATA_WIDTH-1:0]  ingress_data_q;
  logic [CHECK_WIDTH-1:0] ingress_check_q;
  logic [LANES-1:0][6:0]  ingress_syndrome_q;
  logic [LANES-1:0]       ingress_parity_q;
  logic                   ingress_bad_q;
  logic [3:0]             corrected_count_q;
  logic [3:0]             uncorrectable_count_q;

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  // The input register takes the port in every cycle in which rx_tready is
  // high, and the registered tvalid then tells whether a beat arrived. The
  // slot of a first beat is allocated as the beat leaves this register.
  wetherby_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (ready_q),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_first_q    <= !latest_in_chunk;
    input_last_q     <= rx_tlast;
    input_tree_q     <= rx_tree;
    input_sequence_q <= rx_sequence;
    input_length_q   <= rx_length;
    input_data_q     <= rx_tdata;
    input_check_q    <= rx_tcheck;
  end

  assign arrived  = offered_q & loaded_q;
  assign allocate = arrived & input_first_q;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // rx_tready for the next cycle needs CONTROL.enable and a free slot
  // whenever a first beat may come next. The count of unallocated slots
  // comes from a register, so this cycle's allocation and a first beat that
  // may arrive now are counted against it. Whether the beat arriving now ends
  // its chunk is known only at the port, so rx_tvalid and rx_tlast reach the
  // ready register through one gate level. They are the only receive inputs
  // used before a register.
  assign latest_in_chunk = arrived ? !input_last_q : in_chunk_q;
  assign in_chunk_next   = (ready_q & rx_tvalid) ? !rx_tlast : latest_in_chunk;
  assign first_claim     = ready_q & !latest_in_chunk;
  assign claims          = 2'(allocate) + 2'(first_claim);
  assign first_allowed   = enable & free_at_least[claims];

  // The write buffer takes no bank from a transmit port, so a beat can wait
  // in it. rx_tready stays high only while the buffer could take, without a
  // single write, every beat between the port and the buffer and the beat
  // that rx_tready admits next.
  assign in_flight  = 3'(beat_valid) + 3'(arrived) + 3'(ready_q);
  assign write_room = (write_count + in_flight) < 3'(WRITE_DEPTH);

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q    <= 1'b0;
      offered_q  <= 1'b0;
      loaded_q   <= 1'b0;
      in_chunk_q <= 1'b0;
    end else begin
      ready_q    <= write_room & (in_chunk_next | first_allowed);
      offered_q  <= rx_tvalid;
      loaded_q   <= ready_q;
      in_chunk_q <= latest_in_chunk;
    end
  end

  assign rx_tready = ready_q;

  // ==========================================================================
  // Chunk framing
  // ==========================================================================

  // The beat index saturates at BEATS, which marks beats beyond the slot
  always_comb begin
    if (input_first_q) begin
      beat_index = '0;
    end else if (index_q[BEAT_BITS]) begin
      beat_index = index_q;
    end else begin
      beat_index = index_q + 1'b1;
    end
  end

  assign slot         = input_first_q ? free_slot : chunk_slot_q;
  assign chunk_length = input_first_q ? input_length_q : length_q;
  assign in_slot      = !beat_index[BEAT_BITS];

  // Every beat beyond the length or the slot carries the framing mark, so
  // that the chunk turns bad at the first of them and its events are dropped
  // from then on. The later marks find the bad bit set and are not counted
  // again. A chunk that ends short is marked at its tlast.
  assign beyond      = !in_slot | (7'(beat_index) >= 7'(chunk_length));
  assign ended_short = input_last_q & (7'(beat_index) + 7'd1 < 7'(chunk_length));
  assign framing     = beyond | ended_short;

  always_ff @(posedge clock) begin
    if (arrived) begin
      index_q <= beat_index;
      if (input_first_q) begin
        chunk_slot_q <= free_slot;
        length_q     <= input_length_q;
      end
    end
  end

  // Beats are banked in arrival order, so each chunk starts in the bank after
  // the previous chunk's last written beat.
  always_ff @(posedge clock) begin
    if (reset) begin
      next_bank_q <= '0;
    end else if (arrived && in_slot) begin
      next_bank_q <= next_bank_q + 2'd1;
    end
  end

  assign first_tree     = input_tree_q;
  assign first_sequence = input_sequence_q;
  assign first_length   = input_length_q;
  assign first_bank     = next_bank_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_syndrome
    wetherby_secded_syndrome u_syndrome (
      .data     (input_data_q[64*lane +: 64]),
      .check    (input_check_q[8*lane +: 8]),
      .syndrome (syndrome[lane]),
      .parity   (parity[lane])
    );
  end

  // An uncorrectable lane is found here already, so that the bad mark to the
  // slot table leaves a register.
  always_comb begin
    lane_bad = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bad = lane_bad | lane_uncorrectable(syndrome[lane], parity[lane]);
    end
  end

  // ==========================================================================
  // Stage 2: syndrome register and correction
  // ==========================================================================

  wetherby_clock_gate u_ingress_gate (
    .clock       (clock),
    .enable      (arrived),
    .test_enable (scan_enable),
    .gated_clock (ingress_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      ingress_valid_q <= 1'b0;
    end else begin
      ingress_valid_q <= arrived;
    end
  end

  always_ff @(posedge ingress_clock) begin
    ingress_write_q    <= in_slot;
    ingress_last_q     <= input_last_q;
    ingress_framing_q  <= framing;
    ingress_slot_q     <= slot;
    ingress_bank_q     <= next_bank_q;
    ingress_row_q      <= ROW_BITS'({slot, beat_index[BEAT_BITS-1:2]});
    ingress_data_q     <= input_data_q;
    ingress_check_q    <= input_check_q;
    ingress_syndrome_q <= syndrome;
    ingress_parity_q   <= parity;
    ingress_bad_q      <= lane_bad;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_correct
    wetherby_secded_correct u_correct (
      .data          (ingress_data_q[64*lane +: 64]),
      .check         (ingress_check_q[8*lane +: 8]),
      .syndrome      (ingress_syndrome_q[lane]),
      .parity        (ingress_parity_q[lane]),
      .data_out      (beat_data[64*lane +: 64]),
      .check_out     (beat_data[DATA_WIDTH + 8*lane +: 8]),
      .corrected     (corrected[lane]),
      .uncorrectable (uncorrectable[lane])
    );
  end

  // A dropped beat beyond the slot still passes when it is the last, so that
  // the end of writing follows every stored beat.
  assign beat_valid = ingress_valid_q & (ingress_write_q | ingress_last_q);
  assign beat_write = ingress_write_q;
  assign beat_last  = ingress_last_q;
  assign beat_slot  = ingress_slot_q;
  assign beat_bank  = ingress_bank_q;
  assign beat_row   = ingress_row_q;

  assign mark_valid   = ingress_valid_q & (ingress_bad_q | ingress_framing_q);
  assign mark_framing = ingress_framing_q;
  assign mark_slot    = ingress_slot_q;

  // Lane counts, registered for the counters
  always_ff @(posedge clock) begin
    if (reset) begin
      corrected_count_q     <= '0;
      uncorrectable_count_q <= '0;
    end else begin
      corrected_count_q     <= ingress_valid_q ? 4'($countones(corrected)) : 4'd0;
      uncorrectable_count_q <= ingress_valid_q ? 4'($countones(uncorrectable)) : 4'd0;
    end
  end

  assign count_corrected     = corrected_count_q;
  assign count_uncorrectable = uncorrectable_count_q;

endmodule
