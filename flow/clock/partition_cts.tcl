# ============================================================================
# partition_cts.tcl : superlayer clock trees
# ============================================================================

set root     [expr { [info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : [pwd] }]
set platform [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/ihp-sg13g2" }]
set results  [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/superlayer/results/ihp-sg13g2/superlayer/base" }]
set sdc_file [expr { [info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/superlayer/flow.sdc" }]
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Views and placed database
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib

read_db $results/3_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# Withdrawn cells stay out of the tree and of every repair
set withdrawn {}
set list_file [open $root/flow/qualified_cells.csv]
foreach line [split [read $list_file] "\n"] {
  lassign [split $line ","] cell status
  if { $status == "withdrawn" } {
    lappend withdrawn $cell
  }
}
close $list_file
set_dont_use $withdrawn

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bands between the SRAM rows
# ----------------------------------------------------------------------------

set sram_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_rows [[$inst getBBox] yMax]
  }
}
set sram_rows [lsort -unique -integer $sram_rows]

proc band_of { y rows } {
  set band 0
  foreach top $rows {
    if { $y >= $top } {
      incr band
    }
  }
  return $band
}

# Sinks of a net grouped by band, each as {iterm x y}
proc sinks_by_band { net rows } {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [band_of $y $rows] [list $iterm $x $y]
  }
  return $groups
}

proc centroid { members } {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}

# A new clock net from the driver pin to the members' pins
proc drive_members { block name driver_pin members } {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $driver_pin connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Clock gates at their sinks
# ----------------------------------------------------------------------------

# Each gate is placed at the centroid of its sinks in the band that holds
# most of them, and every further band gets a copy of the gate on the same
# clock, enable and test enable. A gated subtree across an SRAM row was the
# builder's slowest branch, and every other branch was padded up to it.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $gate_master } {
    lappend gates $inst
  }
}

set gate_copies 0
foreach inst $gates {
  set groups [sinks_by_band [[$inst findITerm GCLK] getNet] $sram_rows]
  set order {}
  dict for {band members} $groups {
    lappend order [list $band [llength $members]]
  }
  if { ![llength $order] } {
    continue
  }
  set order [lsort -integer -decreasing -index 1 $order]

  $inst setLocation {*}[centroid [dict get $groups [lindex $order 0 0]]]
  foreach entry [lrange $order 1 end] {
    set members [dict get $groups [lindex $entry 0]]
    set name "[$inst getName]_band_[lindex $entry 0]"
    set copy [odb::dbInst_create $block $gate_master $name]
    $copy setLocation {*}[centroid $members]
    $copy setPlacementStatus PLACED
    foreach term {CLK GATE SCE} {
      [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    drive_members $block $name [$copy findITerm GCLK] $members
    incr gate_copies
  }
}
puts "partition_cts: [llength $gates] clock gates placed at their sinks, $gate_copies copies for sinks in another band"

# ----------------------------------------------------------------------------
# Register roots by band
# ----------------------------------------------------------------------------

# The ungated core_clk registers of each band get a root buffer of their
# own, so that each band is built as a separate subtree and the balancer
# pads the bands against each other. A single register tree reached the
# outer bands up to 0.25 ns after the central one.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net   [$block findNet core_clk]
set groups      [dict create]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || $master == $gate_master || [string match sg13g2_buf* [$master getName]] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend groups [band_of $y $sram_rows] [list $iterm $x $y]
}

dict for {band members} $groups {
  set name   clock_band_root_$band
  set buffer [odb::dbInst_create $block $root_master $name]
  $buffer setLocation {*}[centroid $members]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  drive_members $block $name [$buffer findITerm X] $members
  puts "partition_cts: [llength $members] core_clk registers of band $band under $name"
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too, so no leaf cluster
# takes more than 8 sinks. No non-default rule is applied: the clock nets
# under a double-width rule came out open in the sign-off trace.
#
# The builder treats every clock gate and band root as a sink with the
# latency of its own subtree and pads all other branches up to the slowest
# one. Buffers 400 um apart and leaf clusters up to 200 um across take one
# repeater level out of the long branches.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 200 \
  -distance_between_buffers     400 \
  -apply_ndr                    none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Leaf nets across the SRAM rows
# ----------------------------------------------------------------------------

# The H-tree's taps fall on the SRAM rows, and the builder moves those
# buffers to the row's edge, so a leaf could sit up to 600 um from registers
# on the far side of an SRAM (leaf nets of 0.2 pF, 257 ps slew at typical
# in the first routed run). Each leaf buffer is moved to the centroid of its
# sinks. Where its sinks lie in more than one band between the SRAM rows,
# each further band gets a copy of the buffer on the same input net, so the
# depth of the tree does not change. A branch buffer that drives a few sinks
# beside its buffers gives its sinks in other bands a copy in the same way.
proc is_clock_buffer { inst } {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  return [expr { $net != "NULL" && [$net getSigType] == "CLOCK" }]
}

proc input_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Net for a copy's input: the leaf's own input net while it has room under
# the fanout limit of 8, else the output of a copy of its driver, which
# hangs on the driver's input net and takes the further copies
proc copy_input { block input } {
  if { [input_loads $input] < 8 } {
    return $input
  }
  if { [dict exists $::driver_copies [$input getName]] } {
    set net [dict get $::driver_copies [$input getName]]
    if { [input_loads $net] < 8 } {
      return $net
    }
  }
  set driver ""
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![is_clock_buffer $driver] } {
    utl::error FLW 90 "clock net [$input getName] is full and has no buffer to copy"
  }
  set upper [[$driver findITerm A] getNet]
  if { [input_loads $upper] >= 8 } {
    utl::error FLW 91 "clock net [$upper getName] is full"
  }
  set name "clock_band_driver_[dict size $::driver_copies]"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $upper
  [$copy findITerm X] connect $net
  dict set ::driver_copies [$input getName] $net
  return $net
}

set driver_copies [dict create]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { [is_clock_buffer $inst] } {
    lappend leaf_buffers $inst
  }
}

set moved  0
set copies 0
foreach inst $leaf_buffers {
  set output [[$inst findITerm X] getNet]
  set groups [dict create]
  set buffer_loads 0
  foreach iterm [$output getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_clock_buffer [$iterm getInst]] } {
      incr buffer_loads
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [band_of $y $sram_rows] [list $iterm $x $y]
  }
  if { [dict size $groups] == 0 } {
    continue
  }

  # A leaf keeps the band with the most sinks. A branch that also drives
  # sinks stays in place, and its sinks in other bands get copies.
  set order {}
  dict for {band members} $groups {
    lappend order [list $band [llength $members]]
  }
  set order [lsort -integer -decreasing -index 1 $order]
  set first 1
  if { $buffer_loads > 0 } {
    set home [band_of [lindex [$inst getLocation] 1] $sram_rows]
    set order [lsearch -all -inline -not -index 0 $order $home]
    set first 0
  }
  set input [[$inst findITerm A] getNet]
  foreach entry $order {
    set members [dict get $groups [lindex $entry 0]]
    lassign [centroid $members] center_x center_y

    if { $first } {
      lassign [$inst getLocation] old_x old_y
      if { abs($center_x - $old_x) + abs($center_y - $old_y) > 50 * $dbu } {
        $inst setLocation $center_x $center_y
        incr moved
      }
      set first 0
      continue
    }

    set name "clock_band_copy_$copies"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation $center_x $center_y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [copy_input $block $input]
    drive_members $block $name [$copy findITerm X] $members
    incr copies
  }
}
puts "partition_cts: $moved leaf buffers moved to their sinks, $copies copies for sinks in another band,\
  [dict size $driver_copies] drivers copied for room"

# ----------------------------------------------------------------------------
# Legalize the tree
# ----------------------------------------------------------------------------

global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance after legalization
# ----------------------------------------------------------------------------

# The builder balances subtree means from its own estimate, before
# legalization and the leaf moves, in steps of one delay buffer (about
# 0.11 ns), and leaves gated subtrees up to 0.15 ns off the mean. Each unit
# (a gate with its subtree, an SRAM clock pin, a leaf buffer of a band tree
# or a register on a branch net of one) is brought within half a step of
# the mean register arrival. A late branch loses a delay buffer where no
# register below it would pass the earliest one, and an early unit gets an
# sg13g2_buf_8 in front of its clock pin.
proc clock_arrivals {} {
  set arrivals [dict create]
  set pins [concat \
    [get_pins -of [get_cells -hierarchical -filter "ref_name=~sg13g2_buf*||ref_name==sg13g2_slgcp_1"] -filter "direction==input"] \
    [get_pins -of [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"]]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) < 1e6 } {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
    }
  }
  return $arrivals
}

# Register and macro clock pins below a net, through buffers and gates
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf* $master] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" } {
        lappend sinks {*}[clock_sinks $output]
      }
    } elseif { $master == "sg13g2_slgcp_1" } {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_arrivals { arrivals sinks } {
  set values {}
  foreach iterm $sinks {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $arrivals $key] } {
      lappend values [dict get $arrivals $key]
    }
  }
  return $values
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc under_band_root { inst } {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match clock_band_root_* [$inst getName]] } {
      return 1
    }
    if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
      return 0
    }
  }
  return 0
}

set stage         0.11
set tolerance     0.06
set trim_master   [[ord::get_db] findMaster sg13g2_buf_8]
set bypassed      0
set trim_buffers  0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [clock_arrivals]
  set registers {}
  foreach pin [get_pins -of [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) < 1e6 } {
      lappend registers $arrival
    }
  }
  set target   [mean $registers]
  set earliest [tcl::mathfunc::min {*}$registers]
  set changed  0

  # Each change moves one unit by one stage, so the mean barely moves. A
  # larger move means buffers landed above the units and the loop is stopped.
  if { $round == 0 } {
    set first_target $target
  } elseif { abs($target - $first_target) > $tolerance } {
    utl::error FLW 92 [format "clock balance moved the mean register arrival from %.3f to %.3f ns" $first_target $target]
  }

  # Late branches lose a delay buffer
  set touched [dict create]
  foreach inst [$block getInsts] {
    if { ![string match delaybuf*_core_clk [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set sinks  [clock_sinks $output]
    set values [sink_arrivals $arrivals $sinks]
    if { ![llength $values] || [mean $values] - $target < $tolerance } {
      continue
    }
    if { [tcl::mathfunc::min {*}$values] - $stage < $earliest } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if { [input_loads $input] - 1 + [input_loads $output] > 8 } {
      continue
    }
    set clash 0
    foreach iterm $sinks {
      if { [dict exists $touched $iterm] } {
        set clash 1
      }
    }
    if { $clash } {
      continue
    }
    foreach iterm $sinks {
      dict set touched $iterm 1
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
    incr changed
  }

  # Early units get one stage
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { $master == $gate_master } {
      set values [sink_arrivals $arrivals [clock_sinks [[$inst findITerm GCLK] getNet]]]
      if { [llength $values] && [dict exists $arrivals "[$inst getName]/CLK"] } {
        lappend units [list [$inst findITerm CLK] [mean $values]]
      }
    } elseif { [$master isBlock] } {
      foreach iterm [$inst getITerms] {
        set values [sink_arrivals $arrivals [list $iterm]]
        if { [$iterm isInputSignal] && [llength $values] } {
          lappend units [list $iterm [lindex $values 0]]
        }
      }
    } elseif { [is_clock_buffer $inst] && [under_band_root $inst] } {
      set sinks  {}
      set branch 0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [[[$iterm getInst] getMaster] getName]
        if { [string match sg13g2_buf* $load] || $load == "sg13g2_slgcp_1" } {
          set branch 1
        } else {
          lappend sinks $iterm
        }
      }

      # A register on a branch net sits a level short of its neighbours,
      # so it is a unit of its own
      if { $branch } {
        foreach iterm $sinks {
          set values [sink_arrivals $arrivals [list $iterm]]
          if { [llength $values] } {
            lappend units [list $iterm [lindex $values 0]]
          }
        }
        continue
      }
      set values [sink_arrivals $arrivals $sinks]
      if { [llength $values] && [llength $values] == [llength $sinks] } {
        lappend units [list [$inst findITerm A] [mean $values]]
      }
    }
  }
  foreach unit $units {
    lassign $unit pin arrival
    if { $target - $arrival < $tolerance } {
      continue
    }
    set name   "clock_trim_$trim_buffers"
    set buffer [odb::dbInst_create $block $trim_master $name]
    $buffer setLocation {*}[lrange [$pin getAvgXY] 1 2]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$pin getNet]
    drive_members $block $name [$buffer findITerm X] [list [list $pin]]
    incr trim_buffers
    incr changed
  }

  puts [format "partition_cts: balance round %d, mean %.3f ns, %d changes" $round $target $changed]
  if { $changed == 0 } {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
puts "partition_cts: $bypassed delay buffers bypassed, $trim_buffers buffers added"

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which is
# known only now, so the constraints are read again with the tree marked
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -clocks core_clk -scenes $corner
  report_clock_latency -clocks bx_clk -scenes $corner
}

# Insertion at the slow corner from the loads of the clock pin to the
# registers, which leaves out the outside driver. The mean goes to the top,
# which balances its own registers against it.
set latency_file [open $results/clock_latency.txt w]
foreach clock {core_clk bx_clk} {
  set pin_arrivals {}
  foreach pin [get_pins -of [get_nets $clock] -filter "direction==input"] {
    lappend pin_arrivals [get_property $pin arrival_max_rise]
  }
  set pin_arrival [tcl::mathfunc::min {*}$pin_arrivals]
  set arrivals {}
  foreach pin [get_pins -of [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) < 1e6 } {
      lappend arrivals [expr { $arrival - $pin_arrival }]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  puts $latency_file [format "%-10s %6.3f" $clock $mean]
  puts [format "partition_cts: %s insertion from the pin %.3f to %.3f ns, mean %.3f, %d registers" \
    $clock [lindex $arrivals 0] [lindex $arrivals end] $mean [llength $arrivals]]
}
close $latency_file

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results/4_1_cts.odb
write_sdc $results/4_cts.sdc
