// Ordering tracker that decides merge or allocation and keeps the chains, flush requests and drain eligibility.
module wcb_order
  import wcb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                combine_enable,
  input  logic [TIMER_BITS-1:0]               timeout,
  input  logic                                flush_all,

  input  logic                                write_valid,      // I1, a beat with enabled bytes
  input  logic [STREAM_BITS-1:0]              write_stream,
  input  logic                                write_strict,
  input  logic [ENTRIES-1:0]                  write_equal,
  output logic [ROW_BITS-1:0]                 write_row,
  output logic                                write_allocate,
  output logic [ENTRIES-1:0]                  write_target,     // end of I1, one-hot

  output logic [ENTRIES-1:0]                  allocate,
  output logic [TIMER_BITS-1:0]               allocate_deadline,
  output logic                                allocate_flush,
  output logic [TIMER_BITS-1:0]               now,

  input  logic [ENTRIES-1:0]                  entry_valid,
  input  logic [ENTRIES-1:0][STREAM_BITS-1:0] entry_stream,
  input  logic [ENTRIES-1:0]                  entry_flush,
  input  logic [ENTRIES-1:0]                  entry_issued,
  output logic [ENTRIES-1:0]                  flush_set,
  output logic [ENTRIES-1:0]                  tail,

  input  logic                                lookup_flush,     // L2
  input  logic [ROW_BITS-1:0]                 lookup_flush_row,

  input  logic [ENTRIES-1:0]                  issue_grant,      // D0
  input  logic                                read_enable,      // D1, issued in the last cycle
  input  logic [ROW_BITS-1:0]                 read_row,
  input  logic                                complete,
  output logic [ENTRIES-1:0]                  eligible,
  output logic [COUNT_BITS-1:0]               free_count
);

  // ENTRY ORDER STATE
  logic [ENTRIES-1:0]                 young;          // youngest entry of its stream
  logic [ENTRIES-1:0]                 line_wait;
  logic [ENTRIES-1:0][ROW_BITS-1:0]   line_pred;
  logic [ENTRIES-1:0]                 stream_wait;
  logic [ENTRIES-1:0][ROW_BITS-1:0]   stream_pred;
  logic [ROW_BITS-1:0]                propagate_index;
  logic [ENTRIES-1:0]                 propagated;     // flush already passed to the stream predecessor

  // STREAM TABLE
  logic [STREAMS-1:0][ROW_BITS-1:0]   stream_young_row;
  logic [STREAMS-1:0]                 stream_young_issued;

  // ARBITERS
  logic [ENTRIES-1:0]                 capacity_start;
  logic [ENTRIES-1:0]                 propagate_start;

  logic [ENTRIES-1:0]                 store_target;   // I2, one-hot
  logic [ENTRIES-1:0]                 lookup_flush_vector;
  logic [ENTRIES-1:0]                 line_released;
  logic [ENTRIES-1:0]                 stream_released;
  logic [ENTRIES-1:0]                 line_waiting;
  logic [ENTRIES-1:0]                 stream_waiting;
  logic [TIMER_BITS-1:0]              deadline_q;
  logic [ENTRIES-1:0]                 tail_hit;
  logic [ENTRIES-1:0]                 merge_hit;
  logic [ENTRIES-1:0]                 same_stream;
  logic [ENTRIES-1:0]                 open;
  logic                               any_tail;
  logic                               merge;
  logic                               allocate_now;
  logic [ENTRIES-1:0]                 free_lowest;
  logic [ROW_BITS-1:0]                tail_row;
  logic [ROW_BITS-1:0]                free_row;
  logic                               line_link;
  logic                               stream_link;
  logic [ROW_BITS-1:0]                stream_link_row;
  logic [ENTRIES-1:0]                 chain_flush;
  logic                               capacity_low;
  logic [ENTRIES-1:0]                 capacity_request;
  logic [ENTRIES-1:0]                 capacity_grant;
  logic [ENTRIES-1:0]                 propagate_request;
  logic [ENTRIES-1:0]                 propagate_grant;
  logic [ENTRIES-1:0]                 propagate_flush;
  logic [ROW_BITS-1:0]                propagate_row;
  logic [ENTRIES-1:0]                 all_flush;

  assign lookup_flush_vector = lookup_flush ? decode(lookup_flush_row) : '0;

  // MERGE OR ALLOCATE
  // Every field read here is updated at the end of I1, so the next beat sees this one.
  // A lookup flush from L2 in the same cycle closes its entry first, because that lookup
  // entered L1 before this write entered I1.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_stream[e] = (entry_stream[e] == write_stream);
    end
  end

  assign open = ~entry_flush & ~lookup_flush_vector;
  assign tail_hit = write_equal & entry_valid & tail & {ENTRIES{write_valid}};
  assign merge_hit = tail_hit & open & same_stream & (write_strict ? young : '1);
  assign any_tail = |tail_hit;
  assign merge = combine_enable && (|merge_hit);
  assign allocate_now = write_valid && !merge;
  assign free_lowest = lowest_one(~entry_valid);
  assign allocate = allocate_now ? free_lowest : '0;
  assign tail_row = encode(tail_hit);
  assign free_row = encode(free_lowest);
  assign write_row = merge ? tail_row : free_row;
  assign write_allocate = !merge;
  assign write_target = merge ? tail_hit : allocate;

  // I2 TARGET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_target <= '0;
    else
      store_target <= write_target;
  end

  // LINK RELEASE
  // A link is released in the cycle after its predecessor issues, from the D1 row, which
  // keeps the row compare off the drain select path. The successor still sees the link
  // released in that cycle, so it can issue one cycle after its predecessor.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_released[e] = read_enable && (line_pred[e] == read_row);
      stream_released[e] = read_enable && (stream_pred[e] == read_row);
    end
  end

  assign line_waiting = line_wait & ~line_released;
  assign stream_waiting = stream_wait & ~stream_released;

  // NEW LINKS
  // A predecessor that has issued, or issues in this cycle, is recorded as satisfied, so
  // no link can outlive its entry.
  assign line_link = any_tail && !(|(tail_hit & (entry_issued | issue_grant)));
  assign stream_link_row = stream_young_row[write_stream];
  assign stream_link = write_strict
                    && !stream_young_issued[write_stream]
                    && !(read_enable && (read_row == stream_link_row))
                    && !(|(issue_grant & decode(stream_link_row)));

  // TIMER
  // The deadline is prepared a cycle ahead, one count further, so that allocation takes
  // it straight from a register. The timeout changes only with every entry free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      deadline_q <= '0;
    end
    else begin
      now <= now + 1'b1;
      deadline_q <= now + timeout + 1'b1;
    end
  end

  assign allocate_deadline = deadline_q;
  assign allocate_flush = !combine_enable || (timeout == '0);

  // CAPACITY FLUSH
  assign capacity_low = (free_count < COUNT_BITS'(FREE_THRESHOLD));
  assign capacity_request = entry_valid & ~entry_flush & ~stream_waiting & {ENTRIES{capacity_low}};
  assign capacity_grant = round_robin(capacity_request, capacity_start);

  // STREAM FLUSH PROPAGATION
  // One link per cycle for the whole array, taken in round-robin order.
  assign propagate_request = entry_valid & entry_flush & stream_waiting & ~propagated;
  assign propagate_grant = round_robin(propagate_request, propagate_start);
  // The grant is one-hot; a row past the last entry, which a one-hot grant never encodes,
  // reads zero, so that no read of the array is out of range.
  assign propagate_index = encode(propagate_grant);
  assign propagate_row = (propagate_index < ROW_BITS'(ENTRIES)) ? stream_pred[propagate_index] : '0;
  assign propagate_flush = (|propagate_grant) ? decode(propagate_row) : '0;

  // FLUSH REQUESTS
  assign chain_flush = allocate_now ? tail_hit : '0;
  assign all_flush = flush_all ? entry_valid : '0;
  assign flush_set = chain_flush | lookup_flush_vector | capacity_grant | propagate_flush | all_flush;

  // DRAIN ELIGIBILITY
  assign eligible = entry_valid & entry_flush & ~entry_issued & ~line_waiting & ~stream_waiting & ~store_target;

  // ENTRY ORDER UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      young <= '0;
      line_wait <= '0;
      stream_wait <= '0;
      propagated <= '0;
    end
    else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          tail[e] <= 1'b1;
          young[e] <= 1'b1;
          line_wait[e] <= line_link;
          stream_wait[e] <= stream_link;
          propagated[e] <= 1'b0;
        end
        else begin
          if (chain_flush[e])
            tail[e] <= 1'b0;
          if (allocate_now && same_stream[e])
            young[e] <= 1'b0;
          if (line_released[e])
            line_wait[e] <= 1'b0;
          if (stream_released[e])
            stream_wait[e] <= 1'b0;
          if (propagate_grant[e])
            propagated[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        line_pred[e] <= tail_row;
        stream_pred[e] <= stream_link_row;
      end
    end
  end

  // STREAM TABLE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_young_row <= '0;
      stream_young_issued <= '1;
    end
    else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (allocate_now && (write_stream == STREAM_BITS'(s))) begin
          stream_young_row[s] <= free_row;
          stream_young_issued[s] <= 1'b0;
        end
        else if (read_enable && (read_row == stream_young_row[s])) begin
          stream_young_issued[s] <= 1'b1;
        end
      end
    end
  end

  // ARBITER POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capacity_start <= '1;
      propagate_start <= '1;
    end
    else begin
      if (|capacity_grant)
        capacity_start <= next_start(capacity_grant);
      if (|propagate_grant)
        propagate_start <= next_start(propagate_grant);
    end
  end

  // FREE ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_count <= COUNT_BITS'(ENTRIES);
    else
      free_count <= free_count - COUNT_BITS'(allocate_now) + COUNT_BITS'(complete);
  end

endmodule
