==================================================
Spares: spare cells and a fixed base (release 1.2)
==================================================

Release 1.1 had no spare cells, so no change could be made to it in the metal layers alone. Release
1.2 places groups of spare cells after global placement and becomes the base for metal-only
changes. The same rebuild fixes three weaknesses of release 1.1 at their cause: the ring domain's
chain 0 kept its pre-placement order and carried 239 hold cells, the global-route estimate read
``scan_en`` into the ring domain about 70 ps below sign-off, and the timing ECO stage routed the
whole block again for four cells. The RTL, the bench and its cases, the outline and the targets are
those of release 1.1. Run 16 is the trials on run 15's databases, run 17 the clean run of release
1.2, and run 18 the ECO trials on run 17's routed database. Every run used 8 threads unless it says
otherwise.

Spare cells
===========

The group's mix, its ties and the cover that places the groups are given in *Ordos-DPR
specification*, section *Spare cells*. The placement stage prints the plan, and
``scripts/spare_check.tcl`` measures the result on a placed or routed database.

The cover of run 17 took 51 groups, 714 cells: 102 scan flops, 561 gates and 51 tie cells. Run 16,
on run 15's scan-stage database, placed 51 groups with the same reach figures. The placed database
of run 17 reads::

   Placed cells 45938 (fill and taps aside): logic 45224, hold cells 0, spares 714
   Spare groups 51 (51 whole), 714 cells of which 102 flops, 87.74 um2 of 6903.0 um2 standard-cell area (1.27%)
   Reach over 18960 row points: worst 29.3 um (limit 30.0), over 5253 points of the likely-change units 20.0 um (limit 21.2), 65 bins of 10 um
   spare_check: 0 failures

On the routed and filled database of run 17 the figures stand, since the groups are fixed and no
later stage moves them. Only the standard-cell area around them grew, with the tree and the hold
cells::

   Placed cells 48157 (fill and taps aside): logic 46567, hold cells 876, spares 714
   Spare groups 51 (51 whole), 714 cells of which 102 flops, 87.74 um2 of 7370.3 um2 standard-cell area (1.19%)
   Reach over 18960 row points: worst 29.3 um (limit 30.0), over 5253 points of the likely-change units 20.0 um (limit 21.2), 65 bins of 10 um
   spare_check: 0 failures

The groups stand about 24 um apart on average (51 groups over 28,994 um2 of core), between the
30 um and 21.2 um pitches at which a square grid meets the two reaches.

The check was seen to fail on each bad input of ``tests/bad_inputs.sh spare_check``: a missing
database, the scan-stage database, which has no spares, the placed database with the groups nearest
the centre removed (``tests/cases/spare_check_reach/``, a point 22.1 um from a whole group over the
likely-change units), and the sizing script on a database without spares. The floorplan and
scan-shift checks were seen to fail on a spare flop without the prefix and on one on a clock net
(``tests/cases/floorplan/spare_*.tcl`` in CI, and ``tests/cases/scan_shift_*_spare/`` by
``tests/bad_inputs.sh scan_shift`` on run 17's final database of the first invocation, which CI
does not run).

Sizing case
-----------

The next release zeroes the disparity field where the confidence is 0, which takes about 15
two-input gates and 10 inverters next to the 48 disparity registers of the output stage
(``u_output.g_entry[*].dmap_word[0..11]``). ``scripts/spare_sizing.tcl`` takes the groups nearest
those registers' centre until they hold enough of both. No patch was made.

On run 17's routed database::

   Disparity FIFO registers: 48, centre 105.4 116.5 um
     g09 at  101.4  118.4 um,   6.0 um away: 5 two-input gates, 3 inverters
     g46 at   92.1  118.5 um,  15.4 um away: 5 two-input gates, 3 inverters
     g30 at  110.1  105.4 um,  15.7 um away: 5 two-input gates, 3 inverters
     g32 at  104.1  134.7 um,  19.6 um away: 5 two-input gates, 3 inverters
   Sizing case: 20 two-input gates and 12 inverters from the nearest groups above

The two-input gates are each group's NAND, NOR, AND, OR and XOR. The four groups within 20 um of the
registers' centre serve the change, with the AOI, OAI and buffer of each group and the next groups
out as reserve.

Chain 0 along the ring tree
===========================

The scan stage stitches chain 0, the ring domain's 509 registers, by position before the tree is
built. The ring tree splits at the port into a free branch behind four delay buffers and the gated
branches of ``u_ring``, so neighbours on the chain fell on different gates and a hop between them
sees the capture clock late. In run 15 these hops carried 239 of the 1,003 hold cells.

The tree stage now restitches chain 0 like the pixel chains, one gated branch at a time, the branch
with the latest mean clock arrival first, so the chain runs from late to early clocks and a hop
that crosses a branch sees an earlier capture clock. The same change keeps every chain from ending
on a register that also drives a port, because the chain's output then shares its net with a port
path. The spare flops are on no clock net and are left out of the arrivals.

On run 15's placement (run 16, tree stage alone):

==========================================  ===========  =========
Figure                                      Run 15       Run 16
==========================================  ===========  =========
tree-stage hold cells                       746          533
hold cells on chain 0's hops                213          0
chain 0 hops to another clock gate          240          2
chain 0 hop wire                            969 um       1,639 um
scan hop wire, all chains                   23,163 um    23,838 um
setup and hold at the tree stage            +18.4, +2.8  +18.4, +2.8
==========================================  ===========  =========

The longer wire of chain 0 is the price of following the branches. In run 17, the release run,
``scripts/hold_classes.tcl`` on the final database counts 876 hold cells by what they feed:

==========================  ======  ======
Hold cells feed             Run 15  Run 17
==========================  ======  ======
scan ``SI``                 537     324
a gate before register D    \-      311
input port paths            81      83
other logic or gates        \-      156
fakeram pins or their gate  10      11
register D directly         \-      5
==========================  ======  ======

Run 15's record gave only the totals above for its final database, 388 on functional paths in all.
Of the 1,009 endpoints that run 17's hold cells serve, 20 are registers of the ring domain, where
239 of run 15's cells sat on chain 0's hops. The same trial showed that run
15's own tree-stage database fails the floorplan check: its chain 7 ended on
``u_output.rgb_tdata[54]``, which also drives its port through an inverter, so the check reads the
chain as broken after 1,115 registers. Release 1.1's routed chains shift in the scan-shift
simulation, and the floorplan check had run only on the placed database, so the finding went
unseen there. The check now runs on the tree-stage database as well.

Route gate
==========

In run 15 the route stage's gate allowed -40 ps, because the global-route estimate read the worst
paths, ``scan_en`` into the ring domain under its ``set_max_delay`` bound, about 70 ps below sign-off.
On run 15's routed database the worst such path reads -13.2 ps on the estimate and +82.2 ps
extracted. Split at ``u_ring.holding[247]/SE``:

==============================  ========  =========  ======
Part (ps or fF)                 Estimate  Extracted  Gap
==============================  ========  =========  ======
clock reference latency         389.0     334.6      +54.4
data arrival                    317.9     277.1      +40.8
clock root net capacitance      23.0      13.9
``scan_en`` tree net ``net75``  32.2      21.8
mean register clock arrival     362.3     310.3      +52.0
==============================  ========  =========  ======

Both sides of the path read too slow, and the clock more than the data. The cause is the layer
capacitance of the kit's RC table, which comes from other designs. A least-squares fit of run 15's
extraction over the routed length per layer of 26,320 signal nets gives, in fF/um:

=====  =====  =====
Layer  Kit    Fit
=====  =====  =====
M2     0.185  0.169
M3     0.154  0.134
M4     0.189  0.165
M5     0.172  0.118
M6     0.176  0.158
M7     0.147  0.117
=====  =====  =====

The kit's table reads 9 to 46% high, most on M5 (46%) and M7 (26%), where the clock roots and the
``scan_en`` tree run long. The
route stage now sets the fitted resistance and capacitance of M2 to M7 after the kit's table. With
the fit, the change of slack from estimate to extraction on run 15's routed database is:

================================  ======  =====  =====
Endpoint class (ps)               Median  1%     Worst
================================  ======  =====  =====
``scan_en`` into the ring domain  +31.9   +21.4  +16.7
register ``D``                    +9.8    -2.5   -6.9
================================  ======  =====  =====

The ``scan_en`` class still reads about 26 ps low, because the estimate does not model the wider
spacing of the clock root's routing rule, and no class reads more than 10 ps high. So the gate
goes back to 0 ps with no allowance. On run 15's tree-stage database the global route before
repair read -64.0 ps with the kit's table and +5.2 ps with the fit. The 12 ps hold margin at global
route stays, since the 1% hold loss with the fit is 6.5 ps.

The tree stage still repairs on placement estimates with the kit's table, and there ``scan_en``
into the ring domain read -138 ps in run 16 before the route stage's estimate brought it back.
That stage was not changed.

Timing ECO route
================

The timing ECO stage of release 1.1 cleared every signal wire and routed the block again whenever
its repair changed a cell, 87 minutes for four cells in run 15. Run 12 had routed only the changed
nets and ended at 445 violations, because the new cells stood under wires that had been routed
round the old placement, and those wires stayed where they were. The router also sweeps the whole
die in each pass and takes every ordinary net with wires as its own to move.

The stage now routes the changed nets in an openroad session of its own
(``flow/scripts/eco_route.tcl``). The nets routed are those on new or resized cells, those whose
pin connections the repair changed, any net left without a wire, and every net with a wire or via
on M1 or M2 within 0.05 um of a changed cell, which removes run 12's cause. Every other routed
signal net is made special for the session, with its wires copied as special wires where the
routed nets' guides reach, so the router takes them as fixed shapes. The real wires and guides are
set aside and put back before the database is written. The router crashed on the new cells' pin
access until all pin-access data was cleared first. A second session (``eco_check.tcl``) checks 1 um
around each changed cell with every net ordinary again, counting only violations between two
objects of which one is a routed net or a changed cell, because the main route leaves same-net
notch and end-of-line markers all over the block that the router does not count. An attempt that
does not end clean is followed by up to two more, each also routing the nets near the last
attempt's violations, and the whole reroute stays as the fallback.

Run 18 is the trials on a copy of run 17's routed database at 4 threads (setup +24.0 ps, hold
+6.2 ps before the ECO). The cases in ``tests/cases/eco_incremental/`` force larger changes than the
stage's own repair makes on this database:

===============================  =====  ==================  =========================  =====  ======================  ======================
Trial                            Cells  Nets routed (held)  Router violations by pass  Check  Routed db, stage (min)  Setup, hold after (ps)
===============================  =====  ==================  =========================  =====  ======================  ======================
A: 40 hold buffers, slew buffer  41     159 (47,502)        338, 26, 5, 3, 3, 0        9      stopped                 \-
B: A with the two-object check   41     159 (47,502)        338, 26, 5, 3, 3, 0        0      21.1, 22.9              +24.0, +8.5
C: the stage's own slew buffer   1      7 (47,614)          59, 16, 4, 3, 3, 0         0      5.8, 7.5                +24.0, +6.2
D: B's change, whole reroute     41     47,585              first pass stopped         \-     stopped                 \-
E: setup repair to 35 ps         9      40                  231, 57, 21, 3, 3, 0       0      14.9, 16.7              -5.3, +6.2
whole reroute of C, 8 threads    1      47,619              11,389, 1,074, 568, 7, 0   \-     62, 64                  +23.1, +6.7
===============================  =====  ==================  =========================  =====  ======================  ======================

The last row is run 17's first invocation, at 8 threads. In B, 47,611 of the 47,726 nets kept wires identical to the main route's, and every wire that
changed belongs to a routed net. Of B's 23 minutes, pin access took 3.3, the router's first two
passes about 11 and the check 1.6. Trial A's check still counted single-net markers, so it kept
finding a few and was stopped. C is the stage's own change on this database and lies within
0.9 ps of setup and 0.5 ps of hold of the whole reroute.

Run 17's third invocation ran the stage at 8 threads on the same routed database. It routed the
same 7 nets with 0 violations and took 7.5 minutes for the whole stage, against 64 minutes for the
whole reroute of the first invocation.

Trial E is open. Its repair resized and cloned buffers of the ``scan_en`` tree and read +35.5 ps on
its own estimate, and the extraction after the incremental route read -5.3 ps on ``scan_en`` into
the ring domain. The cause was not traced, and no whole reroute of that change was run to tell
whether the incremental route adds to it. Neither was a multi-cell change compared with a whole
reroute (D was stopped for time). Whether the router keeps the doubled spacing of a held clock root
towards a new wire was not checked by the stage; sign-off's DRC of run 17 found no violation.

A GDS that depends on the layout alone
======================================

A GDS carries the time it was written, so two streams of the same database differ. The final
stage now writes the GDS with zero timestamps (``flow/scripts/stream.tcl`` and
``flow/scripts/gds_fixed_time.py``), and ``scripts/gds_repeat.tcl`` streams the final database twice
more and compares each stream with the final GDS. On run 15's final database two streams gave
``a205d5d0c904d800c0fd525c6829b1875cace205491182eaf4327970928e2822`` both times, which is also run
15's GDS with its timestamps zeroed. The check fails against run 15's GDS as written, with its
timestamps.

Run 17, release 1.2
===================

Run 17 is ``make signoff`` at 8 threads from a clean clone of commit dadda1f with an empty build
folder. Its first invocation ran every stage, the sign-off command, the project's own scripts and
the hand-off views in 196 minutes. The sign-off command passed, with the timing ECO stage routing
every wire again for one slew buffer (62 minutes) and the final GDS at SHA-256
``89591f201663ba5b1abd98076fa9d25acbfe148e3347232020f8bbb2d1aa17f7``. It ended with exit status 2
because one bad-input case of the own scripts failed. The case feeds the GDS repeat check a GDS
with timestamps, and its runner started openroad without the build folder in the environment, so
the check stopped before it compared anything. Commit 836d7c1 fixes the runner, which no stage
reads.

The incremental ECO route of run 18 (above) was ready by then, and commit 9a7438a makes it the
timing ECO stage. The clone was moved to that commit and ``make signoff`` ran again in the same
folder. The content stamps redid the ECO stage and every step after it, and nothing before it, so
the ECO stage started from the same routed database. It ended with exit status 0 after 39 minutes, of which the ECO stage took 7.5. The tag ``v1.2`` marks commit
9a7438a. A second invocation from commit 836d7c1, which would have rerun only the checks and
views, was stopped when the ECO stage changed.

====================  =====================================================================
Stage                 Result
====================  =====================================================================
synthesis             47,175 standard cells, as in release 1.1
placement             51 spare groups, 714 cells; worst setup +41.8 ps on the estimate
clock tree            608 hold cells (the tool's message says 24); setup +4.4 ps, hold +2.8 ps;
                      chain 0 hops 1,642 um, 2 of them to another clock gate
global route          -1.5 ps and -1.1 ps before repair; gate line ``Global route: setup 9.3 ps,
                      hold 12.0 ps``; 268 hold cells more, 876 in all; no overflow
detailed route        11,424, 1,161, 584, 13 and 0 violations in five passes, 55 minutes
timing ECO            extracted setup +24.0 ps, hold +6.2 ps; one slew buffer, 7 nets routed with
                      every other wire held, 0 violations, 7.5 minutes for the stage; +24.0 ps
                      and +6.2 ps after it
final                 GDS SHA-256 ``7049b8ad1f4081c33ea121dbcab47c10a6625e364f687890f30b7e4ff9a9b50b``
sign-off              SIGNOFF PASS, 28 checks, ``record`` 21 of 21 against run 15's figures
own scripts           four-state check, SLVT share, idle power, scan shift, floorplan check on
                      the placed and the tree database, spare check, sizing case, GDS repeat:
                      every one passes
hand-off views        every view built and listed with its SHA-256 in the manifest; readback PASS;
                      49.62 mW at full load with the SRAM estimate
====================  =====================================================================

The last line of the sign-off command::

   SIGNOFF PASS ordos_dpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked copies beside it, so the lock check had nothing to compare there, and
``signoff lock`` was run from the repository (``LOCK PASS``, 0 of 56 locked files missing or changed).

The worst setup path is ``dmap_tready`` into ``u_output.dmap_tlast`` (+23.5 ps at SS), and the
worst hold ``u_input.beat_data[33]`` into ``u_input.g_skid[1].entry[33]`` (+6.2 ps at FF).
``scan_en`` into the ring domain reads +25.8 ps at sign-off, against a worst of 9.3 ps over every
endpoint at the route gate, so the fitted estimate stays pessimistic on those paths. The ECO
stage's extraction read setup 0.5 ps above sign-off's and the same hold. The first invocation,
with every wire routed again in the ECO stage, had read +23.8 ps and +6.7 ps at sign-off.

Run 17's stages from synthesis to global route match run 16's trial figure for figure. To see
whether the base rebuilds exactly, a second ``make final`` at 8 threads ran beside run 17 from
another clean clone of commit dadda1f with an empty build folder, at lower priority and paused for
an hour and a half while memory was short. Its databases from the floorplan to the routed one were
equal to run 17's byte for byte. It was then moved to commit 9a7438a like run 17, and its ECO and
final stages gave the GDS SHA-256 ``7049b8ad1f4081c33ea121dbcab47c10a6625e364f687890f30b7e4ff9a9b50b``,
the same as run 17's.

Before and after
----------------

==============================  ===============  ===============  ===================
Figure                          Run 15 (1.1)     Run 17 (1.2)     Limit
==============================  ===============  ===============  ===================
setup at SS                     +30.1 ps         +23.5 ps         0
hold at FF                      +4.9 ps          +6.2 ps          0
port skew at SS                 37.7 ps          38.0 ps          47.2 ps
clock slew at TT                43.7 ps          43.3 ps          60 ps
placed cells                    47,625           48,157           48,000 planned
hold cells                      1,003            876              1,003
spare cells                     none             714 (51 groups)  2% of cell area
spare area                      \-               1.19%            2%
spare reach, worst              \-               29.3 um          30 um
spare reach, likely units       \-               20.0 um          21.2 um
standard-cell area              7,306.0 um2      7,370.3 um2
standard-cell power, full load  29.60 mW         29.62 mW
idle share                      7.9%             7.9% (2.35 mW)   15%
power with the SRAM estimate    63.46 mW         63.48 mW
IR drop, VDD and VSS            0.97%, 0.96%     0.99%, 0.96%     3%
SLVT share                      11.8%            11.7%            25%
DRC markers in stock classes    34,271           34,370
route gate                      -40 ps           0 ps
timing ECO stage                87 min, 4 cells  7.5 min, 1 cell  30 min (aim)
==============================  ===============  ===============  ===================

Setup fell by 6.6 ps and still meets. The worst path moved from the RGB output registers in run 15
to the ``dmap_tready`` port path, whose budget counts from the mean clock arrival. That arrival is
312.2 ps at SS against 310.7 ps in run 15. The path was not traced further.

What failed or went unchecked
-----------------------------

- The first invocation of run 17 failed in the own scripts, on the runner of a bad-input case,
  not on the design (above). The second invocation was stopped unfinished.
- The ECO trials A and D were stopped, trial E reads -5.3 ps after its forced repair with the cause
  not traced, and no change of more than one cell was compared with a whole reroute (run 18).
- The spare check, the floorplan check and the scan-shift check know a spare by its name prefix
  alone. A patch that uses a spare must rename it out of the prefix, and a spare renamed by mistake
  would count as logic.
- Before the tree is built, the floorplan check sees only the port and clock-gate nets of each
  clock, so a spare flop on a clock net is caught there only once it is on one of those nets.
- The scan stage's test for a synchroniser's first stage does not see
  ``u_ring.u_acknowledge_sync.meta``, which has an AND gate in front of its D pin. No chain ends
  there in run 17, but the test would not stop one.
- The route stage's comment gives the kit's excess capacitance as 30 to 40%. The per-layer fit
  above gives 9 to 46%. The stage script is frozen with release 1.2, so the comment stays.
- The tree stage still repairs setup on the kit's layer RC (``scan_en`` into the ring domain at
  -138 ps before its repair, +25.8 ps at sign-off).
- Run 16 ran on the build machine that was replaced before run 17. Its databases and logs are gone,
  and its figures are the ones noted while it ran.
