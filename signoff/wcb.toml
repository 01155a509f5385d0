include = "signoff/wcb.limits.toml"
design = "design.json"

[vars]
layout = "build/layout/wcb"

[files]
synth = "build/synth/wcb.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wcb_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/wcb_bist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan, and the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a chain crosses between clock tree branches or into the tck flops"

[[allow]]
what = "unread_input"
names = ["in_addr[0]", "in_addr[1]", "in_addr[2]", "in_addr[3]", "in_addr[4]", "in_addr[5]"]
reason = "beats are line-aligned and the interface ignores the address bits below the line"

# POWER
[power]
workload = "test=workload"
# Bump feed points on the M9 straps of each net, from the power grid stage (bumps.tsv).
sources.VDD = [
    ["M9", 16.160, 3.151],
    ["M9", 16.160, 5.337],
    ["M9", 16.160, 7.523],
    ["M9", 16.160, 9.708],
    ["M9", 16.160, 11.894],
    ["M9", 16.160, 14.080],
    ["M9", 4.160, 3.151],
    ["M9", 4.160, 5.337],
    ["M9", 4.160, 7.523],
    ["M9", 4.160, 9.708],
    ["M9", 4.160, 11.894],
    ["M9", 4.160, 14.080],
    ["M9", 10.160, 3.151],
    ["M9", 10.160, 5.337],
    ["M9", 10.160, 7.523],
    ["M9", 10.160, 9.708],
    ["M9", 10.160, 11.894],
    ["M9", 10.160, 14.080],
    ["M9", 106.160, 3.151],
    ["M9", 106.160, 5.337],
    ["M9", 106.160, 7.523],
    ["M9", 106.160, 9.708],
    ["M9", 106.160, 11.894],
    ["M9", 106.160, 14.080],
    ["M9", 112.160, 3.151],
    ["M9", 112.160, 5.337],
    ["M9", 112.160, 7.523],
    ["M9", 112.160, 9.708],
    ["M9", 112.160, 11.894],
    ["M9", 112.160, 14.080],
    ["M9", 58.160, 50.080],
    ["M9", 58.160, 52.080],
    ["M9", 58.160, 54.080],
    ["M9", 58.160, 56.080],
    ["M9", 58.160, 58.080],
    ["M9", 58.160, 60.080],
    ["M9", 58.160, 62.080],
    ["M9", 58.160, 64.080],
    ["M9", 64.160, 50.080],
    ["M9", 64.160, 52.080],
    ["M9", 64.160, 54.080],
    ["M9", 64.160, 56.080],
    ["M9", 64.160, 58.080],
    ["M9", 64.160, 60.080],
    ["M9", 64.160, 62.080],
    ["M9", 64.160, 64.080],
    ["M9", 16.160, 100.080],
    ["M9", 16.160, 102.080],
    ["M9", 16.160, 104.080],
    ["M9", 16.160, 106.080],
    ["M9", 16.160, 108.080],
    ["M9", 16.160, 110.080],
    ["M9", 16.160, 112.080],
    ["M9", 16.160, 114.080],
    ["M9", 4.160, 100.080],
    ["M9", 4.160, 102.080],
    ["M9", 4.160, 104.080],
    ["M9", 4.160, 106.080],
    ["M9", 4.160, 108.080],
    ["M9", 4.160, 110.080],
    ["M9", 4.160, 112.080],
    ["M9", 4.160, 114.080],
    ["M9", 10.160, 100.080],
    ["M9", 10.160, 102.080],
    ["M9", 10.160, 104.080],
    ["M9", 10.160, 106.080],
    ["M9", 10.160, 108.080],
    ["M9", 10.160, 110.080],
    ["M9", 10.160, 112.080],
    ["M9", 10.160, 114.080],
    ["M9", 106.160, 100.080],
    ["M9", 106.160, 102.080],
    ["M9", 106.160, 104.080],
    ["M9", 106.160, 106.080],
    ["M9", 106.160, 108.080],
    ["M9", 106.160, 110.080],
    ["M9", 106.160, 112.080],
    ["M9", 106.160, 114.080],
    ["M9", 112.160, 100.080],
    ["M9", 112.160, 102.080],
    ["M9", 112.160, 104.080],
    ["M9", 112.160, 106.080],
    ["M9", 112.160, 108.080],
    ["M9", 112.160, 110.080],
    ["M9", 112.160, 112.080],
    ["M9", 112.160, 114.080],
    ["M9", 58.160, 150.080],
    ["M9", 58.160, 152.266],
    ["M9", 58.160, 154.452],
    ["M9", 58.160, 156.637],
    ["M9", 58.160, 158.823],
    ["M9", 58.160, 161.009],
    ["M9", 64.160, 150.080],
    ["M9", 64.160, 152.266],
    ["M9", 64.160, 154.452],
    ["M9", 64.160, 156.637],
    ["M9", 64.160, 158.823],
    ["M9", 64.160, 161.009],
]
sources.VSS = [
    ["M9", 55.160, 3.151],
    ["M9", 55.160, 5.337],
    ["M9", 55.160, 7.523],
    ["M9", 55.160, 9.708],
    ["M9", 55.160, 11.894],
    ["M9", 55.160, 14.080],
    ["M9", 61.160, 3.151],
    ["M9", 61.160, 5.337],
    ["M9", 61.160, 7.523],
    ["M9", 61.160, 9.708],
    ["M9", 61.160, 11.894],
    ["M9", 61.160, 14.080],
    ["M9", 13.160, 50.080],
    ["M9", 13.160, 52.080],
    ["M9", 13.160, 54.080],
    ["M9", 13.160, 56.080],
    ["M9", 13.160, 58.080],
    ["M9", 13.160, 60.080],
    ["M9", 13.160, 62.080],
    ["M9", 13.160, 64.080],
    ["M9", 7.160, 50.080],
    ["M9", 7.160, 52.080],
    ["M9", 7.160, 54.080],
    ["M9", 7.160, 56.080],
    ["M9", 7.160, 58.080],
    ["M9", 7.160, 60.080],
    ["M9", 7.160, 62.080],
    ["M9", 7.160, 64.080],
    ["M9", 103.160, 50.080],
    ["M9", 103.160, 52.080],
    ["M9", 103.160, 54.080],
    ["M9", 103.160, 56.080],
    ["M9", 103.160, 58.080],
    ["M9", 103.160, 60.080],
    ["M9", 103.160, 62.080],
    ["M9", 103.160, 64.080],
    ["M9", 109.160, 50.080],
    ["M9", 109.160, 52.080],
    ["M9", 109.160, 54.080],
    ["M9", 109.160, 56.080],
    ["M9", 109.160, 58.080],
    ["M9", 109.160, 60.080],
    ["M9", 109.160, 62.080],
    ["M9", 109.160, 64.080],
    ["M9", 115.160, 50.080],
    ["M9", 115.160, 52.080],
    ["M9", 115.160, 54.080],
    ["M9", 115.160, 56.080],
    ["M9", 115.160, 58.080],
    ["M9", 115.160, 60.080],
    ["M9", 115.160, 62.080],
    ["M9", 115.160, 64.080],
    ["M9", 55.160, 100.080],
    ["M9", 55.160, 102.080],
    ["M9", 55.160, 104.080],
    ["M9", 55.160, 106.080],
    ["M9", 55.160, 108.080],
    ["M9", 55.160, 110.080],
    ["M9", 55.160, 112.080],
    ["M9", 55.160, 114.080],
    ["M9", 61.160, 100.080],
    ["M9", 61.160, 102.080],
    ["M9", 61.160, 104.080],
    ["M9", 61.160, 106.080],
    ["M9", 61.160, 108.080],
    ["M9", 61.160, 110.080],
    ["M9", 61.160, 112.080],
    ["M9", 61.160, 114.080],
    ["M9", 13.160, 150.080],
    ["M9", 13.160, 152.266],
    ["M9", 13.160, 154.452],
    ["M9", 13.160, 156.637],
    ["M9", 13.160, 158.823],
    ["M9", 13.160, 161.009],
    ["M9", 7.160, 150.080],
    ["M9", 7.160, 152.266],
    ["M9", 7.160, 154.452],
    ["M9", 7.160, 156.637],
    ["M9", 7.160, 158.823],
    ["M9", 7.160, 161.009],
    ["M9", 103.160, 150.080],
    ["M9", 103.160, 152.266],
    ["M9", 103.160, 154.452],
    ["M9", 103.160, 156.637],
    ["M9", 103.160, 158.823],
    ["M9", 103.160, 161.009],
    ["M9", 109.160, 150.080],
    ["M9", 109.160, 152.266],
    ["M9", 109.160, 154.452],
    ["M9", 109.160, 156.637],
    ["M9", 109.160, 158.823],
    ["M9", 109.160, 161.009],
    ["M9", 115.160, 150.080],
    ["M9", 115.160, 152.266],
    ["M9", 115.160, 154.452],
    ["M9", 115.160, 156.637],
    ["M9", 115.160, 158.823],
    ["M9", 115.160, 161.009],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run"]
reason = "the TAP's BIST run bit enters the core through u_run_sync, and a run starts on its rise"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.status"]
reason = "each BIST status bit enters the tck domain through its own u_status_sync stage, and the bits change only at the start and end of a run"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through u_reset_sync and u_port_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan the tester drives every core register's clear from the pin through the scan-mode bypass, with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["u_tap.tdo"]
to = ["scan_out"]
modes = ["func", "bist", "shift", "capture"]
reason = "the tdo flop ends a scan chain, and its scan output is read only while shifting, when the tester pulses tck and core_clk in phase; in shift, where scan_en is not held, the path is timed as a synchronous one"
