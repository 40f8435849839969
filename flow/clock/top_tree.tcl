# ============================================================================
# top_tree.tcl : concentrator clock trunks, H-trees and taps on own lanes
# ============================================================================

set root       [expr { [info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : [pwd] }]
set platform   [expr { [info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/ihp-sg13g2" }]
set results    [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/concentrator/results/ihp-sg13g2/concentrator/base" }]
set views      [expr { [info exists ::env(PARTITION_RESULTS)] ? $::env(PARTITION_RESULTS) : "$root/build/superlayer/results/ihp-sg13g2/superlayer/base" }]
set sdc_file   [expr { [info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/concentrator/func.sdc" }]
set sram       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Views and placed database
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/superlayer_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/superlayer_fast.lib

read_db $results/3_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# Clock wires are estimated as the trunks' Metal5 as extracted at the slow
# corner. On the 1.1 build (top route 15) a Metal5 clock net with no
# neighbour read 0.63 ohm/um and 0.110 fF/um with the corner's 1.12
# capacitance scale, against the platform's Metal5 figures of 0.684 ohm/um
# and 0.0857 fF/um. The lanes below keep the trunks without neighbours.
set_wire_rc -clock -resistance 6.3e-4 -capacitance 1.10e-4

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

# Mean insertion inside the partition at the slow corner, written by its
# own tree step. The partition views predate that tree, so the top's
# registers are balanced against this figure.
source $root/flow/concentrator/clock_passes.tcl
set partition_latency [read_partition_latency $views/clock_latency.txt]

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set partitions [find_partitions]
set sram_top 0
foreach inst [$block getInsts] {
  if { [string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
    set sram_top [expr { max($sram_top, [[$inst getBBox] yMax]) }]
  }
}
if { [llength $partitions] != 4 || $sram_top == 0 } {
  utl::error FLW 41 "expected four partitions and the event SRAMs"
}
set partition_bottom [[[lindex $partitions 0] getBBox] yMin]

# The trunks run in the band between the SRAM halo and the row cut under
# the partitions. On the 1.1 build the legalizer mixed both clocks' trunks
# and branches into four rows, the router laid them side by side on
# Metal5, and the west branches, which also run beside the trunk from the
# west root, read 130 to 185 fF of coupling once extracted: the west pins
# arrived up to 0.31 ns late. Each wire of the tree now has a lane of its
# own, two rows apart, held by fixing its buffers there: from the
# partition edge down, the branches into the pins, the H-tree's first
# level, the trunk from the root and the taps, core_clk above bx_clk.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo       [expr { round(10.0 * $dbu) }]
set band_top   [expr { $partition_bottom - $halo - $row_height }]
set band_low   [expr { $sram_top + $halo }]
set lane_pitch [expr { 2 * $row_height }]
set lane_count 8
if { $band_top - $band_low < $lane_count * $lane_pitch } {
  utl::error FLW 42 "no band for the clock lanes above the SRAM pin edge"
}

# Row pieces of the band by their origin
set band_rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if { $row_y >= $band_low && $row_y <= $band_top } {
    dict lappend band_rows $row_y $row
  }
}
set top_row [tcl::mathfunc::max {*}[dict keys $band_rows]]

proc lane_y { role clock_index } {
  return [expr { $::top_row - (2 * $role + $clock_index) * $::lane_pitch }]
}

# Long runs take a buffer every millimetre, since the stage delay, not the
# wire, sets the insertion. The branches into the partition pins keep
# 500 um so that the pins see a sharp edge.
set segment      [expr { round(1000.0 * $dbu) }]
set leaf_segment [expr { round(500.0 * $dbu) }]
set trunk_cell [$db findMaster sg13g2_buf_16]
set tap_cell   [$db findMaster sg13g2_buf_8]

# ----------------------------------------------------------------------------
# Buffer placement helpers
# ----------------------------------------------------------------------------

# The station regions cover the band under each partition, and the
# legalizer keeps every cell outside a group out of them. A clock buffer
# placed inside one therefore joins that region's group, or it would be
# legalized hundreds of microns away from its load.
proc join_region { inst } {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

proc add_buffer { name master x y input output } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  join_region $inst
  if { [dict exists $::band_rows $y] } {
    fix_on_lane $inst $x $y
  }
  return $inst
}

# A buffer on a lane goes on the row's site grid at its lane and is fixed
# there for the rest of the flow, so that legalization moves the cells
# under it, not the buffer. It steps east by sites past a buffer fixed
# before it. The orientation goes first, since setting it after the
# location mirrors the cell about its origin, one row down.
set lane_boxes [dict create]
proc fix_on_lane { inst x y } {
  set width [[$inst getMaster] getWidth]
  set row {}
  foreach piece [dict get $::band_rows $y] {
    set box [$piece getBBox]
    if { $x >= [$box xMin] && $x + $width <= [$box xMax] } {
      set row $piece
      break
    }
  }
  if { $row == {} } {
    utl::error FLW 49 "no row under [$inst getName] at [expr { $x / double($::dbu) }] um on its lane"
  }
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr { $origin + round(double($x - $origin) / $site) * $site }]
  set taken [expr { [dict exists $::lane_boxes $y] ? [dict get $::lane_boxes $y] : {} }]
  set moved 1
  while { $moved } {
    set moved 0
    foreach span $taken {
      lassign $span from to
      if { $x < $to && $x + $width > $from } {
        set x [expr { $origin + int(ceil(double($to - $origin) / $site)) * $site }]
        set moved 1
      }
    }
  }
  if { $x + $width > [[$row getBBox] xMax] } {
    utl::error FLW 49 "no room on the lane for [$inst getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::lane_boxes $y [list $x [expr { $x + $width }]]
}

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Repeaters at equal steps from (x1, y) to (x2, y), then a node buffer at
# x2. Every branch of one level has the same length, so it gets the same
# count and the same spacing.
proc add_branch { prefix master x1 x2 y input segment } {
  set length [expr { abs($x2 - $x1) }]
  set steps  [expr { max(1, int(ceil(double($length) / $segment))) }]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr { $x1 + ($x2 - $x1) * $step / $steps }]
    set next [add_net ${prefix}_${step}]
    add_buffer ${prefix}_buf_${step} $master $x $y $net $next
    set net $next
  }
  return $net
}

# ----------------------------------------------------------------------------
# Trunk and H-tree for each clock
# ----------------------------------------------------------------------------

set tap_nets     {}
set trunk_nets   {}

set lane 0
foreach clock {core_clk bx_clk} {
  set port_net [$block findNet $clock]
  set port_box [[$block findBTerm $clock] getBBox]
  set lane_y   [lane_y 2 $lane]

  # Sinks: the four partition pins and the top's own clock pins
  set pins {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "superlayer" } {
      lappend pins $iterm
    } else {
      lappend sinks $iterm
    }
    $iterm disconnect
  }
  if { [llength $pins] != 4 } {
    utl::error FLW 43 "$clock reaches [llength $pins] partition pins, expected 4"
  }
  set pins [lsort -command { apply { {a b} {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
  } } } $pins]
  set pin_x [lmap iterm $pins { expr { ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 } }]

  # Root at the port, up the west edge into the band, then east to the middle
  set root_x [expr { [$core xMin] + round(5.0 * $dbu) }]
  set root_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
  set root_net [add_net ${clock}_root]
  add_buffer ${clock}_root_buf $trunk_cell $root_x $root_y $port_net $root_net

  set middle_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 3]) / 2 }]
  set rise [expr { $lane_y - $root_y }]
  set net  $root_net
  set steps [expr { max(1, int(ceil(double($rise) / $segment))) - 1 }]
  for {set step 1} {$step <= $steps} {incr step} {
    set next [add_net ${clock}_rise_${step}]
    add_buffer ${clock}_rise_buf_${step} $trunk_cell $root_x [expr { $root_y + $rise * $step / ($steps + 1) }] $net $next
    set net $next
  }
  set middle_net [add_branch ${clock}_trunk $trunk_cell $root_x $middle_x $lane_y $net $segment]
  set h1_y [lane_y 1 $lane]
  set h2_y [lane_y 0 $lane]

  # H-tree: the middle to the two pair centres, each centre to its two pins
  set leaves {}
  foreach pair {{0 1} {2 3}} side {west east} {
    set pair_x [expr { ([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2 }]
    set pair_net [add_branch ${clock}_h1_${side} $trunk_cell $middle_x $pair_x $h1_y $middle_net $segment]
    foreach index $pair {
      set leaf_net [add_branch ${clock}_h2_${index} $trunk_cell $pair_x [lindex $pin_x $index] $h2_y $pair_net $leaf_segment]
      [lindex $pins $index] connect $leaf_net
      lappend leaves $leaf_net
    }
  }

  foreach net [$block getNets] {
    if { [string match "${clock}_*" [$net getName]] } {
      lappend trunk_nets $net
    }
  }

  # Taps for the top's own registers, each at its leaf
  set tap_y [lane_y 3 $lane]
  for {set index 0} {$index < 4} {incr index} {
    set tap_net [add_net ${clock}_tap_${index}]
    add_buffer ${clock}_tap_buf_${index} $tap_cell [lindex $pin_x $index] $tap_y [lindex $leaves $index] $tap_net
    lappend tap_nets $tap_net
  }

  # Each top sink joins the tap of the nearest partition pin
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set nearest 0
    for {set index 1} {$index < 4} {incr index} {
      if { abs($x - [lindex $pin_x $index]) < abs($x - [lindex $pin_x $nearest]) } {
        set nearest $index
      }
    }
    $iterm connect [$block findNet ${clock}_tap_${nearest}]
  }
  puts "top_trunk: $clock with [llength $sinks] top sinks on four taps"
  incr lane
}

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------

# The lanes hold the buffers, not the wires: on the first 1.2 trial the
# router still laid the west branches beside each other and beside
# station data wires on Metal5, with 90 to 185 fF of coupling on a net.
# The trunk and branch nets therefore keep three times the Metal5 spacing
# and twice the Metal4 spacing through routing, at the default width.
create_ndr -name trunk_spacing -spacing {Metal4 *2 Metal5 *3}
set ndr [$block findNonDefaultRule trunk_spacing]
foreach net $trunk_nets {
  if { ![string match "*_tap_*" [$net getName]] } {
    $net setNonDefaultRule $ndr
  }
}

global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach net $trunk_nets {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set location [[$driver getInst] getLocation]
    puts [format "top_trunk: %-24s at %8.2f %8.2f" [[$driver getInst] getName] \
      [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  }
}

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# Only listed nets get a tree, and those behind a clock gate are listed too
set tree_nets [lmap net $tap_nets { $net getName }]
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] == "CLK" } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated != "NULL" } {
        lappend tree_nets [$gated getName]
      }
    }
  }
}

clock_tree_synthesis \
  -clk_nets                     [join $tree_nets " "] \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers     200 \
  -apply_ndr                    none \
  -repair_clock_nets

# Loads of a buffer that drives only registers and gates, with the
# centres of their cells, or none for any other net
proc leaf_loads { net } {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  if { ![string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getIoType] != "INPUT" } {
      continue
    }
    if { [string match "sg13g2_buf_*" [[$load getMaster] getName]] || [[$load getMaster] isBlock] } {
      return {}
    }
    set box [$load getBBox]
    lappend loads [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
  return $loads
}

proc centroid { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

# The builder divides the 100 um cluster diameter by the shorter side of
# the sink region. A tap's band is about 100 um high and 1560 um long, so
# along the band the limit comes to 1600 um, and on routes 12 and 13
# u_ul_tx.ul_data[11] at the west edge shared a leaf with seven registers
# 800 to 1000 um east of it. Loads more than 200 um from the median of
# their leaf are therefore moved, west and east apart, to a new buffer of
# the leaf's cell beside them. It is driven from the leaf's input, so they
# keep the leaf's depth.
set far_groups 0
set far_distance [expr { 200 * $dbu }]
foreach net [$block getNets] {
  set loads [leaf_loads $net]
  if { [llength $loads] < 2 } {
    continue
  }
  set middle [expr { [llength $loads] / 2 }]
  set median_x [lindex [lsort -integer -index 0 $loads] $middle 0]
  set median_y [lindex [lsort -integer -index 1 $loads] $middle 1]
  set near 0
  set far [dict create west {} east {}]
  foreach load $loads {
    lassign $load x y
    if { abs($x - $median_x) + abs($y - $median_y) <= $far_distance } {
      incr near
    } else {
      dict lappend far [expr { $x < $median_x ? "west" : "east" }] $load
    }
  }
  if { $near == 0 } {
    continue
  }
  set leaf [[$net getFirstOutput] getInst]
  dict for {side group} $far {
    if { [llength $group] == 0 } {
      continue
    }
    set far_net [add_net clock_far_${far_groups}_net]
    add_buffer clock_far_${far_groups} [$leaf getMaster] {*}[centroid $group] [[$leaf findITerm A] getNet] $far_net
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $far_net
    }
    incr far_groups
  }
}
puts "top_trunk: $far_groups far groups on buffers of their own"

# Liberty's fanout limit of 8 holds on clock nets too. The tree builder
# left some branch buffers with 16 loads, and a far group's buffer can be
# the ninth load of its branch. Such loads are split into groups of eight,
# west to east, each behind a buffer of the driver's kind.
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set master [[[$net getFirstOutput] getInst] getMaster]
  set cell [expr { [string match "sg13g2_buf_*" [$master getName]] ? [$master getName] : "sg13g2_buf_8" }]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr { $first + 7 }]]
    lassign [lindex $group 0] x y
    set name "clock_split_${split}"
    insert_buffer -buffer_cell $cell -load_pins [lmap entry $group { lindex $entry 2 }] \
      -buffer_name $name -net_name ${name}_net \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    incr split
  }
}
puts "top_trunk: $split buffers split clock nets over eight loads"

# The builder can leave a leaf buffer far from its registers: one bx_clk
# leaf stood 700 um west of its seven u_dl_decoder registers (0.2 pF, 160 ps
# of clock-pin slew at typical, and a late clock behind a hold miss at
# dl_frame). A buffer that drives only registers and gates moves to the
# centroid of their pins when one lies over 100 um away.
set moved 0
foreach net [$block getNets] {
  set loads [leaf_loads $net]
  if { [llength $loads] == 0 } {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  lassign [$inst getLocation] from_x from_y
  set farthest 0
  foreach load $loads {
    lassign $load x y
    set farthest [expr { max($farthest, abs($x - $from_x) + abs($y - $from_y)) }]
  }
  if { $farthest < 100 * $dbu } {
    continue
  }
  $inst setLocation {*}[centroid $loads]
  incr moved
}
puts "top_trunk: $moved leaf buffers moved to their registers"

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gate outputs
# ----------------------------------------------------------------------------

# sg13g2_slgcp_1 is the only qualified clock gate, and with the root of its
# own tree placed far away it gives slews near 1 ns. Each gate whose output
# slew is over 0.2 ns gets a buffer right beside it.
set gate_buffers 0
foreach gate [get_cells -hierarchical -filter "ref_name==sg13g2_slgcp_1"] {
  set output [get_pins -of $gate -filter "direction==output"]
  if { [get_property $output slew_max_rise] < 0.2 } {
    continue
  }
  set loads [get_pins -of [get_nets -of $output] -filter "direction==input"]
  set location [[sta::sta_to_db_inst $gate] getLocation]
  set name "clock_gate_drive_${gate_buffers}"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  join_region [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
  incr gate_buffers
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "top_trunk: $gate_buffers clock gates buffered"

# ----------------------------------------------------------------------------
# Balance of the top's registers against the partitions
# ----------------------------------------------------------------------------

# Each register belongs to the tap that its clock pin traces back to,
# through the tree buffers and the gates
proc tap_of { pin clock } {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if { [regexp "^${clock}_tap_(\[0-3\])\$" [$net getName] -> index] } {
      return $index
    }
    foreach other [$net getITerms] {
      set index [lsearch -exact $::partitions [$other getInst]]
      if { $index >= 0 } {
        return $index
      }
    }
    if { [$net getFirstOutput] == "NULL" } {
      return -1
    }
    set inst [[$net getFirstOutput] getInst]
    set iterm [$inst findITerm [expr { [[$inst getMaster] getName] == "sg13g2_slgcp_1" ? "CLK" : "A" }]]
    if { $iterm == "NULL" } {
      return -1
    }
  }
  return -1
}

# Late arrivals of the top's own registers of one clock, by tap. Arrivals
# are the slow corner's, the larger of the two loaded.
proc top_arrivals { clock } {
  set groups [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach pin [get_pins -of [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] getName] == "superlayer" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set index [tap_of $pin $clock]
    if { abs($arrival) < 1e6 && $index >= 0 } {
      dict lappend groups $index [list $pin $arrival]
    }
  }
  return $groups
}

# A gate whose registers arrive more than 0.25 ns after the partitions'
# mean takes its clock from the leaf itself, ahead of the tap buffer and
# the tap's tree. No delay added below can make such a register earlier.
proc gate_of { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" || [string match "*_tap_*" [[$iterm getNet] getName]] } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master == "sg13g2_slgcp_1" } {
      return $inst
    }
    if { ![string match "sg13g2_buf_*" $master] } {
      return NULL
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

set rewired 0
foreach clock {core_clk bx_clk} {
  set groups [top_arrivals $clock]
  for {set index 0} {$index < 4} {incr index} {
    set partition_pin [[lindex $partitions $index] findITerm $clock]
    set target [expr { [get_property [get_pins [[lindex $partitions $index] getName]/$clock] arrival_max_rise] \
      + [dict get $partition_latency $clock] }]
    set gates [dict create]
    foreach entry [dict get $groups $index] {
      lassign $entry pin arrival
      set gate [gate_of $pin]
      if { $gate != "NULL" } {
        dict lappend gates [$gate getName] $arrival
      }
    }
    foreach name [dict keys $gates] {
      set values [dict get $gates $name]
      if { [tcl::mathop::+ {*}$values] / [llength $values] < $target + 0.25 } {
        continue
      }
      set clock_pin [[$block findInst $name] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [$partition_pin getNet]
      incr rewired
    }
  }
}
puts "top_trunk: $rewired late gates moved to their leaf"
estimate_parasitics -placement

# Every register of the top is then aimed at the partitions' mean
set added [balance_top_registers {0.30 0.20 0.15 0.12} clock_delay {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}]
puts "top_trunk: $added delay buffers in the top's branches"

# The event SRAMs then join the registers' band
set added [balance_macro_pins {0.30 0.20 0.15 0.12} clock_macro_delay {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}]
puts "top_trunk: $added delay buffers ahead of the event SRAMs"

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {core_clk bx_clk} {
  foreach partition $partitions {
    set pin [get_pins [$partition getName]/$clock]
    puts [format "top_trunk: %s at %s %.3f ns" $clock [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  foreach corner {slow fast} {
    report_clock_latency -clocks $clock -scenes $corner
  }
}

if { ![info exists ::env(CLOCK_SKIP_REPAIR)] || !$::env(CLOCK_SKIP_REPAIR) } {
  repair_timing -setup -setup_margin 0.0 -verbose
  repair_timing -hold -hold_margin 0.1 -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min

write_db  $results/4_1_cts.odb
write_sdc $results/4_cts.sdc
