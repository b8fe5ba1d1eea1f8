# ============================================================================
# tamega_alf.toml  Sign-off configuration of the block
# ============================================================================

include = "signoff/tamega_alf.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/synth/tamega_alf.v"
def   = "build/flow/final/tamega_alf.def"
gds   = "build/flow/final/tamega_alf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
