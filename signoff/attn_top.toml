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

# Core reset, registered at the south pins like the stream inputs
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.33]

# Scan ports in function, which carry nothing there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.074]
output_ns = [0.0, 0.074]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port environment
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_request", "u_job_ctrl.core_busy", "u_job_ctrl.core_ready", "u_job_ctrl.frame_error", "u_job_ctrl.frame_early"]
reason = "the START request into clk, and the core state level and the two framing flags into hclk, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.scale", "u_ahb_regs.length"]
to = ["u_job_ctrl.job_scale", "u_job_ctrl.job_length"]
reason = "the bus holds SCALE and LENGTH from the request to the answer, and the core captures them in the cycle in which the synchronized request rises"

# Inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ transfers are handled alike, and no register holds a bit above 15"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# Faults the benches must catch
[[fault]]
patch = "tests/faults/ahb_read_after_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_ready_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_overwrite.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/early_last_on_missing_tlast.patch"
fails = "bench"

# Without the AND, a read can give EARLY_LAST without FRAME_ERROR only when the two synchronizers
# resolve a cycle apart, which the RTL's synchronizers never do
[[fault]]
patch = "tests/faults/early_last_without_and.patch"
command = "make skew"
says = "skew: FAIL, a STATUS read gave EARLY_LAST 1 with FRAME_ERROR 0"

# These show only when the state synchronizers resolve a cycle apart. With the second busy sample, a
# closing dwell of two cycles reads no 00 at the ports, so only the skew run's check of the dwell at
# the synchronizer inputs sees it.
[[fault]]
patch = "tests/faults/dwell_at_commit_only.patch"
command = "make skew"
says = "skew: FAIL, the 11 state lasted less than 16 core cycles"

[[fault]]
patch = "tests/faults/both_bits_at_once.patch"
command = "make skew"
says = "skew: FAIL, a job ran after a START answered ERROR"

[[fault]]
patch = "tests/faults/ready_without_second_busy_sample.patch"
command = "make skew"
says = "skew: FAIL, READY read 1 before the end of a core reset hold"

# Release 1.4: no more cell area than release 1.3, spare cells included
[[goal]]
figure = "cell_area_um2"
max = 3519.4

# Release 1.4: mean clock arrival at the registers within 10 ps of release 1.3 at each corner,
# because the die's tree and the router's registers are balanced against it
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.4129
max = 0.4329

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.3027
max = 0.3227

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.2396
max = 0.2596

[[goal]]
figure = "clock_arrival_hclk_func_SS_ns"
min = 0.1265
max = 0.1465

[[goal]]
figure = "clock_arrival_hclk_func_TT_ns"
min = 0.0874
max = 0.1074

[[goal]]
figure = "clock_arrival_hclk_func_FF_ns"
min = 0.0657
max = 0.0857
