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
    ["M9", 14.160, 7.080],
    ["M9", 4.160, 7.080],
    ["M9", 104.160, 7.080],
    ["M9", 114.160, 7.080],
    ["M9", 54.160, 57.080],
    ["M9", 64.160, 57.080],
    ["M9", 14.160, 107.080],
    ["M9", 4.160, 107.080],
    ["M9", 104.160, 107.080],
    ["M9", 114.160, 107.080],
    ["M9", 54.160, 157.080],
    ["M9", 64.160, 157.080],
]
sources.VSS = [
    ["M9", 59.160, 7.080],
    ["M9", 9.160, 57.080],
    ["M9", 109.160, 57.080],
    ["M9", 59.160, 107.080],
    ["M9", 9.160, 157.080],
    ["M9", 109.160, 157.080],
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
modes = ["func", "bist", "capture"]
reason = "the tdo flop ends a scan chain, and its scan output is read only while shifting, when the tester pulses tck and core_clk in phase"
