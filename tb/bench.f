rtl/wcb_pkg.sv
rtl/wcb_sync.sv
rtl/wcb_reset_sync.sv
rtl/wcb_clock_gate.sv
rtl/wcb_sram.sv
rtl/wcb_store.sv
rtl/wcb_tap.sv
rtl/wcb_bist.sv
rtl/wcb_ingress.sv
rtl/wcb_match.sv
rtl/wcb_entry.sv
rtl/wcb_order.sv
rtl/wcb_egress.sv
rtl/wcb_lookup.sv
rtl/wcb.sv
sim/fakeregfile_64x64.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/wcb_tb.sv
