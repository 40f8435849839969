# ============================================================================
# cts.mk : concentrator clock tree and repair settings
# ============================================================================

export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.08
export TNS_END_PERCENT    = 100
