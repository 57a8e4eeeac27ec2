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
def   = "$build/cct_top/eco.def"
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

# Clock-domain crossings

# Shift holds both synchronized resets inactive through test_mode and is not
# searched, so the resets' entries name the two modes that use them.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func", "mbist"]
reason = "the core reset asserts both flops of its own two-flop synchronizer asynchronously, and their release is taken on clk_core"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes  = ["func", "mbist"]
reason = "the APB reset asserts both flops of its own two-flop synchronizer asynchronously, and their release is taken on pclk"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2"]
to     = ["u_apb.u_core_ready_sync.stage1", "u_apb.u_core_ready_sync.q"]
modes  = ["func", "mbist"]
reason = "the synchronized core reset clears both pclk flops of the core-ready synchronizer at once, and its release passes through them from their input, which is tied high. The APB logic reads the level only through u_apb.u_core_ready_hold, a second two-flop synchronizer that only the APB reset clears, so it sees the assertion at a pclk edge as well as the release"

# The scan outputs are timed against clk_core in every mode, so a chain that
# ends on a pclk flop shows as a crossing where nothing samples the port.
# Chains are stitched by location, so the pclk flops that end chains follow
# the layout, and this entry names those of the current one.
[[crossing]]
scheme = "other"
from   = ["u_apb.hold_addr", "u_apb_reset_sync.stage2"]
to     = ["scan_out"]
modes  = ["func", "mbist"]
reason = "scan_out is read by the tester in shift mode only, and in the functional and memory-test modes it follows the last flop of its chain with no receiver"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge"]
reason = "request and acknowledge are the levels of a four-phase handshake, each held until the other side's answer returns, and each passes a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_write", "u_apb.hold_addr", "u_apb.hold_wdata"]
reason = "the access is held in pclk registers from the start of the handshake until the synchronized acknowledge returns, and the core reads it only on reg_strobe, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "the answer is taken in core registers on reg_strobe and held until the next access, and the APB side reads it only once the synchronized acknowledge is seen"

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
