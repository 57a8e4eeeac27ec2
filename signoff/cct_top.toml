# ============================================================================
# cct_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/cct_top.limits.toml"
design  = "designs/cct_top.json"
patience = 3

[files]
synth = "build/cct_top/synth.v"
def   = "build/cct_top/final.def"
gds   = "build/cct_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cct_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cct_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cct_top/mbist.sdc"]

# Macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "quad_labeler"
lef  = "build/quad_labeler/abstract/quad_labeler.lef"
gds  = "build/quad_labeler/final.gds"
lib  = { slow = "build/quad_labeler/abstract/quad_labeler_ss_100C_1v60.lib", typical = "build/quad_labeler/abstract/quad_labeler_tt_025C_1v80.lib", fast = "build/quad_labeler/abstract/quad_labeler_ff_n40C_1v95.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, after synthesis"

# Clock and port settings that the specification leaves to the project
[[timing.clock]]
name           = "pclk"
uncertainty_ns = [0.05, 0.3]

# Test, reset and scan ports, and the driver and load of every port
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10
