// State of one combining entry, with its byte mask, flush timer and flush request.
module wcb_entry
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [TIMER_BITS-1:0]  now,

  input  logic                   allocate,           // end of I1
  input  logic [STREAM_BITS-1:0] allocate_stream,
  input  logic [TIMER_BITS-1:0]  allocate_deadline,
  input  logic                   allocate_flush,

  input  logic                   write,              // end of I1
  input  logic                   write_allocate,
  input  logic [BYTES-1:0]       write_be,
  input  logic                   write_full,         // every byte of the beat enabled

  input  logic                   flush_set,
  input  logic                   issue,
  input  logic                   complete,

  output logic                   valid,
  output logic [STREAM_BITS-1:0] stream,
  output logic                   flush_request,
  output logic                   issued
);

  logic                  allocate_clk;
  logic                  mask_clk;
  logic [TIMER_BITS-1:0] deadline_q;
  logic [BYTES-1:0]      mask_q;
  logic [BYTES-1:0]      mask_d;
  logic                  merge_full;
  logic                  full;
  logic                  expired;

  // ALLOCATION FIELDS
  wcb_clock_gate u_allocate_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    stream <= allocate_stream;
    deadline_q <= allocate_deadline;
  end

  // BYTE MASK
  wcb_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  assign mask_d = write_allocate ? write_be : (mask_q | write_be);

  always_ff @(posedge mask_clk) begin
    mask_q <= mask_d;
  end

  // FLUSH TRIGGERS
  // The mask is updated at the end of I1 with the other fields that I1 reads, so a line
  // that the beat completes is closed to the next beat. The timer runs from allocation
  // and merges do not restart it.
  assign merge_full = &(mask_q | write_be);
  assign full = write && (write_allocate ? write_full : merge_full);
  assign expired = (now == deadline_q);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      flush_request <= 1'b0;
      issued <= 1'b0;
    end
    else if (allocate) begin
      valid <= 1'b1;
      flush_request <= allocate_flush || full;
      issued <= 1'b0;
    end
    else begin
      if (complete)
        valid <= 1'b0;
      flush_request <= valid && !complete && (flush_request || flush_set || full || expired);
      if (issue)
        issued <= 1'b1;
    end
  end

endmodule
