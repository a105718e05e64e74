=====================================================
Update: an update kept across a pixel reset (1.2.1)
=====================================================

Release 1.2 lost a configuration update when a pixel reset came after the pixel domain had applied
the update but while the ring domain still counted it pending. The reset returned the shadow
registers to their defaults, the acknowledge stayed high, and the handshake then completed as if
the update were in force. A host that re-issued its configuration after the reset had its
``ring_upd`` dropped as pending, so the block stayed disabled. Release 1.2.1 mends this in the
metal layers of release 1.2's layout, with six spare cells. Run 19 rebuilt the base, patched it and
signed both off. Every run used 8 threads unless it says otherwise.

The fault
=========

``rtl/dpr_config.sv`` applies an update with ``request_sync & ~acknowledge & idle & ~rst``. The
acknowledge ignores the pixel reset on purpose and stays high while the synchronised request is
high, but the reset also opens the shadow registers' clock gate and loads their defaults. Nothing
copies the holding registers again after the reset, and ``rtl/dpr_ring.sv`` meanwhile counts the
update pending (``request | acknowledge_sync``) and drops the host's re-issue.

The bench's ``reset_pixel`` run now goes on with the case ``update_reset`` (*Ordos-DPR testbench*,
section *Updates across a pixel reset*). On release 1.2's RTL it fails::

   ERROR 53321.337 ns reset_pixel: reset from clk cycle 2 after edge a: frame 1 not taken, pix_tready low for 400 cycles, not under B
   BENCH FAIL (14 errors)

The miss stays listed for the base configuration in ``signoff/pending``.

The change
==========

The ring domain counts an update pending until its synchronised acknowledge has fallen, a few
``ring_clk`` cycles after the pixel domain dropped the acknowledge, and the pixel domain cannot see
that moment. So a copy made again after the reset, kept to the cycles in which the acknowledge is
high, would still leave a window of up to two ``ring_clk`` cycles in which a reset loses the update.
We bring the ring's synchronised acknowledge back through a two-flop synchroniser (the echo) and let
a pixel reset keep the shadow registers from the acknowledge rising until the echo has fallen. The
clock gate of the shadow registers takes ``config_apply | (rst & ~(acknowledge | echo))`` as its
enable. The snapshot is not taken again, so the status that the ring domain captures does not
change, and no copy is made outside the qualified window of the holding registers.

The change is ``eco/update_across_reset.patch``, applied by ``make update_rtl`` to a copy of the
frozen RTL. The bench, the four-state check and the function checks pass on the copy::

   signoff run signoff/ordos_dpr_update.toml --only lock,design,bench,coverage,mutants
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The mutants are those of release 1.2, with the same two survivors.

Base
====

The base is release 1.2's layout. ``make final`` from a clean clone of b5fd345 with an empty build
folder rebuilt it in 52 minutes, and its GDS has release 1.2's SHA-256
(``7049b8ad1f4081c33ea121dbcab47c10a6625e364f687890f30b7e4ff9a9b50b``). Its timing ECO stage
changed the same cell as run 17 and routed the same 7 nets.

Patch
=====

``eco/update_across_reset.tcl`` reads the base's final database. It finds the shadow gate's enable
OR2 and the input that the pixel reset reaches through an odd number of inverters, and takes two
scan flops, two inverters, a NAND2 and a NOR2 from the nearest spare group whose cells are unused.
The flops have QN alone, so an inverter in front of each makes both hold the true value, as the
synthesized synchroniser's registers do::

   ECO: enable gate _84973_ (OR2x2_ASAP7_75t_SL), reset on A, clock clknet_4_5__leaf_clk_regs
   ECO: spare group g23, 16.5 um from the enable gate
   ECO: 12 nets touched
   ECO route: 26 nets to route (14 near the changed cells or violations), 47601 held (9307 with their wires copied), 21 s to prepare
   ECO route: 26 nets routed, 0 violations, 113 s
   ECO check: 0 of 0 violations in 1 boxes between a routed net or changed cell and another object, 5 s

The route, its check, the views, the GDS and the extraction took about 5 minutes from the base's
final database. The flow's own extraction read setup +24.0 ps and hold +6.2 ps, with the new paths
far from either: +403.7 ps from ``reset_copy[8]`` into the shadow clock gate and +167.6 ps of hold
from the echo.

Run 19 went on in the same folder. ``make signoff`` at commit 585106e patched the base again (its
view script had changed), to the same GDS checksum, signed off the patched layout, ran the own
scripts on both layouts and built the views of the patched one. It ended with exit status 1, only
because the base's configuration failed its gate-level, coverage and mutant checks, which need the
``reset_pixel`` run that release 1.2's RTL fails, and those were not yet on the pending list. With
them listed, ``make signoff`` at commit f371133 left the patched database as it was and ended
with exit status 0 in about half an hour::

   SIGNOFF OPEN ordos_dpr (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ordos_dpr_update: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The own scripts passed on both layouts and the views of the patched layout read back
(``readback PASS``), with the patched GDS in the manifest at SHA-256
``b3dbe4852693e841524a02ade28331c72a0c3a968dc56a21d90f1f7670e783ba``.

Sign-off of the patched layout
==============================

``signoff/ordos_dpr_update.toml`` takes the base's limits, the patched database and GDS, the
synthesis of the changed RTL for the equivalence check, ``eco/ordos_dpr_eco.sdc`` for the new
crossing, and a ``[frozen]`` table against the base's final database. Its first whole run, with
``--record``, ended::

   SIGNOFF PASS ordos_dpr_update: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check found no change to the placement, the base layers, pins, pin order, outline,
ports or clock tree, apart from the two flops that the change clocks (listed under ``except``), and
none on V6, M7, V7, M8, V8 and M9. The 26 routed nets changed M1 to M6 with V1 to V5, so the patch
needs those eleven masks. ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
are 0.

=================================  ======================  ======================
Figure                             Release 1.2 (run 17)    Release 1.2.1 (run 19)
=================================  ======================  ======================
Setup at SS, func                  +23.5 ps                +23.7 ps
Hold at FF                         +6.2 ps                 +6.2 ps
Shift mode setup at SS             +5.66 ns                +0.80 ns
Port skew at SS                    38.0 ps                 38.0 ps
Clock slew at TT                   43.3 ps                 43.3 ps
IR drop, VDD and VSS               0.99%, 0.96%            0.99%, 0.96%
Power on the workload              63.48 mW                63.49 mW
Idle share of standard cells       7.93%                   7.94%
SLVT share                         11.7%                   11.66%
Whole spare groups                 51                      50
Spare reach, all and likely units  29.3, 20.0 um           29.3, 20.0 um
=================================  ======================  ======================

The worst shift-mode setup path is now the new crossing, from ``u_ring.u_acknowledge_sync.q`` into
the echo's first flop, which its 943 ps bound holds in both modes. The other shift paths are as in
release 1.2.

The own scripts, with the spares that the change used named in ``USED_SPARES``, pass on the
patched database: the four-state check on the changed RTL, the SLVT share, idle power, the scan
shift through all eight chains, the spare check and the GDS repeat. The spare and scan-shift checks
were seen to fail on the patched database without the list, and with a cell that is no spare in
it::

   spare_check FAIL: output spare_g23_sdff1/QN drives u_config.acknowledge_echo_n
   spare_check FAIL: u_config.u_shadow_gate.u_icg in /tmp/bad_used.txt is no spare cell
   SCAN SHIFT FAIL: spare spare_g23_sdff1/CLK is on a clock net (clknet_4_5__leaf_clk_regs)
   SCAN SHIFT FAIL: u_config.u_shadow_gate.u_icg in /tmp/bad_used.txt is no spare cell of build/ordos_dpr/eco/final.odb

What failed or went unchecked
=============================

- The first patch attempt stopped in the router (``DRT-0305``, VDD not routable). The list of
  touched nets held the spares' supply nets, which the route session then made ordinary. The list
  now leaves out supply and special nets. The second attempt deleted its own routed database with
  the clean-up of attempts, whose pattern matched the database's name.
- The bench may hold twelve runs, so ``update_reset`` runs inside ``reset_pixel``, after both
  resets are driven low again as at power-up.
- The check that a ``ring_upd`` right after the reset reads ``pending`` 1 holds for four-cycle
  resets at 943 ps. The ring domain counts the update pending up to edge ``a+5``, and at ``s`` = 12
  the re-issue acted at ``a+5`` with 2.3 ns to spare. With eight-cycle resets, in a copy of the
  bench, it found the handshake over at ``s`` = 11 and 12, and took the re-issue.
- A pixel reset longer than the window clears the shadow registers once the window closes. In a
  copy of the bench with no re-issue, resets of 18 cycles or more then ended with the defaults for
  the later starts. The specification says so, and a re-issue is then taken, since nothing is
  pending. The window also outlasts the ring's pending count by the echo's two or three ``clk``
  cycles.
- The echo's flops are spares with their scan inputs tied, so they are on no scan chain. Full scan
  now leaves out two flops, which the scan-shift check allows because ``USED_SPARES`` names them.
- The acknowledge and the echo have no reset. The power-up order of the integration notes resets
  the ring first, which settles both before the pixel reset ends. The four-state check passes on
  the changed RTL; no run tried another order.
- A ring reset while a pixel reset keeps the shadow registers ends the window a few ``clk`` cycles
  later; no bench case drives both resets in that order.
- The floorplan check reads the placed and tree databases, which the patch leaves as they are, so
  it was not run on the patched database.
