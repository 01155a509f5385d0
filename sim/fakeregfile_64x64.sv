// Simulation model of the 64x64 two-clock masked register file macro, with the pins of its LEF and Liberty views.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam logic [63:0] FAULT_MASK = 64'h0000_0000_0000_0020;

  logic [63:0] memory [64];
  logic        fault_active;
  time         write_time;
  logic [5:0]  write_row;
  logic        write_idle;
  time         read_time;
  logic [5:0]  read_row;
  string       fault_pattern;

  // FAULT INJECTION
  function automatic bit name_contains(string name, string pattern);
    if (pattern.len() == 0)
      return 1'b0;
    for (int i = 0; i + pattern.len() <= name.len(); i++) begin
      if (name.substr(i, i + pattern.len() - 1) == pattern)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    fault_active = 1'b0;
    write_time = '1;
    read_time = '1;
    write_row = '0;
    read_row = '0;
    write_idle = 1'b0;
    if ($value$plusargs("macro_fault=%s", fault_pattern)) begin
      fault_active = name_contains($sformatf("%m"), fault_pattern);
      if (fault_active)
        $display("fakeregfile_64x64 %m: data bit 5 stuck at 0");
    end
  end

  // WRITE PORT
  // An unknown enable or row corrupts what the write could have reached.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      for (int b = 0; b < 64; b++) begin
        if (wmask_in[b] === 1'b1)
          memory[waddr_in][b] <= wdata_in[b];
        else if (wmask_in[b] !== 1'b0)
          memory[waddr_in][b] <= 1'bx;
      end
    end
    else if (wen_in !== 1'b0) begin
      for (int r = 0; r < 64; r++) begin
        if ($isunknown(waddr_in) || waddr_in == 6'(r))
          memory[r] <= 'x;
      end
    end

    write_time = $time;
    write_row = waddr_in;
    write_idle = (wen_in === 1'b0);
    if (wen_in !== 1'b0 && read_time == $time && (read_row == waddr_in || $isunknown(waddr_in)))
      rdata_out <= 'x;
  end

  // READ PORT
  // A read of the row written at the same edge returns X, whichever clock event runs first.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_time = $time;
      read_row = raddr_in;
      if (write_time == $time && !write_idle && (write_row == raddr_in || $isunknown(write_row)))
        rdata_out <= 'x;
      else if (fault_active)
        rdata_out <= memory[raddr_in] & ~FAULT_MASK;
      else
        rdata_out <= memory[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      read_time = $time;
      read_row = raddr_in;
      rdata_out <= 'x;
    end
  end

endmodule
