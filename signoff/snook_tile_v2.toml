include = "signoff/snook_tile.limits.toml"
design = "designs/snook_tile_v2.json"

# the released routed tile after the functional ECO of release 2.0, against
# the patched RTL synthesised again
[files]
synth = "build/eco/snook_tile/synth/results/asap7/snook_tile/base/1_2_yosys.v"
odb = "build/eco/snook_tile/6_final.odb"
gds = "build/eco/snook_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snook_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snook_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# port budgets of the tile, which the top's constraints share out
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "win_data*", "win_beat*", "win_tap*", "win_scale*", "win_write"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["win_credit", "out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = ["rst_n", "win_data*", "win_beat*", "win_tap*", "win_scale*", "win_write"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["win_credit", "out_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# the released routed tile
# Only the new cells and the nets that they touch may differ. The fill taken
# out where the new cells stand is not among what the placement item
# compares; the ECO writes its names to removed_fill.txt.
[frozen]
start = "build/flow/results/asap7/snook_tile/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Two leaf drivers of the register file's clock take their SLVT twin after
# the route, in their place and with their sinks (eco/tile/clock_leaves.tcl):
# nets routed again beside their leaves raised the edge at their far sinks
# above the released tile's worst, and made one scan path's hold the worst.
except = ["clkbuf_1_0__f_u_regfile.g_entry[20].entry_clk", "clkbuf_1_0__f_u_regfile.g_entry[22].entry_clk_split0"]
reason = "leaf drivers given their SLVT twin, same footprint, place and sinks, for the clock edge and hold lost to coupling from the ECO's route (runs/eco_tile.rst)"

# no figure worse than release 1.1
# The bounds are the figures of the released tile's sign-off, rounded to
# 0.1 ps of slack, skew and edge and 0.01% of drop towards 1.1's side.
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0255

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0125

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0046

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0255

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0125

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0046

# The port skew is the worst over both modes. The shift mode times scan_en
# to every scan flop, so its 4,688 registers are all on port paths there:
# the released tile, signed off with these constraints, reads 46.71 ps in
# shift at SS (against the mode's 500 ps) and 8.14 ps in func, as in 1.1.
[[goal]]
figure = "port_skew_ns"
max = 0.0468

[[goal]]
figure = "clock_slew_ps"
max = 49.3

[[goal]]
figure = "ir_drop_pct"
max = 0.28

[[goal]]
figure = "drc_violations"
max = 0

[[goal]]
figure = "router_violations"
max = 0
