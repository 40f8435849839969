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

======================================== ================ =========== =====
Gate                                     At (um)          Worst layer Ratio
======================================== ================ =========== =====
``A_ADDR[2]`` of the layer 2 buffer SRAM 378.46, 332.44   Metal4      250.0
``A_DIN[19]`` of the layer 2 buffer SRAM 471.79, 366.04   Metal4      210.5
``A_ADDR[6]`` of the layer 3 buffer SRAM 1,234.87, 328.20 Metal3      209.1
``A_BIST_DIN[15]`` of the layer 2 SRAM   287.17, 366.04   Metal2      208.7
``SCD`` of ``u_config.counter[204]``     477.94, 42.17    Metal3      202.4
======================================== ================ =========== =====

The check ends ``antenna_strict: FAIL, 10 gates flagged, 2 over 220, 0
other items``: the two gate shapes of ``A_ADDR[2]``. Each partition
holds them, so the chip has four such gates.

3 Cause
=======

The SRAM's LEF gives ``A_ADDR[2]`` a gate area of 0.20085 um2 and
13.08 um2 of its own Metal2 (``ANTENNAPARTIALMETALAREA``), which alone
makes a ratio of 65 at Metal2. The deck reads 78.1 at Metal2, 150.2 at
Metal3 and 20.9 at Metal4: the partition's net adds about 140 of Metal3
before its driver's diffusion, too small to count as a diode, joins it.
The router's checker reads 11.88 at Metal2 and a cumulative 53.57 at
Metal3, without the pin's own metal, against a limit that the driver's
diffusion raises to 13,544, so no diode was placed.

4 Not fixed
===========

A diode beside the SRAM pin mends the net, in the partition ECO's last
session where the diodes for left-over gates are placed. It changes the
partition's layout and views, and so the top's synthesis and layout, and
was not built in this session. The miss stands in ``make signoff`` until
then; the other four nets stand under the bar.
