===========================
Ordos-DPR integration notes
===========================

The ISP places ``ordos_dpr`` twice, one instance per main camera port. Each instance is a hard macro
with its own pixel clock, register ring, resets and eight scan chains, and the two instances share
nothing inside. The ports and their behaviour are in *Ordos-DPR interface*, and the block's own
layout is in *Ordos-DPR specification*, section *Physical design*.

Measured figures come from run 20, the release 1.2.2 run (run record *Full scan*), where the text
says so. Its base is release 1.2's layout (run 17, run record *Spares*), rebuilt to the same GDS,
and figures of the base that the change leaves alone are run 17's.
Figures marked run 7 come from an earlier routed run of the same floorplan (run record *First whole
pass and the clock leaves*), built in ``build/prelim``, a build folder other than the release's, and
without the ECO stage. Pin and strap positions, chain lengths and latency do not differ between the
two.

Outline and placement
=====================

Outline
-------

==========================  ===========================================================
Outline                     214.056 x 142.704 um (30,546.6 um2), fixed at RTL freeze
Core                        2.16 um inside the outline on every side
Signal layers               M1 to M7 (routing M2 to M7, clock M4 to M7)
Supply layers               M5 to M7 straps, M8 and M9 mesh with the supply pins
Macros inside               six SRAMs (fakerams), flush with the core's north or south edge
==========================  ===========================================================

The block uses every layer up to M9 over its whole core, so the ISP cannot route across it. The
GDS holds no layout for the six SRAMs, because the kit's fakerams are abstract cells. DRC and LVS of
the ISP see them as their LEF pins and obstructions, as the block's own sign-off did.

Orientations
------------

The block was built and signed off in R0. M4 runs east to west and M5 north to south, and the pins
of the west, east and north edges follow those directions, so the block may stand R0, MY, MX or
R180 but never rotated by 90 degrees. A mirrored instance keeps every pin on its layer and moves it
to the opposite edge:

===========  ==========================  ===========  ============  =============
Orientation  Pixel input, ring, clocks   RGB output   Disparity     Scan
===========  ==========================  ===========  ============  =============
R0           west, M4                    east, M4     north, M5     south, M5
MY           east, M4                    west, M4     north, M5     south, M5
MX           west, M4                    east, M4     south, M5     north, M5
R180         east, M4                    west, M4     south, M5     north, M5
===========  ==========================  ===========  ============  =============

Mirroring also swaps the order of the two supply straps of each mesh pair (see *Supply*), which
decides whether the ISP mesh can continue straight through. We recommend R0 for both instances.

Pins
----

Pin positions are in R0, from the outline's lower left corner (run 7). Every signal pin is
0.024 um wide and 0.084 um deep (scan pins 0.2 um). The pins of the west, east and north groups
stand on a pitch of 0.144 um, which is three routing tracks.

=========================================  =====  =====  ===================================
Group                                      Pins   Edge   Span in R0
=========================================  =====  =====  ===================================
``pix_*``, ``clk``, ``rst_n``, ``ring_*``  76     west   y 65.964 to 76.764 um, M4
``rgb_*``                                  100    east   y 60.636 to 74.892 um, M4
``dmap_*``                                 20     north  x 105.708 to 108.444 um, M5
``scan_in``, ``scan_out``, ``scan_en``     17     south  x 14.172 to 193.164 um, M5
=========================================  =====  =====  ===================================

Each scan chain has its input and output 0.96 um apart (``scan_in[0]`` at x 14.172 um, then
40.380, 66.780, 74.172, 119.532, 145.932, 174.204 and 192.204 um), and ``scan_en`` stands at
x 16.092 um.

Halo and spacing
----------------

ISP rows should stop 2 um short of the outline, the same keep-out that the block keeps around its
own SRAMs. The block keeps no cells within 2.16 um of its outline either, so a cell of the ISP and
a cell of the block are at least 4.16 um apart.

The port budgets assume a 4 fF load on every output (see *Port budgets*). An ISP buffer input is
about 0.5 fF at SS, and M4 wire is about 0.19 fF/um, so the first ISP cell on every output must
stand within about 18 um of wire from its pin, and the drivers of the inputs belong as close. In
front of the west and east groups (76 and 100 pins) this is most easily a band about 20 um deep that
no other macro enters.

The ISP mesh continues the block's M8 and M9 straps, so the two instances and any neighbour with the
same mesh stand at offsets that are whole multiples of the 21.6 um strap pitch. Stacked, both R0,
the second instance goes 151.2 um (7 pitches) above the first, which leaves an 8.5 um channel
between the north edge of the lower one and the south edge of the upper one. That channel carries
the lower instance's 20 disparity pins and the upper one's 17 scan pins, and after the two 2 um
halos 4.5 um of it is left for the ISP's cells and wires. Side by side, both R0, the second goes 237.6 um (11 pitches) east of the
first and leaves a 23.5 um channel, which must take the first instance's RGB pins and the second
instance's pixel input together. The stacked arrangement is preferred, because the two busy edges
(west and east) then face the ISP's own logic.

Supply
======

The supply pins are the M8 and M9 mesh. Each strap is 1.6 um wide, and VSS and VDD alternate on a
21.6 um pitch with 0.8 um between a pair. The ISP connects by continuing these straps on the same
tracks. In R0, with positions of the strap centres from the outline's lower left corner (run 7):

=====  ==========  =====  ======  ===================  =======================================
Net    Layer       Count  Width   Centres              Extent
=====  ==========  =====  ======  ===================  =======================================
VSS    M8 (horiz)  7      1.6 um  y = 6.16 + 21.6 k    x 2.160 to 211.896 um
VDD    M8 (horiz)  7      1.6 um  y = 8.56 + 21.6 k    x 2.160 to 211.896 um
VSS    M9 (vert)   10     1.6 um  x = 6.16 + 21.6 k    y 2.151 to 140.409 um
VDD    M9 (vert)   10     1.6 um  x = 8.56 + 21.6 k    y 2.151 to 140.409 um
=====  ==========  =====  ======  ===================  =======================================

The straps end 2.16 um inside the outline, so the ISP's straps overlap them by at least that much.
MY places the M9 straps at ``x' = 214.056 - x``, so VDD lies west of VSS in each pair instead of
east, and MX mirrors the M8 straps the same way, putting VDD below VSS. An ISP mesh with uniform pairs therefore only lines up
with a mirrored instance if it swaps the pair order over that instance.

The static IR drop limit is 3% of 0.63 V per rail, measured from the supply to every cell. Sign-off
of the block alone, fed ideally at its M9 pins, reads 0.99% (6.26 mV) on VDD and 0.96% (6.02 mV) on
VSS at 63.5 mW (run 17). The block draws about 101 mA at that power, and its drop grows in proportion.
The ISP grid from its supply to each instance's M9 straps may therefore drop at most 2.01%
(12.6 mV) on VDD and 2.04% (12.9 mV) on VSS while it delivers 101 mA to each instance. These
figures rest on the SRAM power estimates below.

Clocks, rings and resets
========================

Clocks
------

=======  ============  ======================================================================
Clock    Port          Use
=======  ============  ======================================================================
Pixel    ``clk``       943 ps, the camera port's ISP clock, never stopped during preview
Ring     ``ring_clk``  5 ns, asynchronous to ``clk``, may stop while no update is pending
Scan     both          10 ns tester clock on ``clk`` and ``ring_clk`` in shift mode
=======  ============  ======================================================================

Each instance has its own clock ports, and the two instances may run from one ISP clock or from two.
No signal passes between the instances unless the rings are chained.

The port budgets are counted from the mean clock arrival at the block's registers, so the ISP tree
must balance the ISP's port registers against the block's registers, not against its clock pins.
In run 17 the mean register arrival after the ``clk`` pin is 312.2 ps at SS, 236.0 ps at TT and
194.5 ps at FF, and after the ``ring_clk`` pin 216.5, 160.2 and 129.8 ps.

Register rings
--------------

We recommend two separate rings on one ``ring_clk``, each instance with its own ``ring_en``,
``ring_upd``, ``ring_di`` and ``ring_do``. The ring budgets give the ISP 2.0 ns of the 5 ns cycle on
each side, and so leave each block 3.0 ns. A direct hop from one instance's ``ring_do`` to the
other's ``ring_di`` would need 6.0 ns on paper, so chained rings need an ISP register between the
two instances. The chain is then 505 bits long, with the far instance's word shifted in first, a
filler bit for the ISP register, and the near instance's word last. One ``ring_upd`` updates both.

Power-up and programming, per instance:

1. Run ``clk`` and ``ring_clk``. Both resets are synchronous, so they act only on running clocks.
2. Hold ``ring_rst_n`` and ``rst_n`` low together for at least four cycles of their own clocks.
3. Release ``ring_rst_n`` first and ``rst_n`` four ``clk`` cycles or more later. This is the order
   the testbench uses at power-up. The block is then disabled and ``pix_tready`` stays low.
4. Shift the 252-bit configuration in, bit 0 first, with ``ring_en`` high for 252 ``ring_clk``
   cycles. Set ``enable`` (bit 12) to 1.
5. Raise ``ring_upd`` for one cycle.
6. Wait 12 ``ring_clk`` cycles. The update is applied and no longer pending, and the block takes the
   next beat with ``pix_tuser`` as the start of a frame.

A new configuration goes in the same way at any time. It is applied after the running frame's
drain, so a frame never mixes two configurations. To read the status, shift the current
configuration in again and raise ``ring_upd``. The 12 status bits then leave first on ``ring_do`` as
the chain shifts (*Ordos-DPR interface*, section *Update*). Either reset may also be asserted
alone later, with the outcomes given in *Ordos-DPR interface*, section *Resets*.

Scan
====

Each instance has eight chains, so the ISP sees sixteen. Chain 0 holds the ring domain alone and
is clocked by ``ring_clk``, and chains 1 to 7 hold the pixel domain on ``clk``. In shift mode both
clock ports carry the same 100 MHz tester clock and ``scan_en`` is high, which also opens every clock
gate. ``scan_en`` may be shared by the two instances, and it must be held at 0 in functional use.

===========  ==========  ===========  =====================
Chains       Clock port  Registers    Output after a load
===========  ==========  ===========  =====================
0            ring_clk    509          inverted
1            clk         1,116        true
3, 5         clk         1,114        true
2, 4, 6, 7   clk         1,115        inverted
===========  ==========  ===========  =====================

Every scan input takes the previous register's inverted output, so a chain of odd length returns
its pattern inverted. The counts are those of release 1.2.2's patched netlist (run 20), whose scan
shift simulation passes on every chain. Chain 1 holds the update change's two echo flops, and had
1,114 registers from run 7 to release 1.2.1. The longest chain sets the load at 1,116 cycles,
11.2 us at 100 MHz, and the two instances shift in parallel.

From release 1.1 on, chains 1 to 7 are stitched again after the clock tree is built, so that
neighbours share a leaf clock net (see *Ordos-DPR specification*, section *Scan*). The lengths are
unchanged, and the registers of each chain are the same, but their order and the first and last
register differ from release 1.0's. From release 1.2 on, chain 0 is stitched again too, one gated
branch of the ring tree at a time, so its order differs from release 1.1's. Unused spare flops are
on no chain. Patterns must be generated from the release's own netlist. The chain report in the
flow's build folder (``scan_chains.rpt``, written by the tree stage for the base, and
``eco/scan_chains.rpt``, written by the patch for the patched layout) gives each chain's length and
its first and last register, and the order in between follows the scan input connections of the
netlist.

Spare cells
===========

From release 1.2 the block carries groups of spare cells for later changes in metal only (see
*Ordos-DPR specification*, section *Spare cells*). They are ordinary cells in the routed netlists
and the GDS, named ``spare_gNN_<kind>``, with every input tied low by the group's own tie cell and
every output open. They add no port, no pin and no timing arc to the abstract and the timing
models, and they draw only leakage. LVS of the instance compares them like any other cell.

A later change is made on release 1.2's layout as a patch, and the base layers stay as they are:

1. The base is rebuilt by ``make`` from the release 1.2 commit with its own stage scripts, and its
   final GDS must give the SHA-256 recorded for release 1.2 before anything is patched.
2. The patch reads the base's routed, filled database and maps the change onto spare gates and
   flops chosen by distance. It takes the used spares' inputs off their tie nets and connects them.
   No cell is added, removed, moved or resized.
3. Only the nets that the patch touched, and those with a wire over the used cells, are routed,
   with every other net held.
4. A spare that a patch uses keeps its name. The patch lists it, and the project's checks take it
   as logic from that list: a used flop must be on a scan chain like any other register, and every
   unused spare must still be tied and open.

The update change is such a patch. It keeps an update across a pixel reset (*Ordos-DPR
specification*, section *Update handshake*) with two flops, two inverters, a NAND2 and a NOR2 of
group ``g23``, next to the configuration logic. Release 1.2.2 is its current form: the two flops are
stitched into chain 1, whose length grows from 1,114 to 1,116, and every functional register is on a
chain. Release 1.2.1, the same change with the two flops on no chain, is replaced. The patch changes
the masks from M1 to M6 (run 20). The ports, pins, outline, abstract and timing arcs are those of
release 1.2, and the scan ports keep their places. The flops' clock pins add two sinks to one leaf
of the pixel clock tree, and their scan enables two loads to one leaf of the ``scan_en`` tree.

A later planned change zeroes the disparity field where the confidence is 0, and takes about 15
two-input gates and 10 inverters near the disparity FIFO under the north edge.

Port budgets
============

Every port is timed against the share of the cycle that the ISP takes outside the block, counted
from the block's mean register clock arrival. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives
every input and that every output drives 4 fF.

=============================================  ==========  ========  ================================
Ports                                          Clock       ISP       Note
=============================================  ==========  ========  ================================
``pix_*``, ``rst_n``                           clk         380 ps    both directions
``rgb_*``                                      clk         425 ps    both directions
``dmap_*``                                     clk         520 ps    both directions
``ring_en``, ``ring_upd``, ``ring_di``,        ring_clk    2.0 ns    both directions
``ring_do``, ``ring_rst_n``
``scan_*`` in functional use                   clk         190 ps    static, ``scan_in[0]`` and
                                                                     ``scan_out[0]`` 1.0 ns on
                                                                     ring_clk
``scan_*`` in shift                            tester      4.0 ns    10 ns scan clock
=============================================  ==========  ========  ================================

``rgb_tready`` and ``dmap_tready`` act in the cycle they are seen, so the ISP's own ready logic must
deliver them within its 425 and 520 ps. Run 17 meets every port budget at every corner. Its worst
setup path at SS runs from ``dmap_tready`` into ``u_output.dmap_tlast``, at +23.5 ps. Port register
skew at SS is 38.0 ps against 47.2 ps (see *Ordos-DPR specification*, section *Clock structure*).

Stream latency
==============

With the source always valid and both sinks always ready, the disparity beat of a pair leaves
29 ``clk`` cycles after the input beat of that pair is taken. The RGB beat of the pair leaves
``2*N + 42`` cycles after it, where ``N = W/2`` is the number of pairs in a row. An RGB beat of row
``y`` therefore leaves 13 cycles after the disparity beat of the same column in row ``y + 2``. At a
1,024-pixel row the RGB latency is 1,066 cycles (1.01 us). These latencies hold for a beat taken
while its frame runs. With frames back to back, up to four beats of the next frame are taken into
the skid buffer after a frame's last beat and wait there until that frame starts, so they leave
``2*N`` plus the drain length (37 slots) plus one cycles later, at 131 and 208 cycles for
``W`` = 64.

These counts were measured in RTL simulation of the testbench's ``workload`` (1,024 x 16) and
``narrow`` (64-pixel rows) runs, with a port monitor added for the measurement that is not part of
the committed testbench. The ``narrow`` run leaves its source idle for one cycle between frames, so
the counts between frames were measured with its three frames sent as one unbroken stream. They
follow from the specification's slot counts (24 slots to the disparity output, 37 to the RGB
output, and two rows of demosaic lag) plus five cycles of port registers and output stages.

Power
=====

Power per instance at SS (0.63 V, 100 C), from gate-level activity of the routed netlist with
extracted parasitics (run 17, the hand-off power reports ``power/load_power.rpt`` and
``power/idle_power.rpt``):

===============================================  ==========  ==========
Part                                             Full load   Idle
===============================================  ==========  ==========
Standard cells, internal and switching           19.8 mW     0.22 mW
Clock tree (buffers and gates)                   9.10 mW     1.16 mW
Standard cells, leakage                          0.74 mW     0.97 mW
SRAMs, typical Liberty views                     13.7 mW     0.77 mW
SRAMs, specification's estimate                  20.0 mW     20.0 mW
Total with the estimate                          49.6 mW     22.3 mW
===============================================  ==========  ==========

Full load is the testbench's ``workload`` run (1,024 x 16 frame, source always valid, sinks always
ready) from its first to its last RGB beat. Idle is a later window of the same run with the clock
running and no valid input. The hand-off reports total with the specification's SRAM estimate in
place of the typical views. Sign-off's power check on the same layout adds both and reads 63.5 mW at
full load, so two instances take about 127 mW on that count. The idle target is judged on the
standard cells alone by the project's idle power script.

The SRAM figures are estimates. The kit's fakerams have typical timing and power views only, so
sign-off adds the specification's estimate (6 mW for the 256x256 macro, 4 mW for the 256x128 and
2.5 mW for each 256x64) to what those views give. The estimate is a full-load figure. The hand-off
idle report keeps it in its total, although the chip enables are low at idle and the typical views
give leakage only, so that total overstates idle power. Activity
comes from a simulation without cell delays, so glitch power is left out. The IR drop under
*Supply* is computed at the full-load figure.

Hand-off
========

``make update_handoff`` builds the hand-off views of release 1.2.2 from the patched database into
``build/ordos_dpr/eco/handoff/``, and ``make handoff`` those of the base into
``build/ordos_dpr/handoff/``. None of them is committed. The release copies come from run 20, where
their constraints carry the change's own bound on the echo's crossing.

===============================  ==================================================================  ============
File                             Contents                                                            Made by
===============================  ==================================================================  ============
``ordos_dpr.gds``                Layout of the final stage, SRAMs as empty cells                     run 20
``ordos_dpr.lef``                Abstract: outline, signal pins on their edges and layers, VDD and   run 20
                                 VSS pins on the M8 and M9 straps, obstructions
``ordos_dpr_SS.lib``             Timing model at SS, functional mode, both clocks                    run 20
``ordos_dpr_FF.lib``             Timing model at FF, functional mode, both clocks                    run 20
``ordos_dpr.v``                  Routed netlist without fill and taps                                run 20
``ordos_dpr_pg.v``               Routed netlist with supply ports, for LVS                           run 20
``ordos_dpr_SS.spef``            Extracted parasitics, SS                                            run 20
``ordos_dpr_TT.spef``            Extracted parasitics, TT                                            run 20
``ordos_dpr_FF.spef``            Extracted parasitics, FF                                            run 20
``ordos_dpr_func.sdc``           Functional constraints for integration, port delays as numbers      run 20
``ordos_dpr_shift.sdc``          Scan shift constraints for integration                              run 20
``power/load_power.rpt``         Power at full load, SS: standard cells, clock tree, leakage, SRAMs  run 20
``power/load.vcd.gz``            Activity of the full-load window                                    run 20
``power/idle_power.rpt``         Power at idle, SS, split the same way                               run 20
``power/idle.vcd.gz``            Activity of the idle window                                         run 20
``readback.log``                 A fresh session that loads the LEF and both Liberty models and      run 20
                                 links a wrapper with two instances
``MANIFEST.txt``                 Size and SHA-256 of every file above                                run 20
===============================  ==================================================================  ============

The kit has one set of extraction rules, which serves every corner (run 7's sign-off reads
40.42 pF of wire capacitance at both SS and FF). The timing models are written from the routed
database with extracted parasitics, one corner a session.
