# ============================================================================
# cct_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/cct_top.limits.toml"
design  = "designs/cct_top.json"
patience = 3

# Build folder and the partition's own sign-off report, which a run may move
# with -D build=... and -D quad_report=...
[vars]
build       = "build"
quad_report = "build/signoff/quad_labeler/report.json"

[files]
synth = "$build/cct_top/synth.v"
def   = "$build/cct_top/route.def"
gds   = "$build/cct_top/final.gds"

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

# SRAMs, with the layout's LEF copies that give their inputs a gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$build/cct_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$build/cct_top/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Partition, placed four times
[[macro]]
name   = "quad_labeler"
lef    = "$build/quad_labeler/abstract/quad_labeler.lef"
gds    = "$build/quad_labeler/final.gds"
lib    = { slow = "$build/quad_labeler/abstract/quad_labeler_ss_100C_1v60.lib", typical = "$build/quad_labeler/abstract/quad_labeler_tt_025C_1v80.lib", fast = "$build/quad_labeler/abstract/quad_labeler_ff_n40C_1v95.lib" }
report = "$quad_report"

# The kit's SRAM Liberty limits address and mask slew to 0.04 ns, which no
# cell of the library meets. The SDC's max_transition holds these pins.
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns slew limit on address and mask pins is below any cell's output slew; the SDC's 1.0 ns limit applies"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, after synthesis"

# Lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan stitching puts a lockup latch where a chain passes from one clock to another, so that the next flop cannot capture the bit early in shift"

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
