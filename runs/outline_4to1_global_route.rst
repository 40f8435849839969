==========================================
4:1 outline: both levels at global route
==========================================

1 Cause
=======

Release 1.0 was signed off on a 6,000 x 1,712 um die (3.5:1), while the
chip's slot under the TDC row is about 4:1 (review finding R32). The
outline trial of 1.0 found the top's setup at global route 0.56 ns
worse at 4:1, and it read the top against partition timing views of
route 7 (3.5:1). Before detailed routing of the release build, both
levels were run to global route on the 4:1 outline of commit 6322c08,
and the worst top paths were read and grouped by cause.

2 Runs
======

- Partition: ``make final-superlayer abstract-superlayer OUTLINE=4to1
  NUM_CORES=8`` in a worktree of commit 5449692, build folder of its
  own. Its flow inputs differ from 6322c08 only in where the outline
  settings stand, and its synthesis, placement and tree logs give the
  same figures as those of the release build (``make signoff`` at
  6322c08): placement area 688,835 um2, detailed-placement HPWL
  1,552,893 um, legalized HPWL after the tree 1,772,851 um.
- Top: ``make cts-concentrator`` and the flow's global-route session
  (``flow/concentrator/global_route.tcl``) at commit 6322c08 on 6
  threads, with ``PARTITION`` set to that partition's views.
- The worst 1,346 top paths were listed on the global-route database
  with parasitics from the global route (``find_timing_paths``, one path
  an endpoint) and grouped by the register groups at their ends. The
  same listing was made on top route 13 of release 1.0.

3 Figures
=========

The partition's figures are given in the following table.

==================================== ================= =================
Figure                               Route 9 (3.5:1)   4:1, commit 5449692
==================================== ================= =================
Channel between the SRAM columns     60.43 um          168.37 um, 48 um lane
Utilization at the floorplan         49.7%             51.3%
Global route overflow                0                 0
Global route wirelength              2,947,221 um      2,913,617 um
Setup after the route's repair       +0.010 ns         +0.006 ns
Detailed route violations            0                 0
Setup on the routed database,        -0.314 ns         -0.848 ns
before the ECO
Crossing nets, south / north row,    283 / 233 of 376  235 / 217 of 658
final (tracks)                       (75% / 62%)       (36% / 33%)
Utilization, final                   63.6%             63.8%
==================================== ================= =================

The ECO repaired the routed database's setup misses, all at clock-gate
enables (``u_icg/GATE`` of the reorder entries and window-table
slots), to +0.101 ns with its margin, and its finishing session left no
router violation.

The top's figures at global route, after the route's repair, are given
in the following table.

==================================== ================= =================
Figure                               Route 13 (3.5:1)  4:1, commit 6322c08
==================================== ================= =================
Die                                  6,000 x 1,712 um  6,400 x 1,622 um
Global route overflow                0                 0
Wirelength                           3,310,416 um      3,482,136 um
Setup after the route's repair       +0.38 ns          +0.66 ns
Hold after the route's repair        +0.08 ns          +0.08 ns
core_clk at the partition pins       1.660-1.722 ns    1.713-1.773 ns
bx_clk at the partition pins         1.694-1.745 ns    1.732-1.770 ns
Far-register groups of the tree      -                 15
==================================== ================= =================

The worst path groups of the 4:1 top at global route are given in the
following table, worst slack first (ns, paths listed of the group).

======= ===== ===================================================
Slack   Paths Start and end
======= ===== ===================================================
+0.657  32    ``ul_ready`` port to ``u_ul_tx.skid_word``
+0.820  3     ``u_event_builder.g_fifo`` to ``scan_out``
+0.897  32    event SRAM 1 to ``u_event_buffer.g_capture``
+0.953  32    ``ul_ready`` port to ``u_ul_tx.ul_data``
+0.966  32    event SRAM 0 to ``u_event_buffer.g_capture``
+1.258  1     ``u_bx_timer.entry_trig_t`` to ``scan_out``
+1.356  22    ``u_event_builder.g_fifo`` to ``item_data``
+1.669  26    ``u_event_builder.item_kind`` to the CRC registers
======= ===== ===================================================

4 Reading
=========

On route 13 the same listing began with the same two groups, the
``ul_ready`` input at +0.383 ns and event SRAM 1 at +0.725 ns. None of
the groups that the issue names as possible causes is among the worst:
no path between register stations, from a partition pin or to one, or
through the trunk is in the 1,346 listed, whose last slack is +2.3 ns;
the stations' data paths lie beyond that, and their worst listed paths
are asynchronous resets at +2.98 ns. The uplink and the event SRAMs
stand at the southwest corner and under ``u_sl0`` as at 3.5:1, and
their slack grew with the partition views written from sign-off's
extraction (Section 2 of the release 1.1 record). The trunk reaches the
partition pins 40 to 50 ps later than on route 13, as the outline trial
found.

No path group justified a change of the station spacing, the pin order
on the partitions' south edges, the event SRAMs' place or the trunk,
and no stream needed another register station. The release build
therefore went on to detailed routing with the flow of commit 6322c08
unchanged. Flat timing over both levels was not read at global route,
since the project's flat timing reads the sign-off parasitics of both
levels; it was read on the routed build (release 1.1 record).
