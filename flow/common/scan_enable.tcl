# ============================================================================
# scan_enable.tcl : scan flop enables onto the scan_en port
# ============================================================================

# Synthesis ties every scan enable low. Moving them to scan_en before the
# tie cells are spread saves one tie cell per flop, and scan_en is held low
# by case analysis in functional mode, so timing and function are unchanged.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 1 "scan_en net not found"
}

set moved 0
set tie_nets {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SCE]
  set net    [$enable getNet]
  if { $net == "NULL" || [$net getName] == "scan_en" } {
    continue
  }
  lappend tie_nets $net
  $enable disconnect
  $enable connect $scan_enable
  incr moved
}

# Tie cells left without loads
set removed 0
foreach net [lsort -unique $tie_nets] {
  if { [llength [$net getITerms]] != 1 } {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_enable: $moved scan enables on scan_en, $removed tie cells removed"
