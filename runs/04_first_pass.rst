======================================
First whole pass and the clock leaves
======================================

Run 7 is the first run of the committed flow from synthesis to GDS, on the frozen RTL (commit
c27837c) with the flow of commit 89cab2d, at 8 threads. The whole sign-off command was then run on
its routed database and GDS. Its ECO stage was not part of that run: the first version of the stage
stopped in detailed routing (below), so the final stage was run on ``5_route.odb`` directly,
with ``BUILD=build/prelim``, and sign-off read that folder through ``-D build=build/prelim``.

Back end
========

The tree was built with the SRAM clock pins off the macro tree and a repeater on each clock leaf
whose sinks lay more than 70 um away (12 repeaters). Hold repair at FF inserted 1,357 buffers after
the tree and 918 more on the global route's parasitics. Detailed routing took 68 minutes and
converged::

   Global route: setup -8.2 ps, hold 14.4 ps
   [INFO DRT-0199]   Number of violations = 11129.
   [INFO DRT-0199]   Number of violations = 0.

The flow's own extraction of the routed wires read setup +15.8 ps and hold -1.3 ps, the latter on
eight scan inputs.

Sign-off
========

``signoff run signoff/ordos_dpr.toml -D build=build/prelim --record`` ran every check, with the
results below (one corner a session, extracted parasitics, both modes).

===========  ==========================================================================
Check        Result
===========  ==========================================================================
function     lock, design, bench, coverage, mutants and gatesim pass
logic        size, equiv, rtl, structure (12 constant RGB pad bits listed) and crossings pass
layout       placement, macros, grid, routing (0 violations, no opens or shorts), power
             and IR drop pass; antenna is N/A (the kit has no antenna rules)
decks        DRC passes (258 rules on 66 of 330 windows, 34,290 markers in 18 rules that
             stock blocks break too); LVS passes with the fakerams as black boxes
timing       sdc, constrained, exceptions, corners, parasitics and electrical pass
slack        hold at FF misses by 1.3 ps on one scan input, in both modes
clocks       port skew at SS and clock slew at TT miss, in lane registers
===========  ==========================================================================

The clock misses have one cause. Lane registers of one gated clock lie spread over the die, and
the tree builder left some H-tree leaves far from the registers that they drive. The leaf that
drives eleven lane 12 registers stood about 55 um from them, under the repeaters' 70 um reach, and
gave them 69 ps of slew at TT against the limit of 60::

   fail slew/func/TT: 69.043 ps (at most 60), u_disparity.g_lane[12].u_lane.box_sum[10]$_SDFF_PP0_/CLK; 11 of 8311 pins over

Where a repeater did cut a leaf, its delay made those registers late, and eight of the 7,802
registers on port paths (every register with the synchronous pixel reset) arrive more than 5% of
the period after the mean at SS::

   fail port_skew/func/SS/clk: 0.057225 ns (at most 0.04715), u_disparity.g_lane[8].u_lane.difference[11]$_SDFF_PP0_/CLK at 0.3631, mean 0.3059; 8 of 7802 port registers over

Fix
===

The repeaters are gone. After the tree is built, each leaf buffer whose sinks' centroid lies more
than 20 um away moves to that centroid, so the long wire moves to the net above it, which a larger
buffer drives, and the latency stays about the same. At the tree stage, with placement parasitics
and clock wires estimated on M5, the fix gave these figures at SS:

===============================  ============  =============
Figure                           Run 7         With the fix
===============================  ============  =============
Leaf buffers moved or repeaters  12 repeaters  58 moved
Worst clock pin slew             90.7 ps       50.3 ps
Latest register clock arrival    444.5 ps      433.5 ps
Mean register clock arrival      356.9 ps      356.4 ps
Setup after the tree             +0.1 ps       +3.2 ps
Hold buffers after the tree      1,357         1,478
Setup, hold at global route      -8.2, +14.4   -14.0, +14.7
===============================  ============  =============

The ECO stage's first version cleared only the wires of nets whose cells had changed. The router
then stopped in its third pass on a pin of an untouched net::

   [ERROR DRT-1231] Pin u_input.g_skid\[0\].entry\[15\]$_DFF_P_/D does not have access point

The stage now clears every signal wire after the incremental global route and routes again along
the guides. The router had reworked the whole die in the first version too, so this costs little
extra time.

Figures
=======

=====================================  =============
Figure                                 Run 7
=====================================  =============
Placed cells, fill and taps aside      50,968
Standard-cell area                     7,667 um2
Utilization of the core                51.0%
Signal wire length                     266,413 um
Setup at SS, func                      +9.0 ps (``dmap_tready`` input)
Hold at FF                             -1.3 ps, one endpoint
Power, workload at SS                  65.3 mW (33.8 mW macros' estimate)
IR drop                                1.30% VDD, 1.54% VSS
Worst clock slew at TT                 69.0 ps
Port skew at SS                        57.2 ps
=====================================  =============

The project's own checks ran on the same routed database. The SLVT share is 11.1% of 50,968
cells. Idle power is 7.3% of full load for the standard cells at SS (2.30 of 31.47 mW, from the
gate-level workload with extracted parasitics, 866 clock tree buffers), with 0.99 mW of leakage and
1.31 mW of clock power at idle. The scan shift simulation passes on all eight chains, and the
four-state check passes.

Run 8 took the committed flow with the fix from the tree through global routing (the figures in
the table above) and was stopped during detailed routing, so the ECO stage in its second version
and the tree fix after routing have not been seen yet. The next run starts from the tree.
