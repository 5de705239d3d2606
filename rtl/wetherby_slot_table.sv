// ============================================================================
// wetherby_slot_table.sv    Slot state, free vector and allocation
// ============================================================================

module wetherby_slot_table
  import wetherby_pkg::*;
#(
  parameter  int SLOTS     = 64,
  parameter  int LOW_SLOTS = 0,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int BEAT_BITS = $clog2(BUFFER_BEATS / SLOTS)
) (
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                scan_enable,

  // Chunk fields of the slots below LOW_SLOTS
  input  logic                                clock_low,
  input  logic                                reset_low,
  input  logic                                scan_enable_low,

  // Allocation
  input  logic                                allocate,
  output logic [SLOT_BITS-1:0]                free_slot,
  output logic [2:0]                          free_at_least,
  input  logic [3:0]                          first_tree,
  input  logic [15:0]                         first_sequence,
  input  logic [5:0]                          first_length,
  input  logic [1:0]                          first_bank,
  input  logic [TREES*CHILDREN-1:0]           tree_masks,
  output logic                                order_push,
  output logic [SLOT_BITS-1:0]                order_slot,

  // Ingress marks
  input  logic                                mark_valid,
  input  logic                                mark_framing,
  input  logic [SLOT_BITS-1:0]                mark_slot,

  // Buffer write commit
  input  logic                                commit_valid,
  input  logic                                commit_write,
  input  logic                                commit_last,
  input  logic [SLOT_BITS-1:0]                commit_slot,

  // Copy starts and the scheduler's order queue
  input  logic [PORTS-1:0]                    start_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]     start_slot,
  input  logic [PORTS-1:0][2:0]               start_child,
  input  logic [SLOTS-1:0]                    start_held,
  input  logic [SLOTS-1:0]                    order_hold,

  // Copy ends and egress errors
  input  logic [PORTS-1:0]                    end_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]     end_slot,
  input  logic [PORTS-1:0][2:0]               end_child,
  input  logic [PORTS-1:0]                    error_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]     error_slot,

  // Validated events
  input  logic [1:0]                          event_valid,
  input  logic [1:0]                          event_nack,
  input  logic [1:0][SLOT_BITS-1:0]           event_slot,
  input  logic [1:0][2:0]                     event_child,

  // Slot state
  output logic [SLOTS-1:0]                    allocated,
  output logic [SLOTS-1:0]                    writing,
  output logic [SLOTS-1:0]                    framing,
  output logic [SLOTS-1:0][CHILDREN-1:0]      pending,
  output logic [SLOTS-1:0][CHILDREN-1:0]      owed,
  output logic [SLOTS-1:0][CHILDREN-1:0]      replay,
  output logic [SLOTS-1:0][BEAT_BITS:0]       written,
  output logic [SLOTS-1:0][1:0]               start_bank,
  output logic [SLOTS-1:0][7:0]               generation,
  output logic [SLOTS-1:0][15:0]              sequence_number,
  output logic [SLOTS-1:0][3:0]               tree,
  output logic [SLOTS-1:0][5:0]               length,

  // Counters
  output logic                                count_rx_chunk,
  output logic                                count_bad_chunk,
  output logic [7:0]                          slots_used
);

  localparam int GROUPS = SLOTS / 16;

  logic [CHILDREN-1:0]                mask;
  logic [SLOTS-1:0]                   free_here;
  logic [SLOTS-1:0]                   free_vector;
  logic [SLOTS-1:0]                   free_other;
  logic [SLOTS-1:0]                   candidate_keep;
  logic [SLOTS-1:0]                   candidate_skip;
  logic [SLOT_BITS-1:0]               slot_keep;
  logic [SLOT_BITS-1:0]               slot_skip;
  logic [SLOT_BITS:0]                 free_count;
  logic                               newly_mark;
  logic [PORTS-1:0]                   newly_error;
  logic [2:0]                         newly_bad;
  logic [GROUPS-1:0][4:0]             group_count;
  logic [7:0]                         used_count;

  logic [SLOTS-1:0]                   candidate_q;
  logic [SLOT_BITS-1:0]               free_slot_q;
  logic [SLOTS-1:0]                   loading_q;
  logic                               load_q;
  logic [CHILDREN-1:0]                load_mask_q;
  logic [SLOT_BITS-1:0]               load_slot_q;
  logic [2:0]                         free_at_least_q;
  logic [SLOTS-1:0]                   allocated_q;
  logic [SLOTS-1:0]                   writing_q;
  logic [SLOTS-1:0]                   bad_q;
  logic [SLOTS-1:0]                   framing_q;
  logic [SLOTS-1:0][CHILDREN-1:0]     pending_q;
  logic [SLOTS-1:0][CHILDREN-1:0]     owed_q;
  logic [SLOTS-1:0][CHILDREN-1:0]     active_q;
  logic [SLOTS-1:0][CHILDREN-1:0]     replay_q;
  logic [SLOTS-1:0][BEAT_BITS:0]      written_q;
  logic [2:0]                         bad_backlog_q;
  logic [GROUPS-1:0][4:0]             group_used_q;
  logic [7:0]                         slots_used_q;

  // The tree's child mask is looked up in the allocation cycle and loaded
  // into pending and owed a cycle later from registers, when the chunk also
  // joins the order list. The writing bit holds the slot in between.
  assign mask = tree_masks[CHILDREN*first_tree +: CHILDREN];

  always_ff @(posedge clock) begin
    if (reset) begin
      load_q <= 1'b0;
    end else begin
      load_q <= allocate;
    end
  end

  always_ff @(posedge clock) begin
    load_mask_q <= mask;
    load_slot_q <= free_slot_q;
  end

  assign order_push = load_q & (|load_mask_q);
  assign order_slot = load_slot_q;

  // ==========================================================================
  // Per-slot state
  // ==========================================================================

  // Every update of one cycle is merged per bit, so that the table has no
  // read-modify-write pipeline. Allocation sets allocated and writing and
  // loads the chunk fields from the receive input register.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                alloc_here;
    logic                done_here;
    logic                increment_here;
    logic                mark_here;
    logic                become_bad;
    logic [CHILDREN-1:0] start_here;
    logic [CHILDREN-1:0] end_here;
    logic [CHILDREN-1:0] ack_here;
    logic [CHILDREN-1:0] nack_here;
    logic [CHILDREN-1:0] nack_set;
    logic                field_reset;
    logic                field_clock;
    logic [7:0]          generation_q;
    logic [1:0]          start_bank_q;
    logic [15:0]         sequence_q;
    logic [3:0]          tree_q;
    logic [5:0]          length_q;

    assign alloc_here     = allocate & candidate_q[s];
    assign done_here      = commit_valid & commit_last & (commit_slot == SLOT_BITS'(s));
    assign increment_here = commit_valid & commit_write & (commit_slot == SLOT_BITS'(s));
    assign mark_here      = mark_valid & (mark_slot == SLOT_BITS'(s));

    always_comb begin
      become_bad = mark_here;
      for (int p = 0; p < PORTS; p++) begin
        become_bad = become_bad | (error_valid[p] & (error_slot[p] == SLOT_BITS'(s)));
      end
    end

    always_comb begin
      for (int c = 0; c < CHILDREN; c++) begin
        start_here[c] = 1'b0;
        end_here[c]   = 1'b0;
        ack_here[c]   = 1'b0;
        nack_here[c]  = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          start_here[c] = start_here[c] | (start_valid[p] & (start_slot[p] == SLOT_BITS'(s))
                                           & (start_child[p] == 3'(c)));
          end_here[c]   = end_here[c] | (end_valid[p] & (end_slot[p] == SLOT_BITS'(s))
                                         & (end_child[p] == 3'(c)));
        end
        for (int k = 0; k < 2; k++) begin
          ack_here[c]  = ack_here[c] | (event_valid[k] & !event_nack[k]
                                        & (event_slot[k] == SLOT_BITS'(s)) & (event_child[k] == 3'(c)));
          nack_here[c] = nack_here[c] | (event_valid[k] & event_nack[k]
                                         & (event_slot[k] == SLOT_BITS'(s)) & (event_child[k] == 3'(c)));
        end
      end
    end

    // A NACK owes a replay only to a pending child with no copy owed or sent
    assign nack_set = nack_here & pending_q[s] & ~owed_q[s] & ~active_q[s];

    // A copy holds its slot from its start until its last beat has left the
    // transmit port, so the slot cannot be reused under a beat in flight.
    // Starts arrive a cycle after the hand-out, and an acknowledge in between
    // may already have cleared the owed bit, so a start being taken also
    // holds the slot.
    assign free_here[s] = allocated_q[s] & !writing_q[s] & !(|pending_q[s]) & !(|owed_q[s])
                          & !(|active_q[s]) & !start_held[s] & !order_hold[s];

    always_ff @(posedge clock) begin
      if (reset) begin
        allocated_q[s] <= 1'b0;
        writing_q[s]   <= 1'b0;
        loading_q[s]   <= 1'b0;
        pending_q[s]   <= '0;
        owed_q[s]      <= '0;
        active_q[s]    <= '0;
      end else begin
        allocated_q[s] <= alloc_here | (allocated_q[s] & !free_here[s]);
        writing_q[s]   <= alloc_here | (writing_q[s] & !done_here);
        loading_q[s]   <= alloc_here;
        active_q[s]    <= (active_q[s] | start_here) & ~end_here;
        // The first beat's bad mark may come with the mask
        if (loading_q[s]) begin
          pending_q[s] <= load_mask_q & ~{CHILDREN{become_bad}};
          owed_q[s]    <= load_mask_q;
        end else begin
          pending_q[s] <= pending_q[s] & ~ack_here & ~{CHILDREN{become_bad}};
          owed_q[s]    <= (owed_q[s] | nack_set) & ~ack_here & ~start_here;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (alloc_here) begin
        bad_q[s]     <= 1'b0;
        framing_q[s] <= 1'b0;
        replay_q[s]  <= '0;
        written_q[s] <= '0;
      end else begin
        bad_q[s]     <= bad_q[s] | become_bad;
        framing_q[s] <= framing_q[s] | (mark_here & mark_framing);
        replay_q[s]  <= replay_q[s] | start_here;
        if (increment_here) begin
          written_q[s] <= written_q[s] + 1'b1;
        end
      end
    end

    // Chunk fields. Those of the slots below LOW_SLOTS are clocked with shift
    // group 0, whose receive registers load them, so that the shift groups
    // are of equal size.
    localparam bit LOW_FIELDS = s < LOW_SLOTS;

    assign field_reset = LOW_FIELDS ? reset_low : reset;

    wetherby_clock_gate u_field_gate (
      .clock       (LOW_FIELDS ? clock_low : clock),
      .enable      (alloc_here | field_reset),
      .test_enable (LOW_FIELDS ? scan_enable_low : scan_enable),
      .gated_clock (field_clock)
    );

    always_ff @(posedge field_clock) begin
      if (field_reset) begin
        generation_q <= '0;
      end else begin
        generation_q <= generation_q + 8'd1;
      end
    end

    always_ff @(posedge field_clock) begin
      start_bank_q <= first_bank;
      sequence_q   <= first_sequence;
      tree_q       <= first_tree;
      length_q     <= first_length;
    end

    assign generation[s]      = generation_q;
    assign start_bank[s]      = start_bank_q;
    assign sequence_number[s] = sequence_q;
    assign tree[s]            = tree_q;
    assign length[s]          = length_q;
  end

  // ==========================================================================
  // Free vector and allocation candidate
  // ==========================================================================

  // The candidate is the lowest free slot, found a cycle ahead and kept both
  // as a one-hot vector and as a slot number. Both results are formed so
  // that the allocation only picks between them.
  assign free_vector    = ~allocated_q | free_here;
  assign free_other     = free_vector & ~candidate_q;
  assign candidate_keep = SLOTS'(first_one(128'(free_vector)));
  assign candidate_skip = SLOTS'(first_one(128'(free_other)));
  assign slot_keep      = SLOT_BITS'(encode(128'(candidate_keep)));
  assign slot_skip      = SLOT_BITS'(encode(128'(candidate_skip)));

  // Unallocated slots at the start of the next cycle, counted up to three for
  // the receive port's rx_tready
  assign free_count = (SLOT_BITS+1)'($countones(free_vector));

  always_ff @(posedge clock) begin
    if (reset) begin
      candidate_q     <= '0;
      free_slot_q     <= '0;
      free_at_least_q <= '0;
    end else begin
      candidate_q <= allocate ? candidate_skip : candidate_keep;
      free_slot_q <= allocate ? slot_skip : slot_keep;
      for (int n = 0; n < 3; n++) begin
        free_at_least_q[n] <= free_count >= (SLOT_BITS+1)'(n + 1 + int'(allocate));
      end
    end
  end

  assign free_slot     = free_slot_q;
  assign free_at_least = free_at_least_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Up to three chunks turn bad in one cycle, so they are counted out one a
  // cycle from a small backlog.
  assign newly_mark     = mark_valid & !bad_q[mark_slot];
  assign newly_error[0] = error_valid[0] & !bad_q[error_slot[0]]
                          & !(mark_valid & (mark_slot == error_slot[0]));
  assign newly_error[1] = error_valid[1] & !bad_q[error_slot[1]]
                          & !(mark_valid & (mark_slot == error_slot[1]))
                          & !(error_valid[0] & (error_slot[0] == error_slot[1]));
  assign newly_bad      = 3'(newly_mark) + 3'(newly_error[0]) + 3'(newly_error[1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      bad_backlog_q <= '0;
    end else begin
      bad_backlog_q <= bad_backlog_q + newly_bad - 3'(bad_backlog_q != 3'd0);
    end
  end

  // Slots in use, counted in two pipeline stages
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_count[g] = group_count[g] + 5'(allocated_q[16*g+i]);
      end
    end
    used_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      used_count = used_count + 8'(group_used_q[g]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      group_used_q <= '0;
      slots_used_q <= '0;
    end else begin
      group_used_q <= group_count;
      slots_used_q <= used_count;
    end
  end

  assign count_rx_chunk  = allocate;
  assign count_bad_chunk = bad_backlog_q != 3'd0;
  assign slots_used      = slots_used_q;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign allocated       = allocated_q;
  assign writing         = writing_q;
  assign framing         = framing_q;
  assign pending         = pending_q;
  assign owed            = owed_q;
  assign replay          = replay_q;
  assign written         = written_q;

endmodule
