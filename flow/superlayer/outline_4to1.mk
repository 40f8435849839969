# ============================================================================
# outline_4to1.mk : partition outline for the 4:1 die
# ============================================================================

# Same free area as the 3.5:1 outline (52% at the start), 108 um wider and
# 24 rows lower: 3,208 sites by 314 rows
export DIE_AREA  = 0 0 1560.00 1209.60
export CORE_AREA = 10.08 11.34 1549.92 1198.26

# The 168 um channel between the SRAM columns keeps a lane of rows at its
# centre for the repeaters of the nets that cross the SRAM rows, with
# 60 um wire strips beside each column (see macros.tcl)
export SRAM_CHANNEL_LANE = 1
