==================================
First sign-off run of the partition
==================================

1 Run
=====

``signoff run signoff/superlayer.toml`` was run on the first routed
database (Section 3 of the routing record) with 8 threads. Lock, design,
bench, coverage, size, placement, grid, antenna, corners, sdc,
constrained, exceptions, macros, gatesim, power and ir passed.

2 Misses
========

The checks that failed are given in the following table, with the
figure and the cause.

=============== ============================== ==========================================================
Check           Figure                         Cause
=============== ============================== ==========================================================
slack           setup -1.072 ns func slow      ``reference_t`` to a reorder clock-gate enable, 3.2 ns slew behind antenna diodes
slack           hold -0.018 ns func fast       SRAM ``A_DIN`` hold window at the reorder stages
slack           hold -0.101 ns shift fast      ``scan_in`` to the first flop of a chain; shift hold is not repaired by the flow
clocks          256.9 ps slew at typical       78 of 5,579 clock pins behind clock gates (limit 150 ps)
routing, lvs    177 opens                      clock nets under the double-width rule, left in pieces
electrical      slew, capacitance, ports       icg enable slew 3.6 ns, ``u_config.orbit[1]`` 354 fF, scan inputs unbuffered
structure       4 unread inputs                ``cfg_wdata[15:12]``, now listed under ``[[allow]]`` with its reason
crossings       3,562 unlisted                 no ``[[crossing]]`` entries yet; now listed, the check passes
equiv, rtl      scan ports and next states     no ``[[inserted]]`` table for the stitched scan; now added
mutants         21 of 30                       standing in the pending list
=============== ============================== ==========================================================

Static IR drop and power at the workload passed. LVS found the routing
opens above and nothing else. The DRC deck had not finished when this
record was written, so its result is not given here, and the levels,
goals and record checks had not reported either.

3 Next
======

Take the double-width rule off the clock nets before global routing,
split the fanout of ``reference_t`` in the RTL, buffer the scan inputs
after stitching, and repair shift-mode hold.
