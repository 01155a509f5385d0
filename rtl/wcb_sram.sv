// Wrapper around one 64x64 two-clock masked register file macro, with both clocks on the core clock.
module wcb_sram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_row),
    .raddr_in  (read_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
