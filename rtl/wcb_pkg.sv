// Sizes, constants and small vector functions shared by the write-combining block.
package wcb_pkg;

  // SIZES
  parameter int ENTRIES = 52;
  localparam int ROW_BITS = 6;
  localparam int COUNT_BITS = 7;          // 0 to ENTRIES
  localparam int LINE_BITS = 40;
  localparam int ADDR_BITS = 46;
  localparam int BYTES = 64;
  localparam int DATA_BITS = 512;
  localparam int STREAM_BITS = 4;
  localparam int STREAMS = 16;
  localparam int TIMER_BITS = 16;
  localparam int CREDIT_BITS = 6;
  localparam int ID_BITS = 8;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int RESPONSE_DEPTH = 8;
  localparam int RESPONSE_BITS = 3;
  localparam int FREE_THRESHOLD = 8;

  // CONFIGURATION
  localparam logic [LINE_BITS-1:0] CONFIG_LINE = '1;
  localparam logic                 COMBINE_RESET = 1'b1;
  localparam logic [15:0]          TIMEOUT_RESET = 16'd64;
  localparam logic [15:0]          STRICT_RESET = 16'hffff;

  // LOOKUP RESPONSES
  localparam logic [1:0] STATUS_RELEASED = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_BLOCKED = 2'd2;

  // VECTOR FUNCTIONS
  // Inclusive prefix OR from bit 0 upward, built as a log-depth tree.
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    result = vector;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
    return vector & ~(prefix_or(vector) << 1);
  endfunction

  function automatic logic [ROW_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ROW_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({ROW_BITS{onehot[i]}} & ROW_BITS'(i));
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [ROW_BITS-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = (index == ROW_BITS'(i));
    end
    return onehot;
  endfunction

  // Round-robin grant. The start mask has ones from the position after the last grant
  // upward, and the search wraps to bit 0 when nothing above it requests.
  function automatic logic [ENTRIES-1:0] round_robin(input logic [ENTRIES-1:0] request,
                                                     input logic [ENTRIES-1:0] start);
    logic [ENTRIES-1:0] upper;
    upper = request & start;
    return (|upper) ? lowest_one(upper) : lowest_one(request);
  endfunction

  function automatic logic [ENTRIES-1:0] next_start(input logic [ENTRIES-1:0] grant);
    return prefix_or(grant) << 1;
  endfunction

endpackage
