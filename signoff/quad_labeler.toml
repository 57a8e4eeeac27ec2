# ============================================================================
# quad_labeler.toml : sign-off configuration of the quadrant partition
# ============================================================================

include = "signoff/quad_labeler.limits.toml"
design  = "designs/quad_labeler.json"

[files]
synth = "build/quad_labeler/synth.v"
def   = "build/quad_labeler/final.def"
gds   = "build/quad_labeler/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/quad_labeler/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quad_labeler/shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched on the placed database, after synthesis"
