include = "signoff/snook_sod.limits.toml"
design = "designs/snook_sod.json"

[files]
synth = "build/flow/results/asap7/snook_sod/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snook_sod/base/6_final.odb"
gds = "build/flow/results/asap7/snook_sod/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snook_sod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snook_sod_shift.sdc"]

[[macro]]
name = "snook_tile"
lef = "build/flow/results/asap7/snook_tile/base/snook_tile.lef"
gds = "build/flow/results/asap7/snook_tile/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/snook_tile/base/snook_tile_slow.lib", typical = "build/flow/results/asap7/snook_tile/base/snook_tile_typical.lib", fast = "build/flow/results/asap7/snook_tile/base/snook_tile_fast.lib" }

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
