# ============================================================================
# pdn.tcl : superlayer power grid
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
# Cell grid: Metal1 rails, TopMetal1 straps as supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6 \
  -spacing 21.2 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid: Metal5 across the Metal4 supply pins
# ----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4, which the cell
# grid never touches, so horizontal Metal5 straps cross every one of them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo {2 2 2 2}

add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0 -spacing 9.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
