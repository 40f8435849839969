=====================================
Top clock lanes checked after routing
=====================================

1 Check
=======

The clock review of release 1.2 found that no script held the routed
top to the clocking chapter's trunk rule, layers and lanes (findings
R44 and R45). ``scripts/check_clock_lanes.py`` reads the top's final
database and checks the following:

- the rule ``trunk_spacing`` has three times the minimum spacing on
  Metal5 and twice on Metal4, and exactly the 34 trunk and H-tree nets
  (root, four trunk nets, four first-level and eight second-level
  H-tree nets of each clock) carry it;
- every wire and via box of those nets on Metal4 and Metal5 keeps the
  rule's spacing to every other net's wires, vias and straps there;
- each of them is routed, on Metal2 to Metal5 only, with no run below
  Metal4 longer than the lane band is high (96 um), and a net of 300 um
  or more has at least 90% of its wire on Metal4 and Metal5;
- each of the 40 lane buffers (trunk, H-tree and tap buffers of both
  clocks) sits on its lane, the top lane being the highest row at least
  10 um and one row below the partitions and the others two rows apart
  below it.

Instance shapes (cell pins and obstructions) are not part of the
spacing check. The check was seen to fail on scratch copies of route
16's database, as given in the following table.

======================================== ================================================================================================
Bad input                                Output
======================================== ================================================================================================
Rule taken off ``core_clk_trunk_2``      ``33 nets carry trunk_spacing, 34 expected; missing core_clk_trunk_2``
A Metal5 wire of a new net 0.40 um       ``core_clk_trunk_1 0.400 um from probe_neighbour on Metal5 at (863.90, 316.16), rule 0.630 um``
beside a run of ``core_clk_trunk_1``
``bx_clk_trunk_buf_2`` a row down, the   ``bx_clk_h1_east_1 is routed`` fails, and the buffer is listed 7.56 um off its lane
wire of ``bx_clk_h1_east_1`` removed
======================================== ================================================================================================

2 Route 16
==========

On route 16 (release 1.2) the rule, its spacing and the layers pass:
34 of 34 nets carry the rule and keep its spacing. The last branches
into the partition pins run mostly on Metal2 (52 to 70 um, the longest
run 45 um), which the clocking chapter did not say. The lanes fail: 39
of the 40 buffers are off their lanes, as given in the following table.

======================================== ========================= ==================
Buffers                                  Row against their lane    Cause
======================================== ========================= ==================
37 buffers                               one row (3.78 um) low     tree step
``core_clk_h2_0_buf_1``                  11.34 um low, on the
                                         ``bx_clk`` branch lane    repair's legalizer
``bx_clk_h2_0_buf_1``                    30.24 um low              repair's legalizer
``bx_clk_h1_west_buf_1``                 on its lane, moved a row
                                         up from the tree step's   repair's legalizer
======================================== ========================= ==================

The tree step set each lane buffer's location and then its row's
orientation. OpenDB mirrors a cell about its origin when the
orientation changes, so every lane buffer on a mirrored row stood one
row below its lane, mirrored on an unmirrored row, until the repair's
legalizer turned it. The tree step then freed the buffers, and the
repair's legalization after the tree moved three of them.

3 Change
========

The tree step sets the orientation first, so the buffers stand on their
lanes, and keeps them fixed for the rest of the flow (commit b3681d6).
``make signoff`` runs the check on the top.

4 Route 17
==========

Top route 17 was built by ``make signoff NUM_CORES=8`` at b3681d6 in a
clone where ``signoff lock`` applies, on a copy of the folder of the
release 1.2 rebuild (commit 53474c8): by the stage digests the partition
(route 12) and the top's synthesis to placement were reused, and the top
ran again from its clock tree. The lane buffers stood on their lanes
from the tree step on, and the check passes on the final database:

.. code-block:: text

   PASS 34 nets carry trunk_spacing, 34 expected; missing none; others none
   PASS 34 of 34 rule nets keep the rule's spacing to every other net on Metal4 and Metal5
   PASS 40 of 40 trunk, H-tree and tap buffers on their lanes
   check_clock_lanes: PASS, 0 misses

The figures against route 16 are given in the following table. Clock
figures are over all levels, from ``scripts/clock_report.tcl`` (before
the ECO on the ECO's extraction of the routed database, after it on the
sign-off runs). Slack is at the slow corner for setup and at the fast
corner for hold.

=================================== ================== ==================
Figure                              Route 16           Route 17
=================================== ================== ==================
Global-route overflow               0                  0
ECO clock stages                    0                  0
Skew before the ECO, slow           0.468 / 0.393 ns   0.473 / 0.367 ns
(core_clk / bx_clk)
Skew signed off, slow               0.465 / 0.391 ns   0.470 / 0.364 ns
Skew signed off, fast               0.211 / 0.150 ns   0.211 / 0.158 ns
Insertion signed off, slow          3.680 / 3.390 ns   3.719 / 3.321 ns
Top setup slack                     +0.728 ns          +0.555 ns
Top hold slack                      +0.080 ns          +0.077 ns
Flat setup / hold                   +0.198 / +0.043 ns +0.198 / +0.036 ns
Top cell area                       605,213 um2        605,090 um2
Top power, typical                  141.8 mW           141.8 mW
Top clock-pin slew, typical         61.0 ps            62.6 ps
=================================== ================== ==================

The top's worst setup path on both routes runs from a data register of
the event builder through the CRC's chain of eight XNOR gates to
``crc_header[0]`` (from ``item_data[31]`` on route 16 and from
``item_data[28]`` on route 17). On route 17 it reaches the D pin 0.19 ns
later (10.662 against 10.470 ns), with a repair buffer after the
launching flop that route 16's path does not have; the capture clock
differs by 0.02 ns. Flat hold fell by 7 ps at the fast corner.

5 Views and release run
=======================

``make views`` on the route 17 build ends with ``read_views: PASS``;
the partition's views equal release 1.2's. The top's release run on
route 17 (``signoff run signoff/concentrator.toml --release -j 8``)
gives ``SIGNOFF PASS concentrator: 31 passed`` with ``lock`` applied,
26 of 30 mutants and 18 of 20 control mutants caught by the top's own
bench, and 99.0% of lines and 98.1% of branches covered. The partition
is release 1.2's route 12, whose release run stands. The strict antenna
check, which the clone's ``make signoff`` did not yet run, was run on
route 17's GDS on its own and gives the result of release 1.2 (record
"Antenna ratios without late diode credit").
