include = "signoff/snook_sod.limits.toml"
design = "designs/snook_sod_v2.json"

# the top of release 1.1 unchanged, with the tile of release 2.0
[files]
synth = "build/flow/results/asap7/snook_sod/base/1_2_yosys.v"
odb = "build/eco/snook_sod_v2/6_final.odb"
gds = "build/eco/snook_sod_v2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snook_sod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snook_sod_shift.sdc"]

[[macro]]
name = "snook_tile"
report = "build/signoff/snook_tile_v2/report.json"
lef = "build/eco/snook_tile/snook_tile.lef"
gds = "build/eco/snook_tile/6_final.gds"
lib = { slow = "build/eco/snook_tile/snook_tile_slow.lib", typical = "build/eco/snook_tile/snook_tile_typical.lib", fast = "build/eco/snook_tile/snook_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by the flow after synthesis"

# scan pins in functional mode, shared out with the tiles' own budgets
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[coverage.exclude]]
module = "snook_window_ctrl"
text = ["assign launch_bank = fwd_pending ? !fwd_bank : write_bank;"]
reason = "A tile's forward pass waits only when two of its windows complete less than L+16 cycles apart. Between two windows of one tile the dealer completes a window for each of the other 15 tiles. It takes at most one beat a cycle, so the last beats of the two windows are at least 16B cycles apart, which is L+16 at both window lengths. A core reset clears every tile and releases the dealer last. The tile bench covers the wait."

[[allow]]
what = "unread_input"
names = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "The widest writable field is TAP in bits 4:0. SCALE takes bits 3:0, STATUS bits 1:0, and WINDOW_LENGTH is read only. Bits 15:5 of a write are ignored by the register map, so synthesis removes their holding flops."

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_cfg_sync.stage1"]
modes = ["func", "shift"]
reason = "Each reset input meets only the first stage of a two-flop synchronizer in its own clock domain, and the logic behind the synchronizer is reset synchronously. No test mode bypasses the synchronizers, so this holds in shift as well."

# The shift mode bounds test_mode's setup at the register port's clock gates
# by a maximum delay, as a crossing from the core_clk edge, so it counts as
# asynchronous there.
[[crossing]]
scheme = "static"
from = ["test_mode"]
to = ["u_reg_port.u_capture_gate.u_icg.SE", "u_reg_port.u_hold_gate.u_icg.SE"]
modes = ["shift"]
reason = "test_mode is held high for the whole of a test, shift and capture alike, and low in functional operation (interface specification, Test), so it does not change while the register port's clock gates use it."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge"]
to = ["u_regs.u_request_sync.stage1", "u_reg_port.u_acknowledge_sync.stage1"]
reason = "The request and the acknowledge are the levels of a four-phase handshake, and each changes only after the other side has seen the previous change through its two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_write", "u_reg_port.held_data", "u_regs.read_hold"]
reason = "The held address, write flag and data are loaded on the edge that raises the request and stay unchanged until the acknowledge has returned, and the core uses them only in the access cycle that follows u_regs.u_request_sync. The read value is loaded in that access cycle, before the acknowledge rises, and the port captures it through u_capture_gate only once u_reg_port.u_acknowledge_sync shows the acknowledge."

# the top of release 1.1
# The top's own layout is that of release 1.1, so every item is kept. The
# start is the 1.1 ECO's DEF, which its release record's sums cover: from
# its database, of which the 2.0 top is a copy, the check stops at once
# ("frozen.start is the final layout itself").
[frozen]
start = "build/eco/snook_sod/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# no figure worse than release 1.1
# The bounds are the figures of the 1.1 ECO top's sign-off, rounded to 0.1 ps
# of slack, skew and edge and 0.01% of drop towards 1.1's side.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1003

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.2640

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.3414

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.3751

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.5289

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.6123

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0242

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0158

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0099

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0242

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0158

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0099

[[goal]]
figure = "port_skew_ns"
max = 0.0414

[[goal]]
figure = "clock_slew_ps"
max = 45.5

[[goal]]
figure = "ir_drop_pct"
max = 1.32

[[goal]]
figure = "drc_violations"
max = 0

[[goal]]
figure = "router_violations"
max = 0

# bump feed points: generated by flow/bump_sources.py from the top's floorplan
[power]
# VDD: 56 bumps
sources.VDD = [
  ["M9", 22.68, 19.0],
  ["M9", 22.68, 25.0],
  ["M9", 22.68, 31.0],
  ["M9", 76.68, 19.0],
  ["M9", 76.68, 25.0],
  ["M9", 76.68, 31.0],
  ["M9", 130.68, 19.0],
  ["M9", 130.68, 25.0],
  ["M9", 130.68, 31.0],
  ["M9", 119.88, 19.0],
  ["M9", 119.88, 25.0],
  ["M9", 119.88, 31.0],
  ["M9", 173.88, 19.0],
  ["M9", 173.88, 25.0],
  ["M9", 173.88, 31.0],
  ["M9", 227.88, 19.0],
  ["M9", 227.88, 25.0],
  ["M9", 227.88, 31.0],
  ["M9", 271.08, 19.0],
  ["M9", 271.08, 25.0],
  ["M9", 271.08, 31.0],
  ["M9", 281.88, 19.0],
  ["M9", 281.88, 25.0],
  ["M9", 281.88, 31.0],
  ["M9", 325.08, 19.0],
  ["M9", 325.08, 25.0],
  ["M9", 325.08, 31.0],
  ["M9", 379.08, 19.0],
  ["M9", 379.08, 25.0],
  ["M9", 379.08, 31.0],
  ["M9", 368.28, 19.0],
  ["M9", 368.28, 25.0],
  ["M9", 368.28, 31.0],
  ["M9", 22.68, 69.0],
  ["M9", 22.68, 75.0],
  ["M9", 22.68, 81.0],
  ["M9", 76.68, 69.0],
  ["M9", 76.68, 75.0],
  ["M9", 76.68, 81.0],
  ["M9", 130.68, 69.0],
  ["M9", 130.68, 75.0],
  ["M9", 130.68, 81.0],
  ["M9", 119.88, 69.0],
  ["M9", 119.88, 75.0],
  ["M9", 119.88, 81.0],
  ["M9", 173.88, 69.0],
  ["M9", 173.88, 75.0],
  ["M9", 173.88, 81.0],
  ["M9", 227.88, 69.0],
  ["M9", 227.88, 75.0],
  ["M9", 227.88, 81.0],
  ["M9", 271.08, 69.0],
  ["M9", 271.08, 75.0],
  ["M9", 271.08, 81.0],
  ["M9", 281.88, 69.0],
  ["M9", 281.88, 75.0],
  ["M9", 281.88, 81.0],
  ["M9", 325.08, 69.0],
  ["M9", 325.08, 75.0],
  ["M9", 325.08, 81.0],
  ["M9", 379.08, 69.0],
  ["M9", 379.08, 75.0],
  ["M9", 379.08, 81.0],
  ["M9", 368.28, 69.0],
  ["M9", 368.28, 75.0],
  ["M9", 368.28, 81.0],
  ["M9", 22.68, 119.0],
  ["M9", 22.68, 125.0],
  ["M9", 22.68, 131.0],
  ["M9", 76.68, 119.0],
  ["M9", 76.68, 125.0],
  ["M9", 76.68, 131.0],
  ["M9", 130.68, 119.0],
  ["M9", 130.68, 125.0],
  ["M9", 130.68, 131.0],
  ["M9", 119.88, 119.0],
  ["M9", 119.88, 125.0],
  ["M9", 119.88, 131.0],
  ["M9", 173.88, 119.0],
  ["M9", 173.88, 125.0],
  ["M9", 173.88, 131.0],
  ["M9", 227.88, 119.0],
  ["M9", 227.88, 125.0],
  ["M9", 227.88, 131.0],
  ["M9", 271.08, 119.0],
  ["M9", 271.08, 125.0],
  ["M9", 271.08, 131.0],
  ["M9", 281.88, 119.0],
  ["M9", 281.88, 125.0],
  ["M9", 281.88, 131.0],
  ["M9", 325.08, 119.0],
  ["M9", 325.08, 125.0],
  ["M9", 325.08, 131.0],
  ["M9", 379.08, 119.0],
  ["M9", 379.08, 125.0],
  ["M9", 379.08, 131.0],
  ["M9", 368.28, 119.0],
  ["M9", 368.28, 125.0],
  ["M9", 368.28, 131.0],
  ["M9", 22.68, 169.0],
  ["M9", 22.68, 175.0],
  ["M9", 22.68, 181.0],
  ["M9", 76.68, 169.0],
  ["M9", 76.68, 175.0],
  ["M9", 76.68, 181.0],
  ["M9", 130.68, 169.0],
  ["M9", 130.68, 175.0],
  ["M9", 130.68, 181.0],
  ["M9", 119.88, 169.0],
  ["M9", 119.88, 175.0],
  ["M9", 119.88, 181.0],
  ["M9", 173.88, 169.0],
  ["M9", 173.88, 175.0],
  ["M9", 173.88, 181.0],
  ["M9", 227.88, 169.0],
  ["M9", 227.88, 175.0],
  ["M9", 227.88, 181.0],
  ["M9", 271.08, 169.0],
  ["M9", 271.08, 175.0],
  ["M9", 271.08, 181.0],
  ["M9", 281.88, 169.0],
  ["M9", 281.88, 175.0],
  ["M9", 281.88, 181.0],
  ["M9", 325.08, 169.0],
  ["M9", 325.08, 175.0],
  ["M9", 325.08, 181.0],
  ["M9", 379.08, 169.0],
  ["M9", 379.08, 175.0],
  ["M9", 379.08, 181.0],
  ["M9", 368.28, 169.0],
  ["M9", 368.28, 175.0],
  ["M9", 368.28, 181.0],
  ["M9", 22.68, 219.0],
  ["M9", 22.68, 225.0],
  ["M9", 22.68, 231.0],
  ["M9", 76.68, 219.0],
  ["M9", 76.68, 225.0],
  ["M9", 76.68, 231.0],
  ["M9", 130.68, 219.0],
  ["M9", 130.68, 225.0],
  ["M9", 130.68, 231.0],
  ["M9", 119.88, 219.0],
  ["M9", 119.88, 225.0],
  ["M9", 119.88, 231.0],
  ["M9", 173.88, 219.0],
  ["M9", 173.88, 225.0],
  ["M9", 173.88, 231.0],
  ["M9", 227.88, 219.0],
  ["M9", 227.88, 225.0],
  ["M9", 227.88, 231.0],
  ["M9", 271.08, 219.0],
  ["M9", 271.08, 225.0],
  ["M9", 271.08, 231.0],
  ["M9", 281.88, 219.0],
  ["M9", 281.88, 225.0],
  ["M9", 281.88, 231.0],
  ["M9", 325.08, 219.0],
  ["M9", 325.08, 225.0],
  ["M9", 325.08, 231.0],
  ["M9", 379.08, 219.0],
  ["M9", 379.08, 225.0],
  ["M9", 379.08, 231.0],
  ["M9", 368.28, 219.0],
  ["M9", 368.28, 225.0],
  ["M9", 368.28, 231.0],
  ["M9", 22.68, 269.0],
  ["M9", 22.68, 275.0],
  ["M9", 22.68, 281.0],
  ["M9", 76.68, 269.0],
  ["M9", 76.68, 275.0],
  ["M9", 76.68, 281.0],
  ["M9", 130.68, 269.0],
  ["M9", 130.68, 275.0],
  ["M9", 130.68, 281.0],
  ["M9", 119.88, 269.0],
  ["M9", 119.88, 275.0],
  ["M9", 119.88, 281.0],
  ["M9", 173.88, 269.0],
  ["M9", 173.88, 275.0],
  ["M9", 173.88, 281.0],
  ["M9", 227.88, 269.0],
  ["M9", 227.88, 275.0],
  ["M9", 227.88, 281.0],
  ["M9", 271.08, 269.0],
  ["M9", 271.08, 275.0],
  ["M9", 271.08, 281.0],
  ["M9", 281.88, 269.0],
  ["M9", 281.88, 275.0],
  ["M9", 281.88, 281.0],
  ["M9", 325.08, 269.0],
  ["M9", 325.08, 275.0],
  ["M9", 325.08, 281.0],
  ["M9", 379.08, 269.0],
  ["M9", 379.08, 275.0],
  ["M9", 379.08, 281.0],
  ["M9", 368.28, 269.0],
  ["M9", 368.28, 275.0],
  ["M9", 368.28, 281.0],
  ["M9", 22.68, 319.0],
  ["M9", 22.68, 325.0],
  ["M9", 22.68, 331.0],
  ["M9", 76.68, 319.0],
  ["M9", 76.68, 325.0],
  ["M9", 76.68, 331.0],
  ["M9", 130.68, 319.0],
  ["M9", 130.68, 325.0],
  ["M9", 130.68, 331.0],
  ["M9", 119.88, 319.0],
  ["M9", 119.88, 325.0],
  ["M9", 119.88, 331.0],
  ["M9", 173.88, 319.0],
  ["M9", 173.88, 325.0],
  ["M9", 173.88, 331.0],
  ["M9", 227.88, 319.0],
  ["M9", 227.88, 325.0],
  ["M9", 227.88, 331.0],
  ["M9", 271.08, 319.0],
  ["M9", 271.08, 325.0],
  ["M9", 271.08, 331.0],
  ["M9", 281.88, 319.0],
  ["M9", 281.88, 325.0],
  ["M9", 281.88, 331.0],
  ["M9", 325.08, 319.0],
  ["M9", 325.08, 325.0],
  ["M9", 325.08, 331.0],
  ["M9", 379.08, 319.0],
  ["M9", 379.08, 325.0],
  ["M9", 379.08, 331.0],
  ["M9", 368.28, 319.0],
  ["M9", 368.28, 325.0],
  ["M9", 368.28, 331.0],
]
# VSS: 56 bumps
sources.VSS = [
  ["M9", 49.68, 44.0],
  ["M9", 49.68, 50.0],
  ["M9", 49.68, 56.0],
  ["M9", 103.68, 44.0],
  ["M9", 103.68, 50.0],
  ["M9", 103.68, 56.0],
  ["M9", 146.88, 44.0],
  ["M9", 146.88, 50.0],
  ["M9", 146.88, 56.0],
  ["M9", 200.88, 44.0],
  ["M9", 200.88, 50.0],
  ["M9", 200.88, 56.0],
  ["M9", 254.88, 44.0],
  ["M9", 254.88, 50.0],
  ["M9", 254.88, 56.0],
  ["M9", 244.08, 44.0],
  ["M9", 244.08, 50.0],
  ["M9", 244.08, 56.0],
  ["M9", 298.08, 44.0],
  ["M9", 298.08, 50.0],
  ["M9", 298.08, 56.0],
  ["M9", 352.08, 44.0],
  ["M9", 352.08, 50.0],
  ["M9", 352.08, 56.0],
  ["M9", 406.08, 44.0],
  ["M9", 406.08, 50.0],
  ["M9", 406.08, 56.0],
  ["M9", 395.28, 44.0],
  ["M9", 395.28, 50.0],
  ["M9", 395.28, 56.0],
  ["M9", 49.68, 94.0],
  ["M9", 49.68, 100.0],
  ["M9", 49.68, 106.0],
  ["M9", 103.68, 94.0],
  ["M9", 103.68, 100.0],
  ["M9", 103.68, 106.0],
  ["M9", 146.88, 94.0],
  ["M9", 146.88, 100.0],
  ["M9", 146.88, 106.0],
  ["M9", 200.88, 94.0],
  ["M9", 200.88, 100.0],
  ["M9", 200.88, 106.0],
  ["M9", 254.88, 94.0],
  ["M9", 254.88, 100.0],
  ["M9", 254.88, 106.0],
  ["M9", 244.08, 94.0],
  ["M9", 244.08, 100.0],
  ["M9", 244.08, 106.0],
  ["M9", 298.08, 94.0],
  ["M9", 298.08, 100.0],
  ["M9", 298.08, 106.0],
  ["M9", 352.08, 94.0],
  ["M9", 352.08, 100.0],
  ["M9", 352.08, 106.0],
  ["M9", 406.08, 94.0],
  ["M9", 406.08, 100.0],
  ["M9", 406.08, 106.0],
  ["M9", 395.28, 94.0],
  ["M9", 395.28, 100.0],
  ["M9", 395.28, 106.0],
  ["M9", 49.68, 144.0],
  ["M9", 49.68, 150.0],
  ["M9", 49.68, 156.0],
  ["M9", 103.68, 144.0],
  ["M9", 103.68, 150.0],
  ["M9", 103.68, 156.0],
  ["M9", 146.88, 144.0],
  ["M9", 146.88, 150.0],
  ["M9", 146.88, 156.0],
  ["M9", 200.88, 144.0],
  ["M9", 200.88, 150.0],
  ["M9", 200.88, 156.0],
  ["M9", 254.88, 144.0],
  ["M9", 254.88, 150.0],
  ["M9", 254.88, 156.0],
  ["M9", 244.08, 144.0],
  ["M9", 244.08, 150.0],
  ["M9", 244.08, 156.0],
  ["M9", 298.08, 144.0],
  ["M9", 298.08, 150.0],
  ["M9", 298.08, 156.0],
  ["M9", 352.08, 144.0],
  ["M9", 352.08, 150.0],
  ["M9", 352.08, 156.0],
  ["M9", 406.08, 144.0],
  ["M9", 406.08, 150.0],
  ["M9", 406.08, 156.0],
  ["M9", 395.28, 144.0],
  ["M9", 395.28, 150.0],
  ["M9", 395.28, 156.0],
  ["M9", 49.68, 194.0],
  ["M9", 49.68, 200.0],
  ["M9", 49.68, 206.0],
  ["M9", 103.68, 194.0],
  ["M9", 103.68, 200.0],
  ["M9", 103.68, 206.0],
  ["M9", 146.88, 194.0],
  ["M9", 146.88, 200.0],
  ["M9", 146.88, 206.0],
  ["M9", 200.88, 194.0],
  ["M9", 200.88, 200.0],
  ["M9", 200.88, 206.0],
  ["M9", 254.88, 194.0],
  ["M9", 254.88, 200.0],
  ["M9", 254.88, 206.0],
  ["M9", 244.08, 194.0],
  ["M9", 244.08, 200.0],
  ["M9", 244.08, 206.0],
  ["M9", 298.08, 194.0],
  ["M9", 298.08, 200.0],
  ["M9", 298.08, 206.0],
  ["M9", 352.08, 194.0],
  ["M9", 352.08, 200.0],
  ["M9", 352.08, 206.0],
  ["M9", 406.08, 194.0],
  ["M9", 406.08, 200.0],
  ["M9", 406.08, 206.0],
  ["M9", 395.28, 194.0],
  ["M9", 395.28, 200.0],
  ["M9", 395.28, 206.0],
  ["M9", 49.68, 244.0],
  ["M9", 49.68, 250.0],
  ["M9", 49.68, 256.0],
  ["M9", 103.68, 244.0],
  ["M9", 103.68, 250.0],
  ["M9", 103.68, 256.0],
  ["M9", 146.88, 244.0],
  ["M9", 146.88, 250.0],
  ["M9", 146.88, 256.0],
  ["M9", 200.88, 244.0],
  ["M9", 200.88, 250.0],
  ["M9", 200.88, 256.0],
  ["M9", 254.88, 244.0],
  ["M9", 254.88, 250.0],
  ["M9", 254.88, 256.0],
  ["M9", 244.08, 244.0],
  ["M9", 244.08, 250.0],
  ["M9", 244.08, 256.0],
  ["M9", 298.08, 244.0],
  ["M9", 298.08, 250.0],
  ["M9", 298.08, 256.0],
  ["M9", 352.08, 244.0],
  ["M9", 352.08, 250.0],
  ["M9", 352.08, 256.0],
  ["M9", 406.08, 244.0],
  ["M9", 406.08, 250.0],
  ["M9", 406.08, 256.0],
  ["M9", 395.28, 244.0],
  ["M9", 395.28, 250.0],
  ["M9", 395.28, 256.0],
  ["M9", 49.68, 294.0],
  ["M9", 49.68, 300.0],
  ["M9", 49.68, 306.0],
  ["M9", 103.68, 294.0],
  ["M9", 103.68, 300.0],
  ["M9", 103.68, 306.0],
  ["M9", 146.88, 294.0],
  ["M9", 146.88, 300.0],
  ["M9", 146.88, 306.0],
  ["M9", 200.88, 294.0],
  ["M9", 200.88, 300.0],
  ["M9", 200.88, 306.0],
  ["M9", 254.88, 294.0],
  ["M9", 254.88, 300.0],
  ["M9", 254.88, 306.0],
  ["M9", 244.08, 294.0],
  ["M9", 244.08, 300.0],
  ["M9", 244.08, 306.0],
  ["M9", 298.08, 294.0],
  ["M9", 298.08, 300.0],
  ["M9", 298.08, 306.0],
  ["M9", 352.08, 294.0],
  ["M9", 352.08, 300.0],
  ["M9", 352.08, 306.0],
  ["M9", 406.08, 294.0],
  ["M9", 406.08, 300.0],
  ["M9", 406.08, 306.0],
  ["M9", 395.28, 294.0],
  ["M9", 395.28, 300.0],
  ["M9", 395.28, 306.0],
  ["M9", 49.68, 344.0],
  ["M9", 49.68, 350.0],
  ["M9", 49.68, 356.0],
  ["M9", 103.68, 344.0],
  ["M9", 103.68, 350.0],
  ["M9", 103.68, 356.0],
  ["M9", 146.88, 344.0],
  ["M9", 146.88, 350.0],
  ["M9", 146.88, 356.0],
  ["M9", 200.88, 344.0],
  ["M9", 200.88, 350.0],
  ["M9", 200.88, 356.0],
  ["M9", 254.88, 344.0],
  ["M9", 254.88, 350.0],
  ["M9", 254.88, 356.0],
  ["M9", 244.08, 344.0],
  ["M9", 244.08, 350.0],
  ["M9", 244.08, 356.0],
  ["M9", 298.08, 344.0],
  ["M9", 298.08, 350.0],
  ["M9", 298.08, 356.0],
  ["M9", 352.08, 344.0],
  ["M9", 352.08, 350.0],
  ["M9", 352.08, 356.0],
  ["M9", 406.08, 344.0],
  ["M9", 406.08, 350.0],
  ["M9", 406.08, 356.0],
  ["M9", 395.28, 344.0],
  ["M9", 395.28, 350.0],
  ["M9", 395.28, 356.0],
]
# end of generated feed points
