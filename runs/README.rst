====
Runs
====

One row a run of the flow that decided something. Slacks are in ps at SS with 5% OCV and 28 ps of
setup uncertainty (hold at FF with 8 ps), as each stage's own report gives them. Area is the
standard-cell area without macros. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - Cells
     - Area (um2)
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Record
   * - 1
     - 16
     - synthesis
     - 49,621
     - 6,550
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Size <01_size.rst>`_
   * - 2
     - 16
     - placement
     - 47,678
     - 7,248
     - +60
     - 0
     - \-
     - \-
     - \-
     - `Size <01_size.rst>`_
   * - 3
     - 14
     - synthesis
     - 47,181
     - 6,332
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Size <01_size.rst>`_
   * - 4
     - 14
     - placement, scan port budget 380 ps
     - 45,304
     - \-
     - -70
     - -9,715
     - \-
     - \-
     - \-
     - `Placement <02_placement.rst>`_
   * - 5
     - 14
     - placement, global route
     - 45,224
     - \-
     - +45
     - 0
     - -8.7 (ideal clocks)
     - 0
     - \-
     - `Placement <02_placement.rst>`_
   * - 6
     - 14
     - routed, GDS (placement from an intermediate flow revision)
     - 50,004
     - \-
     - +65.1 (sign-off)
     - 0
     - -1.7 at FF (sign-off)
     - 0
     - 0 (router)
     - `Route <03_route.rst>`_
   * - 7
     - 14
     - routed, GDS, whole sign-off (ECO stage not yet in the flow)
     - 50,968
     - 7,667
     - +9.0 (sign-off)
     - 0
     - -1.3 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - `First pass <04_first_pass.rst>`_
   * - 8
     - 14
     - clock tree with the leaf fix, global route; stopped in detailed routing, resumed from its global route and stopped again in the second router pass
     - \-
     - \-
     - -14.0 (global route)
     - \-
     - +14.7 (global route)
     - 0
     - \-
     - `First pass <04_first_pass.rst>`_, `Closure <05_closure.rst>`_
   * - 9
     - 14
     - placement with the lane registers held west of u_cost0 (dropped: the region emptied the west of other cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Closure <05_closure.rst>`_
   * - 10
     - 14
     - clock tree with the lane gates split (run 8's placement)
     - \-
     - \-
     - +3.9 (tree)
     - 0
     - +8.9 (tree)
     - \-
     - \-
     - `Closure <05_closure.rst>`_
   * - 11
     - 14
     - clock tree with the lane gates split and late delay buffers taken out (run 8's placement)
     - \-
     - \-
     - +18.6 (tree)
     - 0
     - +8.6 (tree)
     - \-
     - \-
     - `Closure <05_closure.rst>`_
   * - 12
     - 14
     - ECO stage on run 7's routed database, two ways of routing only what changed; stopped after the first router pass
     - \-
     - \-
     - +15.8 (extracted, before the ECO)
     - \-
     - -1.3 (extracted, before the ECO)
     - \-
     - 445 and 1,991 after the first pass
     - `Closure <05_closure.rst>`_
   * - 13
     - 14
     - clean ``make signoff``: routed, ECO, GDS, whole sign-off, own checks, hand-off views (release 1.0)
     - 50,663
     - 7,615
     - +3.5 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - `Closure <05_closure.rst>`_
   * - 14
     - 14
     - clock tree on run 13's placement, pixel chains restitched along the tree, four variants; one taken to global route and stopped
     - \-
     - \-
     - +18.4 (tree)
     - 0
     - +2.8 (tree)
     - \-
     - \-
     - `Recovery <07_recovery.rst>`_
   * - 15
     - 14
     - clean ``make signoff`` with the chains restitched along the tree, restarted at the route stage after its gate (release 1.1)
     - 47,625
     - 7,306
     - +30.1 (sign-off)
     - 0
     - +4.9 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - `Recovery <07_recovery.rst>`_
   * - 16
     - 14
     - trials on run 15's databases: spare groups placed on its scan-stage database and taken through the tree to global route, chain 0 restitched on its placement, the estimate's layer RC fitted on its routed database
     - \-
     - \-
     - +9.3 (global route)
     - 0
     - +12.0 (global route)
     - \-
     - \-
     - `Spares <08_spares.rst>`_
   * - 17
     - 14
     - clean ``make signoff`` with spare cells, restarted at the timing ECO stage for its incremental route (release 1.2)
     - 48,157
     - 7,370
     - +23.5 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - `Spares <08_spares.rst>`_
   * - 18
     - 14
     - timing ECO stage on run 17's routed database at 4 threads, incremental route with every other wire held, five trials
     - \-
     - \-
     - +24.0 (extracted, own slew buffer)
     - \-
     - +6.2 (extracted, own slew buffer)
     - \-
     - 0 router violations in the three trials that ran to the end
     - `Spares <08_spares.rst>`_
   * - 19
     - 14
     - clean ``make final`` of b5fd345 (release 1.2's GDS again), then ``make signoff`` with the update change on six spare cells (release 1.2.1)
     - 48,157
     - 7,370
     - +23.7 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - `Update <09_update.rst>`_
   * - 20
     - 14
     - clean ``make final`` of 7f3af91 (release 1.2's GDS again), release 1.2.1's patch again, then ``make signoff`` with the update change's flops stitched into chain 1 (release 1.2.2)
     - 48,157
     - 7,370
     - +23.2 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - `Full scan <11_scan.rst>`_
