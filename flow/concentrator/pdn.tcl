# ============================================================================
# pdn.tcl : concentrator power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid: Metal1 rails and TopMetal1 straps in the top's own areas,
# TopMetal2 straps across the die as supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6 -spacing 21.2
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0 -spacing 24.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions: their TopMetal1 supply pins joined from TopMetal2
# ----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells superlayer -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Event SRAMs: Metal5 across the Metal4 supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo {2 2 2 2}
# Few, wide straps: Metal5 is the only horizontal layer across an SRAM, and
# the top's horizontal nets need its tracks there
add_pdn_stripe -grid sram -layer Metal5 -width 6.0 -pitch 72.0 -offset 12.0 -spacing 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
