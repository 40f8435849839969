# ============================================================================
# scan_faults.tcl : one scan fault written into a database copy
# ============================================================================

read_db $::env(SCAN_FAULT_IN)
set block [ord::get_db_block]
set fault $::env(SCAN_FAULT)

set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
    lappend names [$inst getName]
  }
}
set names  [lsort $names]
set victim [$block findInst [lindex $names [expr { [llength $names] / 2 }]]]

switch $fault {
  clock {
    # A flop clocked from its own data, so no clock port is reached
    set clock [$victim findITerm CLK]
    $clock disconnect
    $clock connect [[$victim findITerm D] getNet]
  }
  link {
    # One scan data pin cut from its neighbour
    [$victim findITerm SCD] disconnect
  }
  bypass {
    # Reset synchronizers without their test-mode bypass
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
    set low [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L_LO] connect $low
    foreach iterm [[$block findNet test_mode] getITerms] {
      $iterm disconnect
      $iterm connect $low
    }
  }
  default {
    error "unknown fault $fault"
  }
}

puts "scan_faults: $fault at [$victim getName]"
write_db $::env(SCAN_FAULT_OUT)
write_verilog [file rootname $::env(SCAN_FAULT_OUT)].v
