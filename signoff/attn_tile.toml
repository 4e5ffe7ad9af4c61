include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth/attn_tile.v"
def = "build/attn_tile/6_final.def"
gds = "build/attn_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.shift.sdc"]

# Tile ports, driven and captured by registers beside the pins in the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2963]
output_ns = [0.0, 0.2963]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=keys"

# Faults the benches must catch
[[fault]]
patch = "tests/faults/weight_unit_extra_stage.patch"
fails = "bench"

# Release 1.4: no more cell area than release 1.3
[[goal]]
figure = "cell_area_um2"
max = 5401.8
