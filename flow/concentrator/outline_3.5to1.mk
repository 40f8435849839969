# ============================================================================
# outline_3.5to1.mk : top outline of release 1.0
# ============================================================================

# Four partitions, three 40 um channels and 36 um margins across. Up, the
# die is as tall as an aspect of 3.5:1 allows, so that the south strip
# under the partition row is 359 um high.
export DIE_AREA  = 0 0 6000.00 1712.34
export CORE_AREA = 10.08 11.34 5989.92 1701.00
