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
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/icicle_hrr_a.lef"
built     = "build/icicle_hrr_a/views/icicle_hrr_a.lef"

[[rebuilt]]
committed = "views/icicle_hrr_a_*.lib"
built     = "build/icicle_hrr_a/views/icicle_hrr_a_*.lib"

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
# Scan port budgets in the functional mode
# ----------------------------------------------------------------------------

# The specification budgets the scan ports only in the shift mode. In the
# functional mode they carry no data, but the chain ends are live flops, so
# the SDC gives them half of their chain's clock period; these entries state
# that budget. Chain 16 runs on clk_ring.
[[timing.port]]
name      = "scan_in[16]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[16]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "bursts start on 32-byte beats, so the low five address bits are always 0"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
          "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are one to four beats, so the length's upper six bits are always 0"

[[allow]]
what   = "constant_output"
names  = ["axi_awid[3]", "axi_arid[3]"]
reason = "the ID carries the bin number, 0 to 7, in its lower three bits"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "OKAY and EXOKAY are both success, so only bit 1 of a response is read"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "the refill reader counts the beats of each burst that it issued"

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
