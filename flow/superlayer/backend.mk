# ============================================================================
# backend.mk : superlayer clock tree and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair after it
# ----------------------------------------------------------------------------

# The tree is built by flow/clock/partition_cts.tcl in a session of its own,
# and cts_repair.tcl then repairs both corners against the built tree.
export SUPERLAYER_SDC    = $(FLOW_ROOT)/constraints/superlayer/func.sdc
export CLOCK_SDC         = $(SUPERLAYER_SDC)
export CLOCK_SKIP_REPAIR = 1
export HOLD_SLACK_MARGIN = 0.08
