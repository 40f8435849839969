# ============================================================================
# outline_4to1.mk : top outline for the 4:1 die
# ============================================================================

# Four 1,560 um partitions, three 40 um channels and 19.68 um margins
# across; up, a 30 um north strip, the 1,209.6 um partitions and a 359 um
# south strip, as at 3.5:1. Aspect 3.95, 10,378,889 um2.
export DIE_AREA  = 0 0 6400.32 1621.62
export CORE_AREA = 10.08 11.34 6390.24 1610.28
