==============================
Hand-off views, first build
==============================

1 Run
=====

``make -j4 views NUM_CORES=4`` was run at commit f60b7fb on the final
databases of ``make signoff`` at commit b42380f, from an empty
``build/views``. It took 3 min 5 s. Those databases are not signed off.
Their sign-off runs ended in SIGNOFF FAIL, with routing and LVS failed
in the partition and LVS and levels failed in the top, so these views
show that the target works and are not the release views.

Each level is extracted once with OpenRCX and the platform's rules. The
slow and fast SPEF scale that extraction's capacitance by 1.12 and 0.88
through their ``*C_UNIT`` line, as the post-route repair does, and the
typical SPEF is the extraction as it stands. Each Liberty view is written
by ``write_timing_model`` in a session of its own, with only that
corner's libraries and SPEF loaded, from the functional constraints
without port drivers. The concentrator's views read the partition's new
Liberty view of the same corner. Each mode's SDC is written by
``write_sdc`` after the committed constraints are read with all three
corners loaded.

2 Views
=======

The views of the run are listed in the following table, in bytes.

====================== ============= ==============
View                   superlayer    concentrator
====================== ============= ==============
GDS                       56,882,466    114,498,818
LEF abstract                  53,820        111,320
Netlist                    5,726,863      4,125,895
Netlist with supplies     13,716,836     25,236,671
Liberty slow                 193,731        375,830
Liberty typical              193,731        375,830
Liberty fast                 193,736        375,833
SPEF slow                 47,462,215     35,975,022
SPEF typical              47,462,212     35,975,019
SPEF fast                 47,462,215     35,975,022
SDC func                     142,149        305,600
SDC shift                    143,638        307,171
====================== ============= ==============

``qualified_cells.csv`` (5,582 bytes) is copied beside them after
``scripts/cell_list.py --check`` finds it current.

3 Read-back
===========

``scripts/read_views.py`` passed every check on both levels. Its lines
for the concentrator were:

.. code-block:: text

   pass concentrator  gds read                           top cell concentrator, 6000.00 x 1712.34 um against LEF (6000.0, 1712.34)
   pass concentrator  lef abstract                       BLOCK, 6000.0 x 1712.34 um, 612 pins (1 power, 1 ground) on Metal3 Metal4 TopMetal2, 7 obstructions, 0 without shape
   pass concentrator  liberty slow                       612 pins, 0 not in LEF, 0 LEF pins missing, 1157 arc sets
   pass concentrator  liberty corner order               core_clk insertion slow 4.02383, typ 1.58374, fast 1.14936 ns
   pass concentrator  netlist concentrator.v in yosys    23469 cells, 610 port bits against 610
   pass concentrator  netlist concentrator_pg.v in yosys 374461 cells, 612 port bits against 612
   pass concentrator  spef fast, sdc shift in opensta    0 unannotated with load, 0 partially, 575 drivers without load, 0 not found, 2 clocks
   read_views: PASS

The checks are listed in the following table with their results.

=========================== ============================================================ ============================================
Check                       Pass condition                                               Result
=========================== ============================================================ ============================================
Files                       every view present and not empty                             24 of 24, and the cell list
GDS                         one top cell named as the level, its box the LEF size         both levels
LEF in OpenROAD             a BLOCK macro, a power and a ground pin, every pin with a    294 and 612 pins, 6 and 7 obstructions
                            shape, obstructions present
Liberty in OpenROAD         at each corner, the LEF's pins exactly, arcs present          507 and 1157 arc sets at every corner
Liberty corner order        ``core_clk`` insertion slow above typical above fast          1.69, 1.12, 0.79 ns and 4.02, 1.58, 1.15 ns
Netlists in Yosys           ``hierarchy -check`` against the qualified copy's Liberty,    38,994 and 23,469 cells, 156,416 and
                            the SRAM and the partition view, supplies added from the      374,461 with supplies
                            LEF, port bits equal to the LEF pins, no warning
SPEF in OpenSTA             on the netlist at each corner, no warning, no unannotated     0 in all 12 sessions
                            or partly annotated driver that has a load, every
                            unannotated driver found in the netlist
SDC in OpenSTA              each mode at each corner read without a warning, 2 clocks     12 of 12
=========================== ============================================================ ============================================

The drivers left unannotated have no load, so they have no wire to
extract. In the partition they are 128 unused SRAM read outputs of port
A, 74 dummy loads of the clock tree and the 4 unread inputs
``cfg_wdata[15:12]``. In the top they are 509 dummy loads, 64 SRAM outputs
of port A and 2 ``bx_clk`` tap buffers with no load.

The partition's LEF is byte for byte the one its abstract stage wrote
for the top, and its typical SPEF differs from the flow's
``6_final.spef`` only in the date line. The netlist without supplies is
the flow's ``6_final.v`` with the antenna diodes kept (247 in the
partition, 1,221 in the top), because the SPEF connects their pins.
With the diodes left out, OpenSTA gave 1,372 warnings for SPEF names
missing from the netlist and 8 partly annotated nets in the partition. Fill and decap cells are left
out of that netlist and kept in the one with supplies.

4 Failing inputs
================

Each bad input below was placed in a copy of the views, and the
read-back failed on it with exit status 1. A slow SPEF of the partition
cut at 30 MB and an empty LEF of the top were also put into
``build/views`` itself, where ``make views`` stopped with error 2 on the
same lines.

======================================================== =====================================================================
Bad input                                                Failing line
======================================================== =====================================================================
Partition slow SPEF cut at 20 MB                         ``spef slow, sdc func in opensta  session did not complete: Error: 1670 ... line 808853, syntax error``
Partition typical SPEF cut after 17,855 of 39,025 nets   ``spef typ, sdc func in opensta  21170 unannotated with load``
Top LEF empty                                            ``file concentrator.lef  empty``
Top LEF cut at 50 kB                                     ``lef and liberty in openroad  session did not complete: ... LEFPARS-1 ...``
Partition fast Liberty replaced by the slow one          ``liberty corner order  core_clk insertion slow 1.6925, typ 1.12126, fast 1.6925 ns``
One ``sg13g2_inv_2`` renamed ``sg13g2_inv_1``            ``netlist superlayer.v in yosys  not read: ERROR: Module \sg13g2_inv_1 ... is not part of the design.``
======================================================== =====================================================================

``scripts/cell_list.py`` failed on a copy of the specification whose
rule table named ``mux4_2`` for ``mux4_1`` ("the specification withdraws
cells that the kit lacks"), on one without the mux row ("the setup
script and the specification differ on: sg13g2_mux4_1"), and with
``--check`` on a list in which ``inv_1`` was marked qualified.

5 Not run and weaknesses
========================

- The GDS was read for its top cell and size only. DRC and LVS of the
  views were not run, because they belong to the sign-off command.
- No Liberty or LEF view was timed or placed in a parent design, and no
  view was compared with a sign-off figure.
- ``write_timing_model`` gives the supplies as plain input pins of zero
  capacitance, with no ``pg_pin`` group, and writes the cell area
  without its semicolon. OpenROAD and OpenSTA read both, and other
  readers were not tried.
- The top's clock tree arcs as ``write_timing_model`` writes them leave
  out the partition's own tree, so the timing model script rewrites them
  (see 5.1).
- The partition's Liberty views differ from the ones the top was closed
  with, which the abstract stage writes from the unscaled SPEF at every
  corner. The typical views are equal. At the slow corner the ``bx_clk``
  pin capacitance is 0.2976 pF against 0.2692 pF.
- The scaled SPEF relies on a reader that honours a ``*C_UNIT`` other
  than 1. Only the capacitance is scaled, and the resistance stays
  nominal.
- The port delays of each SDC name a register clock pin inside the level
  as ``-reference_pin``, so the SDC reads with the level's netlist and
  not with its abstract.
- Timing views are written for the functional mode only.

5.1 Clock tree arcs of the top
------------------------------

The top's clock tree arcs were found wrong on the databases of partition
route 8 and top route 12. For each clock, ``write_timing_model`` chooses the
earliest and latest sink by the latency that includes the internal tree of
a hard macro's clock pin (the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the partition's view), but it writes only the
arrival at that sink's pin. At the fast corner it took ``u_sl1/core_clk``
as the latest ``core_clk`` sink and wrote 1.085 ns (rise), although its
latency through the partition's tree is 1.085 + 0.837 = 1.922 ns. The
minimum stayed at 1.585 ns from ``u_ul_tx.ul_data[12]``, so the view gave
a minimum above its maximum. Every ``bx_clk`` minimum is the arrival at
``u_sl3/bx_clk`` alone (slow 2.140 ns against 3.263 ns). The view is
written without the derates of the constraints. The same session gave
these figures with ``report_clock_latency -include_internal_latency``
after ``unset_timing_derate``:

.. code-block:: text

   Clock core_clk
   rise -> rise
       min     max
     0.000   0.000 source latency
     1.585         network latency u_ul_tx.ul_data[12]$_DFFE_PN0P_/CLK
             1.085 network latency u_sl1/core_clk
     0.000   0.837 internal clock latency
   ---------------
     1.585   1.922 latency

``flow/views/timing_model.tcl`` now writes the model into the level's
work folder, takes each clock's minimum and maximum latency for rise and
fall from that report, and rewrites the clock pin's two arcs where they
differ from it by more than the written rounding. The view is written
only after every arc has been found and every figure read, and otherwise
the session exits 1 and writes no view. Both levels go through the same
code. The partition's arcs already equal the report, and its three views
came out byte for byte as before. In the top, 2, 3 and 4 figures were
rewritten at slow, typical and fast, and the rest of each file is
unchanged.

The top's arcs before and after the rewrite are given in the following
table, in ns. A rewritten figure is shown as the written one and then
the new one.

======== ======= ============= ============= ============= =============
Clock    Corner  Min rise      Min fall      Max rise      Max fall
======== ======= ============= ============= ============= =============
core_clk slow    3.338         3.378         3.986         4.022
core_clk typical 2.222         2.272         1.495 / 2.679 2.696
core_clk fast    1.585         1.615         1.085 / 1.922 1.095 / 1.920
bx_clk   slow    2.140 / 3.263 2.136 / 3.294 3.781         3.799
bx_clk   typical 1.456 / 2.194 1.465 / 2.237 2.498         2.541
bx_clk   fast    1.054 / 1.576 1.064 / 1.606 1.760         1.800
======== ======= ============= ============= ============= =============

The corner-order check of ``scripts/read_views.py`` now reads both arcs
of every clock pin of each level at every corner. It requires the
minimum at most the maximum for rise and fall at each corner, and slow
above typical above fast for each of the four figures. A missing arc or
an unread figure fails it. It used to read the ``core_clk`` maximum rise
alone, which passed on the top's views as first written (3.986, 1.495
and 1.085 ns). With the top's fast view as first written in a copy of the
new views, the read-back failed with exit status 1 on this line:

.. code-block:: text

   FAIL concentrator  liberty clock tree core_clk        fast rise min 1.585 above max 1.085; fast fall min 1.615 above max 1.095

On the check's own function, the partition's slow view copied over its
fast one failed every figure of both clocks, and a top view without its
``bx_clk`` maximum arc failed as missing. The timing model script was run
with ``write_timing_model`` wrapped to drop the maximum arcs from its
output and, in a second run, to replace one figure with ``nan``. Both
sessions exited 1 with the pin or figure named, and no view was written.

The views of this section were written by hand, in the sessions that
``make views`` runs, from the route 8 and route 12 final databases with
four threads. The SPEF came from an extraction of the same databases by
the same ``extract.tcl``, the SDC from ``constraints.tcl``, and the GDS
was copied from the final databases. ``scripts/cell_list.py --check`` and
``scripts/read_views.py`` then passed on both levels. ``make views``
itself was not run. The check cannot see a minimum that is too low while
it stays below the maximum and in corner order, and the ``bx_clk``
minimums as first written pass it, so only the rewrite guards against
them. No parent design was timed with the new views.
