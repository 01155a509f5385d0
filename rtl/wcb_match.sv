// Entry line addresses and their compare against the write and lookup pipelines.
module wcb_match
  import wcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [ENTRIES-1:0]   allocate,        // end of I1, one-hot
  input  logic [LINE_BITS-1:0] write_line,      // I1

  input  logic [LINE_BITS-1:0] ingress_line,    // I0
  output logic [ENTRIES-1:0]   write_equal,     // I1

  input  logic [LINE_BITS-1:0] lookup_line,     // L0
  output logic [ENTRIES-1:0]   lookup_equal,    // L1

  input  logic [ROW_BITS-1:0]  drain_row,       // D1
  output logic [LINE_BITS-1:0] drain_line
);

  logic [LINE_BITS-1:0] line_q [ENTRIES];
  logic [ENTRIES-1:0]   write_equal_d;
  logic [ENTRIES-1:0]   lookup_equal_d;
  logic                 ingress_same;
  logic                 lookup_same;

  // ENTRY ADDRESSES
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_line
    logic                 gated_clk;
    logic [LINE_BITS-1:0] line_entry;

    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line_entry <= write_line;
    end

    assign line_q[e] = line_entry;
  end

  // SPLIT COMPARE
  // The compare runs one stage early, against the addresses as they stand in I0 and L0.
  // An entry that the write in I1 allocates at the end of the same cycle takes the
  // compare with the I1 address instead, so the registered result matches the table
  // that I1 and L1 see.
  assign ingress_same = (ingress_line == write_line);
  assign lookup_same = (lookup_line == write_line);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_equal_d[e] = allocate[e] ? ingress_same : (ingress_line == line_q[e]);
      lookup_equal_d[e] = allocate[e] ? lookup_same : (lookup_line == line_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    write_equal <= write_equal_d;
    lookup_equal <= lookup_equal_d;
  end

  // DRAIN ADDRESS
  // A row past the last entry reads zero, so that no read of the array is out of range.
  assign drain_line = (drain_row < ROW_BITS'(ENTRIES)) ? line_q[drain_row] : '0;

endmodule
