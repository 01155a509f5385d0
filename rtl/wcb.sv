// Write-combining block for one root-port group on the coherent port.
module wcb
  import wcb_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out,

  // INGRESS
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [ADDR_BITS-1:0]   in_addr,
  input  logic [BYTES-1:0]       in_be,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [STREAM_BITS-1:0] in_stream,

  // EGRESS
  output logic                   eg_active,
  output logic                   eg_req_valid,
  output logic                   eg_req_opcode,
  output logic [LINE_BITS-1:0]   eg_req_addr,
  output logic [BYTES-1:0]       eg_req_mask,
  output logic [STREAM_BITS-1:0] eg_req_stream,
  output logic [ROW_BITS-1:0]    eg_req_tag,
  input  logic                   eg_req_credit,
  output logic                   eg_dat_valid,
  output logic [DATA_BITS-1:0]   eg_dat_data,
  output logic [ROW_BITS-1:0]    eg_dat_tag,
  input  logic                   eg_dat_credit,

  // LOOKUP
  input  logic                   rs_req_valid,
  output logic                   rs_req_ready,
  input  logic [LINE_BITS-1:0]   rs_req_addr,
  input  logic [ID_BITS-1:0]     rs_req_id,
  output logic                   rs_rsp_valid,
  input  logic                   rs_rsp_ready,
  output logic [ID_BITS-1:0]     rs_rsp_id,
  output logic [1:0]             rs_rsp_status
);

  // RESETS
  logic core_rst_n;
  logic port_run;

  // CONFIGURATION
  logic                  combine_enable;
  logic [TIMER_BITS-1:0] timeout;
  logic                  flush_all;

  // WRITE PIPELINE
  logic [LINE_BITS-1:0]   ingress_line;
  logic                   write_valid;
  logic [LINE_BITS-1:0]   write_line;
  logic [STREAM_BITS-1:0] write_stream;
  logic                   write_strict;
  logic [BYTES-1:0]       write_be;
  logic                   write_full;
  logic [ENTRIES-1:0]     write_target;
  logic [ENTRIES-1:0]     write_equal;
  logic [ROW_BITS-1:0]    write_row;
  logic                   write_allocate;
  logic                   store_write;
  logic [ROW_BITS-1:0]    store_row;
  logic                   store_allocate;
  logic [BYTES-1:0]       store_be;
  logic [DATA_BITS-1:0]   store_data;
  logic                   ingress_empty;

  // ENTRIES
  logic [ENTRIES-1:0]                  allocate;
  logic [TIMER_BITS-1:0]               allocate_deadline;
  logic                                allocate_flush;
  logic [TIMER_BITS-1:0]               now;
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0][STREAM_BITS-1:0] entry_stream;
  logic [ENTRIES-1:0]                  entry_flush;
  logic [ENTRIES-1:0]                  entry_issued;
  logic [ENTRIES-1:0]                  flush_set;
  logic [ENTRIES-1:0]                  tail;
  logic [ENTRIES-1:0]                  eligible;
  logic [COUNT_BITS-1:0]               free_count;
  logic [ENTRIES-1:0]                  complete_vector;

  // DRAIN PIPELINE
  logic [ENTRIES-1:0]   issue_grant;
  logic                 read_enable;
  logic [ROW_BITS-1:0]  read_row;
  logic [LINE_BITS-1:0] read_line;
  logic [DATA_BITS-1:0] read_data;
  logic [BYTES-1:0]     read_mask;
  logic                 complete;
  logic [ROW_BITS-1:0]  complete_row;
  logic                 egress_busy;

  // LOOKUP PIPELINE
  logic [LINE_BITS-1:0] lookup_line;
  logic [ENTRIES-1:0]   lookup_equal;
  logic                 lookup_flush;
  logic [ROW_BITS-1:0]  lookup_flush_row;

  // TEST
  logic         bist_run;
  logic         run_synced;
  logic         run_request;
  logic         drain_request;
  logic         core_idle;
  logic         bist_active;
  logic         bist_write;
  logic         bist_read;
  logic [5:0]   bist_row;
  logic         bist_value;
  logic [575:0] bist_read_data;
  logic [10:0]  bist_status;
  logic [10:0]  tap_status;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  wcb_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // The east port controls take this copy as a synchronous clear, so they change only at
  // an edge.
  wcb_sync #(
    .WIDTH (1)
  ) u_port_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (port_run)
  );

  // WRITE PIPELINE
  wcb_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_addr        (in_addr),
    .in_be          (in_be),
    .in_data        (in_data),
    .in_stream      (in_stream),
    .drain_request  (drain_request),
    .free_count     (free_count),
    .combine_enable (combine_enable),
    .timeout        (timeout),
    .flush_all      (flush_all),
    .ingress_line   (ingress_line),
    .write_valid    (write_valid),
    .write_line     (write_line),
    .write_stream   (write_stream),
    .write_strict   (write_strict),
    .write_be       (write_be),
    .write_full     (write_full),
    .write_row      (write_row),
    .write_allocate (write_allocate),
    .store_write    (store_write),
    .store_row      (store_row),
    .store_allocate (store_allocate),
    .store_be       (store_be),
    .store_data     (store_data),
    .empty          (ingress_empty)
  );

  // ADDRESS MATCH
  wcb_match u_match (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .allocate     (allocate),
    .write_line   (write_line),
    .ingress_line (ingress_line),
    .write_equal  (write_equal),
    .lookup_line  (lookup_line),
    .lookup_equal (lookup_equal),
    .drain_row    (read_row),
    .drain_line   (read_line)
  );

  // ORDERING TRACKER
  wcb_order u_order (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .combine_enable    (combine_enable),
    .timeout           (timeout),
    .flush_all         (flush_all),
    .write_valid       (write_valid),
    .write_stream      (write_stream),
    .write_strict      (write_strict),
    .write_equal       (write_equal),
    .write_row         (write_row),
    .write_allocate    (write_allocate),
    .write_target      (write_target),
    .allocate          (allocate),
    .allocate_deadline (allocate_deadline),
    .allocate_flush    (allocate_flush),
    .now               (now),
    .entry_valid       (entry_valid),
    .entry_stream      (entry_stream),
    .entry_flush       (entry_flush),
    .entry_issued      (entry_issued),
    .flush_set         (flush_set),
    .tail              (tail),
    .lookup_flush      (lookup_flush),
    .lookup_flush_row  (lookup_flush_row),
    .issue_grant       (issue_grant),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .complete          (complete),
    .eligible          (eligible),
    .free_count        (free_count)
  );

  // ENTRY STATE
  assign complete_vector = complete ? decode(complete_row) : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    wcb_entry u_entry (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .now               (now),
      .allocate          (allocate[e]),
      .allocate_stream   (write_stream),
      .allocate_deadline (allocate_deadline),
      .allocate_flush    (allocate_flush),
      .write             (write_target[e]),
      .write_allocate    (write_allocate),
      .write_be          (write_be),
      .write_full        (write_full),
      .flush_set         (flush_set[e]),
      .issue             (issue_grant[e]),
      .complete          (complete_vector[e]),
      .valid             (entry_valid[e]),
      .stream            (entry_stream[e]),
      .flush_request     (entry_flush[e]),
      .issued            (entry_issued[e])
    );
  end

  // DRAIN PIPELINE
  wcb_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .port_run      (port_run),
    .eligible      (eligible),
    .issue_grant   (issue_grant),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_line     (read_line),
    .entry_stream  (entry_stream),
    .read_data     (read_data),
    .read_mask     (read_mask),
    .complete      (complete),
    .complete_row  (complete_row),
    .busy          (egress_busy),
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
    .eg_dat_credit (eg_dat_credit)
  );

  // LOOKUP PIPELINE
  wcb_lookup u_lookup (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .port_run         (port_run),
    .drain_request    (drain_request),
    .rs_req_valid     (rs_req_valid),
    .rs_req_ready     (rs_req_ready),
    .rs_req_addr      (rs_req_addr),
    .rs_req_id        (rs_req_id),
    .rs_rsp_valid     (rs_rsp_valid),
    .rs_rsp_ready     (rs_rsp_ready),
    .rs_rsp_id        (rs_rsp_id),
    .rs_rsp_status    (rs_rsp_status),
    .lookup_line      (lookup_line),
    .lookup_equal     (lookup_equal),
    .entry_valid      (entry_valid),
    .tail             (tail),
    .write_valid      (write_valid),
    .write_line       (write_line),
    .store_row        (store_row),
    .lookup_flush     (lookup_flush),
    .lookup_flush_row (lookup_flush_row),
    .complete         (complete),
    .complete_row     (complete_row)
  );

  // LINE STORE
  wcb_store u_store (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .write_enable   (store_write),
    .write_row      (store_row),
    .write_allocate (store_allocate),
    .write_be       (store_be),
    .write_data     (store_data),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_data      (read_data),
    .read_mask      (read_mask),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_row       (bist_row),
    .bist_value     (bist_value),
    .bist_read_data (bist_read_data)
  );

  // MEMORY BIST
  assign core_idle = ingress_empty && (free_count == COUNT_BITS'(ENTRIES)) && !egress_busy;

  wcb_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (bist_run),
    .data_out (run_synced)
  );

  // Scan holds the BIST start low, so capture cycles never start a run.
  assign run_request = run_synced && !scan_mode;

  wcb_bist u_bist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .run_request     (run_request),
    .drain_request   (drain_request),
    .core_idle       (core_idle),
    .active          (bist_active),
    .store_write     (bist_write),
    .store_read      (bist_read),
    .store_row       (bist_row),
    .store_value     (bist_value),
    .store_read_data (bist_read_data),
    .status          (bist_status)
  );

  // TEST ACCESS PORT
  wcb_sync #(
    .WIDTH (11)
  ) u_status_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (bist_status),
    .data_out (tap_status)
  );

  wcb_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_run    (bist_run),
    .bist_status (tap_status)
  );

endmodule
