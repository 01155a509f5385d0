// Drain pipeline D0 to D2, credit counters and the east request and data port registers.
module wcb_egress
  import wcb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_run,        // synchronized rst_n, clears the port controls at an edge

  input  logic [ENTRIES-1:0]                  eligible,
  output logic [ENTRIES-1:0]                  issue_grant,     // D0

  output logic                                read_enable,     // D1
  output logic [ROW_BITS-1:0]                 read_row,
  input  logic [LINE_BITS-1:0]                read_line,
  input  logic [ENTRIES-1:0][STREAM_BITS-1:0] entry_stream,

  input  logic [DATA_BITS-1:0]                read_data,       // D2
  input  logic [BYTES-1:0]                    read_mask,

  output logic                                complete,
  output logic [ROW_BITS-1:0]                 complete_row,
  output logic                                busy,

  output logic                                eg_active,
  output logic                                eg_req_valid,
  output logic                                eg_req_opcode,
  output logic [LINE_BITS-1:0]                eg_req_addr,
  output logic [BYTES-1:0]                    eg_req_mask,
  output logic [STREAM_BITS-1:0]              eg_req_stream,
  output logic [ROW_BITS-1:0]                 eg_req_tag,
  input  logic                                eg_req_credit,
  output logic                                eg_dat_valid,
  output logic [DATA_BITS-1:0]                eg_dat_data,
  output logic [ROW_BITS-1:0]                 eg_dat_tag,
  input  logic                                eg_dat_credit
);

  logic [ENTRIES-1:0]     drain_start;
  logic                   issue;
  logic [ROW_BITS-1:0]    issue_row;
  logic [CREDIT_BITS-1:0] request_credits;
  logic [CREDIT_BITS-1:0] data_credits;
  logic                   credits_ready;
  logic                   core_running;

  logic                   drain_valid;       // D2
  logic [ROW_BITS-1:0]    drain_row;
  logic [LINE_BITS-1:0]   drain_line;
  logic [STREAM_BITS-1:0] drain_stream;

  // D0 SELECT
  assign credits_ready = (request_credits != '0) && (data_credits != '0);
  assign issue_grant = credits_ready ? round_robin(eligible, drain_start) : '0;
  assign issue = |issue_grant;
  assign issue_row = encode(issue_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_start <= '1;
    else if (issue)
      drain_start <= next_start(issue_grant);
  end

  // CREDITS
  // Pulses count only while eg_active is high, because the mesh stop restarts its
  // credit exchange at each rise of eg_active.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_credits <= '0;
      data_credits <= '0;
    end
    else begin
      request_credits <= request_credits + CREDIT_BITS'(eg_active && eg_req_credit) - CREDIT_BITS'(issue);
      data_credits <= data_credits + CREDIT_BITS'(eg_active && eg_dat_credit) - CREDIT_BITS'(issue);
    end
  end

  // D1 READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_enable <= 1'b0;
    else
      read_enable <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue)
      read_row <= issue_row;
  end

  // D2 FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      drain_row <= read_row;
      drain_line <= read_line;
      // A row past the last entry, which the issue never selects, reads zero.
      drain_stream <= (read_row < ROW_BITS'(ENTRIES)) ? entry_stream[read_row] : '0;
    end
  end

  // COMPLETION
  // A core copy of the port valid, so that the entry is freed in the cycle its beats are
  // at the ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      core_running <= 1'b0;
    end
    else begin
      complete <= drain_valid;
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid)
      complete_row <= drain_row;
  end

  assign busy = read_enable || drain_valid || complete;

  // EAST PORT CONTROLS
  // These have no asynchronous reset. The synchronized reset clears them at an edge, so
  // a reset leaves a beat on the port whole or absent.
  always_ff @(posedge clk) begin
    if (!port_run) begin
      eg_active <= 1'b0;
      eg_req_valid <= 1'b0;
      eg_dat_valid <= 1'b0;
    end
    else begin
      eg_active <= core_running;
      eg_req_valid <= drain_valid;
      eg_dat_valid <= drain_valid;
    end
  end

  // EAST PORT FIELDS
  always_ff @(posedge clk) begin
    if (drain_valid) begin
      eg_req_opcode <= &read_mask;
      eg_req_addr <= drain_line;
      eg_req_mask <= read_mask;
      eg_req_stream <= drain_stream;
      eg_req_tag <= drain_row;
      eg_dat_data <= read_data;
      eg_dat_tag <= drain_row;
    end
  end

endmodule
