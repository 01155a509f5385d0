// Shift mode bench that drives every scan input from a stimulus file and records every scan output.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  // PORTS
  logic           core_clk = 1'b0;
  logic           rst_n = 1'b1;
  logic           tck = 1'b0;
  logic           trst_n = 1'b1;
  logic           tms = 1'b1;
  logic           tdi = 1'b0;
  wire            tdo;
  logic           scan_en = 1'b1;
  logic           scan_mode = 1'b1;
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
  logic           rs_rsp_ready = 1'b0;
  wire  [7:0]     rs_rsp_id;
  wire  [1:0]     rs_rsp_status;

  wcb dut (.*);

  // SHIFT
  // Both clocks pulse in phase at 10 ns, as the tester drives them in shift mode. Each cycle
  // the inputs change a tenth of a period after the rising edge, and the outputs are sampled a
  // tenth before the next one, after the falling edge that clocks the tdo flop. Outputs are
  // written in binary, so that a known bit beside an unknown one is still read.
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int                cycles;
  string             stimulus_file;
  string             response_file;
  int                response;
  real               period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: needs +stimulus=FILE +response=FILE +cycles=N (N <= %0d)", MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_shift_tb: cannot write %s", response_file);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(0.1 * period_ns) scan_in = stimulus[cycle];
      #(0.4 * period_ns) {core_clk, tck} = 2'b00;
      #(0.4 * period_ns) $fwrite(response, "%b\n", scan_out);
      #(0.1 * period_ns) {core_clk, tck} = 2'b11;
    end
    $fclose(response);
    $finish;
  end

endmodule
