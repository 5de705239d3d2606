// ============================================================================
// wetherby_transmit.sv    Egress SEC-DED and the two output registers
// ============================================================================

module wetherby_transmit
  import wetherby_pkg::*;
#(
  parameter  int SLOTS     = 64,
  parameter  int SPLIT     = ROW_WIDTH,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                scan_enable,

  // Queue write side and credit counters
  input  logic                                clock_high,
  input  logic                                reset_high,
  input  logic                                scan_enable_high,

  // Crossbar registers
  input  logic [PORTS-1:0]                    crossbar_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]     crossbar_slot,
  input  logic [PORTS-1:0][2:0]               crossbar_child,
  input  logic [PORTS-1:0]                    crossbar_replay,
  input  logic [PORTS-1:0]                    crossbar_last,
  input  logic [PORTS-1:0][CHANNEL_WIDTH-1:0] crossbar_low,
  input  logic [PORTS-1:0][CHANNEL_WIDTH-1:0] crossbar_high,

  // Credits
  input  logic [PORTS-1:0]                    issue,
  output logic [PORTS-1:0][2:0]               occupancy,

  // Chunk fields
  input  logic [SLOTS-1:0][7:0]               generation,
  input  logic [SLOTS-1:0][15:0]              sequence_number,
  input  logic [SLOTS-1:0][3:0]               tree,
  input  logic [SLOTS-1:0][5:0]               length,
  input  logic [SLOTS-1:0]                    framing,

  // Transmit ports
  output logic [PORTS-1:0]                    tx_tvalid,
  input  logic [PORTS-1:0]                    tx_tready,
  output logic [PORTS-1:0][DATA_WIDTH-1:0]    tx_tdata,
  output logic [PORTS-1:0][CHECK_WIDTH-1:0]   tx_tcheck,
  output logic [PORTS-1:0]                    tx_tlast,
  output logic [PORTS-1:0][2:0]               tx_child,
  output logic [PORTS-1:0][6:0]               tx_slot,
  output logic [PORTS-1:0][7:0]               tx_generation,
  output logic [PORTS-1:0][3:0]               tx_tree,
  output logic [PORTS-1:0][15:0]              tx_sequence,
  output logic [PORTS-1:0][5:0]               tx_length,
  output logic [PORTS-1:0]                    tx_replay,
  output logic [PORTS-1:0]                    tx_terror,

  // Copy ends and egress errors
  output logic [PORTS-1:0]                    end_valid,
  output logic [PORTS-1:0][SLOT_BITS-1:0]     end_slot,
  output logic [PORTS-1:0][2:0]               end_child,
  output logic [PORTS-1:0]                    error_valid,
  output logic [PORTS-1:0][SLOT_BITS-1:0]     error_slot,

  // Counters
  output logic [PORTS-1:0]                    count_tx_copy,
  output logic [4:0]                          count_eg_corrected,
  output logic [4:0]                          count_eg_uncorrectable
);

  localparam int TAG_WIDTH      = SLOT_BITS + 5;
  localparam int SYNDROME_WIDTH = LANES * 8;
  localparam int QUEUE_WIDTH    = TAG_WIDTH + SYNDROME_WIDTH + ROW_WIDTH;
  localparam int QUEUE_DEPTH    = PORT_CREDITS - 3;

  // Beat as it leaves the egress correction
  typedef struct packed {
    logic [DATA_WIDTH-1:0]  data;
    logic [CHECK_WIDTH-1:0] check;
    logic [SLOT_BITS-1:0]   slot;
    logic [2:0]             child;
    logic                   replay;
    logic                   last;
    logic                   terror;
    logic [7:0]             generation;
    logic [3:0]             tree;
    logic [15:0]            sequence_number;
    logic [5:0]             length;
  } beat_t;

  logic [PORTS-1:0][3:0] corrected_lanes;
  logic [PORTS-1:0][3:0] uncorrectable_lanes;

  // Each port's beats from the crossbar wait in a queue, then pass the
  // syndrome register and one of two output registers. Credits bound the
  // beats in flight to these six places.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                        stage_take;
    logic                        push;
    logic                        taken;
    logic                        queue_valid;
    logic [QUEUE_WIDTH-1:0]      queue_data;
    logic [CHECK_WIDTH-1:0]      crossbar_check;
    logic [DATA_WIDTH-1:0]       crossbar_data;
    logic [LANES-1:0][6:0]       syndrome;
    logic [LANES-1:0]            parity;
    logic [DATA_WIDTH-1:0]       data_out;
    logic [CHECK_WIDTH-1:0]      check_out;
    logic [LANES-1:0]            corrected;
    logic [LANES-1:0]            uncorrectable;
    beat_t                       fresh;
    beat_t [1:0]                 entry_beat;
    beat_t                       presented;
    logic                        presented_valid;
    logic                        stage_clock;

    logic [2:0]                  pipeline_count_q;
    logic                        stage_valid_q;
    logic [TAG_WIDTH-1:0]        stage_tag_q;
    logic [DATA_WIDTH-1:0]       stage_data_q;
    logic [CHECK_WIDTH-1:0]      stage_check_q;
    logic [LANES-1:0][6:0]       stage_syndrome_q;
    logic [LANES-1:0]            stage_parity_q;
    logic [SLOT_BITS-1:0]        stage_slot;
    logic [2:0]                  stage_child;
    logic                        stage_replay;
    logic                        stage_last;
    logic [1:0]                  entry_valid_q;
    logic                        read_pointer_q;
    logic                        write_pointer_q;
    logic                        port_ready_q;
    logic                        presented_valid_q;
    logic                        presented_last_q;
    logic [SLOT_BITS-1:0]        presented_slot_q;
    logic [2:0]                  presented_child_q;
    logic                        error_valid_q;
    logic [SLOT_BITS-1:0]        error_slot_q;
    logic [LANES-1:0]            corrected_lanes_q;
    logic [LANES-1:0]            uncorrectable_lanes_q;

    // ========================================================================
    // Syndrome and queue
    // ========================================================================

    // Only the channel that holds the bank's check macro passes check bits
    assign crossbar_check = crossbar_high[p][CHANNEL_WIDTH-1:HALF_WIDTH]
                          | crossbar_low[p][CHANNEL_WIDTH-1:HALF_WIDTH];
    assign crossbar_data  = {crossbar_high[p][HALF_WIDTH-1:0], crossbar_low[p][HALF_WIDTH-1:0]};

    // The syndrome is formed as a beat enters the queue and waits with it, so
    // that the queue's output select is not followed by the parity trees.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_syndrome
      wetherby_secded_syndrome u_syndrome (
        .data     (crossbar_data[64*lane +: 64]),
        .check    (crossbar_check[8*lane +: 8]),
        .syndrome (syndrome[lane]),
        .parity   (parity[lane])
      );
    end

    // The low SPLIT data and check bits of each entry, their output selects
    // and the write pointer are clocked with shift group 2, which holds the
    // west part of the east region, so that the shift groups are of equal
    // size. The output select has a copy for each eighth of these bits.
    wetherby_skid_buffer #(
      .WIDTH         (QUEUE_WIDTH),
      .DEPTH         (QUEUE_DEPTH),
      .WRITE_WIDTH   (SPLIT),
      .SELECT_COPIES (LANES)
    ) u_queue (
      .clock             (clock),
      .reset             (reset),
      .scan_enable       (scan_enable),
      .write_clock       (clock_high),
      .write_reset       (reset_high),
      .write_scan_enable (scan_enable_high),
      .in_valid          (crossbar_valid[p]),
      .in_data           ({crossbar_slot[p], crossbar_child[p], crossbar_replay[p], crossbar_last[p],
                           parity, syndrome, crossbar_check, crossbar_data}),
      .out_ready         (stage_take),
      .out_valid         (queue_valid),
      .out_data          (queue_data)
    );

    // ========================================================================
    // Syndrome register
    // ========================================================================

    // The stage moves on whenever the next output register is empty, so its
    // control is registered.
    assign push       = stage_valid_q & !entry_valid_q[write_pointer_q];
    assign stage_take = !stage_valid_q | !entry_valid_q[write_pointer_q];

    wetherby_clock_gate u_stage_gate (
      .clock       (clock),
      .enable      (stage_take & queue_valid),
      .test_enable (scan_enable),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge clock) begin
      if (reset) begin
        stage_valid_q <= 1'b0;
      end else if (stage_take) begin
        stage_valid_q <= queue_valid;
      end
    end

    always_ff @(posedge stage_clock) begin
      {stage_tag_q, stage_parity_q, stage_syndrome_q, stage_check_q, stage_data_q} <= queue_data;
    end

    assign {stage_slot, stage_child, stage_replay, stage_last} = stage_tag_q;

    // ========================================================================
    // Correction
    // ========================================================================

    for (genvar lane = 0; lane < LANES; lane++) begin : g_correct
      wetherby_secded_correct u_correct (
        .data          (stage_data_q[64*lane +: 64]),
        .check         (stage_check_q[8*lane +: 8]),
        .syndrome      (stage_syndrome_q[lane]),
        .parity        (stage_parity_q[lane]),
        .data_out      (data_out[64*lane +: 64]),
        .check_out     (check_out[8*lane +: 8]),
        .corrected     (corrected[lane]),
        .uncorrectable (uncorrectable[lane])
      );
    end

    // The chunk fields are read by slot here; the slot stays allocated until
    // the copy's last beat has left the port.
    assign fresh.data            = data_out;
    assign fresh.check           = check_out;
    assign fresh.slot            = stage_slot;
    assign fresh.child           = stage_child;
    assign fresh.replay          = stage_replay;
    assign fresh.last            = stage_last;
    assign fresh.terror          = (|uncorrectable) | (stage_last & framing[stage_slot]);
    assign fresh.generation      = generation[stage_slot];
    assign fresh.tree            = tree[stage_slot];
    assign fresh.sequence_number = sequence_number[stage_slot];
    assign fresh.length          = length[stage_slot];

    // ========================================================================
    // Output registers
    // ========================================================================

    // Two output registers take beats in turn and are presented in turn, so
    // that tx_tready moves only the valid bits and the read pointer. Their
    // gates open on internal state alone, because tx_tready arrives too late
    // for a gate enable.
    assign taken = entry_valid_q[read_pointer_q] & tx_tready[p];

    always_ff @(posedge clock) begin
      if (reset) begin
        entry_valid_q   <= '0;
        read_pointer_q  <= 1'b0;
        write_pointer_q <= 1'b0;
      end else begin
        for (int e = 0; e < 2; e++) begin
          entry_valid_q[e] <= (entry_valid_q[e] & !(taken & (read_pointer_q == 1'(e))))
                            | (push & (write_pointer_q == 1'(e)));
        end
        if (taken) begin
          read_pointer_q <= !read_pointer_q;
        end
        if (push) begin
          write_pointer_q <= !write_pointer_q;
        end
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic  entry_clock;
      beat_t entry_q;

      wetherby_clock_gate u_gate (
        .clock       (clock),
        .enable      ((push & (write_pointer_q == 1'(e))) | reset),
        .test_enable (scan_enable),
        .gated_clock (entry_clock)
      );

      // The single-bit outputs are reset, so that they are known while the
      // port is idle.
      always_ff @(posedge entry_clock) begin
        if (reset) begin
          entry_q.replay <= 1'b0;
          entry_q.last   <= 1'b0;
          entry_q.terror <= 1'b0;
        end else begin
          entry_q.replay <= fresh.replay;
          entry_q.last   <= fresh.last;
          entry_q.terror <= fresh.terror;
        end
      end

      always_ff @(posedge entry_clock) begin
        entry_q.data            <= fresh.data;
        entry_q.check           <= fresh.check;
        entry_q.slot            <= fresh.slot;
        entry_q.child           <= fresh.child;
        entry_q.generation      <= fresh.generation;
        entry_q.tree            <= fresh.tree;
        entry_q.sequence_number <= fresh.sequence_number;
        entry_q.length          <= fresh.length;
      end

      assign entry_beat[e] = entry_q;
    end

    assign presented_valid = entry_valid_q[read_pointer_q];
    assign presented       = entry_beat[read_pointer_q];

    // ========================================================================
    // Credits, copy ends and egress errors
    // ========================================================================

    // A beat holds its credit from the read issue until it leaves the output
    // register. The handshake is seen through registers one cycle later. The
    // credit counter is clocked with shift group 2, like the queue's write
    // side.
    always_ff @(posedge clock_high) begin
      if (reset_high) begin
        pipeline_count_q <= '0;
      end else begin
        pipeline_count_q <= pipeline_count_q + 3'(issue[p]) - 3'(push);
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        port_ready_q          <= 1'b0;
        presented_valid_q     <= 1'b0;
        error_valid_q         <= 1'b0;
        corrected_lanes_q     <= '0;
        uncorrectable_lanes_q <= '0;
      end else begin
        port_ready_q          <= tx_tready[p];
        presented_valid_q     <= presented_valid;
        error_valid_q         <= push & (|uncorrectable);
        corrected_lanes_q     <= push ? corrected : '0;
        uncorrectable_lanes_q <= push ? uncorrectable : '0;
      end
    end

    always_ff @(posedge clock) begin
      presented_last_q  <= presented.last;
      presented_slot_q  <= presented.slot;
      presented_child_q <= presented.child;
      error_slot_q      <= stage_slot;
    end

    assign occupancy[p]     = pipeline_count_q + 3'(entry_valid_q[0]) + 3'(entry_valid_q[1]);
    assign end_valid[p]     = port_ready_q & presented_valid_q & presented_last_q;
    assign end_slot[p]      = presented_slot_q;
    assign end_child[p]     = presented_child_q;
    assign error_valid[p]   = error_valid_q;
    assign error_slot[p]    = error_slot_q;
    assign count_tx_copy[p] = end_valid[p];

    assign corrected_lanes[p]     = 4'($countones(corrected_lanes_q));
    assign uncorrectable_lanes[p] = 4'($countones(uncorrectable_lanes_q));

    assign tx_tvalid[p]     = presented_valid;
    assign tx_tdata[p]      = presented.data;
    assign tx_tcheck[p]     = presented.check;
    assign tx_tlast[p]      = presented.last;
    assign tx_child[p]      = presented.child;
    assign tx_slot[p]       = 7'(presented.slot);
    assign tx_generation[p] = presented.generation;
    assign tx_tree[p]       = presented.tree;
    assign tx_sequence[p]   = presented.sequence_number;
    assign tx_length[p]     = presented.length;
    assign tx_replay[p]     = presented.replay;
    assign tx_terror[p]     = presented.terror;
  end

  assign count_eg_corrected     = 5'(corrected_lanes[0]) + 5'(corrected_lanes[1]);
  assign count_eg_uncorrectable = 5'(uncorrectable_lanes[0]) + 5'(uncorrectable_lanes[1]);

endmodule
