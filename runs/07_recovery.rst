==================================================
Recovery: hold cells at their cause (release 1.1)
==================================================

Release 1.0 carried 4,062 hold cells in the routed block, 3,116 of them from the tree stage, about
8% of its placed cells, and its flow read setup 15 ps better than sign-off on the worst port path.
This record traces both on the databases of run 13, the release 1.0 run, gives the changes with their causes,
the tree-stage trials of run 14 on release 1.0's placement, and run 15, the clean run of release
1.1. Every run used 8 threads unless it says otherwise. The RTL, the bench and the outline are
those of release 1.0.

Where the hold cells were
=========================

``scripts/hold_classes.tcl`` follows each hold cell of a tree-stage database to the pins that it
feeds, sorts the cells by what they serve, takes them out again, and reports the hold check of every
endpoint that they served at FF, alone in the session, with the placement estimate and the SDC read
on it. ``scripts/hold_table.py`` reduces that report to one row a class (medians in ps; launch is
the early clock arrival at the launching register, capture the late one at the capturing register)::

   DESIGN_FILE=.../4_cts.odb REPORT_DIR=out SDC_FILE=constraints/ordos_dpr.sdc openroad -exit scripts/hold_classes.tcl
   python3 scripts/hold_table.py out/served.rpt 12

Run 13's tree stage inserted 3,116 hold cells, and its global route stage 946 more, although the
tool's own message there reads ``Inserted 9 hold buffers``. The routed block carried 4,062, all
``HB4xp67``, 8 of them in the bands at the fakeram pin edges. A cell that serves two classes counts
in both:

=======================================  ==============  =============
What the hold cell feeds                 Run 13, tree    Run 13, final
=======================================  ==============  =============
scan input ``SI``                        2,728           3,503
a gate in front of a register's ``D``    272             366
other logic                              188             273
input port paths                         82              85
a fakeram pin, or a gate in front of it  10              10
a register's ``D`` directly              3               8
=======================================  ==============  =============

The endpoints that the tree stage's cells served, with the cells taken out, at FF:

==============  =====  ======  ======  ======  =======  =====  =====  =========  ========  ======
Endpoint class  Paths  Under   Under   Launch  Capture  CRPR   Data   Library    Slack     On one
                       0 ps    12 ps                                   hold time  without   leaf net
==============  =====  ======  ======  ======  =======  =====  =====  =========  ========  ======
scan ``SI``     2,752  900     2,660   194.3   227.9    -15.7  30.8   5.1        4.8       1
register ``D``  554    51      397     196.1   233.5    -12.2  47.6   3.6        7.7       0
fakeram pin     86     8       83      186.9   187.2    -16.7  52.4   50.0       10.1      0
==============  =====  ======  ======  ======  =======  =====  =====  =========  ========  ======

Every check carries 8 ps of hold uncertainty. The scan class is paid for by clock skew between
chain neighbours, not by the scan flop. Only one of the 2,752 scan hops behind a hold cell joins two
registers on the same leaf net. The others see the capturing register's clock 32.6 ps later than the
launching one's (17 ps after the common path's pessimism is returned), against 30.8 ps of
clock-to-output and wire. The ``SI`` hold time is 5.1 ps in both kinds of hop, and the 2,057 scan
hops on one leaf net that come within 20 ps of their limit all have 13.7 to 20.0 ps of slack
without any cell. The chains were stitched by position before the tree was built, so neighbours
fell on different leaf nets and clock gates, and a third of the hops needed delay.

The functional class is skew too. Its paths run between gated branches, 316 of the 554 from
``u_demosaic.out_rgb`` into the output stage entries and 112 from ``u_cost0.read_word`` into
``second_pair``, and the capture clocks arrive 37 ps later than the launch clocks. The input port paths
hold at 0 ps of external delay against the mean clock arrival, and their registers are clocked
about 30 ps after the mean. The fakeram pins need the macros' 50 ps of hold time.

Port delays in the flow
=======================

The flow's last extraction of run 13 read setup +18.9 ps, and sign-off +3.5 ps, on the same path
(``dmap_tready`` into ``u_output.dmap_tuser``). The SDC takes each port delay from the clock pin of
the register nearest the mean clock arrival (``at_mean_arrival``), and that register is chosen
when the SDC is read. Every flow stage read it straight after loading the database, before any
wire was estimated or extracted. On run 13's final database with the flow's own SPEF:

==================================  =======================================  =====  =====
SDC read                            Reference register (SS)                  Setup  Hold
==================================  =======================================  =====  =====
before the SPEF, as the flow did    ``g_lane[9].u_lane.difference[10]``      18.92  5.76
after the SPEF                      ``g_entry[2].rgb_word[80]``              3.52   5.76
after sign-off's own SPEFs          ``g_entry[2].rgb_word[80]``              3.52   5.76
sign-off                            ``u_demosaic.s1_diagonal[13]``           3.507  5.756
==================================  =======================================  =====  =====

Chosen without wires, the reference has a late clock arrival of 317.0 ps at SS on the extracted
wires, against 332.4 ps for the register that sign-off picks, so every input delay started 15.4 ps
early and the input paths read 15.4 ps better. The flow's extraction itself equals sign-off's. With
two corners loaded the flow picks one register for both corners, which differs from sign-off's
choice a corner but has the same arrival at SS, so the slacks agree to 0.01 ps. The tree, route and
ECO stages now read the SDC after the wires are estimated or extracted.

Repair margins
==============

``scripts/endpoint_slack.tcl`` writes every endpoint's hold slack at FF near its limit, on the
placement estimate, the global route or extracted parasitics, and ``scripts/slack_compare.py`` gives
the change from one to another by class. On run 13's databases, from the tree-stage estimate and
from the global-route estimate to the routed extraction (ps, endpoints under 20 ps in either):

==============  ==============================  ==============================
Class           Tree estimate to extraction     Global route to extraction
                median, 5%, 1%, worst           median, 5%, 1%, worst
==============  ==============================  ==============================
scan ``SI``     -0.3, -2.4, -5.4, -14.9         -0.7, -3.7, -8.1, -19.1
register ``D``  -1.1, -5.3, -7.9, -12.9         -1.1, -6.3, -10.4, -15.5
fakeram pin     +0.1, -4.6, -5.7, -6.3          -5.2, -9.9, -11.9, -14.5
==============  ==============================  ==============================

Each stage now repairs hold to about the 1% loss of its estimate, 8 ps at the tree (12 before) and
12 ps at global route (15 before), and leaves the rest to the next stage. The ECO stage works on
extracted parasitics, which give sign-off's slacks, so its margins need cover only the drift of its
own reroute of the whole block. That drift was 0.5 ps of setup and 0.2 ps of hold in run 13 (setup
+19.4 to +18.9 ps, hold +6.0 to +5.8 ps), so the ECO repairs to 3 ps of setup and hold and to 3% of
the slew and capacitance limits (5 ps, 6 ps and 10% before). In run 13 the 10% margin alone added
two slew buffers with no violation under them, and they cost the 84-minute reroute.

Chain order along the tree
==========================

The tree stage now restitches chains 1 to 7 after the tree is built and before any repair. Each
chain keeps its registers, and they are grouped by the net that clocks them. The groups follow the
chain's old order by their median position in it, and inside a group each register is followed by
the nearest one left. A hop into a group clocked more than 10 ps later than the current one needs
hold delay, so the next group is the first of the following four that avoids it, or else the least
late of them. Chain 0, the ring domain, keeps its order. A synchroniser's first stage is still never
the last register of a chain. ``scan_chains.rpt`` is rewritten with the new ends.

Run 14 rebuilt the tree stage on run 13's placement (``3_place.odb`` of the release commit) with each
step added:

===========================================  ========  ==========  ================  ==========
Tree stage, run 13's placement               Margin    Scan hops   Hops to a later   Hold cells
                                                       (wire)      clock, chains 1-7
===========================================  ========  ==========  ================  ==========
run 13 (position order)                      12 ps     21,477 um                     3,116
groups in median order, old order inside     12 ps     28,217 um                     983
groups in median order, nearest inside       12 ps     22,376 um                     1,043
same, margin 8 ps                            8 ps      22,376 um                     792
groups with look-ahead, nearest inside       8 ps      23,163 um   62                746
===========================================  ========  ==========  ================  ==========

The third variant went on to global route with the 12 ps margin there. Setup was +6.5 ps and hold
+12.0 ps after repair, which added 240 hold cells, and the run was stopped before detailed routing.
The last variant is the committed one. Of its 746 cells, 394 serve scan inputs, 213 of them on
chain 0 (``u_ring.holding`` and ``u_ring.chain``), 275 the functional paths between gated
branches, 80 the input ports and 10 the fakeram pins. Chain 0 kept its order, and the ring tree
splits at the port into the free branch, behind four delay buffers, and the gated branches, so a hop
between them gets little of the pessimism back and needs delay even where the clocks arrive
together. Ordering chain 0 along its tree is the next step for that class.

The hold-buffer bands at the fakeram pin edges were kept. They hold few cells, but they keep the
pin edges clear for access, and they cost no placed cell.

Run 15, release 1.1
===================

Run 15 started as ``make signoff THREADS=8`` from a clean clone of commit dfbc1e2 with an empty
build folder. Its route stage stopped at the flow's own gate before detailed routing::

   Global route: setup -20.7 ps, hold 11.8 ps
   Error: route.tcl, 64 timing too far from closure at global route

The worst paths were ``scan_en`` into the ring domain (``u_ring.chain[195]/SE``), which now start
from sign-off's reference register and so read about 15 ps worse than in run 13 (-4.4 ps there at
the same point). Run 13 read the same paths at +67.8 ps at sign-off, so the gate was moved to -40 ps
and the ECO margins to 3 ps (commit 518d322, which changes the route and ECO stages only). The
clone was moved to that commit, and ``make signoff`` was started again in the same folder. Make's
content stamps redid the route stage and everything after it, and nothing before it.

====================  =====================================================================
Stage                 Result
====================  =====================================================================
Synthesis             47,181 cells, the same netlist as run 13's
Placement             the same database as run 13's
Clock tree            14 lane gates split, 6 delay buffers taken out, 9 leaf buffers moved,
                      chains 1 to 7 restitched (23,163 um of scan hops against 21,477, 62
                      hops to a later clock), 746 hold cells; setup +18.4 ps, hold +2.8 ps
                      (placement parasitics)
Global route          setup -20.4 ps after repair, 254 hold cells (1,000 in all), hold
                      +11.8 ps, no overflow
Detailed route        11,316 violations after the first pass, 0 after the last, 77 minutes
Extraction            setup +29.9 ps at SS (``u_output.rgb_tdata[64]``), hold -1.2 ps at
                      FF (``u_ring.update/SI``) and -0.1 ps (``u_input.next_to_last_row[11]``),
                      one net over the 320 ps slew limit at FF (334 ps at 33 pins)
ECO                   1 slew buffer and 3 hold buffers; every signal wire routed again,
                      0 violations, 87 minutes for the stage
Extraction after ECO  setup +29.7 ps at SS (``u_output.rgb_tdata[77]``), hold +4.9 ps at
                      FF (``u_linebuf.column[87]/SI``); 1,003 hold cells in all
====================  =====================================================================

The whole sign-off then ran on the final database and GDS. Every check passed except the record of
run 13's figures, which the new layout no longer matches::

   fail cell_area_um2: 7306, recorded as 7614.5 (within 152)
   fail setup_slack_ns: 0.030079, recorded as 0.003507 (within 0.0189)
   SIGNOFF FAIL ordos_dpr (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command was run again on the same database with ``--record`` from the clone at 518d322 and
ended with::

   SIGNOFF PASS ordos_dpr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no locked copies beside it, so the lock check had nothing to compare
there. From the repository, ``signoff lock`` and the lock check alone both pass (0 of 56 locked
files missing or changed, the bench and its cases included).

The project's own scripts passed in make's run: the four-state check, SLVT share 11.84%, idle
power 7.88% of full load (2.33 of 29.60 mW of standard-cell power at SS), the scan shift through all
eight chains of the routed netlist with the tree stage's chain report, and the floorplan check.

Flow against sign-off
---------------------

The ECO stage's report after its own extraction, with the SDC read on the extracted parasitics,
names the same worst path as sign-off at every corner (functional mode, ps):

==============  ======================================  ========  ========
Check           Worst endpoint (both)                   Flow      Sign-off
==============  ======================================  ========  ========
Setup at SS     ``u_output.rgb_tdata[77]/D``            +29.716   +30.079
Setup at FF     ``u_output.dmap_second[8]/D``           +200.579  +199.533
Hold at SS      ``u_disparity.tag[0][176]/SI``          +13.798   +13.218
Hold at FF      ``u_linebuf.column[87]/SI``             +4.911    +4.911
==============  ======================================  ========  ========

The flow and sign-off agree within 1.1 ps. The rest of the gap is the reference register, which the
flow picks once for both corners and sign-off once a corner. Sign-off's worst setup at SS over every
path group is ``scan_en`` into ``u_ring.data_in`` at +63.4 ps under its ``set_max_delay`` bound,
which the flow reads at +63.0 ps.

Before and after
----------------

==========================  ====================  ====================  =========
Figure                      Run 13 (1.0)          Run 15 (1.1)          Limit
==========================  ====================  ====================  =========
Hold cells, tree stage      3,116                 746
Hold cells, routed block    4,062                 1,003                 1,200
Placed cells                50,663                47,625                (48,000 plan)
Cell area                   7,615 um2             7,306 um2
Utilization                 50.8%                 49.7%
Wire length                 262,135 um            265,318 um
Setup at SS (func)          +3.5 ps               +30.1 ps              0
Hold at FF                  +5.8 ps               +4.9 ps               0
Port skew at SS             39.4 ps               37.7 ps               47.15 ps
Clock pin slew at TT        40.6 ps               43.7 ps               60 ps
Power on the workload       63.7 mW               63.5 mW
Standard cells at SS        29.83 mW              29.60 mW              < 29.83 mW
Idle share                  7.8%                  7.9%                  15%
IR drop VDD, VSS            1.01%, 0.96%          0.97%, 0.96%          3%
SLVT share                  11.1%                 11.84%                25%
==========================  ====================  ====================  =========

Setup gained 26.6 ps at sign-off. Run 13's worst path ran from ``dmap_tready`` through a hold cell
of 170 ps at SS into ``u_output.dmap_tuser``. In run 15 the worst path from that port reaches
``u_output.dmap_second[15]`` at +39.8 ps with no hold cell on it (the flow's extraction, SDC read
after it), and the worst path of the block is ``u_output.rgb_tdata[77]``. The block is under the
cell plan by 375 cells. Standard-cell power at full load fell by only 0.23 mW (0.8%, from
``scripts/idle_power.tcl``). About 3,060 fewer hold cells were each small, the clock network and
the flip-flop clock pins stay at 15.8 mW of the 29.6, and the longer scan hops add wire that
toggles with the data. The wire grew by 1.2%, of which 1,686 um is the longer scan hops.

Hand-off views
--------------

The same ``make signoff`` built the hand-off views of release 1.1 into
``build/ordos_dpr/handoff/`` from run 15's final database, and the readback that links two instances
ended with ``readback PASS``. From the manifest:

========================  ============  ========================================
View                      Bytes         Note
========================  ============  ========================================
``ordos_dpr.gds``         90,799,750
``ordos_dpr.lef``         35,454
``ordos_dpr_SS.lib``      177,846       functional mode, both clocks
``ordos_dpr_FF.lib``      177,368       written in a session of its own
``ordos_dpr_SS.spef``     76,927,115    the same extraction serves TT and FF
``power/load_power.rpt``  1,671         49.6 mW with the SRAM estimate
========================  ============  ========================================

Make's own exit status is 2, because its sign-off step failed on the record of release 1.0's
figures as above. Every other part of it passed.

What failed or went unchecked
-----------------------------

- Run 15's first attempt stopped at the route gate, as above.
- In run 13's route stage the tool reported 9 hold buffers where the database shows 946 more hold
  cells after the stage. The counts in this record come from the databases, by
  ``scripts/hold_classes.tcl``.
- Chain 0 was not reordered, and 239 of its hops keep hold cells in the routed block.
- The functional hold cells between gated branches were explained but not reduced.
- Whether the leaf-buffer move is still needed after routing was not tested (as in run 13).
- The ECO stage still routes the whole block again for four cells (87 minutes).
