// Line data and byte-mask store in nine register file macros, with the BIST port muxes.
module wcb_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_enable,
  input  logic [5:0]   write_row,
  input  logic         write_allocate,
  input  logic [63:0]  write_be,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  output logic [511:0] read_data,
  output logic [63:0]  read_mask,
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [5:0]   bist_row,
  input  logic         bist_value,
  output logic [575:0] bist_read_data
);

  logic [511:0] byte_mask;        // byte enables expanded to bits
  logic [63:0]  line_mask_data;
  logic [63:0]  line_mask_mask;

  logic         macro_write_enable;
  logic [5:0]   macro_write_row;
  logic [575:0] macro_write_data;
  logic [575:0] macro_write_mask;
  logic         macro_read_enable;
  logic [5:0]   macro_read_row;
  logic [575:0] macro_read_data;

  // BYTE ENABLE EXPANSION
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      byte_mask[8*k +: 8] = {8{write_be[k]}};
    end
  end

  // MASK MACRO WRITE
  // An allocating write replaces the row, a merging write sets the new enables.
  assign line_mask_data = write_allocate ? write_be : '1;
  assign line_mask_mask = write_allocate ? '1 : write_be;

  // BIST MUXES
  assign macro_write_enable = bist_active ? bist_write : write_enable;
  assign macro_write_row = bist_active ? bist_row : write_row;
  assign macro_write_data = bist_active ? {576{bist_value}} : {line_mask_data, write_data};
  assign macro_write_mask = bist_active ? '1 : {line_mask_mask, byte_mask};
  assign macro_read_enable = bist_active ? bist_read : read_enable;
  assign macro_read_row = bist_active ? bist_row : read_row;

  // DATA MACROS
  wcb_sram u_data0 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[63:0]),
    .write_mask   (macro_write_mask[63:0]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[63:0])
  );

  wcb_sram u_data1 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[127:64]),
    .write_mask   (macro_write_mask[127:64]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[127:64])
  );

  wcb_sram u_data2 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[191:128]),
    .write_mask   (macro_write_mask[191:128]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[191:128])
  );

  wcb_sram u_data3 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[255:192]),
    .write_mask   (macro_write_mask[255:192]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[255:192])
  );

  wcb_sram u_data4 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[319:256]),
    .write_mask   (macro_write_mask[319:256]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[319:256])
  );

  wcb_sram u_data5 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[383:320]),
    .write_mask   (macro_write_mask[383:320]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[383:320])
  );

  wcb_sram u_data6 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[447:384]),
    .write_mask   (macro_write_mask[447:384]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[447:384])
  );

  wcb_sram u_data7 (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[511:448]),
    .write_mask   (macro_write_mask[511:448]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[511:448])
  );

  // BYTE MASK MACRO
  wcb_sram u_mask (
    .clk          (clk),
    .write_enable (macro_write_enable),
    .write_row    (macro_write_row),
    .write_data   (macro_write_data[575:512]),
    .write_mask   (macro_write_mask[575:512]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (macro_read_data[575:512])
  );

  // READ DATA
  assign read_data = macro_read_data[511:0];
  assign read_mask = macro_read_data[575:512];
  assign bist_read_data = macro_read_data;

endmodule
