# ============================================================================
# pin_table.tcl : pin and supply tables of both levels
# ============================================================================

# Run from the checkout root:
#   TOP_ODB=... PARTITION_ODB=... OUTPUT=doc/pin_table.rst openroad -no_splash -exit scripts/pin_table.tcl

set output [expr { [info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "doc/pin_table.rst" }]
set levels [list concentrator $::env(TOP_ODB) superlayer $::env(PARTITION_ODB)]

# Interface of a port, by name; a port that matches none stops the script
set interfaces {
  {^(core_clk|bx_clk)$}                 {Clocks}
  {^(core|bx)_rst_n$}                   {Resets}
  {^dl_}                                {Downlink}
  {^ul_}                                {Uplink}
  {^(scan_en|test_mode|scan_in|scan_out)} {Test}
  {^tdc_s(\d)_l(\d)_}                   {TDC, superlayer \1 layer \2}
  {^tdc_l(\d)_}                         {TDC, layer \1}
  {^time_}                              {Time stream}
  {^cfg_}                               {Configuration}
  {^evt_}                               {Readout}
}

proc interface_of { name } {
  set rank 0
  foreach {pattern label} $::interfaces {
    if { [regexp $pattern $name] } {
      return [list $rank [regsub -- "$pattern.*" $name $label]]
    }
    incr rank
  }
  error "pin_table: port $name belongs to no interface"
}

# Rows in interface order, then by position along the edge
proc add_row { bus port direction edge layer start position pitch shape } {
  lassign [interface_of $bus] rank label
  lappend ::keyed [list $rank $label $edge $start [list $label "``$port``" $direction $edge $layer $position $pitch $shape]]
}

proc um { value } {
  return [format "%.2f" [expr { $value / 1000.0 }]]
}

# ----------------------------------------------------------------------------
# Simple reStructuredText table
# ----------------------------------------------------------------------------

proc rst_table { header rows } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule " "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
    if { [llength $lines] == 2 } {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Signal pins of one block, one row per bus or per pin
# ----------------------------------------------------------------------------

proc signal_rows { block } {
  set die [$block getDieArea]
  set bits [dict create]

  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ne "NONE" } {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    if { [llength $boxes] != 1 } {
      error "pin_table: port $name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]

    # Edge and position along it
    if { [$box xMin] == [$die xMin] } {
      set edge west
      set position [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    } elseif { [$box xMax] == [$die xMax] } {
      set edge east
      set position [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    } elseif { [$box yMax] == [$die yMax] } {
      set edge north
      set position [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    } elseif { [$box yMin] == [$die yMin] } {
      set edge south
      set position [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    } else {
      error "pin_table: port $name is not on the die edge"
    }

    set index {}
    set bus $name
    regexp {^(.*)\[(\d+)\]$} $name -> bus index
    set direction [string tolower [$bterm getIoType]]
    set shape "[um [expr { [$box xMax] - [$box xMin] }]] x [um [expr { [$box yMax] - [$box yMin] }]]"
    dict lappend bits $bus [list $index $edge $position [[$box getTechLayer] getName] $direction $shape]
  }

  # A bus whose bits stand in order on one edge, layer and shape takes one row
  set ::keyed {}
  foreach bus [lsort -dictionary [dict keys $bits]] {
    set members [lsort -dictionary -index 0 [dict get $bits $bus]]
    set first [lindex $members 0]
    set last  [lindex $members end]
    set count [llength $members]
    set alike 1
    set steps {}
    set previous {}
    foreach member $members {
      foreach field {1 3 4 5} {
        if { [lindex $member $field] ne [lindex $first $field] } {
          set alike 0
        }
      }
      if { $previous ne "" } {
        lappend steps [expr { [lindex $member 2] - $previous }]
      }
      set previous [lindex $member 2]
    }
    set ordered [expr { $count == 1 || [tcl::mathfunc::min {*}$steps] > 0 || [tcl::mathfunc::max {*}$steps] < 0 }]

    lassign $first lsb edge start layer direction shape
    if { $lsb eq "" } {
      add_row $bus $bus $direction $edge $layer $start [um $start] "" $shape
      continue
    }
    if { $alike && $ordered } {
      set position [um $start]
      set pitch ""
      if { $count > 1 } {
        set position "[um $start] to [um [lindex $last 2]]"
        set distances [lmap step $steps { um [expr { abs($step) }] }]
        set low  [tcl::mathfunc::min {*}$distances]
        set high [tcl::mathfunc::max {*}$distances]
        set pitch [expr { $low == $high ? $low : "$low to $high" }]
      }
      add_row $bus "$bus\[[lindex $last 0]:$lsb\]" $direction $edge $layer $start $position $pitch $shape
      continue
    }

    # Bits out of order: one row each
    foreach member $members {
      lassign $member index edge position layer direction shape
      add_row $bus "$bus\[$index\]" $direction $edge $layer $position [um $position] "" $shape
    }
  }

  # Stable sorts, last key first
  set rows {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 [lsort -dictionary -index 2 [lsort -real -index 3 $::keyed]]]] {
    lappend rows [lindex $entry 4]
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Supply straps of one block
# ----------------------------------------------------------------------------

proc supply_rows { block } {
  set die [$block getDieArea]
  set rows {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if { $bterm eq "NULL" } {
      error "pin_table: no supply pin $net"
    }

    # Straps by layer; the short pin shapes at the die edge lie on a strap
    set straps [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set width  [expr { [$box xMax] - [$box xMin] }]
        set height [expr { [$box yMax] - [$box yMin] }]
        if { max($width, $height) < 10000 } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $width > $height } {
          dict lappend straps $layer [list horizontal [expr { ([$box yMin] + [$box yMax]) / 2 }] $height \
            [$box xMin] [$box xMax] [$die xMin] [$die xMax] west east]
        } else {
          dict lappend straps $layer [list vertical [expr { ([$box xMin] + [$box xMax]) / 2 }] $width \
            [$box yMin] [$box yMax] [$die yMin] [$die yMax] south north]
        }
      }
    }

    foreach layer [dict keys $straps] {
      set full {}
      set short {}
      foreach strap [lsort -integer -index 1 [dict get $straps $layer]] {
        lassign $strap orientation centre width low high die_low die_high near far
        if { $low == $die_low && $high == $die_high } {
          lappend full $strap
        } else {
          lappend short $strap
        }
      }
      foreach group [list $full $short] reach [list "$near and $far edges" "neither edge"] {
        if { [llength $group] == 0 } {
          continue
        }
        set centres [lmap strap $group { lindex $strap 1 }]
        set widths  [lsort -unique [lmap strap $group { um [lindex $strap 2] }]]
        set steps {}
        foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
          lappend steps [um [expr { $b - $a }]]
        }
        set pitch [join [lsort -unique -real $steps] ", "]
        set position [um [lindex $centres 0]]
        if { [llength $centres] > 1 } {
          set position "[um [lindex $centres 0]] to [um [lindex $centres end]]"
        }
        if { $reach eq "neither edge" } {
          lassign [lindex $group 0] orientation centre width low high
          set reach "neither edge ([um $low] to [um $high])"
        }
        lappend rows [list $net $layer [lindex [lindex $group 0] 0] [llength $group] [join $widths ", "] $pitch $position $reach]
      }
    }
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

set text [list \
  ".. Generated by scripts/pin_table.tcl (make pin-table) from the routed" \
  "   databases of both levels. Edit the generator, not this file." \
  ""]

set signal_header {Interface Port Direction Edge Layer {Position (um)} {Pitch (um)} {Shape (um)}}
set supply_header {Net Layer Direction Straps {Width (um)} {Pitch (um)} {Centres (um)} Reaches}

foreach {level path} $levels {
  if { ![file readable $path] } {
    error "pin_table: missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if { [$block getName] ne $level } {
    error "pin_table: $path holds [$block getName], not $level"
  }
  set die [$block getDieArea]
  set size "[um [expr { [$die xMax] - [$die xMin] }]] x [um [expr { [$die yMax] - [$die yMin] }]] um"

  lappend text \
    "The signal pins of ``$level``, whose die is $size, are given in" \
    "the following table. Positions are pin centres along the edge, from" \
    "the die's southwest corner, and a bus runs from bit 0 to its top bit." \
    "" \
    [rst_table $signal_header [signal_rows $block]] \
    "" \
    "The supply pins of ``$level`` are given in the following table." \
    "" \
    [rst_table $supply_header [supply_rows $block]] \
    ""
  odb::dbDatabase_destroy $db
}

set file [open $output w]
puts -nonewline $file [join $text "\n"]
close $file
puts "pin_table: wrote $output"
