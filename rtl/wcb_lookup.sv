// Lookup pipeline L0 to L2, the eight wait slots and the response queue.
module wcb_lookup
  import wcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_run,          // synchronized rst_n, clears rs_rsp_valid at an edge
  input  logic                 drain_request,

  input  logic                 rs_req_valid,
  output logic                 rs_req_ready,
  input  logic [LINE_BITS-1:0] rs_req_addr,
  input  logic [ID_BITS-1:0]   rs_req_id,
  output logic                 rs_rsp_valid,
  input  logic                 rs_rsp_ready,
  output logic [ID_BITS-1:0]   rs_rsp_id,
  output logic [1:0]           rs_rsp_status,

  output logic [LINE_BITS-1:0] lookup_line,       // L0
  input  logic [ENTRIES-1:0]   lookup_equal,      // L1
  input  logic [ENTRIES-1:0]   entry_valid,
  input  logic [ENTRIES-1:0]   tail,
  input  logic                 write_valid,       // I1
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [ROW_BITS-1:0]  store_row,         // I2

  output logic                 lookup_flush,      // L2
  output logic [ROW_BITS-1:0]  lookup_flush_row,

  input  logic                 complete,
  input  logic [ROW_BITS-1:0]  complete_row
);

  // L0
  logic                 request_valid;
  logic [ID_BITS-1:0]   request_id;

  // L1
  logic                 compare_valid;
  logic [LINE_BITS-1:0] compare_line;
  logic [ID_BITS-1:0]   compare_id;
  logic [ENTRIES-1:0]   found_vector;
  logic                 compare_found;
  logic [ROW_BITS-1:0]  compare_row;
  logic                 compare_done;
  logic                 compare_write;

  // L2
  logic                 resolve_valid;
  logic [ID_BITS-1:0]   resolve_id;
  logic                 resolve_found_q;
  logic [ROW_BITS-1:0]  resolve_row_q;
  logic                 resolve_done_q;
  logic                 resolve_write;
  logic                 resolve_found;
  logic [ROW_BITS-1:0]  resolve_row;
  logic                 resolve_done;

  // WAIT SLOTS
  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0]                slot_hit_sent;
  logic [SLOTS-1:0]                slot_done;
  logic [SLOTS-1:0][ID_BITS-1:0]   slot_id;
  logic [SLOTS-1:0][ROW_BITS-1:0]  slot_row;
  logic [SLOTS-1:0]                slot_free_lowest;
  logic                            slot_take;
  logic [SLOTS-1:0]                slot_request;
  logic [SLOTS-1:0]                slot_start;
  logic [SLOTS-1:0]                slot_upper;
  logic [SLOTS-1:0]                slot_grant;
  logic [SLOT_BITS-1:0]            slot_index;

  // RESPONSE QUEUE
  logic [RESPONSE_DEPTH-1:0][ID_BITS-1:0] queue_id;
  logic [RESPONSE_DEPTH-1:0][1:0]         queue_status;
  logic [RESPONSE_BITS-1:0]               queue_head;
  logic [RESPONSE_BITS-1:0]               queue_tail;
  logic [RESPONSE_BITS:0]                 queue_count;
  logic [RESPONSE_BITS:0]                 queue_count_d;
  logic                                   queue_push;
  logic [1:0]                             queue_push_status;
  logic                                   queue_pop;
  logic [RESPONSE_BITS+2:0]               pending;

  // RESPONSE OUTPUT
  logic                 output_free;
  logic                 slot_turn;        // slots first when both sources wait
  logic                 send_slot;
  logic                 send_queue;
  logic                 accept;

  // L0 INPUT
  assign accept = rs_req_valid && rs_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_line <= rs_req_addr;
      request_id <= rs_req_id;
    end
  end

  // L1 COMPARE
  // The write in I1 in this cycle is ordered before this lookup. It updates the table
  // only at the end of the cycle, so its line is compared here and resolved in L2.
  assign found_vector = lookup_equal & entry_valid & tail;
  assign compare_found = |found_vector;
  assign compare_row = encode(found_vector);
  assign compare_done = complete && (complete_row == compare_row);
  assign compare_write = write_valid && (write_line == compare_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      compare_line <= lookup_line;
      compare_id <= request_id;
    end
  end

  // L2 RESOLVE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      resolve_valid <= 1'b0;
    else
      resolve_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      resolve_id <= compare_id;
      resolve_found_q <= compare_found;
      resolve_row_q <= compare_row;
      resolve_done_q <= compare_found && compare_done;
      resolve_write <= compare_write;
    end
  end

  // A tail that completed after the compare is recorded as done, so the slot never
  // waits on a freed entry.
  assign resolve_found = resolve_write || resolve_found_q;
  assign resolve_row = resolve_write ? store_row : resolve_row_q;
  assign resolve_done = !resolve_write && (resolve_done_q || (complete && (complete_row == resolve_row_q)));

  assign lookup_flush = resolve_valid && resolve_found;
  assign lookup_flush_row = resolve_row;

  // WAIT SLOT OR QUEUE
  always_comb begin
    slot_free_lowest = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k])
        slot_free_lowest = SLOTS'(1) << k;
    end
  end

  assign slot_take = resolve_valid && resolve_found && !(&slot_valid);
  assign queue_push = resolve_valid && !slot_take;
  assign queue_push_status = resolve_found ? STATUS_BLOCKED : STATUS_RELEASED;

  // SLOT RESPONSES
  // A slot sends hit first and released once its tail has completed.
  assign slot_request = slot_valid & (~slot_hit_sent | slot_done);
  assign slot_upper = slot_request & slot_start;

  always_comb begin
    slot_grant = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if ((|slot_upper) ? slot_upper[k] : slot_request[k])
        slot_grant = SLOTS'(1) << k;
    end
  end

  always_comb begin
    slot_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_index = slot_index | ({SLOT_BITS{slot_grant[k]}} & SLOT_BITS'(k));
    end
  end

  // RESPONSE OUTPUT
  assign output_free = !rs_rsp_valid || rs_rsp_ready;
  assign send_slot = output_free && (|slot_request) && (slot_turn || (queue_count == '0));
  assign send_queue = output_free && (queue_count != '0) && !send_slot;
  assign queue_pop = send_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_turn <= 1'b0;
      slot_start <= '1;
    end
    else begin
      if (send_queue)
        slot_turn <= 1'b1;
      else if (send_slot)
        slot_turn <= 1'b0;
      if (send_slot)
        slot_start <= ~((slot_grant << 1) - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_run)
      rs_rsp_valid <= 1'b0;
    else
      rs_rsp_valid <= send_slot || send_queue || !output_free;
  end

  always_ff @(posedge clk) begin
    if (send_slot) begin
      rs_rsp_id <= slot_id[slot_index];
      rs_rsp_status <= slot_hit_sent[slot_index] ? STATUS_RELEASED : STATUS_HIT;
    end
    else if (send_queue) begin
      rs_rsp_id <= queue_id[queue_head];
      rs_rsp_status <= queue_status[queue_head];
    end
  end

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_hit_sent <= '0;
      slot_done <= '0;
    end
    else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_take && slot_free_lowest[k]) begin
          slot_valid[k] <= 1'b1;
          slot_hit_sent[k] <= 1'b0;
          slot_done[k] <= resolve_done;
        end
        else begin
          if (complete && (slot_row[k] == complete_row))
            slot_done[k] <= 1'b1;
          if (send_slot && slot_grant[k] && !slot_hit_sent[k])
            slot_hit_sent[k] <= 1'b1;
          if (send_slot && slot_grant[k] && slot_hit_sent[k])
            slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_take && slot_free_lowest[k]) begin
        slot_id[k] <= resolve_id;
        slot_row[k] <= resolve_row;
      end
    end
  end

  // RESPONSE QUEUE
  assign queue_count_d = queue_count + (RESPONSE_BITS+1)'(queue_push) - (RESPONSE_BITS+1)'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end
    else begin
      if (queue_push)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count_d;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_id[queue_tail] <= resolve_id;
      queue_status[queue_tail] <= queue_push_status;
    end
  end

  // INPUT READY
  // Every lookup in L0 to L2 may still need a queue place, so the ready looks one
  // lookup ahead of them.
  assign pending = (RESPONSE_BITS+3)'(queue_count_d)
                 + (RESPONSE_BITS+3)'(accept)
                 + (RESPONSE_BITS+3)'(request_valid)
                 + (RESPONSE_BITS+3)'(compare_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rs_req_ready <= 1'b0;
    else
      rs_req_ready <= !drain_request && (pending < (RESPONSE_BITS+3)'(RESPONSE_DEPTH));
  end

endmodule
