include = ["signoff/attn_top.limits.toml", "signoff/attn_top.sources.toml"]
design = "designs/attn_top.json"

[files]
synth = "build/attn_top/synth/attn_top.v"
def = "build/attn_top/6_final.def"
gds = "build/attn_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "attn_tile"
lef = "build/attn_tile/views/attn_tile.lef"
gds = "build/attn_tile/6_final.gds"
lib = { slow = "build/attn_tile/views/attn_tile_slow.lib", typical = "build/attn_tile/views/attn_tile_typical.lib", fast = "build/attn_tile/views/attn_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
