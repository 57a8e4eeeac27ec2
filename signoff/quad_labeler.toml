# ============================================================================
# quad_labeler.toml : sign-off configuration of the quadrant partition
# ============================================================================

include = "signoff/quad_labeler.limits.toml"
design  = "designs/quad_labeler.json"

# The build folder may be moved with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/quad_labeler/synth.v"
def   = "$build/quad_labeler/eco.def"
gds   = "$build/quad_labeler/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/quad_labeler/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quad_labeler/shift.sdc"]

# Macros of the rest of the RTL, which the testbench simulates around the
# partition
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, after synthesis"

# Partition budgets, one set for all four instances: the top reaches an input
# 5.0 ns after its clock edge and needs an output 5.5 ns before the next one.
# Each output drives its band wire to the spine, 0.82 pF for the longest.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 820
