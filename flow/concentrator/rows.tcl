# ============================================================================
# rows.tcl : concentrator rows cut around partitions and SRAMs
# ============================================================================

# The side halo equals the 25.44 um margin between the partition row and the
# core edges, so it also clears the 40 um channels and leaves no sliver of
# rows that no strap reaches (PDN-0179). The same cut clears the SRAM halos.
cut_rows -halo_width_x 25.44 -halo_width_y 10.0
