// Bench that starts BIST through the TAP on a netlist and checks the status read back at tdo.
// The precision of 100 fs keeps the half period of core_clk at exactly 555.5 ps.
`timescale 1ns/100fs
module bist_routed_tb;

  localparam realtime TCK_HALF = 10ns;
  localparam realtime TCK_OFFSET = 3.37ns;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h4;
  localparam logic [3:0] IR_BIST_STATUS = 4'h5;
  localparam logic [31:0] IDCODE_VALUE = 32'h0C5E_A001;
  localparam int STATUS_READS = 20;
  localparam realtime TIME_LIMIT = 60us;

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

  // CLOCKS
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  // The TAP clock starts at an odd offset so that its edges drift against core_clk.
  initial begin
    #TCK_OFFSET;
    forever #TCK_HALF tck = !tck;
  end

  // CORE CYCLES AND THE PORTS THAT BIST STOPS
  int cycle;
  int ready_fall = -1;
  int ready_rise = -1;
  int lookup_fall = -1;
  int lookup_rise = -1;
  bit ready_previous = 1'b0;
  bit lookup_previous = 1'b0;
  bit watching = 1'b0;

  realtime edge_100;
  realtime edge_1100;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle == 100)
      edge_100 = $realtime;
    if (cycle == 1100)
      edge_1100 = $realtime;
    if (watching) begin
      if (ready_previous && in_ready === 1'b0 && ready_fall < 0)
        ready_fall = cycle;
      if (!ready_previous && in_ready === 1'b1 && ready_fall >= 0 && ready_rise < 0)
        ready_rise = cycle;
      if (lookup_previous && rs_req_ready === 1'b0 && lookup_fall < 0)
        lookup_fall = cycle;
      if (!lookup_previous && rs_req_ready === 1'b1 && lookup_fall >= 0 && lookup_rise < 0)
        lookup_rise = cycle;
    end
    ready_previous = (in_ready === 1'b1);
    lookup_previous = (rs_req_ready === 1'b1);
  end

  // CHECKS
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("bist_routed_tb: %s", message);
  endfunction

  // TAP ACCESS
  // Inputs change at the falling edge of tck, and tdo, launched at the falling edge, is taken at
  // the rising edge that follows.
  int update_cycle;

  task automatic tap_step(bit mode, bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code, string name);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    $display("bist_routed_tb: IR %h (%s) at core cycle %0d", code, name, cycle);
  endtask

  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_cycle = cycle;
    if ($isunknown(data_out))
      fail($sformatf("tdo unknown while shifting a data register: %b", data_out));
  endtask

  // EXPECTED STATUS
  // +macro_fault=NAME breaks one bit of that macro in its model. The bench expects the fail bit of
  // +expect_fault=NAME, which defaults to the broken macro, so a wrong expectation can be given
  // on purpose to see the check fail.
  string names [9] = '{"u_data0", "u_data1", "u_data2", "u_data3", "u_data4", "u_data5", "u_data6", "u_data7",
                       "u_mask"};
  string planted = "";
  string expected_fault = "";
  logic [10:0] expected = 11'h003;

  initial begin
    void'($value$plusargs("macro_fault=%s", planted));
    expected_fault = planted;
    void'($value$plusargs("expect_fault=%s", expected_fault));
    if (expected_fault != "") begin
      expected = 11'h001;
      for (int k = 0; k < 9; k++)
        if (names[k] == expected_fault)
          expected[2 + k] = 1'b1;
      if (expected == 11'h001)
        fail($sformatf("no macro named %s", expected_fault));
    end
  end

  // TIME LIMIT
  initial begin
    #TIME_LIMIT;
    $error("FAIL bist_routed: no verdict after %0t", $time);
    $finish;
  end

  // RESETS AND BIST RUN
  logic [31:0] value;
  logic [10:0] status;
  int          reads;
  int          start_cycle;

  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    repeat (8) @(posedge core_clk);
    rst_n = 1'b1;
    $display("bist_routed_tb: rst_n released at %.3f ns", $realtime);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    $display("bist_routed_tb: core_clk period %.4f ns, tck period %.1f ns, fault %s, expecting status %03h", period_ns,
             2 * TCK_HALF, planted == "" ? "none" : planted, expected);
    if (in_ready !== 1'b1 || rs_req_ready !== 1'b1 || eg_active !== 1'b1)
      fail($sformatf("ports not open after reset: in_ready %b, rs_req_ready %b, eg_active %b", in_ready,
                     rs_req_ready, eg_active));

    // identification and status before a run
    tap_reset();
    tap_data(32, '0, value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %08h, expected %08h", value, IDCODE_VALUE));
    tap_instruction(IR_BIST_STATUS, "BIST_STATUS");
    tap_data(11, '0, value);
    if (value[10:0] !== 11'h000)
      fail($sformatf("status %03h before any run, expected 000", value[10:0]));

    // start
    watching = 1'b1;
    tap_instruction(IR_BIST_START, "BIST_START");
    tap_data(1, 32'd1, value);
    start_cycle = update_cycle;
    $display("bist_routed_tb: run bit set at Update-DR, core cycle %0d", start_cycle);

    // status until done
    tap_instruction(IR_BIST_STATUS, "BIST_STATUS");
    reads = 0;
    do begin
      tap_data(11, '0, value);
      status = value[10:0];
      reads++;
      $display("bist_routed_tb: status %03h at core cycle %0d", status, cycle);
      if (!status[0] && status !== 11'h000)
        fail($sformatf("status %03h while the run is in progress, expected 000", status));
    end while (status[0] !== 1'b1 && reads < STATUS_READS);

    // the run as seen at the ports
    if (ready_fall < 0 || ready_rise < 0)
      fail($sformatf("in_ready did not fall and rise again around the run (fall %0d, rise %0d)", ready_fall,
                     ready_rise));
    if (lookup_fall < 0 || lookup_rise < 0)
      fail($sformatf("rs_req_ready did not fall and rise again around the run (fall %0d, rise %0d)", lookup_fall,
                     lookup_rise));
    $display("bist_routed_tb: core_clk period measured %.1f ps over 1000 cycles",
             (edge_1100 - edge_100) / 1000.0 / 1ps);
    $display("bist_routed_tb: in_ready low from core cycle %0d to %0d (%0d cycles), %0d cycles after Update-DR",
             ready_fall, ready_rise, ready_rise - ready_fall, ready_rise - start_cycle);

    if (status !== expected)
      fail($sformatf("status %03h (fail %09b, pass %b, done %b), expected %03h", status, status[10:2], status[1],
                     status[0], expected));
    if (errors == 0)
      $display("PASS bist_routed: status %03h (fail %09b, pass %b, done %b), fault %s, ingress stopped %0d core cycles",
               status, status[10:2], status[1], status[0], planted == "" ? "none" : planted, ready_rise - ready_fall);
    else
      $error("FAIL bist_routed: status %03h, expected %03h, fault %s, failed checks %0d", status, expected,
             planted == "" ? "none" : planted, errors);
    $finish;
  end

endmodule
