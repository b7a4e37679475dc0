include = "signoff/render_engine_1100.limits.toml"
design = "designs/render_engine_1100.json"

# Energy per tile over the steady window at TT, power times the tile period at 0.909 ns a cycle: at
# most 1.10 times the 1.0 GHz block's 257.6 nJ. The macros count at their power taken to 1.1 GHz, so
# the logic may take 174.6 nJ of it.
[[goal]]
figure = "energy_per_tile_nj"
value = "power_mw * bench_tile_cycles * 0.909 / 1000"
max = 283.3

# Setup at SS in the functional mode, with room for the gap between the flow's extraction and
# sign-off's
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

# Hold at SS, TT and FF in both modes, with room for the processor's flat timing
[[goal]]
figure = "hold_slack_ns"
min = 0.004

# The grade's own synthesis, and its layout with the spares laid in by the rules of release 1.4
[files]
synth = "build/flow_1100/synth/synth.v"
def = "build/spares_1100/final.def"
gds = "build/spares_1100/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/render_engine_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/render_engine_1100/shift.sdc"]

# SRAM macros: the project's own models, and Liberty without internal power and leakage
# (make macro-libs), so that the power counted for IR drop is the specification's per macro
[[macro]]
name = "fakeram7_256x32"
lib = "build/flow/lib/fakeram7_256x32.lib"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
lib = "build/flow/lib/fakeram_256x128.lib"
model = ["rtl/sim/fakeram_256x128.v"]

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after placement"

# Core reset, caught by the reset synchronizers and retimed before any register reads it
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an asynchronous pin, caught by a reset synchronizer on each clock and retimed by a two-stage synchronizer before any register reads it"

# In shift mode the tester holds rst_n high
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n clears only the unscanned reset synchronizers, which the tester holds released through a shift, and scan_en holds every scanned flop on its scan input"

# Bus inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, which the slave treats alike, and no register or kernel slot is wider than 30 bits (kernel words use bits 29:16 and 13:0)"

# Single bits and the Gray-coded tile count, each through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.enable", "u_ahb_registers.kernel_request", "u_sequencer.core_busy", "u_sequencer.core_stopped", "u_sequencer.core_tiles_gray", "u_sequencer.u_kernel_access.acknowledge"]
reason = "enable and the kernel request enter clk, and busy, stopped and the kernel acknowledge enter hclk, as single bits; the tile count enters hclk in Gray code, one bit changing at a time"

# Kernel command and write data, held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.kernel_write", "u_ahb_registers.kernel_write_data", "u_ahb_registers.kernel_bin", "u_ahb_registers.kernel_index"]
reason = "the register interface holds the command and data from before the request rises until the acknowledge falls, and the core takes them only after its synchronized request"

# Configuration shadows, copied while the core sees enable high and holds no tile
[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.output_shift", "u_ahb_registers.eigenvalues"]
reason = "the core copies OUTPUT_SHIFT and the eigenvalues only while its synchronized enable is high and it holds no tile, and the register interface takes a write of them only while enable is 0 and its synchronized stopped is 1, so that a write lands at least one hclk cycle before or after every copy"

# Kernel read data and error, held while the acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_sequencer.u_kernel_access.read_data", "u_sequencer.u_kernel_access.error"]
reason = "the core holds the read word and the error flag from before the acknowledge rises until the request falls, and the register interface takes them only after its synchronized acknowledge"

# Budgets of the ports that the specification leaves open: the fabric reset takes the AHB-Lite
# budget, and the clocks, resets and scan ports, and every port in shift mode, at least the
# 400 ps of the tile input, the smallest budget of the specification
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Power over the steady window of the sustained workload, fed at the bumps
# Each rail has bumps of 16 um on a 50 um grid, the two grids offset by 25 um and each bump moved
# onto the nearest M9 strap of its rail. A bump feeds its strap at the middle and both ends of its pad.
[power]
workload = "test=sustained,seed=1"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [
    ["M9", 33.12, 17.0], ["M9", 33.12, 25.0], ["M9", 33.12, 33.0],
    ["M9", 33.12, 67.0], ["M9", 33.12, 75.0], ["M9", 33.12, 83.0],
    ["M9", 33.12, 117.0], ["M9", 33.12, 125.0], ["M9", 33.12, 133.0],
    ["M9", 33.12, 167.0], ["M9", 33.12, 175.0], ["M9", 33.12, 183.0],
    ["M9", 76.32, 17.0], ["M9", 76.32, 25.0], ["M9", 76.32, 33.0],
    ["M9", 76.32, 67.0], ["M9", 76.32, 75.0], ["M9", 76.32, 83.0],
    ["M9", 76.32, 117.0], ["M9", 76.32, 125.0], ["M9", 76.32, 133.0],
    ["M9", 76.32, 167.0], ["M9", 76.32, 175.0], ["M9", 76.32, 183.0],
    ["M9", 119.52, 17.0], ["M9", 119.52, 25.0], ["M9", 119.52, 33.0],
    ["M9", 119.52, 67.0], ["M9", 119.52, 75.0], ["M9", 119.52, 83.0],
    ["M9", 119.52, 117.0], ["M9", 119.52, 125.0], ["M9", 119.52, 133.0],
    ["M9", 119.52, 167.0], ["M9", 119.52, 175.0], ["M9", 119.52, 183.0],
    ["M9", 184.32, 17.0], ["M9", 184.32, 25.0], ["M9", 184.32, 33.0],
    ["M9", 184.32, 67.0], ["M9", 184.32, 75.0], ["M9", 184.32, 83.0],
    ["M9", 184.32, 117.0], ["M9", 184.32, 125.0], ["M9", 184.32, 133.0],
    ["M9", 184.32, 167.0], ["M9", 184.32, 175.0], ["M9", 184.32, 183.0],
]
sources.VSS = [
    ["M9", 51.52, 42.0], ["M9", 51.52, 50.0], ["M9", 51.52, 58.0],
    ["M9", 51.52, 92.0], ["M9", 51.52, 100.0], ["M9", 51.52, 108.0],
    ["M9", 51.52, 142.0], ["M9", 51.52, 150.0], ["M9", 51.52, 158.0],
    ["M9", 94.72, 42.0], ["M9", 94.72, 50.0], ["M9", 94.72, 58.0],
    ["M9", 94.72, 92.0], ["M9", 94.72, 100.0], ["M9", 94.72, 108.0],
    ["M9", 94.72, 142.0], ["M9", 94.72, 150.0], ["M9", 94.72, 158.0],
    ["M9", 159.52, 42.0], ["M9", 159.52, 50.0], ["M9", 159.52, 58.0],
    ["M9", 159.52, 92.0], ["M9", 159.52, 100.0], ["M9", 159.52, 108.0],
    ["M9", 159.52, 142.0], ["M9", 159.52, 150.0], ["M9", 159.52, 158.0],
]

# Faults in the grade's own changes, each of which the grade's bench must catch
[[fault]]
patch = "tests/faults/grade_output_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/grade_speed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/grade_revision.patch"
fails = "bench"
