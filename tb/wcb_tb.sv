`timescale 1ns/1ps

module wcb_tb;

  // TYPES
  typedef struct {
    int         cycle;          // acceptance edge
    bit [39:0]  line;
    bit [63:0]  be;
    bit [511:0] data;
    bit [3:0]   stream;
    int         epoch;          // configuration in force at acceptance
    bit         strict;
    bit         combine;
    int         timeout;
    int         leave;          // edge of the line that carried it; -1 pending, -2 lost to a reset
    int         sent;           // index of that line in sent_lines
  } write_t;

  typedef struct {
    bit [45:0]  addr;
    bit [63:0]  be;
    bit [511:0] data;
    bit [3:0]   stream;
    int         expect_cycle;   // directed stimulus: the edge it must be taken at
  } beat_t;

  typedef struct {
    bit [39:0]  line;
    bit [7:0]   id;
    int         expect_cycle;
  } probe_t;

  typedef struct {
    bit [7:0]   id;
    bit [39:0]  line;
    int         cycle;          // acceptance edge
    int         era;
    int         newest;         // newest write to the line accepted by then
    int         must;           // newest pending write to the line accepted by then
    int         ordered_from;   // acceptance edge of the newest write of any line by then
    int         state;          // 0 waiting, 1 hit, 2 answered, 3 cancelled
    int         first;          // first status
    int         hit_cycle;
    int         done_cycle;
  } lookup_t;

  typedef struct {
    int         cycle;
    bit [7:0]   flags;          // rst_n, in_valid, in_ready, eg_req_valid, rs_req_valid, rs_req_ready, rs_rsp_valid, rs_rsp_ready
    bit [39:0]  in_line;
    bit [63:0]  in_be;
    bit [3:0]   in_stream;
    bit [39:0]  eg_line;
    bit [63:0]  eg_mask;
    bit [3:0]   eg_stream;
    bit [5:0]   eg_tag;
    bit [39:0]  rs_line;
    bit [7:0]   rs_id;
    bit [7:0]   rsp_id;
    bit [1:0]   rsp_status;
    int         credits;
    bit         active;
  } trace_t;

  typedef struct {
    bit [39:0]  line;
    bit [3:0]   stream;
    bit         opcode;
    bit [63:0]  mask;
    bit [511:0] data;
    bit [5:0]   tag;
    int         cycle;
    int         first;          // first write carried
    int         count;          // writes carried
  } line_t;

  // CLOCKS
  real  period_ns = 1.111;
  real  drive_ns = 0.25;
  real  scene_ns = 0.5;
  logic core_clk = 1'b0;
  logic tck = 1'b0;
  bit   tck_stopped = 1'b0;   // tck held low from its next falling edge

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    drive_ns = period_ns * 0.2;
    scene_ns = period_ns * 0.4;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The TAP clock starts at an odd phase so that its edges drift against core_clk.
  initial begin
    #7.37;
    forever begin
      wait (!tck_stopped);
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [45:0]  in_addr = '0;
  logic [63:0]  in_be = '0;
  logic [511:0] in_data = '0;
  logic [3:0]   in_stream = '0;

  logic         eg_active;
  logic         eg_req_valid;
  logic         eg_req_opcode;
  logic [39:0]  eg_req_addr;
  logic [63:0]  eg_req_mask;
  logic [3:0]   eg_req_stream;
  logic [5:0]   eg_req_tag;
  logic         eg_req_credit = 1'b0;
  logic         eg_dat_valid;
  logic [511:0] eg_dat_data;
  logic [5:0]   eg_dat_tag;
  logic         eg_dat_credit = 1'b0;

  logic         rs_req_valid = 1'b0;
  logic         rs_req_ready;
  logic [39:0]  rs_req_addr = '0;
  logic [7:0]   rs_req_id = '0;
  logic         rs_rsp_valid;
  logic         rs_rsp_ready = 1'b1;
  logic [7:0]   rs_rsp_id;
  logic [1:0]   rs_rsp_status;

  wcb dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_addr       (in_addr),
    .in_be         (in_be),
    .in_data       (in_data),
    .in_stream     (in_stream),
    .eg_active     (eg_active),
    .eg_req_valid  (eg_req_valid),
    .eg_req_opcode (eg_req_opcode),
    .eg_req_addr   (eg_req_addr),
    .eg_req_mask   (eg_req_mask),
    .eg_req_stream (eg_req_stream),
    .eg_req_tag    (eg_req_tag),
    .eg_req_credit (eg_req_credit),
    .eg_dat_valid  (eg_dat_valid),
    .eg_dat_data   (eg_dat_data),
    .eg_dat_tag    (eg_dat_tag),
    .eg_dat_credit (eg_dat_credit),
    .rs_req_valid  (rs_req_valid),
    .rs_req_ready  (rs_req_ready),
    .rs_req_addr   (rs_req_addr),
    .rs_req_id     (rs_req_id),
    .rs_rsp_valid  (rs_rsp_valid),
    .rs_rsp_ready  (rs_rsp_ready),
    .rs_rsp_id     (rs_rsp_id),
    .rs_rsp_status (rs_rsp_status)
  );

  // CONSTANTS
  localparam bit [39:0] CONFIG_LINE = '1;
  localparam bit [63:0] FULL = '1;
  localparam int        WAIT_SLOTS = 8;
  localparam int        DRAIN_LIMIT = 8;          // last beat to east ports
  localparam int        TIMEOUT_MARGIN = 10;      // timer expiry to east ports
  localparam int        CREDIT_SLACK = 4;         // credits that may be in flight inside the block
  localparam int        TIMER_MIN = 4;            // acceptance plus timeout to the earliest timed-out line
  localparam int        RESPONSE_LIMIT = 24;      // lookup acceptance or line departure to its response
  localparam int        RUN_BIT_EDGES = 5;        // run bit seen by the third edge, then start and ready registers
  localparam int        MARCH_LIMIT = 900;        // March C- run, under 1 us
  localparam bit [31:0] IDCODE = 32'h0C5E_A001;

  // BENCH STATE
  string      test_name = "workload";
  int         seed = 1;
  int         cycle = 0;
  int         errors = 0;
  int         watchdog_cycles = 40000;
  bit         finishing = 1'b0;
  bit         trace_printed = 1'b0;
  trace_t     trace[32];
  int         trace_depth = 32;

  // reset tracking
  bit         rst_sampled = 1'b1;
  int         fall_edges = 0;
  int         rise_edges = 0;
  bit         reset_seen = 1'b0;
  bit         started = 1'b0;         // ports judged once the first reset has been released
  int         era = 0;
  bit         fall_pending = 1'b0;
  bit [3:0]   fall_values;
  bit         active_sampled = 1'b0;

  // east fields at the previous edge
  logic [638:0] east_fields_sampled;
  logic [9:0]   response_fields_sampled;
  bit           fields_sampled = 1'b0;
  bit           response_held = 1'b0;

  // configuration as the bench set it
  bit         cfg_combine = 1'b1;
  int         cfg_timeout = 64;
  bit [15:0]  cfg_strict = 16'hffff;
  int         epoch = 0;
  int         config_count = 0;

  // writes and lines
  write_t     writes[$];
  int         pending[$];
  line_t      sent_lines[$];
  int         newest_write[bit [39:0]];
  int         last_leave_line[bit [39:0]];
  int         last_leave_stream[16];
  int         last_write_cycle = -1;
  int         accepted_beats = 0;
  int         excuse_sum[$];
  int         low_sum[$];
  int         rsp_low_sum[$];
  int         response_worst = 0;

  // ingress driver
  beat_t      ingress_queue[$];
  bit         ingress_taken = 1'b0;

  // lookups
  lookup_t    lookups[$];
  probe_t     lookup_queue[$];
  bit         lookup_taken = 1'b0;
  int         id_owner[256];
  bit         id_reserved[256];
  int         response_ready_pct = 100;

  // mesh stop
  int         mesh_slots = 24;
  int         mesh_latency_min = 3;
  int         mesh_latency_max = 3;
  int         mesh_rate_pct = 100;
  int         mesh_budget[2] = '{-1, -1};
  int         mesh_pool[2] = '{0, 0};
  int         mesh_free_req[$];
  int         mesh_free_dat[$];
  bit         mesh_started = 1'b0;
  bit         mesh_pulse_in_reset = 1'b0;
  int         given[2] = '{0, 0};
  int         used[2] = '{0, 0};
  int         avail_sampled = 0;

  // directed cases
  line_t      case_lines[$];
  int         case_lookups[$];
  int         case_number = 0;

  // FAILURE REPORTING
  task automatic finish_test();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("RESULT test=%s seed=%0d cycles=%0d writes=%0d lines=%0d lookups=%0d errors=%0d",
             test_name, seed, cycle, writes.size(), sent_lines.size(), lookups.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // The trace of the ports goes out from the monitor, once, so that this function stays
  // small wherever the simulator expands it in place.
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  function automatic void print_trace();
    $display("  last cycles with activity at the ports:");
    for (int i = 0; i < trace_depth; i++) begin
      trace_t t = trace[(cycle + 1 + i) % trace_depth];
      string  note = "";
      if (t.cycle <= 0)
        continue;
      if (t.flags[6])
        note = {note, $sformatf(" in%s %010h s%0d be %016h", choose(t.flags[5], "", "(wait)"), t.in_line,
                                t.in_stream, t.in_be)};
      if (t.flags[4])
        note = {note, $sformatf(" eg %010h s%0d mask %016h tag %0d", t.eg_line, t.eg_stream, t.eg_mask,
                                t.eg_tag)};
      if (t.flags[3])
        note = {note, $sformatf(" rs%s %010h id %0d", choose(t.flags[2], "", "(wait)"), t.rs_line, t.rs_id)};
      if (t.flags[1])
        note = {note, $sformatf(" rsp%s id %0d status %0d", choose(t.flags[0], "", "(wait)"), t.rsp_id,
                                t.rsp_status)};
      $display("    edge %0d rst_n %0d active %0d credits %0d:%s", t.cycle, t.flags[7], t.active, t.credits, note);
    end
  endfunction

  function automatic string describe_write(int seq);
    write_t w = writes[seq];
    string  mode = choose(w.strict, "strict", "relaxed");
    if (!w.combine)
      mode = {mode, ", combining off"};
    return $sformatf("write %0d: edge %0d line %010h stream %0d be %016h (configuration %0d, %s, timeout %0d) leave %0d",
                     seq, w.cycle, w.line, w.stream, w.be, w.epoch, mode, w.timeout, w.leave);
  endfunction

  function automatic void print_line_history(bit [39:0] line, int from);
    $display("    writes to line %010h since edge %0d, and the lines that carried them:", line, from);
    for (int s = 0; s < writes.size(); s++)
      if (writes[s].line == line && writes[s].cycle >= from) begin
        if (writes[s].sent >= 0)
          $display("      %s, carried by the line at edge %0d (entry %0d)", describe_write(s),
                   sent_lines[writes[s].sent].cycle, sent_lines[writes[s].sent].tag);
        else
          $display("      %s", describe_write(s));
      end
  endfunction

  // SMALL HELPERS
  function automatic bit [511:0] random_data();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [63:0] bytes_mask(int first, int count);
    bit [63:0] mask = '0;
    for (int k = first; k < first + count && k < 64; k++)
      mask[k] = 1'b1;
    return mask;
  endfunction

  function automatic bit masked_equal(bit [511:0] a, logic [511:0] b, bit [63:0] mask);
    for (int k = 0; k < 64; k++)
      if (mask[k] && (b[8*k +: 8] !== a[8*k +: 8]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int excused(int from, int to);
    // cycles strictly between the two edges in which the line could not have left
    if (to - 1 <= from || from < 0)
      return (from < 0) ? to : 0;
    return excuse_sum[to - 1] - excuse_sum[from];
  endfunction

  function automatic int lows(int from, int to);
    if (to >= low_sum.size())
      to = low_sum.size() - 1;
    if (from < 1)
      from = 1;
    return low_sum[to] - low_sum[from - 1];
  endfunction

  function automatic int outstanding_lookups();
    int count = 0;
    foreach (id_owner[i])
      if (id_owner[i] >= 0)
        count++;
    return count;
  endfunction

  // INGRESS SCOREBOARD
  function automatic void accept_beat();
    bit [39:0] line = in_addr[45:6];
    write_t    w;
    if (ingress_queue.size() > 0 && ingress_queue[0].expect_cycle != 0
        && ingress_queue[0].expect_cycle != cycle)
      fail($sformatf("directed beat taken at edge %0d, expected at edge %0d (in_ready low)",
                     cycle, ingress_queue[0].expect_cycle));
    ingress_taken = 1'b1;
    accepted_beats++;
    if (line == CONFIG_LINE) begin
      if (in_be == '0)
        return;
      if (in_be[0])
        cfg_combine = in_data[0];
      if (&in_be[3:2])
        cfg_timeout = int'(in_data[31:16]);
      if (&in_be[5:4])
        cfg_strict = in_data[47:32];
      epoch++;
      config_count++;
      return;
    end
    if (in_be == '0)
      return;
    w.cycle = cycle;
    w.line = line;
    w.be = in_be;
    w.data = in_data;
    w.stream = in_stream;
    w.epoch = epoch;
    w.strict = cfg_strict[in_stream];
    w.combine = cfg_combine;
    w.timeout = cfg_timeout;
    w.leave = -1;
    w.sent = -1;
    writes.push_back(w);
    pending.push_back(writes.size() - 1);
    newest_write[line] = writes.size() - 1;
    last_write_cycle = cycle;
  endfunction

  // EGRESS SCOREBOARD
  function automatic bit stream_write_between(bit [3:0] stream, int from, int to, bit [39:0] line);
    for (int s = from + 1; s < to; s++)
      if (writes[s].stream == stream && writes[s].line != line && writes[s].epoch == writes[from].epoch)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_line();
    int         chain[$];
    int         take = 0;
    int         first;
    int         last;
    bit [63:0]  mask_sum = '0;
    bit [511:0] data_sum = '0;
    int         previous = -1;
    int         start;
    int         remaining[$];
    line_t      sent;
    bit [39:0]  line = eg_req_addr;
    bit [3:0]   stream = eg_req_stream;

    if ($isunknown({eg_req_opcode, eg_req_addr, eg_req_mask, eg_req_stream, eg_req_tag, eg_dat_tag})) begin
      fail("unknown request fields on a valid request beat");
      return;
    end
    if (eg_dat_tag !== eg_req_tag)
      fail($sformatf("data tag %0d differs from request tag %0d", eg_dat_tag, eg_req_tag));
    if (eg_req_opcode !== (&eg_req_mask))
      fail($sformatf("opcode %0d with mask %016h (line %010h)", eg_req_opcode, eg_req_mask, line));

    foreach (pending[i])
      if (writes[pending[i]].line == line)
        chain.push_back(pending[i]);
    if (chain.size() == 0) begin
      fail($sformatf("line %010h stream %0d mask %016h left with no pending write to it", line, stream,
                     eg_req_mask));
      return;
    end
    first = chain[0];

    // The line's writes are a prefix of its pending writes: one stream, one configuration,
    // no merge after the mask is full, and on a strict stream no write of that stream to
    // another line in between.
    for (int k = 0; k < chain.size(); k++) begin
      write_t w = writes[chain[k]];
      if (w.stream != stream || w.epoch != writes[first].epoch)
        break;
      if (k > 0 && (!w.combine || mask_sum == FULL))
        break;
      if (k > 0 && w.strict && stream_write_between(stream, chain[k-1], chain[k], line))
        break;
      for (int b = 0; b < 64; b++)
        if (w.be[b])
          data_sum[8*b +: 8] = w.data[8*b +: 8];
      mask_sum |= w.be;
      if (mask_sum == eg_req_mask && masked_equal(data_sum, eg_dat_data, mask_sum))
        take = k + 1;
    end
    if (take == 0) begin
      fail($sformatf("line %010h stream %0d mask %016h tag %0d matches no merge of its pending writes",
                     line, stream, eg_req_mask, eg_req_tag));
      foreach (chain[k])
        if (k < 6)
          if ((eg_req_mask & writes[chain[k]].be) != writes[chain[k]].be)
            $display("    pending %s, partly outside the line's mask", describe_write(chain[k]));
          else if (masked_equal(writes[chain[k]].data, eg_dat_data, writes[chain[k]].be))
            $display("    pending %s, every byte carried by the line", describe_write(chain[k]));
          else
            $display("    pending %s, some bytes not carried by the line", describe_write(chain[k]));
      // Resynchronize on the writes that the line visibly carries, to limit follow-on errors.
      for (int k = 0; k < chain.size(); k++)
        if (writes[chain[k]].stream == stream && (eg_req_mask & writes[chain[k]].be) == writes[chain[k]].be
            && masked_equal(writes[chain[k]].data, eg_dat_data, writes[chain[k]].be))
          take = k + 1;
      if (take == 0)
        return;
    end
    last = chain[take - 1];

    // barrier and stream order
    foreach (pending[i]) begin
      int p = pending[i];
      if (p >= first && p <= last && writes[p].line == line)
        continue;
      if (writes[p].epoch < writes[first].epoch) begin
        fail($sformatf("line %010h (configuration %0d) left before %s", line, writes[first].epoch,
                       describe_write(p)));
        break;
      end
      if (writes[first].strict && writes[p].stream == stream && p < first
          && writes[p].epoch == writes[first].epoch) begin
        fail($sformatf("strict stream %0d: line %010h (first write %0d) left before older %s",
                       stream, line, first, describe_write(p)));
        break;
      end
    end

    // drain latency and timeout, counted from the later of the trigger and the last predecessor
    if (last_leave_line.exists(line))
      previous = last_leave_line[line];
    if (writes[first].strict && last_leave_stream[stream] > previous)
      previous = last_leave_stream[stream];
    start = writes[first].cycle + writes[first].timeout;
    if (previous > start)
      start = previous;
    if (cycle - start > TIMEOUT_MARGIN + excused(start, cycle))
      fail($sformatf("line %010h left at edge %0d, %0d cycles after its timer expired or its last predecessor left (edge %0d), over %0d + %0d excused; first %s",
                     line, cycle, cycle - start, start, TIMEOUT_MARGIN, excused(start, cycle),
                     describe_write(first)));
    start = -1;
    if (eg_req_mask == FULL)
      start = writes[last].cycle;
    else if (!writes[first].combine)
      start = writes[first].cycle;
    if (start >= 0) begin
      if (previous > start)
        start = previous;
      if (cycle - start > DRAIN_LIMIT + excused(start, cycle)) begin
        fail($sformatf("drain latency: line %010h left at edge %0d, %0d cycles after its last beat or last predecessor (edge %0d), over %0d + %0d excused",
                       line, cycle, cycle - start, start, DRAIN_LIMIT, excused(start, cycle)));
        for (int k = 0; k < take; k++)
          $display("    carried %s", describe_write(chain[k]));
      end
    end

    // retire
    sent.line = line;
    sent.stream = stream;
    sent.opcode = eg_req_opcode;
    sent.mask = eg_req_mask;
    sent.data = eg_dat_data;
    sent.tag = eg_req_tag;
    sent.cycle = cycle;
    sent.first = first;
    sent.count = take;
    sent_lines.push_back(sent);
    for (int k = 0; k < take; k++) begin
      writes[chain[k]].leave = cycle;
      writes[chain[k]].sent = sent_lines.size() - 1;
    end
    foreach (pending[i])
      if (!(pending[i] >= first && pending[i] <= last && writes[pending[i]].line == line))
        remaining.push_back(pending[i]);
    pending = remaining;
    last_leave_line[line] = cycle;
    last_leave_stream[stream] = cycle;
    if (line[39:32] == 8'hca)
      case_lines.push_back(sent);
  endfunction

  // LOOKUP SCOREBOARD
  function automatic void accept_lookup();
    lookup_t l;
    if (lookup_queue.size() > 0 && lookup_queue[0].expect_cycle != 0
        && lookup_queue[0].expect_cycle != cycle)
      fail($sformatf("directed lookup taken at edge %0d, expected at edge %0d (rs_req_ready low)",
                     cycle, lookup_queue[0].expect_cycle));
    lookup_taken = 1'b1;
    if (id_owner[rs_req_id] >= 0)
      fail($sformatf("bench fault: id %0d sent while outstanding", rs_req_id));
    l.id = rs_req_id;
    l.line = rs_req_addr;
    l.cycle = cycle;
    l.era = era;
    l.newest = newest_write.exists(rs_req_addr) ? newest_write[rs_req_addr] : -1;
    // Whether these writes were ordered ahead of the lookup is known only once in_ready is
    // seen in the cycles after it (a write held behind a stall is ordered late).
    l.must = -1;
    foreach (pending[i])
      if (writes[pending[i]].line == rs_req_addr)
        l.must = pending[i];
    l.ordered_from = last_write_cycle;
    l.state = 0;
    l.first = -1;
    l.hit_cycle = -1;
    l.done_cycle = -1;
    lookups.push_back(l);
    id_owner[rs_req_id] = lookups.size() - 1;
  endfunction

  function automatic int rsp_lows(int from, int to);
    if (from < 0)
      from = 0;
    return rsp_low_sum[to] - rsp_low_sum[from];
  endfunction

  // Responses are judged against the response limit, less the cycles in which the fabric
  // held rs_rsp_ready low.
  function automatic void check_response_time(lookup_t l, int from, string what);
    int wait_cycles = cycle - from - rsp_lows(from, cycle);
    if (wait_cycles > response_worst)
      response_worst = wait_cycles;
    if (wait_cycles > RESPONSE_LIMIT) begin
      fail($sformatf("lookup id %0d of line %010h (taken at edge %0d): %s at edge %0d, %0d cycles with rs_rsp_ready high after edge %0d, over %0d",
                     l.id, l.line, l.cycle, what, cycle, wait_cycles, from, RESPONSE_LIMIT));
      print_line_history(l.line, l.cycle - 40);
    end
  endfunction

  function automatic void accept_response();
    int      index;
    lookup_t l;
    bit      must_see;
    bit      must_release;
    int      found_leave;
    if ($isunknown({rs_rsp_id, rs_rsp_status})) begin
      fail("unknown response fields");
      return;
    end
    index = id_owner[rs_rsp_id];
    if (index < 0) begin
      fail($sformatf("response %0d for id %0d, which has no lookup outstanding", rs_rsp_status, rs_rsp_id));
      return;
    end
    l = lookups[index];
    // The pipeline keeps acceptance order, so the newest write of any line having stayed
    // unstalled from its acceptance to the lookup's resolution orders every older write too.
    if (l.must >= 0 && (l.ordered_from < 0 || lows(l.ordered_from, l.cycle + 2) > 0))
      l.must = -1;
    must_see = l.must >= 0 && (writes[l.must].leave == -1 || writes[l.must].leave >= l.cycle + 4);
    must_release = l.newest < 0 || writes[l.newest].leave == -2
                   || (writes[l.newest].leave >= 0 && writes[l.newest].leave <= l.cycle);
    if (l.state == 0) begin
      l.first = rs_rsp_status;
      check_response_time(l, l.cycle, "first response");
      case (rs_rsp_status)
        2'd0: begin
          if (must_see)
            fail($sformatf("lookup id %0d of line %010h (edge %0d) released, but it must see %s",
                           l.id, l.line, l.cycle, describe_write(l.must)));
          l.state = 2;
        end
        2'd1: begin
          if (must_release)
            fail($sformatf("lookup id %0d of line %010h (edge %0d) hit, but no write to the line was pending",
                           l.id, l.line, l.cycle));
          l.state = 1;
          l.hit_cycle = cycle;
        end
        2'd2: begin
          if (must_release)
            fail($sformatf("lookup id %0d of line %010h (edge %0d) blocked, but no write to the line was pending",
                           l.id, l.line, l.cycle));
          l.state = 2;
        end
        default: begin
          fail($sformatf("lookup id %0d answered with the undefined status 3", l.id));
          l.state = 2;
        end
      endcase
    end
    else begin
      if (rs_rsp_status != 2'd0)
        fail($sformatf("lookup id %0d: second response after a hit has status %0d, not released",
                       l.id, rs_rsp_status));
      if (l.must >= 0 && writes[l.must].leave == -1)
      begin
        fail($sformatf("lookup id %0d of line %010h (taken at edge %0d, hit at edge %0d) released while the line that it must have found is pending: %s",
                       l.id, l.line, l.cycle, l.hit_cycle, describe_write(l.must)));
        print_line_history(l.line, l.cycle - 300);
      end
      else if (l.must >= 0 && cycle < writes[l.must].leave)
        fail($sformatf("lookup id %0d released at edge %0d previous its line left at edge %0d",
                       l.id, cycle, writes[l.must].leave));
      // The tail that the hit found left no later than the last line that has left with a
      // write to its line accepted by the lookup's cycle.
      found_leave = l.hit_cycle;
      for (int s = l.newest; s >= 0 && s > l.newest - 600; s--)
        if (writes[s].line == l.line && writes[s].leave > found_leave)
          found_leave = writes[s].leave;
      check_response_time(l, found_leave, "released after its hit");
      l.state = 2;
    end
    if (l.state == 2) begin
      l.done_cycle = cycle;
      id_owner[l.id] = -1;
      id_reserved[l.id] = 1'b0;
    end
    lookups[index] = l;
  endfunction

  function automatic void cancel_lookups();
    foreach (id_owner[i]) begin
      if (id_owner[i] >= 0) begin
        lookups[id_owner[i]].state = 3;
        id_owner[i] = -1;
        id_reserved[i] = 1'b0;
      end
    end
  endfunction

  // Wait slots, judged once every release is known: a blocked lookup needs eight earlier
  // hits that may still have held their slots, and a hit must not come while eight
  // earlier hits surely held theirs (their lines were still pending).
  function automatic void check_wait_slots();
    foreach (lookups[j]) begin
      int holding = 0;
      int held = 0;
      if (lookups[j].first != 2 && lookups[j].first != 1)
        continue;
      for (int k = 0; k < j; k++) begin
        lookup_t o = lookups[k];
        if (o.era != lookups[j].era || o.first != 1)
          continue;
        if (o.state != 2 || o.done_cycle >= lookups[j].cycle + 2)
          holding++;
        if (o.must >= 0 && (writes[o.must].leave == -1 || writes[o.must].leave > lookups[j].cycle + 3))
          held++;
      end
      if (lookups[j].first == 2 && holding < WAIT_SLOTS)
        fail($sformatf("lookup id %0d (edge %0d) blocked while at most %0d wait slots were taken",
                       lookups[j].id, lookups[j].cycle, holding));
      if (lookups[j].first == 1 && held >= WAIT_SLOTS)
        fail($sformatf("lookup id %0d (edge %0d) hit while %0d earlier hits held every wait slot",
                       lookups[j].id, lookups[j].cycle, held));
    end
  endfunction

  // MONITOR
  // Runs at every core_clk edge on the values sampled there.
  always @(posedge core_clk) begin
    bit    excuse;
    bit    request_beat;
    bit    data_beat;
    trace_t t;

    cycle++;
    if (errors > 0 && !trace_printed) begin
      trace_printed = 1'b1;
      print_trace();
    end

    // reset windows
    if (!rst_n) begin
      fall_edges = rst_sampled ? 1 : fall_edges + 1;
      rise_edges = 0;
    end
    else begin
      rise_edges = rst_sampled ? rise_edges + 1 : 1;
    end
    rst_sampled = rst_n;
    if (reset_seen && rst_n)
      started = 1'b1;
    if (fall_pending) begin
      fall_pending = 1'b0;
      if ({eg_req_valid, eg_dat_valid, rs_rsp_valid, eg_active} !== fall_values)
        fail($sformatf("east outputs changed between edges when rst_n fell: {req, dat, rsp, active} %b previous, %b at the edge",
                       fall_values, {eg_req_valid, eg_dat_valid, rs_rsp_valid, eg_active}));
    end
    if (reset_seen && ((!rst_n && fall_edges >= 2) || (rst_n && rise_edges <= 2))) begin
      if ({in_ready, rs_req_ready, eg_active, eg_req_valid, eg_dat_valid, rs_rsp_valid} !== '0)
        fail($sformatf("during reset {in_ready, rs_req_ready, eg_active, eg_req_valid, eg_dat_valid, rs_rsp_valid} = %b",
                       {in_ready, rs_req_ready, eg_active, eg_req_valid, eg_dat_valid, rs_rsp_valid}));
    end
    else if (reset_seen && rst_n) begin
      if ($isunknown({in_ready, rs_req_ready, eg_active, eg_req_valid, eg_dat_valid, rs_rsp_valid}))
        fail($sformatf("unknown control output: {in_ready, rs_req_ready, eg_active, eg_req_valid, eg_dat_valid, rs_rsp_valid} = %b",
                       {in_ready, rs_req_ready, eg_active, eg_req_valid, eg_dat_valid, rs_rsp_valid}));
    end

    // Fields change only with a beat or a response that is taken, so they hold while the
    // valid is low and while a response waits for rs_rsp_ready.
    if (reset_seen) begin
      logic [638:0] east_fields;
      logic [9:0]   response_fields;
      east_fields = {eg_req_opcode, eg_req_addr, eg_req_mask, eg_req_stream, eg_req_tag, eg_dat_data, eg_dat_tag};
      response_fields = {rs_rsp_id, rs_rsp_status};
      if (fields_sampled && eg_req_valid !== 1'b1 && eg_dat_valid !== 1'b1 && east_fields !== east_fields_sampled)
        fail($sformatf("east request or data fields changed while eg_req_valid was low (tag %0d, line %010h, stream %0d)",
                       eg_req_tag, eg_req_addr, eg_req_stream));
      if (fields_sampled && (rs_rsp_valid !== 1'b1 || response_held) && response_fields !== response_fields_sampled)
        fail($sformatf("response fields changed to id %0d status %0d while %s", rs_rsp_id, rs_rsp_status,
                       choose(response_held, "a response waited for rs_rsp_ready", "rs_rsp_valid was low")));
      east_fields_sampled = east_fields;
      response_fields_sampled = response_fields;
      fields_sampled = 1'b1;
      response_held = (rs_rsp_valid === 1'b1) && (rs_rsp_ready !== 1'b1) && rst_n;
    end

    // ingress
    low_sum.push_back(low_sum[low_sum.size() - 1] + int'(in_ready !== 1'b1));
    rsp_low_sum.push_back(rsp_low_sum[rsp_low_sum.size() - 1] + int'(rs_rsp_ready !== 1'b1));
    if (started && in_valid && in_ready === 1'b1)
      accept_beat();

    // egress
    request_beat = started && (eg_req_valid === 1'b1);
    data_beat = started && (eg_dat_valid === 1'b1);
    if (reset_seen && request_beat !== data_beat)
      fail($sformatf("request beat %0d and data beat %0d not in the same cycle", request_beat, data_beat));
    if (request_beat) begin
      used[0]++;
      if (used[0] > given[0])
        fail($sformatf("request beat sent without a credit (%0d sent, %0d credits returned)", used[0], given[0]));
      mesh_free_req.push_back(cycle + $urandom_range(mesh_latency_min, mesh_latency_max));
    end
    if (data_beat) begin
      used[1]++;
      if (used[1] > given[1])
        fail($sformatf("data beat sent without a credit (%0d sent, %0d credits returned)", used[1], given[1]));
      mesh_free_dat.push_back(cycle + $urandom_range(mesh_latency_min, mesh_latency_max));
    end
    if (request_beat && data_beat)
      accept_line();

    // lookups
    if (started && rs_req_valid && rs_req_ready === 1'b1)
      accept_lookup();
    if (started && rs_rsp_valid === 1'b1 && rs_rsp_ready)
      accept_response();

    // credits
    if (started && eg_active === 1'b1) begin
      if (eg_req_credit)
        given[0]++;
      if (eg_dat_credit)
        given[1]++;
    end
    else if (active_sampled) begin
      cancel_lookups();
    end
    if (eg_active !== 1'b1) begin
      given = '{0, 0};
      used = '{0, 0};
    end
    active_sampled = (eg_active === 1'b1);
    avail_sampled = (given[0] - used[0] < given[1] - used[1]) ? given[0] - used[0] : given[1] - used[1];

    // a core reset clears every entry
    if (!rst_n && fall_edges == 1) begin
      foreach (pending[i])
        writes[pending[i]].leave = -2;
      pending.delete();
      newest_write.delete();
      last_leave_line.delete();
      foreach (last_leave_stream[s])
        last_leave_stream[s] = -1;
      cfg_combine = 1'b1;
      cfg_timeout = 64;
      cfg_strict = 16'hffff;
      epoch++;
      era++;
      cancel_lookups();
    end

    // cycles in which no line could be expected to leave
    excuse = request_beat || avail_sampled < CREDIT_SLACK || in_ready !== 1'b1 || eg_active !== 1'b1;
    excuse_sum.push_back(excuse_sum[excuse_sum.size() - 1] + int'(excuse));

    // trace
    t.cycle = cycle;
    t.flags = {rst_n, in_valid, in_ready === 1'b1, request_beat, rs_req_valid, rs_req_ready === 1'b1,
               rs_rsp_valid === 1'b1, rs_rsp_ready};
    t.in_line = in_addr[45:6];
    t.in_be = in_be;
    t.in_stream = in_stream;
    t.eg_line = eg_req_addr;
    t.eg_mask = eg_req_mask;
    t.eg_stream = eg_req_stream;
    t.eg_tag = eg_req_tag;
    t.rs_line = rs_req_addr;
    t.rs_id = rs_req_id;
    t.rsp_id = rs_rsp_id;
    t.rsp_status = rs_rsp_status;
    t.credits = avail_sampled;
    t.active = (eg_active === 1'b1);
    trace[cycle % trace_depth] = t;

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_test();
    end
    if (errors >= 12)
      finish_test();
  end

  // DRIVERS
  // Inputs change a fifth of a period after the edge, clear of any hold race in a netlist.
  always @(posedge core_clk) begin
    int pulse[2];
    #(drive_ns);

    // ingress
    if (ingress_taken || !in_valid) begin
      if (ingress_taken && ingress_queue.size() > 0)
        void'(ingress_queue.pop_front());
      ingress_taken = 1'b0;
      if (ingress_queue.size() > 0) begin
        in_valid = 1'b1;
        in_addr = ingress_queue[0].addr;
        in_be = ingress_queue[0].be;
        in_data = ingress_queue[0].data;
        in_stream = ingress_queue[0].stream;
      end
      else begin
        in_valid = 1'b0;
      end
    end

    // lookups
    if (lookup_taken || !rs_req_valid) begin
      if (lookup_taken && lookup_queue.size() > 0)
        void'(lookup_queue.pop_front());
      lookup_taken = 1'b0;
      if (lookup_queue.size() > 0) begin
        rs_req_valid = 1'b1;
        rs_req_addr = lookup_queue[0].line;
        rs_req_id = lookup_queue[0].id;
      end
      else begin
        rs_req_valid = 1'b0;
      end
    end
    rs_rsp_ready = ($urandom_range(0, 99) < response_ready_pct);

    // mesh stop
    pulse = '{0, 0};
    if (eg_active !== 1'b1) begin
      mesh_started = 1'b0;
      if (mesh_pulse_in_reset)
        pulse = '{$urandom_range(0, 1), $urandom_range(0, 1)};
    end
    else begin
      if (!mesh_started) begin
        mesh_started = 1'b1;
        mesh_pool = '{mesh_slots, mesh_slots};
        mesh_free_req.delete();
        mesh_free_dat.delete();
      end
      for (int i = mesh_free_req.size() - 1; i >= 0; i--)
        if (mesh_free_req[i] <= cycle) begin
          mesh_pool[0]++;
          mesh_free_req.delete(i);
        end
      for (int i = mesh_free_dat.size() - 1; i >= 0; i--)
        if (mesh_free_dat[i] <= cycle) begin
          mesh_pool[1]++;
          mesh_free_dat.delete(i);
        end
      for (int c = 0; c < 2; c++) begin
        if (mesh_pool[c] > 0 && mesh_budget[c] != 0 && $urandom_range(0, 99) < mesh_rate_pct) begin
          pulse[c] = 1;
          mesh_pool[c]--;
          if (mesh_budget[c] > 0)
            mesh_budget[c]--;
        end
      end
    end
    eg_req_credit = pulse[0][0];
    eg_dat_credit = pulse[1][0];
  end

  // SCENARIO HELPERS
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #(scene_ns);
    end
  endtask

  function automatic beat_t make_beat(bit [39:0] line, bit [63:0] be, bit [3:0] stream);
    beat_t b;
    b.addr = {line, 6'($urandom)};
    b.be = be;
    b.data = random_data();
    b.stream = stream;
    b.expect_cycle = 0;
    return b;
  endfunction

  task automatic send(bit [39:0] line, bit [63:0] be, bit [3:0] stream);
    ingress_queue.push_back(make_beat(line, be, stream));
  endtask

  // Byte 1 holds no field; enabling it keeps a packet that writes nothing a packet.
  task automatic send_config(int combine, int timeout, int strict);
    beat_t b = make_beat(CONFIG_LINE, 64'h2, 4'($urandom));
    if (combine >= 0) begin
      b.be[0] = 1'b1;
      b.data[0] = combine[0];
    end
    if (timeout >= 0) begin
      b.be[3:2] = 2'b11;
      b.data[31:16] = timeout[15:0];
    end
    if (strict >= 0) begin
      b.be[5:4] = 2'b11;
      b.data[47:32] = strict[15:0];
    end
    ingress_queue.push_back(b);
  endtask

  function automatic int free_id();
    int start = $urandom_range(0, 255);
    for (int i = 0; i < 256; i++) begin
      int id = (start + i) % 256;
      if (id_owner[id] < 0 && !id_reserved[id])
        return id;
    end
    return -1;
  endfunction

  task automatic probe(bit [39:0] line, int id);
    probe_t p;
    p.line = line;
    p.id = id[7:0];
    p.expect_cycle = 0;
    id_reserved[id] = 1'b1;
    lookup_queue.push_back(p);
  endtask

  task automatic wait_ingress(int limit = 4000);
    int start = cycle;
    while (ingress_queue.size() > 0 || in_valid) begin
      if (cycle - start > limit) begin
        fail($sformatf("ingress stalled: %0d beats still queued after %0d cycles", ingress_queue.size(), limit));
        finish_test();
      end
      tick();
    end
  endtask

  task automatic wait_idle(string what, int limit = 3000);
    int start;
    wait_ingress(limit);
    while (lookup_queue.size() > 0 || rs_req_valid)
      tick();
    start = cycle;
    while (pending.size() > 0 || outstanding_lookups() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d writes and %0d lookups still pending after %0d cycles (lost line or deadlock)",
                       what, pending.size(), outstanding_lookups(), limit));
        if (pending.size() > 0)
          $display("    oldest %s", describe_write(pending[0]));
        finish_test();
      end
      tick();
    end
  endtask

  task automatic wait_active();
    int start = cycle;
    while (!(eg_active === 1'b1 && in_ready === 1'b1 && rs_req_ready === 1'b1)) begin
      if (cycle - start > 200) begin
        fail("the block did not come out of reset");
        finish_test();
      end
      tick();
    end
  endtask

  // The reset falls and rises at a chosen phase of the cycle (a fraction of the period).
  task automatic core_reset(int cycles_low, real phase = 0.5);
    @(posedge core_clk);
    #(period_ns * phase);
    fall_values = {eg_req_valid, eg_dat_valid, rs_rsp_valid, eg_active};
    fall_pending = 1'b1;
    rst_n = 1'b0;
    reset_seen = 1'b1;
    repeat (cycles_low)
      @(posedge core_clk);
    #(period_ns * phase);
    rst_n = 1'b1;
    @(posedge core_clk);
    #(scene_ns);
  endtask

  function automatic void restore_credits();
    mesh_budget = '{-1, -1};
  endfunction

  // Withholds credits and spends the block's own on filler lines, so that nothing can leave.
  task automatic starve_credits();
    int fill;
    mesh_budget = '{0, 0};
    tick(4);
    fill = avail_sampled;
    for (int i = 0; i < fill; i++)
      send({8'hf1, 32'($urandom_range(0, 32'h00ff_ffff))}, FULL, 4'd15);
    wait_idle("filler lines");
    tick(4);
    if (avail_sampled != 0)
      fail($sformatf("bench fault: %0d credits left after starving", avail_sampled));
  endtask

  // TAP ACCESS
  bit tap_tdo_seen;

  int tap_negedge_cycle = 0;

  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tap_negedge_cycle = cycle;
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    tap_tdo_seen = !$isunknown(tdo);
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (6)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit       unused;
    bit [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
      if (!tap_tdo_seen)
        fail("tdo unknown while shifting the instruction register");
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  int tap_capture_cycle = 0;
  int tap_update_cycle = 0;

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
      if (!tap_tdo_seen)
        fail("tdo unknown while shifting a data register");
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_update_cycle = tap_negedge_cycle;
  endtask

  task automatic tap_read_idcode(string when);
    bit [63:0] value;
    tap_data(32, '0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE read %08h, expected %08h", when, value[31:0], IDCODE));
  endtask

  task automatic tap_read_status(output bit [10:0] status);
    bit [63:0] value;
    tap_data(11, '0, value);
    status = value[10:0];
  endtask

  task automatic tap_run_bit(bit value);
    bit [63:0] unused;
    tap_instruction(4'h4);
    tap_data(1, {63'b0, value}, unused);
  endtask

  // RESET AND START
  initial begin
    foreach (id_owner[i]) begin
      id_owner[i] = -1;
      id_reserved[i] = 1'b0;
    end
    foreach (last_leave_stream[s])
      last_leave_stream[s] = -1;
    foreach (trace[i])
      trace[i].cycle = 0;
    excuse_sum.push_back(0);
    low_sum.push_back(0);
    rsp_low_sum.push_back(0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_cycles = 24000;
    if (test_name == "workload")
      watchdog_cycles = 9000;
    else if (test_name == "tap")
      watchdog_cycles = 40000;

    // Both resets fall after time zero, so that the falling edge is an event.
    #(period_ns * 0.3);
    rst_n = 1'b0;
    trst_n = 1'b0;
    reset_seen = 1'b1;
    repeat (6)
      @(posedge core_clk);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    @(posedge tck);
    #3.0;
    trst_n = 1'b1;
    tick();
    wait_active();

    if (test_name == "workload")
      test_workload();
    else if (test_name == "merge")
      test_merge();
    else if (test_name == "streams")
      test_streams();
    else if (test_name == "lookups")
      test_lookups();
    else if (test_name == "hazards")
      test_hazards();
    else if (test_name == "capacity")
      test_capacity();
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "tap")
      test_tap();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "random")
      test_random();
    else
      fail($sformatf("unknown test %s", test_name));

    wait_idle("end of test");
    check_wait_slots();
    $display("longest response wait: %0d cycles with rs_rsp_ready high", response_worst);
    finish_test();
  end

  // WORKLOAD
  // Full lines to distinct addresses on stream 0, strict from reset, one a cycle.
  task automatic test_workload();
    int        total = 4700;
    int        skip = 300;
    int        window = 4096;
    int        writes_start, lines_start, start_cycle;
    bit [39:0] base = {8'h10, 32'($urandom)};
    mesh_slots = 24;
    mesh_latency_min = 3;
    mesh_latency_max = 3;
    for (int i = 0; i < total; i++)
      send(base + i, FULL, 4'd0);
    while (accepted_beats < skip)
      tick();
    writes_start = accepted_beats;
    lines_start = sent_lines.size();
    start_cycle = cycle;
    tick(window);
    $display("FIGURE writes_per_cycle %0.4f", real'(accepted_beats - writes_start) / real'(cycle - start_cycle));
    $display("FIGURE lines_per_cycle %0.4f", real'(sent_lines.size() - lines_start) / real'(cycle - start_cycle));
    wait_idle("workload");
    for (int i = 1; i < sent_lines.size(); i++)
      if (sent_lines[i].first <= sent_lines[i-1].first)
        fail("workload lines left out of order");
  endtask

  // RANDOM TRAFFIC
  int        traffic_pool = 24;
  bit [39:0] traffic_base = 40'h20_0000_0000;
  bit [15:0] traffic_streams = 16'h000f;
  int        traffic_full_pct = 20;
  int        traffic_zero_pct = 2;
  int        traffic_rate_pct = 70;
  int        traffic_lookup_pct = 0;
  int        traffic_miss_pct = 20;

  function automatic bit [63:0] random_be();
    int kind = $urandom_range(0, 99);
    if (kind < traffic_zero_pct)
      return '0;
    if (kind < traffic_zero_pct + traffic_full_pct)
      return FULL;
    if (kind < 70)
      return bytes_mask(8 * $urandom_range(0, 7), 8 * $urandom_range(1, 4));
    return {$urandom, $urandom} & {$urandom, $urandom};
  endfunction

  function automatic bit [3:0] random_stream();
    bit [3:0] s;
    do
      s = 4'($urandom);
    while (!traffic_streams[s]);
    return s;
  endfunction

  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      if (ingress_queue.size() < 2 && $urandom_range(0, 99) < traffic_rate_pct)
        send(traffic_base + $urandom_range(0, traffic_pool - 1), random_be(), random_stream());
      if (lookup_queue.size() < 2 && $urandom_range(0, 99) < traffic_lookup_pct) begin
        int id = free_id();
        if (id >= 0) begin
          if ($urandom_range(0, 99) < traffic_miss_pct)
            probe(traffic_base + 40'h100 + $urandom_range(0, 63), id);
          else
            probe(traffic_base + $urandom_range(0, traffic_pool - 1), id);
        end
      end
      tick();
    end
  endtask

  // MERGING, TIMEOUTS AND COMBINING DISABLED
  task automatic test_merge();
    int        first_seq;
    bit [39:0] line;

    // Timer runs from allocation: a line written every three cycles still leaves in time.
    send_config(-1, 40, -1);
    wait_idle("configuration");
    line = {8'h30, 32'($urandom)};
    first_seq = writes.size();
    for (int i = 0; i < 80; i++) begin
      send(line, bytes_mask(8 * (i % 4), 8), 4'd2);
      tick(3);
    end
    wait_idle("timer");
    if (writes[first_seq].leave < 0 || writes[first_seq].leave > writes[first_seq].cycle + 40 + TIMEOUT_MARGIN)
      fail($sformatf("timer: the first write of a line written every three cycles left at edge %0d, accepted at %0d, timeout 40",
                     writes[first_seq].leave, writes[first_seq].cycle));
    if (sent_lines.size() < 4)
      fail("timer: a line written every three cycles for 240 cycles left fewer than 4 times");

    // a partial line rewritten every cycle still leaves within the timeout of its first write
    line = {8'h31, 32'($urandom)};
    first_seq = writes.size();
    for (int i = 0; i < 120; i++)
      send(line, bytes_mask(8, 8), 4'd4);
    wait_idle("line rewritten every cycle");
    if (writes[first_seq].leave < 0 || writes[first_seq].leave > writes[first_seq].cycle + 40 + TIMEOUT_MARGIN)
      fail($sformatf("timer: the first write of a line rewritten every cycle left at edge %0d, accepted at %0d, timeout 40",
                     writes[first_seq].leave, writes[first_seq].cycle));

    // Partial merges on a few lines, short timeout, strict streams
    traffic_pool = 6;
    traffic_streams = 16'h0007;
    traffic_full_pct = 5;
    traffic_rate_pct = 50;
    random_traffic(1500);

    // Relaxed streams and a long timeout
    send_config(-1, 300, 16'h00ff);
    traffic_streams = 16'h0f00;
    traffic_pool = 10;
    traffic_rate_pct = 80;
    random_traffic(1200);

    // Timeout zero flushes at once
    send_config(-1, 0, -1);
    traffic_streams = 16'h0f0f;
    random_traffic(800);

    // Combining disabled: every beat is a line of its own
    send_config(0, 64, 16'hffff);
    traffic_full_pct = 20;
    traffic_rate_pct = 90;
    random_traffic(800);
    wait_idle("combining disabled");
    foreach (writes[s])
      if (!writes[s].combine && writes[s].leave >= 0 && sent_lines[writes[s].sent].count != 1)
        fail($sformatf("combining disabled, but %s left merged", describe_write(s)));

    send_config(1, 64, 16'hffff);
    random_traffic(600);
  endtask

  // SEVERAL STREAMS
  task automatic test_streams();
    traffic_pool = 16;
    traffic_streams = 16'hffff;
    traffic_full_pct = 40;
    traffic_rate_pct = 85;
    traffic_lookup_pct = 10;
    random_traffic(2000);
    // configuration in mid-traffic: barrier
    send_config(-1, 48, 16'h00f0);
    random_traffic(2000);
    send_config(-1, 20, 16'h0000);
    traffic_pool = 8;
    random_traffic(1500);
    send_config(-1, 64, 16'hffff);
    traffic_pool = 32;
    mesh_latency_max = 12;
    mesh_rate_pct = 70;
    random_traffic(1500);
    if (config_count != 3)
      fail($sformatf("%0d configuration packets accepted, expected 3", config_count));
  endtask

  // DIRECTED CASES FROM THE REFERENCE MODEL
  bit [655:0] case_stimulus[0:1023];
  bit [655:0] case_expected[0:1023];

  task automatic run_model_cases();
    int        s = 0;
    int        e = 0;
    int        cases_run = 0;
    int        cases_failed = 0;
    $readmemh("tests/cases/stimulus.hex", case_stimulus);
    $readmemh("tests/cases/expected.hex", case_expected);
    if (case_stimulus[0][3:0] == 0) begin
      fail("tests/cases/stimulus.hex is empty or missing");
      return;
    end
    starve_credits();
    forever begin
      bit [655:0] r = case_stimulus[s];
      bit [3:0]   kind = r[3:0];
      int         delay = int'(r[19:4]);
      s++;
      if (kind == 4'd0)
        break;
      if (kind != 4'd4)
        tick(delay);
      case (kind)
        4'd1: begin
          beat_t b;
          b.data = r[655:144];
          b.be = r[143:80];
          b.addr = r[77:32];
          b.stream = r[23:20];
          b.expect_cycle = cycle + 2;
          ingress_queue.push_back(b);
        end
        4'd2: begin
          probe_t p;
          p.line = r[77:38];
          p.id = r[31:24];
          p.expect_cycle = cycle + 2;
          if (id_owner[p.id] >= 0 || id_reserved[p.id])
            fail($sformatf("case %0d: id %0d still outstanding when the model reuses it", case_number + 1, p.id));
          id_reserved[p.id] = 1'b1;
          lookup_queue.push_back(p);
          case_lookups.push_back(lookups.size() + lookup_queue.size() - 1);
        end
        4'd3: begin
          tick(2);
          restore_credits();
          send_config(-1, -1, -1);
          wait_idle("model case settle");
          starve_credits();
        end
        4'd4: begin
          int errors_before = errors;
          case_number++;
          tick(2);
          restore_credits();
          send_config(-1, -1, -1);
          wait_idle("model case end");
          e = compare_case(e);
          cases_run++;
          if (errors != errors_before)
            cases_failed++;
          case_lines.delete();
          case_lookups.delete();
          starve_credits();
        end
        default: fail($sformatf("tests/cases/stimulus.hex: unknown record kind %0d", kind));
      endcase
    end
    restore_credits();
    $display("model cases: %0d run, %0d failed", cases_run, cases_failed);
    if (cases_run < 10)
      fail($sformatf("only %0d model cases ran", cases_run));
  endtask

  function automatic string outcome_name(int outcome);
    if (outcome == 0)
      return "released";
    if (outcome == 1)
      return "hit, then released";
    if (outcome == 2)
      return "blocked";
    return "incompletely";
  endfunction

  // Lines are compared line address by line address in leaving order, and lookups in
  // the order that they were sent.
  function automatic int compare_case(int e);
    bit used_line[$];
    int probe_index = 0;
    foreach (case_lines[i])
      used_line.push_back(1'b0);
    while (case_expected[e][7:4] != 4'd0 && int'(case_expected[e][15:8]) == case_number) begin
      bit [655:0] r = case_expected[e];
      e++;
      if (r[7:4] == 4'd1) begin
        bit [39:0] line = r[71:32];
        int        found = -1;
        foreach (case_lines[i])
          if (found < 0 && !used_line[i] && case_lines[i].line == line)
            found = i;
        if (found < 0) begin
          fail($sformatf("case %0d: expected line %010h stream %0d mask %016h did not leave", case_number,
                         line, r[23:20], r[143:80]));
          continue;
        end
        used_line[found] = 1'b1;
        if (case_lines[found].stream != r[23:20] || case_lines[found].opcode != r[16]
            || case_lines[found].mask != r[143:80] || !masked_equal(r[655:144], case_lines[found].data, r[143:80]))
          fail($sformatf("case %0d: line %010h left as stream %0d opcode %0d mask %016h, expected stream %0d opcode %0d mask %016h%s",
                         case_number, line, case_lines[found].stream, case_lines[found].opcode,
                         case_lines[found].mask, r[23:20], r[16], r[143:80],
                         choose(masked_equal(r[655:144], case_lines[found].data, r[143:80]), "", " (data differs)")));
        if (case_lines[found].tag != 6'(r[31:24]))
          fail($sformatf("case %0d: line %010h in entry %0d, expected the lowest free entry %0d", case_number,
                         line, case_lines[found].tag, r[31:24]));
      end
      else if (r[7:4] == 4'd2) begin
        int outcome = int'(r[19:16]);
        if (probe_index >= case_lookups.size()) begin
          fail($sformatf("case %0d: fewer lookups sent than expected", case_number));
        end
        else begin
          lookup_t l = lookups[case_lookups[probe_index]];
          int seen = (l.first == 1 && l.state == 2) ? 1 : (l.first == 2 ? 2 : (l.first == 0 ? 0 : -1));
          if (l.id != r[31:24])
            fail($sformatf("case %0d: bench fault, lookup %0d has id %0d, expected %0d", case_number,
                           probe_index, l.id, r[31:24]));
          if (seen != outcome)
            fail($sformatf("case %0d: lookup id %0d of line %010h answered %s, expected %s", case_number, l.id,
                           l.line, outcome_name(seen), outcome_name(outcome)));
        end
        probe_index++;
      end
    end
    foreach (used_line[i])
      if (!used_line[i])
        fail($sformatf("case %0d: unexpected line %010h stream %0d mask %016h", case_number,
                       case_lines[i].line, case_lines[i].stream, case_lines[i].mask));
    if (probe_index != case_lookups.size())
      fail($sformatf("case %0d: %0d lookups sent, %0d expected", case_number, case_lookups.size(), probe_index));
    return e;
  endfunction

  // LOOKUPS
  // Misses offered every cycle keep the response queue busy while hits wait in slots. The
  // fabric first holds rs_rsp_ready low to fill the queue, and every hit must still be
  // answered within the response limit.
  task automatic lookup_queue_pressure();
    bit [39:0] held[8];
    int        first, id;
    send_config(-1, 4000, -1);
    wait_idle("configuration");
    for (int i = 0; i < 8; i++) begin
      held[i] = {8'h41, 32'($urandom)};
      send(held[i], bytes_mask(8 * i, 8), 4'(i));
    end
    wait_ingress();
    tick(4);
    first = lookups.size();
    response_ready_pct = 0;
    for (int c = 0; c < 240; c++) begin
      if (c == 12)
        response_ready_pct = 100;
      if (lookup_queue.size() < 2) begin
        id = free_id();
        if (id >= 0 && c % 24 == 20 && c / 24 < 8)
          probe(held[c / 24], id);
        else if (id >= 0)
          probe({8'h42, 32'($urandom)}, id);
      end
      tick();
    end
    wait_idle("lookups with a busy response queue");
    id = 0;
    for (int i = first; i < lookups.size(); i++)
      if (lookups[i].first == 1)
        id++;
    if (id != 8)
      fail($sformatf("%0d of 8 lookups of open lines were hit while misses kept the response queue busy", id));
  endtask

  task automatic test_lookups();
    bit [39:0] line;
    int        id;
    int        hit_index;

    run_model_cases();

    // A hit flushes the tail, so with a long timeout the release still comes soon.
    send_config(-1, 4000, -1);
    wait_idle("configuration");
    for (int i = 0; i < 8; i++) begin
      line = {8'h40, 32'($urandom)};
      send(line, bytes_mask(8 * i, 8), 4'(i));
      tick(3);
      id = free_id();
      hit_index = lookups.size();
      probe(line, id);
      tick(120);
      if (lookups.size() <= hit_index || lookups[hit_index].first != 1 || lookups[hit_index].state != 2)
        fail($sformatf("lookup of an open line three cycles after its write was not hit and released within 120 cycles (timeout 4000)"));
    end

    // Many lookups on a few lines, with responses held back
    send_config(-1, 100, 16'h0f0f);
    traffic_pool = 12;
    traffic_streams = 16'hffff;
    traffic_full_pct = 10;
    traffic_rate_pct = 60;
    traffic_lookup_pct = 70;
    traffic_miss_pct = 15;
    response_ready_pct = 30;
    random_traffic(2500);
    response_ready_pct = 100;
    mesh_rate_pct = 40;
    random_traffic(1500);
    mesh_rate_pct = 100;
    lookup_queue_pressure();
    send_config(-1, 64, 16'hffff);
  endtask

  // R2 AND R3 HAZARDS WITH CREDITS FLOWING
  task automatic test_hazards();
    bit [39:0] line, other;
    int        a, b, index;

    // halves of one line in consecutive cycles: one full line
    for (int i = 0; i < 40; i++) begin
      line = {8'h50, 32'($urandom)};
      a = writes.size();
      send(line, (i % 2) ? ~bytes_mask(0, 32) : bytes_mask(0, 32), 4'(i % 16));
      send(line, (i % 2) ? bytes_mask(0, 32) : ~bytes_mask(0, 32), 4'(i % 16));
      if (i % 3 == 0)
        send({8'h51, 32'($urandom)}, bytes_mask(0, 8), 4'((i + 1) % 16));
      wait_ingress();
      tick(i % 5);
    end
    wait_idle("halves");
    foreach (sent_lines[i])
      if (sent_lines[i].line[39:32] == 8'h50 && (sent_lines[i].count != 2 || sent_lines[i].opcode != 1))
        fail($sformatf("halves of line %010h sent back to back did not leave as one full line (%0d writes, mask %016h)",
                       sent_lines[i].line, sent_lines[i].count, sent_lines[i].mask));

    // one line written every cycle: each full beat is a line, and halves pair into full lines
    line = {8'h57, 32'($urandom)};
    a = sent_lines.size();
    for (int i = 0; i < 100; i++)
      send(line, FULL, 4'd2);
    wait_idle("one line written every cycle");
    if (sent_lines.size() - a != 100)
      fail($sformatf("100 full beats to one line in consecutive cycles left as %0d lines", sent_lines.size() - a));
    line = {8'h58, 32'($urandom)};
    a = sent_lines.size();
    for (int i = 0; i < 100; i++)
      send(line, (i % 2) ? ~bytes_mask(0, 32) : bytes_mask(0, 32), 4'd2);
    wait_idle("halves of one line every cycle");
    b = 0;
    for (int i = a; i < sent_lines.size(); i++)
      if (sent_lines[i].opcode == 1 && sent_lines[i].count == 2)
        b++;
    if (b != 50 || sent_lines.size() - a != 50)
      fail($sformatf("100 alternating halves of one line in consecutive cycles left as %0d lines, %0d of them full pairs",
                     sent_lines.size() - a, b));

    // two streams alternating on one line: one line per beat, in order
    for (int i = 0; i < 12; i++) begin
      line = {8'h52, 32'($urandom)};
      a = sent_lines.size();
      for (int k = 0; k < 8; k++)
        send(line, bytes_mask(8 * k, 8), (k % 2) ? 4'(3) : 4'(9));
      wait_idle("alternating streams");
      if (sent_lines.size() - a != 8)
        fail($sformatf("two streams alternating on line %010h gave %0d lines, expected 8", line, sent_lines.size() - a));
    end

    // lookup one cycle after a write, and in the same cycle
    for (int i = 0; i < 24; i++) begin
      line = {8'h53, 32'($urandom)};
      send(line, bytes_mask(8 * (i % 8), 8), 4'(i % 16));
      if (i % 2)
        tick();
      index = lookups.size();
      probe(line, free_id());
      wait_idle("lookup after write");
      if (lookups[index].first != 1)
        fail($sformatf("lookup %0d cycles after a write to line %010h got status %0d, expected hit",
                       (i % 2) ? 1 : 0, line, lookups[index].first));
    end

    // lookup at, one and two cycles after a write that allocates behind the line's tail:
    // the release must wait for the new entry, not only for the old tail
    for (int i = 0; i < 24; i++) begin
      line = {8'h59, 32'($urandom)};
      send(line, FULL, 4'd1);
      send(line, bytes_mask(8 * (i % 8), 8), (i % 4 == 3) ? 4'd1 : 4'd7);
      tick(1 + (i % 3));
      index = lookups.size();
      probe(line, free_id());
      wait_idle("lookup beside an allocating write");
      if (lookups[index].first != 1)
        fail($sformatf("lookup of line %010h %0d cycles after the write that allocated behind its tail: status %0d, expected hit",
                       line, lookups[index].cycle - writes[writes.size() - 1].cycle, lookups[index].first));
    end

    // R3: write to a line around the cycle its tail leaves, then reuse the freed entry
    for (int pass = 0; pass < 3; pass++) begin
      for (int d = 2; d <= 14; d++) begin
        line = {8'h54, 32'($urandom)};
        other = {8'h55, 32'($urandom)};
        send(line, FULL, 4'd1);
        wait_ingress();
        tick(d);
        send(line, (pass == 2) ? bytes_mask(0, 16) : FULL, (pass == 1) ? 4'd6 : 4'd1);
        send(other, FULL, (pass == 1) ? 4'd6 : 4'd1);
        if (pass == 2) begin
          probe(line, free_id());
          send(other, bytes_mask(16, 16), 4'd1);
        end
        wait_idle("entry reuse", 600);
      end
    end

    // entry numbers: the first line of an idle block takes entry 0
    a = sent_lines.size();
    send({8'h56, 32'($urandom)}, FULL, 4'd0);
    wait_idle("entry number");
    if (sent_lines[a].tag != 0)
      fail($sformatf("a line written to an idle block took entry %0d, not the lowest free entry 0", sent_lines[a].tag));

    traffic_pool = 4;
    traffic_streams = 16'h0303;
    traffic_full_pct = 30;
    traffic_rate_pct = 95;
    traffic_lookup_pct = 40;
    random_traffic(1500);
  endtask

  // EVERY ENTRY
  // An idle block allocates entries from 0 upward, so lines written in a row to distinct
  // addresses land in known entries, and each rule is tried at every entry number.

  // Two lines written in turn on one strict stream: the tail of each line is never its
  // stream's youngest entry, so every beat allocates, and with no credit the beats fill
  // the entries in order.
  task automatic sweep_youngest();
    bit [39:0] line[2];
    int        first_seq, first_line, held;
    send_config(-1, 4000, 16'hffff);
    wait_idle("configuration");
    starve_credits();
    line[0] = {8'h63, 32'($urandom)};
    line[1] = line[0] + 1;
    first_seq = writes.size();
    first_line = sent_lines.size();
    for (int k = 0; k < 56; k++)
      send(line[k % 2], bytes_mask(8 * (k % 8), 8), 4'd5);
    tick(150);
    held = writes.size() - first_seq;
    if (held < 50)
      fail($sformatf("%0d alternating beats taken with no credit, so fewer than 50 entries filled", held));
    restore_credits();
    send_config(-1, 64, -1);
    wait_idle("alternating lines on a strict stream");
    for (int k = 0; k < held && k < 52; k++) begin
      write_t w = writes[first_seq + k];
      if (w.sent < 0)
        continue;
      if (sent_lines[w.sent].count != 1)
        fail($sformatf("beat %0d of two lines alternating on a strict stream merged into entry %0d", k,
                       sent_lines[w.sent].tag));
      else if (sent_lines[w.sent].tag != 6'(k))
        fail($sformatf("beat %0d of two lines alternating on a strict stream took entry %0d, not the lowest free entry %0d",
                       k, sent_lines[w.sent].tag, k));
    end
  endtask

  // Upper halves fill entries 0 to 43 (one more and capacity flushes start); the lower
  // halves then complete them from the top entry down, so that each grant wraps past the
  // previous one, and each full line must leave within the drain limit.
  task automatic sweep_full_lines();
    bit [39:0] base = {8'h64, 32'($urandom)};
    int        first_seq, seq;
    send_config(-1, 4000, 16'h0000);
    wait_idle("configuration");
    first_seq = writes.size();
    for (int i = 0; i < 44; i++)
      send(base + i, ~bytes_mask(0, 32), 4'(i % 16));
    wait_ingress();
    tick(20);
    for (int i = 0; i < 44; i++)
      if (writes[first_seq + i].leave != -1)
        fail($sformatf("entry sweep: the open half line %0d left with timeout 4000 and nothing to flush it", i));
    for (int j = 0; j < 44; j++) begin
      int i = 43 - j;
      send(base + i, bytes_mask(0, 32), 4'(i % 16));
      tick(3);
    end
    wait_idle("full lines in every entry");
    for (int i = 0; i < 44; i++) begin
      seq = writes[first_seq + i].sent;
      if (seq < 0)
        continue;
      if (sent_lines[seq].tag != 6'(i))
        fail($sformatf("entry sweep: line %0d of an idle block took entry %0d", i, sent_lines[seq].tag));
      if (sent_lines[seq].count != 2 || sent_lines[seq].opcode != 1)
        fail($sformatf("entry sweep: entry %0d did not leave as one full line of two halves", i));
    end
  endtask

  // Lines that only their timers flush leave between acceptance plus timeout plus
  // TIMER_MIN and acceptance plus timeout plus TIMEOUT_MARGIN. The first eight rounds
  // start at every cycle modulo 8, so each entry's deadline takes every value modulo 8.
  // Their timers fire one a cycle and keep the drain busy, which hides a timer that fires
  // early, so the last two rounds take one line every three cycles, half a turn of 8 apart.
  task automatic sweep_timers();
    int first_seq, early, late;
    early = 1000;
    late = -1000;
    for (int round = 0; round < 10; round++) begin
      bit [39:0] base = {8'h65, 24'($urandom), 8'(round)};
      bit        spaced = (round >= 8);
      int        timeout = spaced ? 160 : 56 + round;
      int        phase = spaced ? 4 * (round - 8) : round;
      send_config(-1, timeout, 16'h0000);
      wait_idle("configuration");
      while ((cycle + timeout) % 8 != phase)
        tick();
      first_seq = writes.size();
      for (int i = 0; i < 44; i++) begin
        send(base + i, bytes_mask(8 * (i % 8), 8 + 8 * (round % 3)), 4'(i % 16));
        if (spaced)
          tick(3);
      end
      wait_idle("timer sweep");
      for (int i = 0; i < 44; i++) begin
        write_t w = writes[first_seq + i];
        int     offset = w.leave - w.cycle - timeout;
        if (offset < early)
          early = offset;
        if (offset > late)
          late = offset;
        if (w.sent >= 0 && sent_lines[w.sent].tag != 6'(i))
          fail($sformatf("timer sweep: line %0d of an idle block took entry %0d", i, sent_lines[w.sent].tag));
        if (spaced && i > 0 && w.cycle - writes[first_seq + i - 1].cycle != 3)
          fail($sformatf("timer sweep: line %0d offered three cycles after line %0d was taken %0d cycles after it",
                         i, i - 1, w.cycle - writes[first_seq + i - 1].cycle));
        if (offset < TIMER_MIN || offset > TIMEOUT_MARGIN)
          fail($sformatf("timer: line %0d (entry %0d) accepted at edge %0d with timeout %0d left at edge %0d, %0d cycles after the timeout, expected %0d to %0d",
                         i, sent_lines[w.sent].tag, w.cycle, timeout, w.leave, offset, TIMER_MIN, TIMEOUT_MARGIN));
      end
    end
    $display("timer sweep: lines left %0d to %0d cycles after acceptance plus timeout", early, late);
  endtask

  // A strict stream's flush travels one link a cycle to every older entry of the stream,
  // and the lines then leave one a cycle, so with k older lines open the flushed line
  // leaves within DRAIN_LIMIT + 2k cycles.
  task automatic sweep_propagation();
    bit [39:0] base;
    int        full_seq, bound, id, index;
    send_config(-1, 3000, 16'hffff);
    wait_idle("configuration");

    // one chain through entries 0 to 42, flushed by a full line in entry 43
    base = {8'h66, 32'($urandom)};
    for (int i = 0; i < 43; i++)
      send(base + i, bytes_mask(8 * (i % 8), 8), 4'd3);
    send(base + 43, FULL, 4'd3);
    wait_ingress();
    full_seq = writes.size() - 1;
    wait_idle("stream flush through 43 entries");
    bound = DRAIN_LIMIT + 2 * 43;
    $display("stream flush: the full line left %0d cycles after its beat with 43 older lines open (limit %0d)",
             writes[full_seq].leave - writes[full_seq].cycle, bound);
    if (writes[full_seq].leave - writes[full_seq].cycle > bound)
      fail($sformatf("stream flush: a full line with 43 older open lines of its strict stream left %0d cycles after its beat, over %0d",
                     writes[full_seq].leave - writes[full_seq].cycle, bound));

    // two chains in alternate entries; a full line flushes the even chain, and a lookup
    // of the newest odd line flushes the odd chain
    base = {8'h67, 32'($urandom)};
    for (int i = 0; i < 42; i++)
      send(base + i, bytes_mask(8 * (i % 8), 8), (i % 2) ? 4'd8 : 4'd7);
    send(base + 42, FULL, 4'd7);
    wait_ingress();
    full_seq = writes.size() - 1;
    bound = DRAIN_LIMIT + 2 * 21;
    while (writes[full_seq].leave < 0 && cycle - writes[full_seq].cycle <= bound + 20)
      tick();
    if (writes[full_seq].leave < 0 || writes[full_seq].leave - writes[full_seq].cycle > bound)
      fail($sformatf("stream flush: a full line with 21 older open lines of its strict stream, in alternate entries, left at edge %0d, beat at edge %0d, limit %0d",
                     writes[full_seq].leave, writes[full_seq].cycle, bound));
    for (int i = 1; i < 42; i += 2)
      if (writes[full_seq - 42 + i].leave >= 0)
        fail($sformatf("stream flush: line %0d of another stream left with timeout 3000 and nothing to flush it", i));
    id = free_id();
    index = lookups.size();
    probe(base + 41, id);
    wait_idle("lookup flush through 21 entries");
    if (lookups[index].first != 1)
      fail($sformatf("lookup of an open line answered %0d, expected hit", lookups[index].first));
    else if (lookups[index].done_cycle - lookups[index].cycle > DRAIN_LIMIT + 2 * 21 + RESPONSE_LIMIT)
      fail($sformatf("lookup flush: released %0d cycles after the lookup with 21 older open lines on the stream, over %0d",
                     lookups[index].done_cycle - lookups[index].cycle, DRAIN_LIMIT + 2 * 21 + RESPONSE_LIMIT));
    send_config(-1, 64, 16'hffff);
    wait_idle("configuration");
  endtask

  // CAPACITY AND CREDITS
  task automatic test_capacity();
    int        first_line, lines_start;
    bit [39:0] base;

    // every entry in use while credits are withheld, then restored
    starve_credits();
    base = {8'h60, 32'($urandom)};
    for (int i = 0; i < 80; i++)
      send(base + i, bytes_mask(0, 8), 4'(i % 16));
    tick(200);
    if (ingress_queue.size() == 0 && !in_valid)
      fail("80 lines to distinct addresses were all taken while no line could leave");
    restore_credits();
    wait_idle("all entries in use");

    // capacity flushes with a long timeout: lines leave long previous it
    send_config(-1, 2000, 16'h000f);
    wait_idle("configuration");
    first_line = sent_lines.size();
    base = {8'h61, 32'($urandom)};
    for (int i = 0; i < 160; i++)
      send(base + i, bytes_mask(0, 8), 4'(i % 16));
    tick(200);
    if (sent_lines.size() - first_line < 60)
      fail($sformatf("capacity flush: %0d of 160 open lines left within 200 cycles (timeout 2000)",
                     sent_lines.size() - first_line));
    send_config(-1, 64, 16'hffff);
    wait_idle("capacity flush");

    // credits withheld in mid-stream, then restored: lines wait, throughput returns
    base = {8'h62, 32'($urandom)};
    for (int i = 0; i < 1200; i++)
      send(base + i, FULL, 4'd0);
    tick(150);
    mesh_budget = '{0, 0};
    tick(300);
    lines_start = sent_lines.size();
    tick(20);
    if (sent_lines.size() != lines_start)
      fail("lines left while no credit was returned");
    restore_credits();
    tick(100);
    lines_start = sent_lines.size();
    tick(400);
    $display("credits restored: %0d lines in 400 cycles", sent_lines.size() - lines_start);
    if (sent_lines.size() - lines_start < 380)
      fail($sformatf("throughput after credits returned: %0d lines in 400 cycles", sent_lines.size() - lines_start));
    wait_idle("credit starvation");

    // data credits alone held back
    traffic_pool = 40;
    traffic_streams = 16'h00ff;
    traffic_full_pct = 50;
    traffic_rate_pct = 90;
    mesh_latency_min = 1;
    mesh_latency_max = 20;
    random_traffic(400);
    mesh_budget = '{-1, 0};
    random_traffic(150);
    restore_credits();
    random_traffic(600);
    wait_idle("credits");

    mesh_latency_min = 3;
    mesh_latency_max = 3;
    sweep_youngest();
    sweep_full_lines();
    sweep_timers();
    sweep_propagation();
  endtask

  // CORE RESET ALONE
  task automatic test_reset();
    bit [39:0] line, planted;
    int        index, a, first_ready, first_seq, waiting, waiting_id;
    real       phases[3] = '{0.15, 0.5, 0.85};

    for (int round = 0; round < 3; round++) begin
      // traffic with lines pending, lines at the ports and lookups waiting
      traffic_pool = 12;
      traffic_streams = 16'h0f0f;
      traffic_full_pct = 60;
      traffic_rate_pct = 90;
      traffic_lookup_pct = 30;
      mesh_rate_pct = (round == 1) ? 30 : 100;
      random_traffic(300 + 37 * round);

      // a lookup known to wait in a slot at the reset, once the traffic's lookups are answered
      a = cycle;
      while (lookup_queue.size() > 0 || outstanding_lookups() > 0) begin
        if (cycle - a > 2000)
          fail("lookups still outstanding 2000 cycles after the traffic stopped");
        tick();
      end
      planted = {8'h72, 24'($urandom), 8'(round)};
      send(planted, bytes_mask(0, 8), 4'd3);
      tick(2);
      waiting = lookups.size();
      waiting_id = free_id();
      probe(planted, waiting_id);
      wait_ingress();
      while (lookup_queue.size() > 0 || lookups.size() <= waiting || lookups[waiting].state == 0)
        tick();
      if (lookups[waiting].state != 1)
        fail($sformatf("lookup of an open partial line was answered %0d, expected hit", lookups[waiting].first));
      mesh_rate_pct = 100;
      mesh_pulse_in_reset = 1'b1;
      fork
        core_reset(5 + round, phases[round]);
      join_none
      tick(2);

      // Beats and a lookup wait at the ports through the reset. The mesh stop returns four
      // credits after eg_active rises, the first in the first cycle, and pulses during the reset.
      mesh_budget = '{4, 4};
      line = {8'h70, 24'($urandom), 8'(round)};
      for (int i = 0; i < 5; i++)
        send(line + 40'(i << 8), FULL, 4'd0);
      // the cancelled lookup's id is sent again at once
      if (lookups[waiting].state != 3)
        fail("a lookup waiting in a slot was not cancelled by the core reset");
      index = lookups.size();
      probe(line, waiting_id);
      while (in_ready !== 1'b1)
        tick();
      first_ready = cycle;
      mesh_pulse_in_reset = 1'b0;
      first_seq = writes.size();
      a = sent_lines.size();
      tick(40);
      if (writes.size() <= first_seq || writes[first_seq].line != line || writes[first_seq].cycle != first_ready + 1)
        fail("the beat offered through the core reset was not taken in the first cycle of in_ready");
      if (sent_lines.size() - a != 4)
        fail($sformatf("R5: after the core reset %0d of 5 full lines left with 4 credits returned, the first in the first cycle of eg_active",
                       sent_lines.size() - a));
      else if (sent_lines[a].tag != 0)
        fail($sformatf("the first line after the core reset took entry %0d, not 0", sent_lines[a].tag));
      if (lookups.size() <= index)
        fail("the lookup offered through the core reset was not taken");
      else if (lookups[index].cycle == writes[first_seq].cycle && lookups[index].first != 1)
        fail($sformatf("lookup and write to one line in the first cycle after the core reset: status %0d, expected hit",
                       lookups[index].first));
      restore_credits();
      wait_idle("after core reset");
    end

    // A reset while a response waits for rs_rsp_ready, which the fabric holds low through the
    // reset and for 20 cycles after it. The synchronized copy of rst_n clears rs_rsp_valid at
    // the first edge of the reset (the monitor's reset window checks it from the second edge),
    // it stays low after the reset, and the lookup is cancelled, so its id is free again.
    for (int round = 0; round < 3; round++) begin
      planted = {8'h74, 24'($urandom), 8'(round)};
      waiting = lookups.size();
      waiting_id = free_id();
      response_ready_pct = 0;
      probe(planted, waiting_id);
      a = cycle;
      while (!(rs_rsp_valid === 1'b1 && lookups.size() > waiting)) begin
        if (cycle - a > 100) begin
          fail("no response offered within 100 cycles of a lookup to an idle line");
          break;
        end
        tick();
      end
      tick(2 + round);
      if (rs_rsp_valid !== 1'b1 || lookups[waiting].state != 0)
        fail("the response offered with rs_rsp_ready low was not held until the reset");
      core_reset(3 + round, phases[round]);
      for (int i = 0; i < 20; i++) begin
        if (rs_rsp_valid !== 1'b0) begin
          fail($sformatf("rs_rsp_valid is %b %0d cycles after a core reset that came while a response waited, rs_rsp_ready held low",
                         rs_rsp_valid, i));
          break;
        end
        tick();
      end
      if (lookups[waiting].state != 3)
        fail("the lookup whose response waited at the core reset was not cancelled");
      response_ready_pct = 100;
      probe(planted, waiting_id);
      wait_idle("a lookup after a reset that cancelled its response");
      if (lookups[lookups.size() - 1].id != waiting_id || lookups[lookups.size() - 1].state != 2)
        fail("the id whose response was cancelled by the core reset was not answered when sent again");
    end

    // A reset while lines stream out, one a cycle, on many streams: the east fields must
    // hold while the valids fall.
    for (int round = 0; round < 3; round++) begin
      line = {8'h73, 24'($urandom), 8'(round)};
      a = accepted_beats;
      for (int i = 0; i < 40; i++)
        send(line + 40'(i << 8), FULL, 4'(i));
      while (accepted_beats - a < 20 + 3 * round)
        tick();
      core_reset(3 + round, phases[round]);
      wait_active();
      wait_idle("lines streaming at a core reset");
    end

    // throughput after a reset
    a = sent_lines.size();
    for (int i = 0; i < 600; i++)
      send({8'h71, 32'(i)}, FULL, 4'd0);
    wait_idle("throughput after reset");
    if (sent_lines[sent_lines.size() - 1].cycle - sent_lines[a].cycle > 640)
      fail($sformatf("600 full lines after a core reset took %0d cycles to leave",
                     sent_lines[sent_lines.size() - 1].cycle - sent_lines[a].cycle));

    // a TAP reset alone leaves the core running
    traffic_lookup_pct = 20;
    fork
      random_traffic(800);
      begin
        tick(200);
        #(3.3);
        trst_n = 1'b0;
        tick(30);
        trst_n = 1'b1;
      end
    join
  endtask

  // TAP, TAP RESET AND BIST CONTROL
  task automatic expect_status(bit [10:0] status, bit [10:0] expected, string when);
    if (status !== expected)
      fail($sformatf("%s: BIST status %03h ({fail %09b, pass %b, done %b}), expected %03h", when, status,
                     status[10:2], status[1], status[0], expected));
  endtask

  int bist_busy_cycle = 0;

  task automatic bist_wait_done(int limit_cycles, output bit [10:0] status);
    int start = cycle;
    do begin
      tap_read_status(status);
      if (!status[0]) begin
        bist_busy_cycle = tap_capture_cycle;
        if (status !== 11'h000)
          fail($sformatf("BIST status %03h while the run is in progress, expected 000", status));
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("BIST not done %0d cycles after its start", cycle - start));
        return;
      end
    end while (!status[0]);
  endtask

  task automatic test_tap();
    bit [63:0] value;
    bit [10:0] status;

    // instruction capture, IDCODE after reset, BYPASS and unused codes
    tap_idle(2);
    tap_read_idcode("after trst_n");
    tap_instruction(4'hf);
    tap_data(16, 64'h0000_0000_0000_b5a3, value);
    if (value[15:0] !== 16'h6b46)
      fail($sformatf("BYPASS shifted out %04h for b5a3 in, expected 6b46", value[15:0]));
    tap_instruction(4'h7);
    tap_data(8, 64'h5a, value);
    if (value[7:0] !== 8'hb4)
      fail($sformatf("unused instruction 7: shifted out %02h for 5a in, expected bypass (b4)", value[7:0]));
    tap_instruction(4'h1);
    tap_read_idcode("IDCODE instruction");
    tap_instruction(4'h5);
    tap_read_status(status);
    expect_status(status, 11'h000, "after reset, no run");

    // a run with traffic, then a TAP reset alone in mid-traffic
    traffic_pool = 10;
    traffic_streams = 16'h00ff;
    traffic_full_pct = 50;
    traffic_rate_pct = 80;
    traffic_lookup_pct = 10;
    fork
      random_traffic(300);
    join_none
    tap_run_bit(1'b1);
    tap_instruction(4'h5);
    bist_wait_done(6000, status);
    expect_status(status, 11'h003, "first run");
    fork
      random_traffic(1200);
      begin
        #(13.1);
        trst_n = 1'b0;
        #(45.0);
        trst_n = 1'b1;
        tap_idle(2);
        tap_read_idcode("after trst_n in mid-traffic");
        tap_instruction(4'h5);
        tap_read_status(status);
        expect_status(status, 11'h003, "after trst_n alone");
      end
    join
    wait_idle("traffic across trst_n");

    // a TAP reset during a run leaves it running
    tap_run_bit(1'b0);
    tap_run_bit(1'b1);
    tick(60);
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    tap_idle(1);
    tap_instruction(4'h5);
    bist_wait_done(6000, status);
    expect_status(status, 11'h003, "run with trst_n during it");

    // a core reset aborts a run and clears its status; a run bit left at 1 starts nothing
    tap_run_bit(1'b0);
    tap_run_bit(1'b1);
    tap_instruction(4'h5);
    tick(80);
    core_reset(4);
    wait_active();
    tap_read_status(status);
    expect_status(status, 11'h000, "after a core reset during a run");
    for (int i = 0; i < 200; i++)
      send({8'h80, 32'(i)}, bytes_mask(8, 8), 4'(i % 4));
    wait_idle("traffic after an aborted run");
    tick(1200);
    tap_read_status(status);
    expect_status(status, 11'h000, "run bit left at 1 through a core reset");
    tap_run_bit(1'b0);
    tap_run_bit(1'b1);
    tap_instruction(4'h5);
    bist_wait_done(6000, status);
    expect_status(status, 11'h003, "run after the aborted one");
    random_traffic(300);
    wait_idle("traffic after the last run");

    // a run started with tck stopped in Update-DR
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    test_tap_update_stop();
  endtask

  // TCK STOPPED IN UPDATE-DR
  // The run bit is loaded at the falling edge of tck in Update-DR, so a run must start and
  // finish while tck is held low after that edge.
  function automatic void check_ready_stop(string name, int fall, int low, int high, int bound);
    if (low < 0) begin
      fail($sformatf("%s never fell while tck was held low after the falling edge in Update-DR of BIST_START (edge %0d), which loads the run bit with 1",
                     name, fall));
      return;
    end
    if (low - fall > RUN_BIT_EDGES)
      fail($sformatf("%s fell at edge %0d, %0d edges after the falling tck edge in Update-DR, over %0d",
                     name, low, low - fall, RUN_BIT_EDGES));
    if (high < 0)
      fail($sformatf("%s low from edge %0d to the end of the tck stop: the BIST run did not finish", name, low));
    else if (high - fall > bound)
      fail($sformatf("%s rose again at edge %0d, %0d edges after the falling tck edge, over %0d",
                     name, high, high - fall, bound));
  endfunction

  task automatic test_tap_update_stop();
    int        lines = 6;
    int        stop_cycles = 5000;
    bit [63:0] value;
    bit [10:0] status;
    bit [39:0] base;
    bit        unused;
    int        first_seq, fall, in_low, in_high, rs_low, rs_high, drain_bound;

    // open partial lines on one strict stream, timeout ffff
    send_config(-1, 16'hffff, -1);
    base = {8'h98, 32'($urandom)};
    first_seq = writes.size();
    for (int i = 0; i < lines; i++)
      send(base + 40'(i), bytes_mask(8 * i, 8), 4'd3);
    wait_ingress();

    // BIST_START selected with the run bit at 0
    tap_idle(2);
    tap_read_idcode("after trst_n");
    tap_instruction(4'h4);
    tap_data(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("BIST_START captured a run bit of 1 after trst_n");
    tick(8);
    for (int i = first_seq; i < writes.size(); i++)
      if (writes[i].leave != -1)
        fail($sformatf("%s left before the BIST start, with timeout ffff", describe_write(i)));

    // a 1 shifted in and updated, then tck held low after the falling edge in Update-DR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    tck_stopped = 1'b1;
    @(negedge tck);
    fall = cycle;
    if (in_ready !== 1'b1 || rs_req_ready !== 1'b1)
      fail("in_ready or rs_req_ready already low at the falling tck edge in Update-DR");

    // the run starts, drains and finishes with tck low
    in_low = -1;
    in_high = -1;
    rs_low = -1;
    rs_high = -1;
    repeat (stop_cycles) begin
      tick();
      if (in_low < 0 && in_ready !== 1'b1)
        in_low = cycle;
      else if (in_low >= 0 && in_high < 0 && in_ready === 1'b1)
        in_high = cycle;
      if (rs_low < 0 && rs_req_ready !== 1'b1)
        rs_low = cycle;
      else if (rs_low >= 0 && rs_high < 0 && rs_req_ready === 1'b1)
        rs_high = cycle;
    end
    $display("tck stopped at edge %0d: in_ready low at edge %0d, high again at edge %0d", fall, in_low, in_high);

    // A BIST start flushes the strict chain at once, and its newest line has lines - 1 older.
    drain_bound = RUN_BIT_EDGES + DRAIN_LIMIT + 2 * (lines - 1);
    check_ready_stop("in_ready", fall, in_low, in_high, drain_bound + MARCH_LIMIT);
    check_ready_stop("rs_req_ready", fall, rs_low, rs_high, drain_bound + MARCH_LIMIT);
    for (int i = first_seq; i < writes.size(); i++) begin
      if (writes[i].leave < 0 || writes[i].leave - fall > drain_bound) begin
        fail($sformatf("%s not drained within %0d edges of the falling tck edge at %0d", describe_write(i),
                       drain_bound, fall));
        break;
      end
      if (in_high >= 0 && writes[i].leave >= in_high) begin
        fail($sformatf("%s left after the ingress resumed at edge %0d", describe_write(i), in_high));
        break;
      end
    end

    // tck restarts into Run-Test/Idle, and the run is over
    tms = 1'b0;
    tdi = 1'b0;
    tick();
    tck_stopped = 1'b0;
    @(posedge tck);
    tap_data(1, 64'h1, value);
    if (value[0] !== 1'b1)
      fail("BIST_START captured a run bit of 0 after the update with tck stopped");
    tap_instruction(4'h5);
    tap_read_status(status);
    expect_status(status, 11'h003, "run with tck stopped after Update-DR");
  endtask

  // BIST WITH AN OPEN LINE AND THE LONGEST TIMEOUT
  task automatic test_bist();
    string     fault = "";
    bit [10:0] expected = 11'h003;
    bit [10:0] status;
    bit [63:0] be, wide_be;
    bit [39:0] line, held_line;
    int        open_seq, start, held_seq, held_probe, good, first_line, offered_seq;
    string     names[9] = '{"u_data0", "u_data1", "u_data2", "u_data3", "u_data4", "u_data5", "u_data6",
                            "u_data7", "u_mask"};

    // A broken macro fails its own bit. Lines then keep to the bytes of a sound data macro.
    good = 1;
    wide_be = FULL;
    if ($value$plusargs("macro_fault=%s", fault)) begin
      expected = 11'h001;
      wide_be = '0;
      for (int k = 0; k < 9; k++) begin
        bit hit = 1'b0;
        for (int i = 0; i + fault.len() <= names[k].len(); i++)
          if (names[k].substr(i, i + fault.len() - 1) == fault)
            hit = 1'b1;
        if (hit) begin
          expected[2 + k] = 1'b1;
          if (k == good)
            good = (k + 1) % 8;
        end
      end
      $display("macro fault %s: expecting BIST status %03h", fault, expected);
    end
    be = bytes_mask(8 * good, 8);
    if (wide_be == '0)
      wide_be = be;

    tap_idle(2);
    tap_read_idcode("after trst_n");
    tap_instruction(4'h5);
    tap_read_status(status);
    expect_status(status, 11'h000, "after reset, no run");

    // open lines, timeout ffff
    send_config(-1, 16'hffff, -1);
    for (int i = 0; i < 20; i++)
      send({8'h90, 32'(i)}, (i % 3) ? be : wide_be, 4'(i % 4));
    line = {8'h91, 32'($urandom)};
    send(line, be, 4'd5);
    wait_ingress();
    tick(40);
    open_seq = newest_write[line];
    if (writes[open_seq].leave != -1)
      fail("a partial line left previous the BIST start, with timeout ffff");

    // start, with a beat and a lookup held at the ports through the run
    tap_run_bit(1'b1);
    start = tap_update_cycle;
    held_line = {8'h92, 32'($urandom)};
    send(held_line, be, 4'd6);
    held_probe = lookups.size();
    probe({8'h93, 32'($urandom)}, free_id());
    offered_seq = writes.size();
    for (int i = 0; i < 60; i++)
      send({8'h96, 32'(i)}, be, 4'(i % 4));
    for (int i = 0; i < 12; i++)
      probe({8'h97, 32'(i)}, free_id());
    tap_instruction(4'h5);
    if (writes[open_seq].leave < 0 || writes[open_seq].leave - start > 100)
      fail($sformatf("R7: the open partial line had not left 100 cycles after the BIST start (timeout ffff), leave %0d, start %0d",
                     writes[open_seq].leave, start));
    else
      $display("open line left %0d cycles after the BIST start", writes[open_seq].leave - start);
    bist_wait_done(6000, status);
    $display("BIST done within %0d cycles of its start", tap_capture_cycle - start);
    expect_status(status, expected, "BIST run");
    foreach (writes[s])
      if (writes[s].cycle <= start && writes[s].leave < 0)
        fail($sformatf("%s accepted previous the BIST start had not left when the run finished", describe_write(s)));
    held_seq = newest_write.exists(held_line) ? newest_write[held_line] : -1;
    if (held_seq >= 0 && writes[held_seq].cycle > start + 32 && writes[held_seq].cycle <= bist_busy_cycle)
      fail($sformatf("ingress took a beat at edge %0d, during the BIST run (start %0d, still running at %0d)",
                     writes[held_seq].cycle, start, bist_busy_cycle));
    for (int i = held_probe; i < lookups.size(); i++)
      if (lookups[i].cycle > start + 32 && lookups[i].cycle <= bist_busy_cycle) begin
        fail($sformatf("lookup taken at edge %0d, during the BIST run (start %0d, still running at %0d)",
                       lookups[i].cycle, start, bist_busy_cycle));
        break;
      end
    for (int i = offered_seq; i < writes.size(); i++)
      if (writes[i].cycle > start + 32 && writes[i].cycle <= bist_busy_cycle) begin
        fail($sformatf("ingress took a beat at edge %0d, during the BIST run (start %0d, still running at %0d)",
                       writes[i].cycle, start, bist_busy_cycle));
        break;
      end

    // the first line after the run takes entry 0
    send_config(-1, 64, -1);
    wait_idle("after BIST");
    if (held_seq < 0)
      fail("the beat held through the BIST run was never taken");
    else if (writes[held_seq].cycle > bist_busy_cycle && sent_lines[writes[held_seq].sent].tag != 0)
      fail($sformatf("the first line after BIST took entry %0d, not 0", sent_lines[writes[held_seq].sent].tag));
    first_line = sent_lines.size();
    send({8'h94, 32'($urandom)}, be, 4'd0);
    send({8'h94, 32'($urandom)}, be, 4'd1);
    wait_idle("after BIST");
    if (sent_lines[first_line].tag + sent_lines[first_line + 1].tag != 1)
      fail($sformatf("two lines to an idle block took entries %0d and %0d, expected 0 and 1",
                     sent_lines[first_line].tag, sent_lines[first_line + 1].tag));
    for (int i = 0; i < 200; i++)
      send({8'h95, 32'(i % 50)}, (i % 2) ? be : wide_be, 4'(i % 3));
    wait_idle("after BIST");
    tap_read_status(status);
    expect_status(status, expected, "status after traffic");
  endtask

  // RANDOM MIX
  task automatic test_random();
    traffic_pool = 20;
    traffic_streams = 16'hffff;
    traffic_full_pct = 25;
    traffic_rate_pct = 75;
    traffic_lookup_pct = 25;
    response_ready_pct = 80;
    mesh_latency_min = 1;
    mesh_latency_max = 10;
    mesh_rate_pct = 85;
    for (int phase = 0; phase < 8; phase++) begin
      int pick = $urandom_range(0, 5);
      if (pick == 0)
        send_config($urandom_range(0, 3) != 0, $urandom_range(0, 120), $urandom_range(0, 16'hffff));
      else if (pick == 1)
        send_config(-1, $urandom_range(10, 300), -1);
      traffic_pool = $urandom_range(3, 40);
      traffic_full_pct = $urandom_range(0, 60);
      traffic_rate_pct = $urandom_range(30, 100);
      if (phase == 5)
        mesh_budget = '{0, 0};
      random_traffic(600);
      restore_credits();
    end
    send_config(1, 64, 16'hffff);
  endtask

endmodule
