=======================================================
Full scan: the update change's flops on a chain (1.2.2)
=======================================================

Release 1.2.1's patch took two spare scan flops as the echo's synchroniser and left their scan
inputs and enables on their group's tie net, so two functional registers of the pixel domain were
on no chain, where the specification asks for full scan. The scan-shift check and the floorplan
check let a used spare stay off the chains, and the floorplan check was not run on the patched
database. Release 1.2.2 stitches both flops into a pixel chain in the same metal-only patch, and
both checks now require every used spare flop to be on a chain. Run 20 rebuilt the base, made
release 1.2.1's patch once more for the checks, and signed off release 1.2.2. Every run used 8
threads unless it says otherwise.

The checks
==========

``scripts/scan_shift/scan_shift.tcl`` and ``flow/scripts/check_floorplan.tcl`` read the list of
used spares (``USED_SPARES``) and take those cells as logic:

- A used flop counts as a scan flop, so the chains of the chain report must list it.
- Its ``SI`` must be reached from a ``scan_in`` port through the chain, and its ``SE`` must come
  from ``scan_en`` through buffers, as for every other register. The floorplan check's trace from
  each ``scan_in`` may pass a used spare but no unused one.
- The rules that every input of a spare is tied low and every output open hold only the unused
  spares.

The floorplan check now also runs on the patched final database in ``make update_own_checks``. It
leaves filler cells out of the lane density, which a routed database has and a placed one does not.

Both checks were run on release 1.2.1's patched database, made in run 20's folder by ``make update``
at commit 7f3af91 (GDS SHA-256 ``b3dbe485…``, as in run 19), with the base's chain report::

   design /var/cache/ordos-a/v121/final.odb, 8313 scan flops, 2 of them used spares, 8311 in the chains of .../scan_chains.rpt
   SCAN SHIFT FAIL: used spare flop spare_g23_sdff1 is on no chain

   FAIL 2 used spare flops are in no chain (first spare_g23_sdff1)
   FAIL 2 scan enables do not come from scan_en
   Floorplan check: 2 failures

A first form of the scan-shift change compared the counts before it traced the flops, and failed
there on the same database (8,313 scan flops against 8,311 in the chains); the committed form
traces them first. ``tests/bad_inputs.sh used_spares``
takes the two flops off the chain of the patched database again (their ``SI`` and ``SE`` back on the
tie net, the chain closed over them, as in release 1.2.1) and expects both checks to fail. In run 20::

   ok   scan_shift_used_spare_unchained: SCAN SHIFT FAIL: used spare flop spare_g23_sdff1 is on no chain
   ok   floorplan_used_spare_unchained: FAIL 2 used spare flops are in no chain (first spare_g23_sdff1)

The stitch
==========

``eco/update_across_reset.tcl`` makes release 1.2.1's change and then stitches the two flops into
a pixel chain. It looks at every chain hop whose two registers are both clocked by the flops' own
leaf net (``clknet_4_5__leaf_clk_regs``), with the later register's ``SE`` from ``scan_en``, and
takes the hop that adds the least wire. The earlier register's ``QN`` net then feeds the first
echo flop's ``SI``, the first flop's ``QN`` (already the functional net into the second stage's
inverter) the second's ``SI``, and the second's ``QN`` (the echo's inverse, into the keep gate) the
later register's ``SI``. Both ``SE`` pins join the later register's scan-enable net. The chain grows
by two and inverts at every register, so its output keeps its polarity, and the first stage is
never the chain's last register. The patch then traces every chain from its ``scan_in`` and writes
the chain report of the patched netlist::

   ECO: echo flops stitched between u_config.err_tlast$_SDFFE_PP0P_ and u_config.snapshot\[2\]$_DFFE_PP_ on _00996_, 27.8 um more hop, scan enable net3067
   ECO: 14 nets touched
   ECO route: 28 nets to route (14 near the changed cells or violations), 47599 held (11969 with their wires copied), 22 s to prepare
   ECO route: 28 nets routed, 0 violations, 126 s
   ECO check: 0 of 0 violations in 1 boxes between a routed net or changed cell and another object, 5 s
   chain 1  clk        1116 registers  first u_disparity.g_lane\[5\].u_lane.delta\[3\]$_SDFF_PP0_  last u_disparity.g_lane\[8\].u_lane.history\[14\]$_SDFF_PP0_

The other seven chains keep the length and the first and last registers of the base's report. The
change touches two nets more than release 1.2.1's (the chain net out of ``err_tlast`` and the
scan-enable leaf ``net3067``), and routes 28 nets against 26.

A trial of the script, from a scratch folder on run 20's base at 6 threads before commit a6a4e24,
gave the GDS SHA-256 that run 20 gave at 8 threads, and its sign-off passed (30 checks).

Run 20
======

1. ``make final`` from a clean clone of 7f3af91 with an empty build folder rebuilt the base in 60
   minutes. Its GDS has release 1.2's SHA-256
   (``7049b8ad1f4081c33ea121dbcab47c10a6625e364f687890f30b7e4ff9a9b50b``).
2. ``make update`` at that commit made release 1.2.1's patch in 4.6 minutes, to run 19's GDS
   SHA-256 (``b3dbe4852693e841524a02ade28331c72a0c3a968dc56a21d90f1f7670e783ba``). A copy of it
   served the checks above.
3. ``make signoff`` at commit a6a4e24 in the same folder left the base as it was, signed it off
   with its listed miss, ran the own scripts on it, patched it with the new script in 4.1 minutes,
   signed off the patched layout, ran the own scripts on it and built its hand-off views.

``make signoff`` took 58 minutes and ended with exit status 0::

   SIGNOFF OPEN ordos_dpr (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ordos_dpr_update: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone has no locked copies beside it, so the lock check had nothing to compare there. The
sign-off of the same patched database from the repository, with the configuration of a6a4e24 and ``--record``,
passed the lock check too and wrote the new figures into ``runs/signoff.csv`` (setup, hold, power,
timed endpoints and wire length moved)::

   SIGNOFF PASS ordos_dpr_update: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The patched GDS has the SHA-256
``9bdfebb7aa8cad635ec68241fa2eac07bb1b3b543ba3834ae60b02d489163dc0``, the same as the trial's.

The frozen check found no change to the placement, the base layers, pins, pin order, outline, ports
or clock tree, apart from the two flops that the change clocks, and none on V6 and above.
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0, and
``nets_rerouted`` is 28.

=================================  ======================  ======================
Figure                             Release 1.2.1 (run 19)  Release 1.2.2 (run 20)
=================================  ======================  ======================
Setup at SS, func                  +23.7 ps                +23.2 ps
Hold at FF, func and shift         +6.2 ps                 +5.7 ps
Shift mode setup at SS             +0.80 ns                +0.79 ns
Port skew at SS                    38.0 ps                 38.2 ps
Clock slew at TT                   43.3 ps                 43.3 ps
IR drop, VDD and VSS               0.99%, 0.96%            0.99%, 0.96%
Power on the workload              63.49 mW                63.49 mW
Idle share of standard cells       7.94%                   7.95%
SLVT share                         11.66%                  11.66%
DRC markers in stock rules         34,371                  34,367
Registers on a chain               8,311 of 8,313          8,313 of 8,313
=================================  ======================  ======================

The worst setup path at SS is now ``scan_en`` into ``u_ring.status[3]/SE``, 0.5 ps worse than
release 1.2.1's worst (``dmap_tready`` into ``u_output.dmap_tlast``), since the scan-enable leaf
that the echo flops joined carries two more pins and was routed again. The worst hold path at FF,
``u_input.beat_data[33]`` into ``u_input.g_skid[1].entry[33]``, lost 0.5 ps: its capture clock
arrives 0.5 ps later, on the leaf net that the patch routes again in both releases. The worst
shift-mode setup path is still the echo's crossing under its 943 ps bound. The DRC deck runs on a
sample of 66 of the die's 330 windows, so the marker count moves with what the sample holds.

The own scripts pass on the patched database, with ``USED_SPARES`` naming the six used cells: the
four-state check on the changed RTL, the SLVT share (11.66%), idle power (7.95%, 2.35 of 29.62 mW),
the scan shift through all eight chains with the patch's report (chain 1 true after 1,116 cycles),
the floorplan check (0 failures, chain 1 of 1,116 registers), the spare check (50 of 51 groups
whole, reach 29.3 and 20.0 um), the GDS repeat and ``tests/bad_inputs.sh used_spares``. On the
base, the own scripts pass as in run 19. The hand-off views of the patched layout read back
(``readback PASS``), with the patched GDS in the manifest.

Shift-mode timing of the new hops
=================================

``eco/scan_hops.tcl`` reports the hops into, between and out of the stitched flops on the patched
database and its extraction (``eco/scan_hops.rpt`` in the build folder). The sign-off command times
every path in both modes at every corner, these included.

=======================================================  ===============  ================
Hop                                                      Hold at FF       Setup at SS
=======================================================  ===============  ================
``u_config.err_tlast`` to ``spare_g23_sdff0/SI``         +21.06 ps        +9.86 ns
``spare_g23_sdff0`` to ``spare_g23_sdff1/SI``            +16.57 ps        +9.88 ns
``spare_g23_sdff1`` to ``u_config.snapshot[2]/SI``       +26.86 ps        +9.85 ns
=======================================================  ===============  ================

The three hops meet hold without a delay cell, and their registers share one leaf clock net.

What failed or went unchecked
=============================

- The hop is chosen among the chain hops of the flops' own leaf net by the Manhattan distance that
  it adds (27.8 um). No hop on another leaf net was compared.
- The hold figures come from the patched layout's own extraction. The sign-off command's own worst
  hold in shift mode lies elsewhere.
- ATPG was not run. The stitched flops can now be set and read by the tester, but no pattern set
  has been generated for the echo synchroniser or the keep logic.
- The base's own configuration still stands with its listed miss (``reset_pixel`` fails on release
  1.2's RTL).
