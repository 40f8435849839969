# ============================================================================
# rows.tcl : concentrator rows cut around partitions and SRAMs
# ============================================================================

# The side halo of 25.44 um is wider than the 9.60 um margins between the
# partition row and the core's west and east edges and than half of the
# 40.32 um channels between the partitions (4:1 outline, as placed by
# macros.tcl), so it leaves no sliver of rows that no strap reaches
# (PDN-0179). The same cut clears the SRAM halos.
cut_rows -halo_width_x 25.44 -halo_width_y 10.0
