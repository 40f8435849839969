# ============================================================================
# eco_common.tcl : procedures shared by the post-route ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that are new or have another master than in the given record are
# legalized alone: the others stay locked while the placer runs
proc legalize_changed { masters } {
  set changed {}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    } else {
      lappend changed $inst
    }
  }
  if { [llength $changed] > 0 } {
    set_placement_padding -global -left 0 -right 0
    detailed_placement
  }
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# ----------------------------------------------------------------------------
# SRAM inputs near their slew limit
# ----------------------------------------------------------------------------

# The SRAM's Liberty views limit each input to 0.5952 ns of transition.
# Both ECOs mend an input past the given fraction of that limit on the
# parasitics read, each in its own way. Returns {pin iterm slew} for each
# signal input of a hard macro whose master is not in skip_masters.
set ::sram_input_slew_limit 0.5952

proc sram_inputs_near_limit { fraction skip_masters } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [lsearch -exact $skip_masters [$master getName]] >= 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if { $slew >= $fraction * $::sram_input_slew_limit } {
        lappend found [list $pin $iterm $slew]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only. The slow corner is read
# with 1.12 times their capacitance and the fast one with 0.88 times, the
# spread of the sign-off corners.
#
# Extraction rewrites the routed wires in memory. It merges their paths and
# drops the router's minimum-area patches, and a detailed route after it
# stops on the merged access wires at the SRAM pins and ports (DRT-1010).
# A session that routes therefore reads parasitics extracted in another
# session, and writes its database before it extracts.
proc write_scaled_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  set stream [open $spef]
  set text [read $stream]
  close $stream
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set stream [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
  }
}

proc read_scaled_parasitics { name } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
  }
}
