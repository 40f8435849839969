==============================
Hand-off views of release 1.0
==============================

1 Run
=====

``make -j4 views NUM_CORES=4`` was run in the clone of the release
build, from an empty ``build/views``, on the final databases of
partition route 9 and top route 13 (``make signoff`` at commit 9ebfd13,
both levels SIGNOFF PASS). Before it, the clone was brought to commit
309854f, which changes only the views' scripts and records: the top's
clock tree arcs are rewritten from the latency report with the
partitions' own tree included, and the corner-order check covers every
clock (record "Hand-off views, first build", Section 5.1). The target
took from 23:10 to 23:12 by the files' times, and
``scripts/read_views.py`` ended with ``read_views: PASS`` on 54 checks.

2 Views
=======

The views are listed in the following table, in bytes.

====================== ============= ==============
View                   superlayer    concentrator
====================== ============= ==============
GDS                       56,928,034    114,568,126
LEF abstract                  53,826        111,320
Netlist                    5,739,908      4,132,790
Netlist with supplies     13,705,995     25,236,988
Liberty slow                 193,726        375,829
Liberty typical              193,732        375,829
Liberty fast                 193,731        375,833
SPEF slow                 47,587,864     35,948,960
SPEF typical              47,587,861     35,948,957
SPEF fast                 47,587,864     35,948,960
SDC func                     135,419        305,600
SDC shift                    136,794        307,171
====================== ============= ==============

``qualified_cells.csv`` (5,582 bytes) is copied beside them after
``scripts/cell_list.py --check`` finds it current.

3 Read-back
===========

Every check of ``scripts/read_views.py`` passed on both levels. The
lines of the clock tree check and of the netlists are given below; the
figures are min/max in ns, rise and fall, without derates.

.. code-block:: text

   pass superlayer    liberty clock tree bx_clk          rise slow 1.123/1.370 typ 0.738/0.922 fast 0.522/0.652, fall slow 1.158/1.331 typ 0.773/0.898 fast 0.542/0.636 ns
   pass superlayer    liberty clock tree core_clk        rise slow 1.466/1.771 typ 0.977/1.185 fast 0.676/0.837, fall slow 1.469/1.731 typ 0.974/1.164 fast 0.665/0.825 ns
   pass superlayer    netlist superlayer.v in yosys      39102 cells, 292 port bits against 292
   pass concentrator  liberty clock tree bx_clk          rise slow 3.407/3.900 typ 2.311/2.592 fast 1.672/1.838, fall slow 3.441/3.886 typ 2.356/2.608 fast 1.699/1.858 ns min/max
   pass concentrator  liberty clock tree core_clk        rise slow 3.656/4.056 typ 2.438/2.758 fast 1.736/1.986, fall slow 3.663/4.085 typ 2.489/2.750 fast 1.767/1.982 ns min/max
   pass concentrator  netlist concentrator.v in yosys    23402 cells, 610 port bits against 610
   pass concentrator  netlist concentrator_pg.v in yosys 374318 cells, 612 port bits against 612
   read_views: PASS

Each SPEF of both levels annotated every net with a load in OpenSTA,
in both modes (0 unannotated, 0 partially annotated).

4 Not run
=========

What the first build's record lists as not run still holds for these
views: DRC and LVS of the views themselves (they belong to the
sign-off runs, which passed on the same layouts), timing or placing
the views in a parent design, and a comparison of the Liberty views
with sign-off figures. The weaknesses of that record's Section 5 stand,
except the top's clock tree arcs, which are rewritten.
