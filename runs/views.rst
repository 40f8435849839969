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
- The top's clock tree path figures do not match its clock tree. At the
  fast corner its Liberty gives ``core_clk`` a minimum of 1.75 ns and a
  maximum of 1.15 ns (rise), while ``report_clock_latency`` on the same
  session state gives 1.66 to 1.98 ns at the top's registers. The cause
  was not found, so these figures must not be used to balance the chip's
  clock.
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
- Timing views are written for the functional mode only, and the corner
  order check looks at the ``core_clk`` insertion alone.
