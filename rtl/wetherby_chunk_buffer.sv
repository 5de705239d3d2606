// ============================================================================
// wetherby_chunk_buffer.sv    Write buffer, bank pin registers and macros
// ============================================================================

module wetherby_chunk_buffer
  import wetherby_pkg::*;
#(
  parameter  int SLOTS        = 64,
  parameter  int HIGH_ENTRIES = WRITE_DEPTH,
  parameter  int HIGH_SPLIT   = 0,
  localparam int SLOT_BITS    = $clog2(SLOTS)
) (
  // Write buffer control, channel H write buffer
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                scan_enable,
  input  logic                                test_mode,

  // Channel L (data bits 0 to 255, check macros of banks 0 and 2)
  input  logic                                clock_low,
  input  logic                                scan_enable_low,

  // Channel H (data bits 256 to 511, check macros of banks 1 and 3)
  input  logic                                clock_high,
  input  logic                                scan_enable_high,

  // Corrected beat from receive
  input  logic                                beat_valid,
  input  logic                                beat_write,
  input  logic                                beat_last,
  input  logic [SLOT_BITS-1:0]                beat_slot,
  input  logic [1:0]                          beat_bank,
  input  logic [ROW_BITS-1:0]                 beat_row,
  input  logic [ROW_WIDTH-1:0]                beat_data,

  // Write head, arbitration and commit
  output logic                                head_valid,
  output logic                                head_write,
  output logic [1:0]                          head_bank,
  output logic [2:0]                          write_count,
  input  logic                                write_grant,
  output logic                                commit_valid,
  output logic                                commit_write,
  output logic                                commit_last,
  output logic [SLOT_BITS-1:0]                commit_slot,

  // Bank reads
  input  logic [BANKS-1:0]                    read_enable,
  input  logic [BANKS-1:0][ROW_BITS-1:0]      read_row,
  output logic [BANKS-1:0][HALF_WIDTH-1:0]    read_low,
  output logic [BANKS-1:0][HALF_WIDTH-1:0]    read_high,
  output logic [BANKS-1:0][CHECK_WIDTH-1:0]   read_check,

  // Error injection
  input  logic                                inject_armed,
  input  logic [9:0]                          inject_first_bit,
  input  logic [9:0]                          inject_second_bit,
  input  logic                                inject_second_used,
  output logic                                inject_taken
);

  localparam int DEPTH = WRITE_DEPTH;

  // Address fields of a beat in the write buffer
  typedef struct packed {
    logic                 write;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           bank;
    logic [ROW_BITS-1:0]  row;
  } address_t;

  logic                                  empty;
  logic                                  store;
  logic                                  release_entry;
  logic [DEPTH-1:0]                      entry_load;
  logic [DEPTH-1:0]                      entry_open;
  logic [DEPTH-1:0][CHANNEL_WIDTH-1:0]   entry_low;
  logic [DEPTH-1:0][CHANNEL_WIDTH-1:0]   entry_high;
  address_t                              beat_address;
  address_t                              head_address;
  logic [2:0]                            count_next;
  logic [2:0]                            following_pointer;
  logic [2:0]                            read_pointer_next;
  logic [CHANNEL_WIDTH-1:0]              beat_low;
  logic [CHANNEL_WIDTH-1:0]              beat_high;
  logic [CHANNEL_WIDTH-1:0]              head_low;
  logic [CHANNEL_WIDTH-1:0]              head_high;
  logic [ROW_WIDTH-1:0]                  inject_mask;
  logic [CHANNEL_WIDTH-1:0]              inject_low;
  logic [CHANNEL_WIDTH-1:0]              inject_high;
  logic [BANKS-1:0]                      write_here;
  logic [BANKS-1:0]                      bank_enable;
  logic [BANKS-1:0][ROW_BITS-1:0]        bank_address;
  logic                                  low_write_clock;
  logic                                  high_write_clock;
  logic [CHANNEL_WIDTH-1:0]              high_write_data;

  logic [2:0]                            count_q;
  logic [2:0]                            write_pointer_q;
  logic [2:0]                            read_pointer_q;
  address_t [DEPTH-1:0]                  entry_address_q;
  address_t                              oldest_q;
  logic                                  low_empty_q;
  logic [2:0]                            low_pointer_q;
  logic                                  high_empty_q;
  logic [2:0]                            high_pointer_q;
  logic [CHANNEL_WIDTH-1:0]              low_write_data_q;
  logic [CHANNEL_WIDTH-1:HIGH_SPLIT]     high_write_data_q;
  logic [BANKS-1:0]                      low_enable_q;
  logic [BANKS-1:0]                      low_write_q;
  logic [BANKS-1:0][ROW_BITS-1:0]        low_address_q;
  logic [BANKS-1:0]                      high_enable_q;
  logic [BANKS-1:0]                      high_write_q;
  logic [BANKS-1:0][ROW_BITS-1:0]        high_address_q;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  // The oldest beat is the head; with the buffer empty the incoming beat is
  // the head itself, so the buffer adds no cycle without contention. A dropped
  // last beat needs no bank and commits as soon as it is the head.
  assign beat_address.write = beat_write;
  assign beat_address.last  = beat_last;
  assign beat_address.slot  = beat_slot;
  assign beat_address.bank  = beat_bank;
  assign beat_address.row   = beat_row;

  assign empty        = count_q == 3'd0;
  assign head_valid   = !empty | beat_valid;
  assign head_address = empty ? beat_address : oldest_q;
  assign head_write   = head_address.write;
  assign head_bank    = head_address.bank;

  // The write never takes a bank from a transmit port. Receive holds
  // rx_tready low instead, from this count, while the buffer could not take
  // every beat on its way from the port.
  assign write_count = count_q;

  assign commit_valid = head_valid & (!head_write | write_grant);
  assign commit_write = head_write;
  assign commit_last  = head_address.last;
  assign commit_slot  = head_address.slot;

  assign store             = beat_valid & !(empty & commit_valid);
  assign release_entry     = commit_valid & !empty;
  assign count_next        = count_q + 3'(store) - 3'(release_entry);
  assign following_pointer = (read_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
  assign read_pointer_next = release_entry ? following_pointer : read_pointer_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      count_q         <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      count_q        <= count_next;
      read_pointer_q <= read_pointer_next;
      if (store) begin
        write_pointer_q <= (write_pointer_q == 3'(DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;
      end
    end
  end

  // The oldest entry's address fields are kept in a register of their own,
  // so that the head reaches arbitration and the slot table through one
  // select. The entry after it is looked up ahead and the late commit only
  // picks.
  always_ff @(posedge clock) begin
    if (release_entry) begin
      if (beat_valid && write_pointer_q == following_pointer) begin
        oldest_q <= beat_address;
      end else begin
        oldest_q <= entry_address_q[following_pointer];
      end
    end else if (empty) begin
      oldest_q <= beat_address;
    end
  end

  // Each channel keeps its own copy of the head select, because the select
  // reaches 320 data bits in each channel. Channel H's copy is clocked with
  // its entries.
  always_ff @(posedge clock_low) begin
    low_empty_q   <= count_next == 3'd0;
    low_pointer_q <= read_pointer_next;
  end

  always_ff @(posedge clock) begin
    high_empty_q   <= count_next == 3'd0;
    high_pointer_q <= read_pointer_next;
  end

  assign beat_low  = {beat_data[ROW_WIDTH-1:DATA_WIDTH], beat_data[HALF_WIDTH-1:0]};
  assign beat_high = {beat_data[ROW_WIDTH-1:DATA_WIDTH], beat_data[DATA_WIDTH-1:HALF_WIDTH]};

  // Channel H's entries below HIGH_ENTRIES are clocked with the write
  // buffer control in shift group 1 and the rest with channel H, so that the
  // shift groups are of equal size.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam bit MIDDLE = e < HIGH_ENTRIES;

    logic                     low_clock;
    logic                     high_clock;
    logic [CHANNEL_WIDTH-1:0] low_q;
    logic [CHANNEL_WIDTH-1:0] high_q;

    assign entry_load[e] = store & (write_pointer_q == 3'(e));
    assign entry_open[e] = beat_valid & (write_pointer_q == 3'(e));

    always_ff @(posedge clock) begin
      if (entry_load[e]) begin
        entry_address_q[e] <= beat_address;
      end
    end

    // The data gates open for any beat at the write pointer, so that their
    // enables stay clear of the bank grant. An entry loaded while the buffer
    // is empty is never read.
    wetherby_clock_gate u_low_gate (
      .clock       (clock_low),
      .enable      (entry_open[e]),
      .test_enable (scan_enable_low),
      .gated_clock (low_clock)
    );

    wetherby_clock_gate u_high_gate (
      .clock       (MIDDLE ? clock : clock_high),
      .enable      (entry_open[e]),
      .test_enable (MIDDLE ? scan_enable : scan_enable_high),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_q <= beat_low;
    end

    always_ff @(posedge high_clock) begin
      high_q <= beat_high;
    end

    assign entry_low[e]  = low_q;
    assign entry_high[e] = high_q;
  end

  assign head_low  = low_empty_q  ? beat_low  : entry_low[low_pointer_q];
  assign head_high = high_empty_q ? beat_high : entry_high[high_pointer_q];

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // The mask is applied whenever armed. A head that is not written this cycle
  // is loaded again next cycle, so only the beat that is written keeps it.
  always_comb begin
    for (int i = 0; i < ROW_WIDTH; i++) begin
      inject_mask[i] = inject_armed & ((inject_first_bit == 10'(i))
                                       | (inject_second_used & (inject_second_bit == 10'(i))));
    end
  end

  assign inject_low   = {inject_mask[ROW_WIDTH-1:DATA_WIDTH], inject_mask[HALF_WIDTH-1:0]};
  assign inject_high  = {inject_mask[ROW_WIDTH-1:DATA_WIDTH], inject_mask[DATA_WIDTH-1:HALF_WIDTH]};
  assign inject_taken = inject_armed & write_grant;

  // ==========================================================================
  // Macro pin registers
  // ==========================================================================

  // The write data registers load the head every cycle; only a bank whose
  // write enable is set takes it. The bits of channel H's register below
  // HIGH_SPLIT are clocked with shift group 1, which sets the balance between
  // groups 1 and 2.
  wetherby_clock_gate u_low_write_gate (
    .clock       (clock_low),
    .enable      (head_valid),
    .test_enable (scan_enable_low),
    .gated_clock (low_write_clock)
  );

  wetherby_clock_gate u_high_write_gate (
    .clock       (clock_high),
    .enable      (head_valid),
    .test_enable (scan_enable_high),
    .gated_clock (high_write_clock)
  );

  always_ff @(posedge low_write_clock) begin
    low_write_data_q <= head_low ^ inject_low;
  end

  always_ff @(posedge high_write_clock) begin
    high_write_data_q <= head_high[CHANNEL_WIDTH-1:HIGH_SPLIT] ^ inject_high[CHANNEL_WIDTH-1:HIGH_SPLIT];
  end

  assign high_write_data[CHANNEL_WIDTH-1:HIGH_SPLIT] = high_write_data_q;

  if (HIGH_SPLIT > 0) begin : g_high_split
    logic                  split_clock;
    logic [HIGH_SPLIT-1:0] write_data_q;

    wetherby_clock_gate u_gate (
      .clock       (clock),
      .enable      (head_valid),
      .test_enable (scan_enable),
      .gated_clock (split_clock)
    );

    always_ff @(posedge split_clock) begin
      write_data_q <= head_high[HIGH_SPLIT-1:0] ^ inject_high[HIGH_SPLIT-1:0];
    end

    assign high_write_data[HIGH_SPLIT-1:0] = write_data_q;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_here[b]   = write_grant & (head_bank == 2'(b));
      bank_enable[b]  = write_here[b] | read_enable[b];
      bank_address[b] = write_here[b] ? head_address.row : read_row[b];
    end
  end

  // The pin registers are loaded every cycle from the arbitration, which is
  // idle in reset, so they need no reset of their own.
  always_ff @(posedge clock_low) begin
    low_enable_q  <= bank_enable;
    low_write_q   <= write_here;
    low_address_q <= bank_address;
  end

  always_ff @(posedge clock_high) begin
    high_enable_q  <= bank_enable;
    high_write_q   <= write_here;
    high_address_q <= bank_address;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam bit LOW_CHECK = (b % 2) == 0;

    wetherby_sram_data u_low (
      .clock      (clock_low),
      .test_mode  (test_mode),
      .enable     (low_enable_q[b]),
      .write      (low_write_q[b]),
      .address    (low_address_q[b]),
      .write_data (low_write_data_q[HALF_WIDTH-1:0]),
      .read_data  (read_low[b])
    );

    wetherby_sram_data u_high (
      .clock      (clock_high),
      .test_mode  (test_mode),
      .enable     (high_enable_q[b]),
      .write      (high_write_q[b]),
      .address    (high_address_q[b]),
      .write_data (high_write_data[HALF_WIDTH-1:0]),
      .read_data  (read_high[b])
    );

    wetherby_sram_check u_check (
      .clock      (LOW_CHECK ? clock_low : clock_high),
      .test_mode  (test_mode),
      .enable     (LOW_CHECK ? low_enable_q[b] : high_enable_q[b]),
      .write      (LOW_CHECK ? low_write_q[b] : high_write_q[b]),
      .address    (LOW_CHECK ? low_address_q[b] : high_address_q[b]),
      .write_data (LOW_CHECK ? low_write_data_q[CHANNEL_WIDTH-1:HALF_WIDTH]
                             : high_write_data[CHANNEL_WIDTH-1:HALF_WIDTH]),
      .read_data  (read_check[b])
    );
  end

endmodule
