# ============================================================================
# outline_3.5to1.mk : partition outline of release 1.0
# ============================================================================

# Outline from the first synthesis at 52% starting utilization
export DIE_AREA  = 0 0 1452.00 1300.32
export CORE_AREA = 10.08 11.34 1441.92 1288.98

# 60 um channel between the SRAM columns, for wires only
export SRAM_CHANNEL_LANE = 0
