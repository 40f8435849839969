=========================================
Antenna ratios without late diode credit
=========================================

1 Check
=======

The sign-off runs' antenna check and the router's checker pass at both
levels. The kit's antenna deck credits a protection diode anywhere on a
net, so a gate whose lower metal reaches a diode only through a higher
metal passes although that metal is etched before the diode joins it.
``scripts/antenna_strict.py`` writes a copy of the kit's deck at run
time with three edits, so that a diode of more than the rule's 0.16 um2
counts only at and above the layer where it joins the gate, runs it on a
GDS and lists every flagged gate at its worst layer. Cumulative metal
ratios of up to 220 (1.1 times the limit of 200) stand, as the sign-off
command's notes on this deck give. A deck edit that no longer matches
the kit, a deck that fails or times out, or a report item that cannot be
parsed fails the check. ``make signoff`` runs it on the top's
``6_final.gds``, which holds the partitions' layout, beside the top's
sign-off run.

2 Results
=========

The check was run on the release 1.2 build (commit 061bf57): on the
top's GDS of route 16 (26 min at 6 threads) and on the partition's GDS
of route 12 alone (10 min at 4 threads). Both give the same five nets,
all inside the partition (coordinates in the partition), with two gate
shapes each, as given in the following table. None lies on a net that
crosses the partition's edge, where the top's diodes stand beside every
partition input.

================================================= ================ =========== =====
Gate                                              At (um)          Worst layer Ratio
================================================= ================ =========== =====
``A_ADDR[6]`` of the layer 2 buffer SRAM          378.46, 332.44   Metal4      250.0
``A_DIN[19]`` of the layer 2 buffer SRAM          471.79, 366.04   Metal4      210.5
``A_ADDR[8]`` of the layer 3 buffer SRAM          1,234.87, 328.20 Metal3      209.1
``A_DIN[15]`` of the layer 2 buffer SRAM          287.17, 366.04   Metal2      208.7
``SCD`` of ``u_config.counter[204]``              477.94, 42.17    Metal3      202.4
================================================= ================ =========== =====

The check ends ``antenna_strict: FAIL, 10 gates flagged, 2 over 220, 0
other items``: the two gate shapes of ``A_ADDR[6]`` of the layer 2
buffer SRAM. Each partition holds them, so the chip has four such gates.

The gates are named by their nets, extracted from the GDS with
KLayout's netlist extractor (active, poly, contacts, Metal1 to Metal5
and their vias): each gate's net reaches one SRAM pin at the SRAM's
edge, and the pin's position in the SRAM's LEF names it. A first
reading, by the pin nearest to each gate, had named ``A_ADDR[2]``,
``A_ADDR[6]`` of layer 3 and ``A_BIST_DIN[15]``. The SRAM's pins stand
about 0.5 um apart, and its wiring takes some gates up to 2.4 um
sideways from their pin, so those three names were wrong (Section 5).

3 Cause
=======

The SRAM's LEF gives ``A_ADDR[6]`` a gate area of 0.20085 um2 and
14.38 um2 of its own metal (``ANTENNAPARTIALMETALAREA``). The deck reads
a ratio of 78.1 at Metal2, 150.2 at Metal3 and 20.9 at Metal4 for the
gate. The partition's net (``net13910`` on the route 13 trial) leaves the pin on
Metal2, runs 149 um on Metal3 to the west (29.9 um2, the 150 of
Metal3), and reaches its driver and its other load only through a short
jog on Metal5. No diffusion joins the gate below Metal5, so each of the
ratios at Metal2, Metal3 and Metal4 counts, and their sum is 250. The
kit's deck, the sign-off run's antenna check and the router's checker
credit the driver's diffusion on the whole net and pass it.

4 Fix
=====

A diode beside the SRAM pin, placed in the partition ECO's last session
with the diodes for gates that the router's checker leaves over, mends
the net. The pins are listed in ``flow/superlayer/antenna_pins.txt``
(one, ``g_layer[2].u_buffer.u_sram.u_macro/A_ADDR[6]``), and the
session stops if a listed pin is not found. The other four nets stand
under the bar and get no diode.

5 Runs of the fix
=================

The first build of the fix (commit c567523) listed ``A_ADDR[2]``, the
name of the first reading. It was built by ``make signoff NUM_CORES=8``
from an empty folder in a clone where ``signoff lock`` applies
(partition route 13 trial): the ECO put ``eco_diode_0`` on the net of
``A_ADDR[2]`` (``net15519``) and ended at setup +0.196 ns and hold
+0.073 ns. The check on its partition GDS gave the same five gates and
the same ratio of 250.0, and the netlist extraction of that GDS then
showed the flagged gate on ``net13910`` (``A_ADDR[6]``), while the
diode's net reached two other gate shapes. The build was stopped in the
top's global route (after its tree step), and the list was corrected (commit caf1039). The
partition was built again from its ECO's last session in the same
folder, since only that session reads the list (partition route 13).

The check on route 13's partition GDS alone (commit caf1039, 19 min at
4 threads beside the top's build) ends ``antenna_strict: PASS, 8 gates
flagged, 0 over 220, 0 other items``: ``A_ADDR[6]`` of the layer 2
buffer SRAM is no longer flagged, and the other four nets stand at the
same ratios as before (210.5, 209.1, 208.7 and 202.4). The partition's
ECO ended at setup +0.195 ns and hold +0.073 ns (+0.198 and +0.073 on
route 12).

``make signoff`` then rebuilt the top from its synthesis against the
partition's new views (top route 18) and ran the check on the top's
GDS, which holds the four partitions (2,377 s at 4 threads beside the
top's sign-off run). It ends ``antenna_strict: FAIL, 10 gates flagged, 2
over 220, 0 other items``: no partition gate is over the bar any more,
and the partitions' four standing nets read as on the partition alone,
but a gate of the top's own is flagged, as given in the following table
(coordinates in the top).

================================================== ============== =========== =====
Gate                                               At (um)        Worst layer Ratio
================================================== ============== =========== =====
``B_ADDR[1]`` of ``u_event_buffer.u_event_sram_0`` 516.76, 208.54 Metal4      240.9
================================================== ============== =========== =====

Its net leaves the pin on Metal2 and runs east on Metal3 past the edge
of the region that was extracted (x 180 to 900 um), with 77 um2 of
Metal3 inside that region and no diffusion joined there. On route 17
this pin was not flagged: the top was synthesized and routed again, and
the net now takes that Metal3 run. The fix is the same as in the
partition, a diode beside the pin in the top ECO, which has no such list
yet; it was not built.

The other project checks of the run and both sign-off runs pass
(partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks; lock
applied). The partition's standing nets stay as they were.
