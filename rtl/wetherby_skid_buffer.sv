// ============================================================================
// wetherby_skid_buffer.sv    Bypassing first-in first-out skid buffer
// ============================================================================

module wetherby_skid_buffer #(
  parameter int WIDTH         = 8,
  parameter int DEPTH         = 4,
  parameter int WRITE_WIDTH   = 0,

  // Copies of the registered output select for the low WRITE_WIDTH bits.
  // The bits above have one copy of their own.
  parameter int SELECT_COPIES = 1
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  // Write pointer, the low WRITE_WIDTH bits of every entry and their selects
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_scan_enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int           POINTER_BITS = $clog2(DEPTH);
  localparam int           SLICE        = (WRITE_WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;
  localparam bit [DEPTH:0] BYPASS       = (DEPTH+1)'(1) << DEPTH;

  logic                          empty;
  logic                          store;
  logic                          release_entry;
  logic [POINTER_BITS:0]         count_next;
  logic [POINTER_BITS-1:0]       read_pointer_next;
  logic [DEPTH:0]                select_next;
  logic [DEPTH-1:0][WIDTH-1:0]   entry;

  logic [POINTER_BITS:0]         count_q;
  logic [POINTER_BITS-1:0]       write_pointer_q;
  logic [POINTER_BITS-1:0]       read_pointer_q;

  // An empty buffer passes its input straight through
  assign empty         = count_q == '0;
  assign out_valid     = !empty | in_valid;
  assign store         = in_valid & !(empty & out_ready);
  assign release_entry = out_ready & !empty;

  assign count_next = count_q + (POINTER_BITS+1)'(store) - (POINTER_BITS+1)'(release_entry);

  always_comb begin
    read_pointer_next = read_pointer_q;
    if (release_entry) begin
      read_pointer_next = (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count_q        <= '0;
      read_pointer_q <= '0;
    end else begin
      count_q        <= count_next;
      read_pointer_q <= read_pointer_next;
    end
  end

  // ==========================================================================
  // Output select
  // ==========================================================================

  // One-hot select of the next cycle, bit DEPTH for the bypass
  always_comb begin
    select_next        = '0;
    select_next[DEPTH] = count_next == '0;
    for (int e = 0; e < DEPTH; e++) begin
      select_next[e] = (count_next != '0) & (read_pointer_next == POINTER_BITS'(e));
    end
  end

  // Each slice of the output has its own copy of the select register, so
  // that no register drives the whole width. A copy is clocked with the
  // entry bits it selects. The copies carry keep, because synthesis would
  // otherwise merge the equal registers into one.
  for (genvar s = 0; s <= SELECT_COPIES; s++) begin : g_select
    localparam bit WRITE_SIDE = s < SELECT_COPIES;
    localparam int LOW        = WRITE_SIDE ? s * SLICE : WRITE_WIDTH;
    localparam int HIGH       = !WRITE_SIDE ? WIDTH
                              : (LOW + SLICE < WRITE_WIDTH) ? LOW + SLICE : WRITE_WIDTH;

    if (HIGH > LOW) begin : g_copy
      logic [DEPTH:0]                 select_q;
      logic [DEPTH-1:0][HIGH-LOW-1:0] entry_slice;
      logic [HIGH-LOW-1:0]            slice_data;

      if (WRITE_SIDE) begin : g_write_side
        (* keep *)
        always_ff @(posedge write_clock) begin
          if (write_reset) begin
            select_q <= BYPASS;
          end else begin
            select_q <= select_next;
          end
        end
      end else begin : g_read_side
        (* keep *)
        always_ff @(posedge clock) begin
          if (reset) begin
            select_q <= BYPASS;
          end else begin
            select_q <= select_next;
          end
        end
      end

      for (genvar e = 0; e < DEPTH; e++) begin : g_slice
        assign entry_slice[e] = entry[e][HIGH-1:LOW];
      end

      always_comb begin
        slice_data = {(HIGH-LOW){select_q[DEPTH]}} & in_data[HIGH-1:LOW];
        for (int e = 0; e < DEPTH; e++) begin
          slice_data = slice_data | ({(HIGH-LOW){select_q[e]}} & entry_slice[e]);
        end
      end

      assign out_data[HIGH-1:LOW] = slice_data;
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer_q <= '0;
    end else if (store) begin
      write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
    end
  end

  // The gates open for any input at the write pointer, not only a stored
  // one, so that their enables stay clear of out_ready. An entry loaded while
  // the buffer is empty is never read.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_open;

    assign entry_open = in_valid & (write_pointer_q == POINTER_BITS'(e));

    if (WRITE_WIDTH > 0) begin : g_write_side
      logic                   entry_clock;
      logic [WRITE_WIDTH-1:0] entry_q;

      wetherby_clock_gate u_gate (
        .clock       (write_clock),
        .enable      (entry_open),
        .test_enable (write_scan_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= in_data[WRITE_WIDTH-1:0];
      end

      assign entry[e][WRITE_WIDTH-1:0] = entry_q;
    end

    if (WRITE_WIDTH < WIDTH) begin : g_read_side
      logic                         entry_clock;
      logic [WIDTH-WRITE_WIDTH-1:0] entry_q;

      wetherby_clock_gate u_gate (
        .clock       (clock),
        .enable      (entry_open),
        .test_enable (scan_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= in_data[WIDTH-1:WRITE_WIDTH];
      end

      assign entry[e][WIDTH-1:WRITE_WIDTH] = entry_q;
    end
  end

endmodule
