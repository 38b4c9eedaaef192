include = "signoff/snook_tile.limits.toml"
design = "designs/snook_tile.json"

[files]
synth = "build/flow/results/asap7/snook_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snook_tile/base/6_final.odb"
gds = "build/flow/results/asap7/snook_tile/base/6_final.gds"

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
