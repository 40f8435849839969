=====================================================
Partition route 10: first build of the 4:1 outline
=====================================================

1 Run
=====

``make signoff NUM_CORES=8`` in a fresh clone of commit 6322c08 (the
first release 1.1 build), where ``signoff lock`` applies, with an empty build
folder, started 04:39:54. The partition reached its views at 05:57 and
its sign-off run (``signoff run --record``, 4 threads beside the top's
build) ended after 1,635 s with ``SIGNOFF FAIL``.

2 Result
========

28 checks passed and one failed: ``slack``, with setup at the slow
corner -0.320 ns on ``g_layer[1].u_reorder.release_word[15]`` to
``release_word[13]`` (3 of 11,920 endpoints, 0.856 ns in all). Setup at
typical and fast, hold at every corner, both modes' shift timing, DRC
(0 markers), LVS, antennas, IR drop (0.054%), the electrical limits,
coverage (lines 99.45%, branches 99.34%) and mutants (90%) passed. The
die is 1,560 x 1,209.6 um (1,886,976 um2), 734,847 um2 of cells, power
29.1 mW on the workload.

The failing path runs from the entry's release register through about
20 gates to ``_35323_`` (``sg13g2_a21o_2``, eight loads, 294 fF, 0.78 ns
edge), then ``_35367_`` (``sg13g2_o21ai_1``) into 77 fF with a 1.22 ns
edge and 1.33 ns of delay, and two wire buffers to the endpoint.

3 Cause
=======

The partition's ECO repairs on the router's wires in its first session
(setup at -0.848 ns on the routed database, repaired to +0.101 ns with
its 0.1 ns margin; the resizer could not rebuffer ``_35323_``,
``_31402_``, ``_31412_`` and ``place10481`` of this path, RSZ-0075) and
then routes the 573 nets at its changed cells again. Its last session
extracts the rerouted database and repairs only SRAM input slews; on
these wires it read -0.320 ns, the figure that sign-off then read, and
went on. On route 9 the same steps ended at +0.143 ns.

4 Change (commit 43bb237)
=========================

The last session of the ECO (``flow/superlayer/eco_finish.tcl``) now
repairs setup (below +0.05 ns, to a 0.1 ns margin) and hold again on the
extracted, rerouted wires, routes the nets of the changed cells and of
every net that gained or lost pins, and ends its session with an error
if setup or hold still misses on its own extraction after the ECO. That
error comes after the session has written ``5_4_eco.odb``, which is all
that the stage checks (the flow's run target hides a session's exit
status), so the stage does not stop on it and sign-off still holds such
a miss. Deleting the database ahead of the error, as the top's ECO does
for its slew check, would make the stage stop; it was not changed after
the release build, whose stage digests include this script. The rerun is recorded in the Release 1.1
record. Commit b97bd1a, after the release, deletes the database ahead
of the error (record "ECO stages that stop on a miss"), and a test with
the bar raised saw the stage stop.
