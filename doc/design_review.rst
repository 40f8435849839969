=============
Design review
=============

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and whose task was to break it with concrete
cases. A second review of the plan found six further cases, which
continue the numbering from R13. Rows R48 to R51 were found by driving
the top level at its ports after release 1.2, and rows R52 to R55 by a
review of the mended rules with only the requirements and the changed
specification. Every finding that was shown with a failing case is
listed in the following table, with the fix that the design took, or
the reason for none, and the run that covers it. The runs are described
in the Drift-tube TDC hit concentrator specification, Section 12.

==== ============================================== ========= ======================================================== ============================================
ID   Failing case                                   Severity  Fix or reason                                            Covered by
==== ============================================== ========= ======================================================== ============================================
R1   A layer with 9 matched hits kept only 8        high      Readout reads every window's hits back from the SRAM,    r1_r2_directed
                                                              and the pairing buffer feeds the mean-timer only
R2   A trigger in the frame of a BCR moved by one   high      Bit 15 of every frame is the trigger accept              r1_r2_directed
     crossing
R3   The watermark reached a partition before its   high      One time entry a crossing through one FIFO, with the     r3_window_edges and the ordering models
     trigger, so first hits went unmatched                    trigger installed no later than its time is applied
R4   A speculative read met a write to its address  medium    A read is valid only if its address was written before   r4_empty_buffer
     in an empty buffer and the hit was skipped               it was issued, and the SRAM wrapper asserts it
R5   ``bx_rst_n`` alone fed stale words to the      high      Crossing FIFOs held in reset while either side is, ports r5_resets
     core, and ``core_rst_n`` alone left the port             not ready in reset, minimum reset length specified
     ready
R6   A 75 us uplink stall let hits of an old orbit  high      Lag limit of 1024 crossings with counted discards, and   r6_uplink_stall
     into new events                                          truncated events when the event buffer is full
R7   A BCR at crossing 2000 gave triggers in flight medium    Trigger counter one latency behind the live counter,     r7_bcr_offset
     the new numbering and left events empty                  taking the BCR one latency later
R8   Shifting a 0 into a reset synchronizer cleared high      Reset synchronizer passes its input through under        Scan shift simulation with all-zero, all-one
     the domain in mid-shift                                  ``test_mode``, which is constant in shift                and alternating patterns
R9   At 1470 x 920 um the partition started near    high      Partition outline set from the first synthesis at 52%,   Floorplan report of the first synthesized
     70% utilization                                          1,452 x 1,300.32 um, and die 6,000 x 1,712.34 um (3.5:1) netlist, with utilization from the floorplan
                                                                                                                       check
R10  The top's TopMetal2 straps reached neither its high      TopMetal1 straps and Metal1 rails in the top, a Metal5   Grid check of the top and the early sign-off
     cell rails nor the event SRAMs' supply pins              grid over each event SRAM, trunks above the SRAM pin     run
                                                              edge
R11  The locked cell figure of 32,000 is above the  medium    None, because the ceiling is twice the estimate on       Cell-count report of the first synthesis at
     planned 16,000                                           purpose and ``PAIR_DEPTH`` is set against the estimate   each level
R12  At most 4 triggers in 240 crossings capped the medium    Trigger rules of at least 3 crossings apart and at most  Trigger-rate figure of the workload run
     rate at 668 kHz                                          2 in 25
R13  A window closed on time lost a layer-3 hit at  high      Windows close on matcher progress                        window_close
     its last crossing while the readout held port
     B
R14  A BCR away from the orbit wrap broke modulo    high      Ordering and matching on the internal 12-bit count, hits r7_bcr_offset
     comparisons of crossing numbers                          converted at input, output numbers in the trigger's
                                                              numbering
R15  Under uplink back-pressure the partitions      high      At most 8 outstanding triggers and 8 slots in every      r6_uplink_stall, both sequences
     answered different triggers                              partition, withheld triggers counted and reported
R16  Insertion delay seemed to exceed the 4.25 ns   medium    None in the block, judged wrong because budgets count    Port-budget check after clock tree synthesis
     uplink output budget                                     from the mean clock arrival, and a serializer clock
                                                              rule added to the integration notes
R17  ``bx_rst_n`` alone left hits and windows of    high      Crossing reset empties reorder stages, moves read        bx_reset_flush
     the old time base in the core                            pointers, closes open windows as truncated, reads queued
                                                              ones out
R18  A hit 4 crossings late at the port was         medium    Reorder stage holds 6 crossings and accepts a lateness   late_hold
     measured 5 or 6 late and dropped                         of up to 6, with 8 entries
==== ============================================== ========= ======================================================== ============================================

2 Findings from models, testbench and runs
==========================================

The protocol models, the testbench and the first physical runs found
further faults in the plan as written. They are listed in the following
table in the same form. R24 and R25 change the floorplan of the plan,
and R27 changes the mean-timer and the readout after the RTL freeze.
R28 was found by comparing the readout RTL with the interface manual,
and it changes the manual alone. R29 to R32 come from a review of
the routed design of partition route 7 and top route 11, R33 from
the review of R29's change to the floorplan, R34 to R37 from the
review of the 4:1 outline of release 1.1, made by a reviewer who read
only the requirements and the changed plan, and R38 to R47 from the
review of release 1.2's clocks, made by a reviewer who read only the
requirements and the changed Clocking chapter.

==== ============================================== ========= ======================================================== ============================================
ID   Failing case                                   Severity  Fix or reason                                            Covered by
==== ============================================== ========= ======================================================== ============================================
R19  A trigger that found the window table full     high      The truncated slot keeps its place in trigger order      Message model; window_close
     closed at once and its block overtook an                 and is read out in ring order
     older open window
R20  Admission before the time-stream FIFO lost an  high      Admission and event numbering at the FIFO output in the  Message model; bx_reset_flush
     admitted trigger when a crossing reset cleared           core domain
     the FIFO
R21  A trigger entry still in a register station    high      Entries that arrive during the flush take a slot as      Message model; r5_resets
     after a crossing reset opened a window of the            truncated windows
     old time base
R22  A hit of the first crossings after a BCR was   high      The hit FIFO's write pointer crosses in eleven stages, r1_r2_directed and r7_bcr_offset
     measured against the entry before the BCR and            so the entry of the hit's own crossing is always
     dropped                                                  applied first
R23  Event SRAM read data passed a select before    medium    Each macro's read data is registered at its pins and     Top placement run
     its register and missed setup by 40 ps                   the select follows a cycle later
R24  The 60 um channel between the SRAM columns     high      The cell rows level with the SRAM rows are removed, so   Partition routing runs B to D; partition
     holds 169 tracks a vertical layer against 265            no rail via stacks block the channel's tracks. Global    route 7
     crossing nets                                            routing reaches 0 overflow with no layer adjustment
                                                              and detailed routing 0 violations. The outline of
                                                              1,452 x 1,300.32 um is kept and held to the outline
                                                              goal of 1,900,000 um2
R25  The south strip is the top's only horizontal   high      Both event SRAMs stand side by side under u_sl0 and the  Top routing runs 2 and 3
     channel and cannot carry the readout and                 strip is 359 um high (die 6,000 x 1,712.34 um), so the
     configuration traffic (global routing                    logic east of u_sl0 meets no SRAM. Global routing
     overflowed by 16,278 over the SRAM under                 reaches 0 overflow and detailed routing 0 violations
     u_sl1)
R26  Synthesis merged the four equal time stations  medium    The keep attribute now sits on the station's register    Top synthesis check
     and the four configuration stations into the             process, since one on the variable kept only its wire.
     ones under u_sl0, which drove u_sl3 from                 The top netlist has 62 time and 26 configuration flops
     4.5 mm away through buffers                              under every partition, 770 station flops in all, and
                                                              the station check counts them in CI
R27  With a track in every trigger at the 1 MHz     high      The mean-timer tests one pair a cycle in a pipeline of   Copy of the top-level testbench with a track
     mean, 3 to 36 of 400 triggers were withheld,             registered stages, and the counting pass keeps its first in every trigger, 30 seeds at 0.066 and
     because each candidate lengthened both passes            four candidates for output, so a block with one track    0.091 hits a layer and crossing (mutant
     of the mean-timer to blocks of about 89 cycles           takes about 64 cycles instead of 89                      record, Section 10); track_rate
R28  With the event builder holding all 16 credits, low       None in the RTL. A pairing load sends no word, and       full_ring, whose sixth window is loaded with
     the readout loaded a window's first hits into            a window has at most ``PAIR_DEPTH`` loads a layer,       every credit held and read out after a flood
     the pairing buffers over SRAM port B, which              made before the mean-timer starts. The readout then      of its layer, and candidates. full_ring and
     the interface manual allowed only with a                 issues no read until a credit returns for its first      discard_step time the start of every queued
     credit                                                   layer header, so no word is lost, reordered or sent      block, so a load past a window's hit count
                                                              without a credit, and the discard pointer never passes   fails them
                                                              the window's words. The manual now gives the credit
                                                              rule for hit reads alone
R29  Route 7's ECO laid net1196 (time_bx[2] to its  high      Metal4 and Metal5 are closed to signal wires over every  Floorplan check on every partition database
     entry register) over the south SRAM row, where           SRAM after the power grid, so every crossing passes      (fails on route 7's); SRAM-row record;
     the global router counted gaps in Metal4 and             beside the SRAMs. The floorplan check holds both keep-   partition route 8
     Metal5, and the router left 43 shorts with the           outs, no signal wire above Metal2 over an SRAM, and at
     straps                                                   most as many crossing nets as the 376 usable Metal2 and
                                                              Metal4 tracks of the channel and the core margins
R30  The partition ECO removed every signal wire    medium    The router's database is extracted in a session of its   ECO trial on route 7's database (SRAM-row
     and routed all 39,009 nets again from guides             own and the ECO routes only the nets at added or resized record); partition route 8
     laid with congestion allowed (43 min), which             cells (595 on route 7's database, 0 violations after 5
     is how net1196 left the channel                          rounds). Antenna diodes wait for the last session, which
                                                              stops on any router violation
R31  At a release only the partition's own bench    medium    The partition bench (twelve runs) is the partition's     Partition bench runs latency_step,
     counts for mutants, and it caught 23 of 30: a            design bench. Every block whose candidates fit the store candidates, readout and workload; mutant
     readout with its candidate store disabled and            is held to N + C + 10 cycles from its first layer header record, Section 13
     a lag discard that no run reached both                   to its trailer, and latency_step steps the latency down
     survived                                                 from 1,100 crossings, above the specified range, to 16,
                                                              so each step discards hits and cuts the open windows.
                                                              The partition bench alone catches 27 of 30 (16 of 20 in
                                                              control logic)
R32  The die is 6,000 x 1,712 um (3.5:1) against    low       Release 1.1 is on the 4:1 outline (die 6,400.32 x        Outline trial record; 4:1 global-route
     the plan's outline of about 4:1                          1,621.62 um, partitions 1,560 x 1,209.6 um, channel 168  record; make signoff at 2cf9944 (partition
                                                              um with a cell lane). The 1.0 trial at global route had  route 11, top route 15)
                                                              kept 3.5:1 because the top was worse; read against the
                                                              new partition's views, the top at 4:1 was better (+0.66
                                                              against +0.38 ns at global route)
R33  The capacity rule of R29 as first written      medium    Tracks count only where a wire clears an SRAM and the    Floorplan check on the databases of routes 7
     counted 288 channel tracks, two a layer too              die edge by 0.31 um, in the channel and both margins     and 8 and of the database that routed clean
     close to the SRAMs to use, placed every macro            (376), and macro pins stand at their own positions.
     pin at the SRAM's centre, so 20 write-data               Section 8.1 names the database of each count
     nets that cross a row were missed, and left
     out the core margins, which the router used
     for 67 nets of a row: it failed a database
     that routed clean (312 crossings)
R34  Floorplan review of the 4:1 outline, partition medium    The lane is 48 um (x 756.00 to 804.00 um) with 60 um     Floorplan check on the partition databases
     channel: an 88 um cell lane with 40 um wire              wire strips beside the columns, held by the floorplan    of the 4:1 global-route run and of partition
     strips left 410 counted tracks for about 270             check (no cell in a strip or halo, tracks over the lane  route 11
     crossing nets (66%), while the repeaters need            not counted): 235 and 217 crossing nets against 658
     about 40 um of lane                                      tracks on the final database
R35  Floorplan review of the 4:1 outline, top: the  medium    Both levels were run to global route on the 4:1 outline  4:1 global-route record; top route 15; flat
     outline trial read the top against 3.5:1                 before detailed routing, the top against the new         timing of make signoff at 2cf9944
     partition timing views, so its setup (+0.30 ns           partition's views; the worst top paths were grouped by
     at global route) and trunk figures did not               cause (uplink input and event SRAM reads at the
     stand for the new outline, and the worst path            southwest corner, +0.66 ns), and none called for a
     was not named                                            change of stations, pin order, SRAM place or trunk
R36  Floorplan review of the 4:1 outline, clocks:   medium    The routed trunk reached u_sl2 and u_sl3 0.14 to 0.17 ns Clock report and insertion split of make
     the trunk to the far partition is about 430 um           early on top route 14 (core_clk skew 0.594 ns). The top  signoff at 2cf9944 (top route 15)
     longer; with 1.0's skew of 0.457 ns the review           ECO now gives a partition pin more than 0.10 ns ahead of
     estimated 0.535 to 0.592 ns of core_clk skew             the latest pin of its clock delay stages on the
     if nothing were balanced, and asked for a                extracted wires (7 stages on route 15), and the clock
     bx_clk figure over all levels                            report over all levels and the insertion split read both
                                                              clocks at both corners on the release build: core_clk
                                                              skew 0.443 ns at slow and 0.219 ns at fast, insertion
                                                              4.269 ns; bx_clk 0.338 and 0.138 ns
R37  Floorplan review of the 4:1 outline, streams   low       Flow control is by credits, so no ready signal runs the  Top route 15 sign-off (timing, IR drop);
     and power: a station hop grows to 1,600.32 um;           row (interface manual, Section 7.3). Station paths are   flat timing of make signoff at 2cf9944
     a ready signal over the whole row would be               timed by the top's sign-off and flat timing; the rule is
     combinational; the TopMetal2 straps fed at               one partition pitch, not a fixed length. IR drop is
     both ends grow to 6,394 um                               judged by sign-off with the strap ends as sources
R38  Clock review of release 1.2: the changed       high      The 1.2 flow is built from an empty folder and its       make signoff at 061bf57 (partition route 12,
     plan's figures were all of release 1.1 (route            figures replace those of the Clocking chapter, Sections  top route 16): clock report, insertion
     15), with the old partition-pin pass; a trial            1.3, 2 and 5; the pin pass stops short of the latest pin split, flat timing, ECO pin table
     alone stood for the lanes                                and takes back a stage that passes it
R39  Clock review of release 1.2: edges of 120 to   high      No change. Sign-off's clock check holds the edge at      Sign-off of routes 12 and 16 (clocks at
     317 ps at slow on the partition clock pins and           every register clock pin to 150 ps at the typical        typical, electrical at slow and fast)
     inside the partition's tree, over the 150 ps             corner, met at both levels, and its electrical check
     clock-pin limit                                          holds every other pin of the tree to Liberty's slew
                                                              limits at every corner
R40  Clock review of release 1.2: hold at fast      high      The ECO puts its clock stages in ahead of its setup and  Flat timing in both modes at both corners of
     across the partition boundary rests on the top           hold repair, which runs in both modes, and stops on a    make signoff at 061bf57; top ECO log of
     registers' aim at the partition's tree-step              setup, hold or shift-mode hold miss after it. The aim    route 16
     latency (slow only), and the ECO's clock                 from the tree step's latency is 0.26 ns late for bx_clk
     stages came after hold repair                            in 1.2, listed as a weakness
R41  Clock review of release 1.2: with about 4 ns   high      No change to the plan. Integration notes, Section 3.4,   Top sign-off of route 16 (mean arrival at
     of insertion the uplink budgets close only if            give the reference (the mean arrival at the top's        the top's registers); integration notes,
     the serializer is clocked as late as the block           registers) and the condition on the serializer's clock;  Section 3
                                                              1.2 lowers that arrival, and the notes give the 1.2
                                                              figures
R42  Clock review of release 1.2: two fast-corner   medium    The second figure is the unmodified netlist of the       Clock report at slow and fast of make
     core_clk skews in the chapter (0.219 and 0.466           script's own test in Section 3, not a build's result;    signoff at 061bf57
     ns) with no build named for the second                   every figure of the chapter now names its build
R43  Clock review of release 1.2: the pin pass can  medium    Accepted as built: the pass aims at no overshoot, and    Clock report of make signoff at 061bf57; top
     leave a pin up to one stage (0.12 to 0.14 ns             what it leaves counts in the skew over all levels, which ECO log of route 16
     at slow) ahead, and the tap's registers do not           the clock report bounds at both corners. The tap
     follow the pin's stages                                  registers are held by the register pass at 0.45 ns
R44  Clock review of release 1.2: the spacing rule  medium    The extraction of the 1.2 trial gives the 34 rule nets 0 Top clock on own lanes with a spacing rule,
     reduces coupling between the clocks and to               to 2.2 fF of coupling. Nets without the rule (taps,      Section 3; extraction of route 16
     data but leaves it on the nets without the               register trees) are short. Sign-off times coupling as
     rule, and no crosstalk analysis bounds the               grounded load; no switching-window analysis is run,
     delay change                                             listed as a weakness
R45  Clock review of release 1.2: a rule that the   medium    scripts/check_clock_lanes.py in make signoff checks the  Top route 17 project checks (first run on
     global router takes off (GRT-0273) and the               rule, its spacing, the layers and the lanes of the 34    route 16, where every lane buffer stood a
     lane and layer of each trunk net are reported            nets after routing; the tree step puts the buffers on    row low and three more had moved)
     but not checked                                          their lanes and keeps them fixed (b3681d6)
R46  Clock review of release 1.2: the chapter       medium    The ECO's clock stages go in ahead of its hold repair,   Flat timing in shift mode at both corners
     described no ECO stop on shift-mode hold, and            which runs in both modes, and the 1.2 ECO stops on a     and scan shift of make signoff at 061bf57
     nothing repairs hold after the ECO's clock               shift-mode hold miss (Clocking, Section 1.3, now says
     stages                                                   so).
R47  Clock review of release 1.2: the wire model is low       The tree step balances at the slow corner only, and the  Clock report at fast of make signoff at
     a slow-corner figure used at every corner, and           fast corner is bounded by the clock report. The figures  061bf57
     the global-route clock passes count vias on              are listed for calibration from the 1.2 extraction at
     top of a per-um figure that includes them                both corners
R48  A stall of 250 us filled the hit buffers while high      Each layer keeps the span of its hits dropped on a full  r48_r51_directed
     queued windows held the discard pointers, and            buffer, trimmed to the oldest window that can still
     events admitted after it lacked hits with no             close and cleared by a crossing reset, and a window that
     flag                                                     overlaps it when it closes is cut (interface manual,
                                                              Sections 6.5 and 7.1)
R49  A window complete in all four layers stayed    high      A layer's completion of a window is held until the       r48_r51_directed
     open while the readout used port B, so the 8th           window closes
     trigger of a dense burst at window 31 found
     four windows open and got an empty truncated
     block
R50  A crossing reset cleared the time base and     high      The core side of the crossing reset (time base, reorder  r48_r51_directed, bx_reset_flush, r5_resets
     reorder stages at assertion but the matchers             stages, FIFO read sides and storage, at both levels)
     and windows two or three edges later, which              enters reset on the core_clk edge of the flush, and the
     gave false cut flags and lag counts, and its             matchers compare nothing during the flush
     clear reached registers on the core reset at             (specification, Section 6)
     an arbitrary moment
R51  A tolerance write during the mean-timer's      medium    tmax and tolerance are taken once a block with t0, and   r48_r51_directed
     search judged a triplet with two values, and a           the test width travels with the offset sum
     write between the counting and sending passes
     could change the candidates sent
R52  A window write behind seven partition reads in medium    The manual's rule holds with no request waiting ahead,   Not covered by a run
     the request FIFO acted about 16 crossings                and each waiting request's delay is given (interface
     after its last frame, later than the manual's            manual, Section 10.1)
     4
R53  A latency step from 1000 to 16 made about 300  medium    Triggers stay disabled for 400 crossings after a latency window_close (sequence latency_step, a step from 1100 to 16)
     hits due at once, and the densest trigger                decrease (interface manual, Section 10.2)
     pattern then found four windows open
R54  The reset chain counted four register stations low       Chain corrected to one station (8 cycles); the hit still r7_bcr_offset, late_hold
     on the time path, where each partition has               leaves its FIFO after the entry is applied (interface
     one, and with them the entry could trail the             manual, Section 5.3)
     hit at u_sl3
R55  Completion left a dropped hit undefined, and   low       Completion counts dropped hits as passed, and such       r48_r51_directed
     requests in the request FIFO at a crossing               requests are lost (interface manual, Sections 6.3 and
     reset had no stated outcome                              8.2)
==== ============================================== ========= ======================================================== ============================================
