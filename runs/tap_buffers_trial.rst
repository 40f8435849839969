===========================================
Top tap buffers kept at their pins (trial)
===========================================

1 Cause
=======

The top ECO of route 15 staged 421 top registers (548 stages), nearly
all on the east taps, and put 7 delay stages ahead of the east
partitions' clock pins, which arrived 0.12 to 0.31 ns before the west
ones once extracted. The global route's estimate had the four pins of
each clock within 0.03 ns. A probe of the rebuild of 07ebd58 (Release
1.1 record, Section 7) read:

- ``5_3_fillcell.odb`` (written to DEF): every partition pin is behind
  the same nine ``sg13g2_buf_16`` stages, but the last net into the
  pin is 1,155 and 640 um long at ``u_sl0`` and ``u_sl1`` for
  ``bx_clk`` (154 and 299 um for ``core_clk``) against 21 to 180 um in
  the east;
- that net also drives the tap buffer of the top's registers, and the
  tap buffers stand far from the pin: ``bx_clk_tap_buf_0`` 1,099 um
  from the trunk buffer that drives it, ``bx_clk_tap_buf_1`` 622 um,
  ``core_clk_tap_buf_1`` 281 um, the other five 8 to 166 um;
- a diagnostic copy of the tree step (``flow/clock/top_trunk.tcl``) on
  the rebuild's ``3_place.odb``, printing the tap buffers after each
  legalization, found them at their pins before the tree builder's run
  on the tap nets and moved after it; the far-group, fanout and
  leaf-move passes do not move them.

2 Trial
=======

Branch ``tap-experiment`` (not merged): right after the tree builder,
each tap buffer more than 50 um from its site at the pin goes back to
it, so that the long wire lies on the tap's own net, behind the tap
buffer, where the register balance sees it. Built with ``make`` of the
top's ECO stamp on a copy of the build folder of b97bd1a (record "ECO
stages that stop on a miss"), so that only the top's tree, route and
ECO ran again, at the flow's thread counts.

The change, as a diff against ``flow/clock/top_trunk.tcl`` of
b97bd1a (the branch is not part of the repository):

.. code-block:: diff

   diff --git a/flow/clock/top_trunk.tcl b/flow/clock/top_trunk.tcl
   index 1fd4fe4..645a9fd 100644
   --- a/flow/clock/top_trunk.tcl
   +++ b/flow/clock/top_trunk.tcl
   @@ -144,6 +144,7 @@ proc add_branch { prefix master x1 x2 y input segment } {
    # ----------------------------------------------------------------------------
    
    set tap_nets     {}
   +set ::tap_sites   {}
    set trunk_nets   {}
    
    set lane 0
   @@ -212,6 +213,7 @@ foreach clock {core_clk bx_clk} {
      for {set index 0} {$index < 4} {incr index} {
        set tap_net [add_net ${clock}_tap_${index}]
        add_buffer ${clock}_tap_buf_${index} $tap_cell [lindex $pin_x $index] $tap_y [lindex $leaves $index] $tap_net
   +    lappend ::tap_sites ${clock}_tap_buf_${index} [lindex $pin_x $index] $tap_y
        lappend tap_nets $tap_net
      }
    
   @@ -284,6 +286,23 @@ clock_tree_synthesis \
      -apply_ndr                    none \
      -repair_clock_nets
    
   +# The tree builder moves a tap buffer towards the registers of its tap,
   +# which lengthens the partition pin's own net (bx_clk_tap_buf_0 1,099 um
   +# from its driver on the build of 07ebd58). Each tap buffer goes back to
   +# its site at the pin, so the long wire lies on the tap's net behind it.
   +set tap_returned 0
   +foreach {name x y} $::tap_sites {
   +  set inst [$block findInst $name]
   +  lassign [$inst getLocation] from_x from_y
   +  if { abs($from_x - $x) + abs($from_y - $y) > 50 * $dbu } {
   +    puts [format "top_trunk: %s back to its pin from %.1f um away" $name \
   +      [expr { (abs($from_x - $x) + abs($from_y - $y)) / double($dbu) }]]
   +    $inst setLocation $x $y
   +    incr tap_returned
   +  }
   +}
   +puts "top_trunk: $tap_returned tap buffers back at their pins"
   +
    # Loads of a buffer that drives only registers and gates, with the
    # centres of their cells, or none for any other net
    proc leaf_loads { net } {

3 Result
========

The tree step returned six tap buffers to their pins (``bx_clk_tap_buf_0``
from 1,092 um, ``bx_clk_tap_buf_1`` from 621 um, the ``core_clk`` ones
from 72 to 276 um). On the tree step's placement estimate the pins of
each clock came within 0.005 ns of each other (0.039 ns for ``bx_clk``
on the rebuild), the register balance added 343 delay buffers instead
of 391, and the global route's balance 1 stage instead of 23. Routed,
the last nets into the partition pins are 21 to 42 um at every pin,
and the paths from the root differ by at most 2.5% in length (7,717 to
7,911 um; ``5_3_fillcell.odb`` written to DEF).

The ECO's reading on the extracted wires did not improve:

============================ ================ ================
Figure                       Rebuild (route   Trial
                             15's flow)
============================ ================ ================
core_clk, u_sl0 u_sl1 (ns)   2.318 2.355      2.488 2.485
core_clk, u_sl2 u_sl3 (ns)   2.203 2.180      2.308 2.279
bx_clk, u_sl0 u_sl1 (ns)     2.483 2.519      2.479 2.492
bx_clk, u_sl2 u_sl3 (ns)     2.251 2.207      2.260 2.222
Early top registers          166              1,163
Setup, hold before the ECO   +0.536, -0.017   +0.775, +0.034
============================ ================ ================

The west pins still arrive 0.18 to 0.27 ns after the east ones, with
equal path lengths and short leaf nets, so the long leaf nets of the
rebuild are not the cause of the imbalance, and the trial made the
early registers worse (the long wire now delays the west taps'
registers, and every other register is measured against the latest
of them). The run was stopped in the ECO; nothing of it was merged.
The west paths carry more Metal3 and Metal4 (``bx_clk`` 182 to 198 um
of Metal3 against 6 to 13 um in the east), and coupling on the
extracted wires was not read: the next step is to compare the
extracted delay of each net on a west and an east path.
