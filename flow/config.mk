# ============================================================================
# config.mk
# ORFS synthesis settings for icicle_hrr on ASAP7
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = icicle_hrr
export PLATFORM           = asap7
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Setup is closed at the slow corner, so synthesis maps against it too.
export CORNER             = WC

# LVT comes first because it sets the flops and clock buffers. SLVT is
# allowed for the critical logic and must stay at or below 32% of cells.
export ASAP7_USE_VT       = LVT RVT SLVT

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period,
# so adders are left to ABC.
export ADDER_MAP_FILE     :=
export SYNTH_ARGS         = -noabc

export SKIP_REPORT_METRICS = 1
