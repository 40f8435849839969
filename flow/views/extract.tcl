# ============================================================================
# extract.tcl : netlists, LEF abstract and parasitics of one level
# ============================================================================

set level   $::env(VIEW_LEVEL)
set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)

read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Netlists and abstract
# ----------------------------------------------------------------------------

# Fill and decap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}

# Written before extraction, which merges the routed wires in memory. The
# netlist without supplies leaves out fill and decap cells. It keeps the
# antenna diodes, unlike the flow's 6_final.v, because the SPEF connects
# their pins.
write_verilog -remove_cells $physical $views/$level.v
write_verilog -include_pwr_gnd $views/${level}_pg.v
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# ----------------------------------------------------------------------------
# Parasitics at each corner
# ----------------------------------------------------------------------------

# The same OpenRCX run and corner scaling as the post-route repair, so the
# views time the layout as it was closed
set ::env(OBJECTS_DIR) $views
source $::env(FLOW_ROOT)/flow/common/eco_common.tcl
write_scaled_parasitics $level
file rename -force $views/$level.spef $views/${level}_typ.spef
