# ============================================================================
# icicle_hrr_a.toml
# Sign-off configuration of revision A0
# ============================================================================

include = "signoff/icicle_hrr_a.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/icicle_hrr_a/results/1_synth.v"
odb   = "build/icicle_hrr_a/final/final.odb"
gds   = "build/icicle_hrr_a/final/final.gds"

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
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
