// Four-state bench that holds both resets and checks that no control output is unknown after them.
`timescale 1ns/1ps
module xcheck_tb;

  localparam realtime CORE_HALF = 0.5555ns;
  localparam realtime TCK_HALF = 10ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 64;

  // PORTS
  logic           core_clk = 1'b0;
  logic           rst_n = 1'b1;
  logic           tck = 1'b0;
  logic           trst_n = 1'b1;
  logic           tms = 1'b1;
  logic           tdi = 1'b0;
  wire            tdo;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [15:0]    scan_in = '0;
  wire  [15:0]    scan_out;
  logic           in_valid = 1'b0;
  wire            in_ready;
  logic [45:0]    in_addr = '0;
  logic [63:0]    in_be = '0;
  logic [511:0]   in_data = '0;
  logic [3:0]     in_stream = '0;
  wire            eg_active;
  wire            eg_req_valid;
  wire            eg_req_opcode;
  wire  [39:0]    eg_req_addr;
  wire  [63:0]    eg_req_mask;
  wire  [3:0]     eg_req_stream;
  wire  [5:0]     eg_req_tag;
  logic           eg_req_credit = 1'b0;
  wire            eg_dat_valid;
  wire  [511:0]   eg_dat_data;
  wire  [5:0]     eg_dat_tag;
  logic           eg_dat_credit = 1'b0;
  logic           rs_req_valid = 1'b0;
  wire            rs_req_ready;
  logic [39:0]    rs_req_addr = '0;
  logic [7:0]     rs_req_id = '0;
  wire            rs_rsp_valid;
  logic           rs_rsp_ready = 1'b1;
  wire  [7:0]     rs_rsp_id;
  wire  [1:0]     rs_rsp_status;

  wcb dut (.*);

  always #CORE_HALF core_clk = !core_clk;
  always #TCK_HALF tck = !tck;

  // CONTROL OUTPUTS
  wire [6:0] controls = {in_ready, eg_active, eg_req_valid, eg_dat_valid, rs_req_ready, rs_rsp_valid, tdo};
  string     names [7] = '{"in_ready", "eg_active", "eg_req_valid", "eg_dat_valid", "rs_req_ready", "rs_rsp_valid", "tdo"};
  int        unknown_samples;
  int        samples;

  task automatic sample(string phase);
    samples++;
    if ($isunknown(controls)) begin
      unknown_samples++;
      for (int i = 0; i < 7; i++) begin
        if ($isunknown(controls[6 - i]))
          $display("xcheck_tb: %s is %b %s at %0t", names[i], controls[6 - i], phase, $time);
      end
    end
  endtask

  // RESETS
  // A run with +skip_reset leaves both resets high, so every register keeps its unknown start
  // and the check must fail.
  initial begin
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
      trst_n = 1'b0;
    end
    repeat (2) @(posedge tck);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1ns;
    sample("in reset");
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    repeat (CHECKED_CYCLES) begin
      @(negedge core_clk);
      sample("after reset");
    end
    repeat (4) begin
      @(posedge tck);
      #(TCK_HALF / 2);
      sample("after TAP reset");
    end

    if (unknown_samples == 0)
      $display("PASS xcheck: every control output known in %0d samples from the end of reset", samples);
    else
      $error("FAIL xcheck: control outputs unknown in %0d of %0d samples", unknown_samples, samples);
    $finish;
  end

endmodule
