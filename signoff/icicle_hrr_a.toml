# ============================================================================
# icicle_hrr_a.toml
# Sign-off configuration of revision A0
# ============================================================================

include = "signoff/icicle_hrr_a.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/icicle_hrr_a/results/asap7/icicle_hrr/base/1_2_yosys.v"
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after synthesis and are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
stages = 2
reason = "asynchronous reset pins, each into a synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.config_request", "u_cfg_cdc.config_ack", "u_cfg_cdc.core_request",
          "u_cfg_cdc.snapshot_request", "u_cfg_cdc.snapshot_ack"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.bank_seed", "u_ring_node.bank_base", "u_ring_node.bank_size"]
reason = "configuration bank, held by the ring until the core acknowledges the load"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.snapshot_granted", "u_cfg_cdc.snapshot_spilled", "u_cfg_cdc.snapshot_axierr"]
reason = "counter snapshot, held by the core until the ring acknowledges the copy"
