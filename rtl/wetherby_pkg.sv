// ============================================================================
// wetherby_pkg.sv    Shared sizes and SEC-DED code tables
// ============================================================================

package wetherby_pkg;

  // ==========================================================================
  // Datapath sizes
  // ==========================================================================

  localparam int LANES         = 8;
  localparam int DATA_WIDTH    = 512;
  localparam int CHECK_WIDTH   = 64;
  localparam int ROW_WIDTH     = 576;
  localparam int HALF_WIDTH    = 256;
  localparam int CHANNEL_WIDTH = 320;
  localparam int BANKS         = 4;
  localparam int ROW_BITS      = 8;
  localparam int BUFFER_BEATS  = 1024;
  localparam int CHILDREN      = 8;
  localparam int TREES         = 16;
  localparam int PORTS         = 2;
  localparam int WRITE_DEPTH   = 4;

  // Credits per transmit port, one for each place a beat can wait before the
  // port: three queue entries, the syndrome register, the output register
  // and its skid register. Six also cover the loop from issue to return.
  localparam int PORT_CREDITS  = 6;

  // ==========================================================================
  // SEC-DED (72,64) code
  // ==========================================================================

  // Codeword position of data bit index: the index-th position from 1 to 71
  // that is not a power of two. Counting up from index + 1, each power of
  // two at or below the count is skipped.
  function automatic logic [6:0] data_position(int index);
    int position;
    position = index + 1;
    for (int k = 0; k < 7; k++) begin
      if (position >= (1 << k)) begin
        position++;
      end
    end
    return 7'(position);
  endfunction

  // Data bits covered by check bit j (0 to 6)
  function automatic logic [63:0] check_mask(logic [2:0] j);
    logic [6:0] position;
    for (int i = 0; i < 64; i++) begin
      position      = data_position(i);
      check_mask[i] = position[j];
    end
  endfunction

  // A lane is uncorrectable when its syndrome names no codeword position with
  // odd parity, or is nonzero with even parity
  function automatic logic lane_uncorrectable(logic [6:0] syndrome, logic parity);
    return parity ? (syndrome >= 7'd72) : (syndrome != 7'd0);
  endfunction

  // ==========================================================================
  // Priority helpers
  // ==========================================================================

  // Bit i set when any bit below i is set, in log2 stages of OR gates
  function automatic logic [127:0] lower_set(logic [127:0] vector);
    logic [127:0] prefix;
    prefix = vector << 1;
    for (int distance = 1; distance < 128; distance = distance * 2) begin
      prefix = prefix | (prefix << distance);
    end
    return prefix;
  endfunction

  // Lowest set bit as a one-hot vector
  function automatic logic [127:0] first_one(logic [127:0] vector);
    return vector & ~lower_set(vector);
  endfunction

  // The n-th lowest set bit (n from 0) of a child vector as a one-hot vector
  function automatic logic [7:0] nth_one(logic [7:0] vector, logic [3:0] n);
    logic [3:0] below;
    below = '0;
    for (int c = 0; c < 8; c++) begin
      nth_one[c] = vector[c] & (below == n);
      below      = below + 4'(vector[c]);
    end
  endfunction

  // Index of a one-hot vector
  function automatic logic [6:0] encode(logic [127:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < 128; i++) begin
      if (onehot[i]) begin
        index = index | 7'(i);
      end
    end
    return index;
  endfunction

endpackage
