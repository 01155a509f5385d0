// Reset synchronizer with asynchronous assertion and release two clock edges later.
module wcb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end
    else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In scan the tester drives the reset straight from the pin. The bypass is built from
  // library cells because synthesis otherwise adds a consensus term that joins the raw
  // reset to the synchronized one in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (stage2_q),
    .Y  (rst_sync_n)
  );

endmodule
