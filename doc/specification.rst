=====================================
Ordos-DPR specification
=====================================

Ordos-DPR is the dual-pixel phase-detect reconstruction engine of the phone ISP. It takes a raw
dual-pixel stream of two pixels a cycle, each pixel carrying a left and a right half sample, and
returns the merged image demosaiced to 14-bit RGB together with a disparity map of one value per
pixel pair. The block is one flat ASAP7 macro named ``ordos_dpr``, clocked at 1.06 GHz (943 ps) at
SS, 0.63 V, 100 C with 5% OCV. The ISP places two copies of it, one per main camera port.

This document is the specification that the RTL, the reference model (``model/dpr_model.py``) and
the testbench are written from. Every arithmetic rule below is bit-exact. What is seen at the ports
and registers is given in the interface description (*Ordos-DPR interface*).

Data flow
=========

Pixels, pairs and positions
---------------------------

A frame is ``W`` pixels wide and ``H`` rows high, as configured (``W`` from 64 to 1,024 in steps of
4, ``H`` from 4 to 8,191). Pixel column ``X`` runs from 0 to ``W-1`` and row ``Y`` from 0 to
``H-1``. Two horizontally adjacent pixels form a pair: pair ``x`` holds pixels ``2x`` (pixel 0) and
``2x+1`` (pixel 1), and a row has ``N = W/2`` pairs. One input beat carries one pair.

Each pixel has a left half ``L`` and a right half ``R``. The colour filter position of a pixel is
``p = 2*(Y mod 2) + (X mod 2)``. The configured Bayer order gives the colour at each position:

======  =====  =====  =====  =====
bayer   p = 0  p = 1  p = 2  p = 3
======  =====  =====  =====  =====
0       R      G      G      B
1       G      R      B      G
2       G      B      R      G
3       B      G      G      R
======  =====  =====  =====  =====

Pipeline slots
--------------

All units advance in lockstep, one slot per advancing cycle. A slot carries the position tag of
one pair (``row``, ``col``) and a kind:

* a data slot carries an input pair of rows 0 to ``H-1`` (a received beat, or a fill pair of
  zeros after an early ``tuser``);
* a pad slot belongs to one of the two pad rows ``H`` and ``H+1`` that follow the last data row.
  It carries zero data and lets the two-row demosaic lag and the disparity look-ahead leave;
* a drain slot carries nothing. A fixed number of drain slots follows the pad rows, at least the
  depth in slots of the longest path from the input unit to an output FIFO.

Rows follow each other with no gap, so row ``y+1`` pair 0 follows row ``y`` pair ``N-1`` in the
next slot. Every window selects its taps by column position. A tap beyond either edge of the row
takes the clamped or mirrored value of the same row, never data of the neighbouring row that is
passing through the pipeline at that moment. The pipeline advances only when a slot can be issued
and both output FIFOs have room for what is in flight (see *Stall and clock gating*).

Front end
---------

For each half sample ``v`` (16 bits, unsigned) at position ``p`` and half ``h`` (0 left, 1 right),
with ``i = 2*p + h``:

.. code-block:: text

   d    = max(v - black[i], 0)                       16 bits
   s    = (d * gain[i] + 128) >> 8                   gain is unsigned 4.8
   out  = min(s, 4095)                               12 bits
   clip = out >= clip_level

Luma of a pair is the sum of its two halves of one side, 13 bits:
``lumaL(x) = outL(2x) + outL(2x+1)`` and ``lumaR(x) = outR(2x) + outR(2x+1)``.

Disparity
---------

The disparity unit has ``C = CANDIDATES`` lanes, for offsets ``d`` from ``-C/2`` to ``C/2-1``
pairs. The block is built with 14 lanes, -7 to +6 (see *Size*). Write ``clampx(k) = min(max(k, 0), N-1)``.

Cost. Lane ``d`` compares left luma at pair ``x`` with right luma at pair ``x+d``:

.. code-block:: text

   c(d, x) = min(|lumaL(x) - lumaR(clampx(x + d))| >> cost_shift, 255)      8 bits

Column recursion. Each lane filters its cost down the column with a first-order recursion. The
previous value comes from the cost memory, which holds the filtered costs of the row above:

.. code-block:: text

   f(d, x, 0) = c(d, x, 0)
   f(d, x, y) = (f(d, x, y-1) * (8 - k) + c(d, x, y) * k + 4) >> 3           8 bits, y > 0

where ``k = min(rec_weight, 8)``. Fill rows take part like any data row.

Box filter. A running sum over seven pairs, clamped at the row ends:

.. code-block:: text

   B(d, x) = sum over j = -3..3 of f(d, clampx(x + j), y)                   11 bits

Minimum. ``d0`` is the offset with the lowest ``B``. Where several lanes tie, the lowest ``d``
(most negative) wins.

Refinement and confidence. Where ``d0`` is the first or the last lane (``-C/2`` or ``C/2-1``) the
quarter step ``q`` and the confidence are both 0. Otherwise, with ``a = B(d0-1)``, ``b = B(d0)``
and ``c = B(d0+1)``:

.. code-block:: text

   curv = a + c - 2*b                       0 to 4,094
   num  = a - c
   n    = |num|
   m    = 0 if 4*n <= curv, else 1 if 4*n <= 3*curv, else 2
   q    = m if num > 0, else -m
   conf = min(curv >> conf_shift, 15)

The parabola through the three sums has its vertex at ``d0 + num / (2*curv)`` pairs, so ``q`` is
that offset in quarter pairs, rounded to the nearest quarter with halves rounded towards ``d0``.
The disparity in quarter pairs is ``disp = 4*d0 + q`` (-28 to +24 for 14 lanes, as the last lane
has ``q`` = 0).

Merge
-----

Every pixel leaves as the sum of its halves, ``M = L + R`` (13 bits), unless exactly one half
clips and repair is enabled. A clipped half is then rebuilt from the other half, aligned by half
the disparity of the pixel's pair and blended by its confidence.

Lane ``d`` matches ``L(x)`` with ``R(x+d)``, so ``R(x)`` matches ``L(x-d)``. Half the disparity in
pixels is ``o = (disp + 2) >> 2`` (arithmetic shift, -7 to +6 for 14 lanes). The left half is
rebuilt from the right half at ``+o`` and the right half from the left half at ``-o``, so the two
halves together read 15 positions, -7 to +7. Write ``mirror(P)`` for the same-colour mirror of a
column: ``-P`` below 0, ``2*(W-1) - P`` above ``W-1``, else ``P``. For pixel ``X`` with offset
``s`` (``+o`` or ``-o``) into half ``S``:

.. code-block:: text

   e = S(mirror(X + s))                                              s even
   e = (S(mirror(X + s - 1)) + S(mirror(X + s + 1)) + 1) >> 1        s odd

An odd offset lands on a pixel of the other colour, so the two same-colour neighbours are
averaged. With ``w = conf`` of the pair:

.. code-block:: text

   left clips, right does not:   M = R + ((w*e + (16-w)*L + 8) >> 4),   e from R at +o
   right clips, left does not:   M = L + ((w*e + (16-w)*R + 8) >> 4),   e from L at -o

Example: a uniform scene shift of +4 pairs gives ``disp = 16`` and ``o = 4``. A clipped left half
at pixel 100 is rebuilt from ``R(104)``, and a clipped right half from ``L(96)``.

Demosaic
--------

The demosaic interpolates the merged plane ``M`` over a 5x5 window and writes each colour in
14 bits at twice the scale of ``M``. Rows are mirrored like columns: ``-Q`` above row 0 and
``2*(H-1) - Q`` below row ``H-1``. Write ``m(i, j)`` for ``M`` at the mirrored column ``X+i`` and
mirrored row ``Y+j``.

At a green pixel, ``G = 2*m(0,0)``. The colour of the horizontal neighbours gets
``m(-1,0) + m(1,0)`` and the colour of the vertical neighbours gets ``m(0,-1) + m(0,1)``.

At a red or blue pixel of colour ``K``, ``K = 2*m(0,0)``, and green follows the smaller gradient:

.. code-block:: text

   gh = |m(-1,0) - m(1,0)| + |2*m(0,0) - m(-2,0) - m(2,0)|
   gv = |m(0,-1) - m(0,1)| + |2*m(0,0) - m(0,-2) - m(0,2)|
   Gh = m(-1,0) + m(1,0) + ((2*m(0,0) - m(-2,0) - m(2,0)) >> 1)        arithmetic shift
   Gv = m(0,-1) + m(0,1) + ((2*m(0,0) - m(0,-2) - m(0,2)) >> 1)
   G  = Gh if gh < gv, Gv if gv < gh, else (Gh + Gv + 1) >> 1
   G  = min(max(G, 0), 16383)

The other colour is the diagonal average,
``(m(-1,-1) + m(1,-1) + m(-1,1) + m(1,1) + 1) >> 1``.

Output streams
--------------

The RGB stream carries one beat per pair, ``W/2`` beats a row and ``H`` rows a frame, in raster
order. The disparity stream carries one beat per pair in the same order. The RGB stream runs two
rows behind the disparity stream, because the demosaic needs two rows below the current one.

Configuration
=============

Register ring
-------------

Configuration and status share one shift chain of 252 bits in the ring domain. While ``ring_en``
is high, each ``ring_clk`` edge shifts the chain one place towards bit 0: ``ring_di`` enters bit
251 and bit 0 leaves on ``ring_do``. A word is therefore sent and read least significant bit
first. ``ring_upd`` copies the configuration bits (12 to 251) into the holding registers and loads
the status bits (0 to 11) into the chain in the same edge. Where ``ring_upd`` and ``ring_en`` are
high together, the update is taken and the chain does not shift.

=========  ======  ==============  ========  ==================================================
Bits       Width   Field           Default   Meaning
=========  ======  ==============  ========  ==================================================
0          1       pending                   Status: an earlier update was still pending, so this one was dropped
1          1       dropped                   Status: an update was dropped since the last ``ring_upd``, this one included
2          1       err_tlast                 Status: a ``tlast`` was misplaced
3          1       err_tuser                 Status: a ``tuser`` arrived inside a frame
11:4       8       frame_count               Status: frames completed, modulo 256
12         1       enable          0         Block enabled
13         1       repair          1         Clip repair enabled
15:14      2       bayer           0         Bayer order (table in *Pixels, pairs and positions*)
24:16      9       width_q         256       Width in units of 4 pixels, ``W = 4*width_q``
37:25      13      height          16        Rows a frame, ``H``
49:38      12      clip_level      4095      Clip threshold of a half, after gain
52:50      3       cost_shift      3         Cost scaling
56:53      4       rec_weight      4         Recursion weight ``k`` in eighths
59:57      3       conf_shift      4         Confidence scaling
155:60     8 x 12  black[i]        0         Black level of half ``i = 2*p + h`` at bits ``60 + 12*i``
251:156    8 x 12  gain[i]         256       Gain of half ``i``, unsigned 4.8, at bits ``156 + 12*i``
=========  ======  ==============  ========  ==================================================

A ``width_q`` below 16 is taken as 16 and one above 256 as 256. A ``height`` below 4 is taken as 4,
and a ``rec_weight`` above 8 as 8. The value that the chain shows is always the value shifted in.

Update handshake
----------------

An update moves from the ring domain to the pixel domain over one four-phase handshake:

1. ``ring_upd`` with no update pending copies the chain into the holding registers and raises the
   request. With one pending, the update is dropped and ``dropped`` is set. An update is pending
   from its ``ring_upd`` until the synchronised acknowledge has fallen again.
2. A two-flop synchroniser brings the request into the pixel domain. While it is high, and the
   input unit is between frames (idle or disabled, so the pipeline is empty), the pixel domain
   copies the holding registers into its shadow registers, takes a snapshot of its status and
   raises the acknowledge in the same edge. The error flags clear as they are copied.
3. A second synchroniser brings the acknowledge back. Its rising edge loads the snapshot into the
   ring domain's status register and drops the request.
4. Once the synchronised request has fallen, the pixel domain drops the acknowledge.

The holding registers change only at step 1 and the snapshot only at step 2, and each is stable
while the other side reads it. The snapshot, the acknowledge and the request and echo synchronisers
(below) are the only pixel registers that ``rst_n`` does not clear, so a pixel reset cannot change
the bus while the ring domain captures it, and a handshake in progress completes across a pixel
reset. The acknowledge follows the synchronised request (it can only be 0 once that is 0), which
also sets it after power-up.

The ring domain counts an update pending until its synchronised acknowledge has fallen, some
``ring_clk`` cycles after the pixel domain dropped the acknowledge. A third two-flop synchroniser
brings that synchronised acknowledge back into the pixel domain as an echo, so the pixel domain
knows the update to be in progress from its acknowledge rising until the echo has fallen. A pixel
reset in that window keeps the shadow registers as the update loaded them, because the ring domain
would drop a host's re-issue of the same configuration as pending. A reset before the acknowledge
rises clears them, and the update is then applied in the first idle cycle after the reset. A
reset that outlasts the window clears them once it closes, so it ends with the defaults, and a
re-issued update is then taken, because nothing is pending. A ring reset clears the synchronised
acknowledge, which ends the window a few ``clk`` cycles later. Neither the acknowledge nor the echo
has a reset of its own, so at power-up the pixel reset must stay low for some ``clk`` cycles after
the ring reset has acted, as the integration notes' power-up order gives, for the shadow registers
to take their defaults.

A frame never mixes two configurations, because the shadow registers change only between frames.
When the request is high in the cycle that a ``tuser`` beat would start a frame, the update is
applied first and the frame runs under it.

Frames
======

The input unit has four states:

============  =========================================================================
State         Behaviour
============  =========================================================================
disabled      ``enable`` is 0. ``pix_tready`` is low and no slot is issued.
seek          Beats are accepted and dropped until one with ``tuser``, which starts a frame.
frame         One data slot a beat. Pairs and rows are counted from the configuration.
pad, drain    Two pad rows and the drain are issued without waiting for input.
============  =========================================================================

After a reset, after an update, and after a frame's drain, the unit is in seek (or disabled). So
beats past the configured end of a frame are dropped until the next ``tuser``.

Framing errors:

* A ``tlast`` anywhere but on pair ``N-1``, or a missing one there, sets ``err_tlast``. Counting
  goes on from the configuration.
* A ``tuser`` beat inside a frame sets ``err_tuser`` and ends the frame early. The rest of the
  frame's data slots are issued as fill pairs of zeros (every half 0), then the pad rows and the
  drain, and the ``tuser`` beat, which is held meanwhile, starts the next frame.
* Beats dropped in seek set no flag, and the fill pairs after an early ``tuser`` set no
  ``err_tlast``.

Every frame therefore leaves exactly ``H`` rows on both output streams. ``frame_count``
increments when a frame's drain ends.

Resets
======

Each domain has its own active-low reset (``rst_n`` for the pixel domain, ``ring_rst_n`` for the
ring domain), asserted and released synchronously to its own clock and registered at the edge like
the other inputs of its interface. The registered reset is replicated and reaches every register as
a synchronous reset. Clock gates are forced open and the SRAM chip enables held low while it is
asserted, except the shadow registers' gate while an update is in progress.

A reset of the pixel domain alone empties the pipeline and the output FIFOs, holds ``pix_tready``,
``rgb_tvalid`` and ``dmap_tvalid`` low while it lasts, and returns the shadow registers to their
defaults, in which the block is disabled until the next update is applied. While an update is in
progress (from the acknowledge rising until its echo has fallen, see *Update handshake*) the reset
keeps the shadow registers as that update loaded them instead. Either way an update that was
pending in the ring domain is in force as soon as the reset ends. A reset of the ring domain alone
clears the chain, the request, the status register, ``dropped`` and the acknowledge synchroniser,
but not the holding registers.

Because every input of a domain, the reset included, is registered with the same latency, an
access in the first cycle after a reset ends is kept: a ring shift in the first ``ring_clk`` cycle
after ``ring_rst_n`` rises, and a beat in the first cycle in which ``pix_tready`` is high.

The output streams' ``tready`` inputs are the exception. AXI4-Stream decides each transfer in the
cycle in which ``tvalid`` and ``tready`` are both high, so the output stage uses the raw port
directly, and a registered copy would repeat or lose beats.

Stall and clock gating
======================

The advance of the whole pipeline is one registered signal, computed a cycle ahead from the skid
buffer's fill and the output FIFOs' free space, and replicated as one flop for each lane and each
unit. It enables the integrated clock gates (``dpr_clock_gate``, an ICG cell with its test enable
on ``scan_en``) of every pipeline register group of 16 or more flops, and the SRAMs' chip enables.
With no valid input the gates close, which is how the idle power target is met with the clock
running.

Memories
========

All six macros are single-port fakerams, each behind a ``dpr_sram_*`` wrapper. Each is read in one
slot and written in the next, so one word holds two slots. Read data is valid for one cycle only,
so each wrapper captures it in the cycle after the read whatever the stall, and an
advance-enabled holding register keeps the word's second pair until the slot that uses it. Pad
and drain slots never write a macro, and addresses come from the column position.

==========  ==================  ==============================================  =============================
Instance    Macro               Word                                            Use
==========  ==================  ==============================================  =============================
u_cost0     fakeram7_256x256    2 pairs x 14 lanes x 8 bits (224 of 256 bits)   Filtered costs of the row above, lanes 0 to 13
u_cost1     fakeram7_256x256    lanes 16 and up                                 Only when ``C`` is above 16, so not built
u_raw       fakeram_256x128     2 pairs x 2 pixels x 2 halves x (12 + clip)     Raw delay of the disparity latency
u_line0-3   fakeram_256x64      4 merged pixels x 13 bits                       Rows y-1 to y-4, rotating
==========  ==================  ==============================================  =============================

A 256-word memory of two pairs a word holds exactly one 1,024-pixel row.

Sizes and margins
=================

Latency
-------

Latencies are counted in slots, so they hold at any stall pattern. With 14 lanes:

====================  =======  ==================================================================
Stage                 Slots    Derivation
====================  =======  ==================================================================
Front end             4        black level, gain products, round, saturate and luma
Disparity             20       ``C/2 + 11 + (clog2(C) + 1)/2``: the right-luma look-ahead of
                               ``C/2-1`` pairs, cost and recursion (4), box (3 pairs ahead plus the
                               loop), two argmin stages, refinement and output registers
Raw delay             17       disparity latency less the merge look-ahead
Merge                 6        look-ahead of 3 pairs, tap select, blend
Line buffers          2        read one word ahead
Demosaic              5        plus the two-row lag, which is carried in the row of the tag
RGB path              37       front end, disparity, merge, line buffers and demosaic
Drain                 37       equal to the RGB path, so the last pad slot reaches the RGB FIFO
====================  =======  ==================================================================

Only the disparity and raw delay rows depend on ``C``. The RGB path, the drain and the stream
latencies follow the disparity row (33 and ``2*N + 46`` cycles with 20 lanes, see *Ordos-DPR
integration notes*, section *Stream latency*).

The merge reads same-colour taps at most ``C/2`` pixels away, which is 4 pairs, and two of its
stages run ahead of the tap select, so a window of 9 pairs (3 ahead of the current pair) is enough.
The raw delay memory holds one row, so its delay must stay below ``N + 5`` slots. At the narrowest
row (``N = 32``) that leaves 20 slots of margin over the 17 used.

Buffers
-------

The skid buffer has the port register and four entries. ``pix_tready`` is registered, so the skid
buffer must absorb two beats that are already accepted when it fills. Each output stream has a
four-entry FIFO and a two-entry stage beside the pins. ``out_room`` is registered, so the input unit
stops the pipeline one cycle late, and up to two entries still arrive after a FIFO reports that it
holds two. With the source always valid and both sinks always ready these depths give exactly one
slot per cycle (the bench measures 2.00 pixels and 1.00 disparities a cycle over a 1,024 x 16
frame).

Size
----

The lane count sets the size, and the plan was 48,000 placed cells. The first synthesis with 16
lanes gave 49,621 cells and placed at 47,678 standard cells before any hold repair. The fakerams'
50 ps hold time calls for about five buffers on each of their roughly 700 inputs, some 3,300 cells,
so 16 lanes would have placed at about 51,000 cells. Two lanes move the synthesized count by 2,440
cells (47,181 with 14 lanes, both counts with the six macros), so the estimate for 14 lanes was
about 48,500 cells with the hold buffers, and for 12 lanes about 46,100. The block is built with
14 lanes, the count nearest the plan. The cost word then uses 224 of the 256 bits of ``u_cost0``,
and ``u_cost1`` is not built.

Run 17, the release 1.2 run, measured 47,175 standard cells synthesized and 48,157 placed and
routed, fill and taps aside, so the block is 157 cells (0.3%) over the plan:

==============================  ======  =======================================================
Placed cells                    Run 17  Note
==============================  ======  =======================================================
logic                           46,567  synthesized cells, scan, clock tree, ties and repair
hold cells                      876     ``HB*`` delay cells from the tree, route and ECO stages
spares                          714     51 groups (see *Spare cells*)
all                             48,157  against 47,625 in run 15 (release 1.1)
==============================  ======  =======================================================

The estimate of 3,300 cells for the fakerams' hold was far off in both directions. Few hold cells
serve a fakeram pin, because the registers in front of the macros are clocked early enough, while
run 13 (release 1.0, 50,663 placed cells) carried 4,062, of which 3,503 sat on scan hops between
registers on different leaf clock nets. Stitching the chains along the built tree took most of
those away (run record *Recovery*), and ordering chain 0 the same way took the tree stage's cells
off its hops (run record *Spares*), where release 1.1 carried 239 in the routed block. The clock tree adds about 740 buffers and gates, which
the estimate left out.

Outline
-------

The core holds the cells and macros at 46% utilization at the floorplan, with a 3:2 die. The
floorplan step derives it from the synthesized netlist: the cell area plus the macro area
(7,006 um2) over 0.46 gives the core area, and the die keeps 2.16 um (8 rows) around the core.
The figures of the run that fixed the outline are in the run records.

RTL freeze
----------

The RTL is frozen at commit c27837c (``rtl/`` has not changed since). The update change of
releases 1.2.1 and 1.2.2 is a patch in ``eco/`` that make applies to a copy of it. It is built with 14 lanes,
and the 46% rule gives it this outline, which the floorplan step derives again on every run:

======================  =======================
Die                     214.056 x 142.704 um
Die area                30,546.6 um2
Core                    209.736 x 138.240 um
Core area               28,993.9 um2
Standard cells          6,331.5 um2 synthesized
Macros                  7,006.4 um2
======================  =======================

From the freeze on, an RTL change needs a reason from a sign-off report, a design review finding
or a failing test, and the run records name it. A change asked for after sign-off is made as an
ECO on the frozen database.

Physical design
===============

The block is laid out by the project's own OpenROAD stages (floorplan, power grid, scan, placement,
clock tree, routing, ECO and final). Coordinates below are in um from the die's lower left corner.
Figures marked run 7 come from run 7's routed database, which was built in ``build/prelim``, a build
folder other than the release's, and they stand until the release run replaces them.

Floorplan
---------

The floorplan follows the data flow from west to east. Pixels and ring data enter on the west edge,
the lanes work on them beside the cost memory, the merge and the line buffers follow, and the RGB
stream leaves on the east edge. The disparity map leaves on the north edge above the lanes and the
cost memory, where the argmin and the refinement end. Every fakeram has its pins on M4 along its
west edge, so a macro stands R0 (pins west) or MY (pins east), and each faces the logic it serves:

==================================  ====================================  ==========================
Region                              Place                                 Faces
==================================  ====================================  ==========================
Input, front end, ring, config      west strip, x 2.16 to 27.16           pixel and ring pins
Lanes                               x 27.16 to 77.16, y 2.16 to 86.16     u_cost0's pins
``u_cost0`` (33.25 x 84.0)          R0 at x 77.16, flush south            lanes (pins west)
``u_raw`` (16.72 x 84.0)            MY at x 117.16, flush north           merge (pins east)
``u_line0``, ``u_line2``            MY at x 154.456, flush north, south   demosaic (pins east)
``u_line1``, ``u_line3``            R0 at x 195.176, flush north, south   demosaic (pins west)
Demosaic and RGB output             x 171.176 to 195.176                  RGB pins on the east edge
==================================  ====================================  ==========================

The main sizes come from the macros and the lanes. ``u_cost0`` is 84 um high, so the 14 lanes
along its pin edge have 6 um each, and the 50 um strip gives them 4,200 um2. ``u_raw``
stands 6.75 um east of ``u_cost0``. The two 2 um keep-outs leave 2.75 um between them, and row
pieces under 5 um are dropped, so no cell is stranded there. The demosaic takes the 24 um between
each pair of line buffers, and the RGB pins sit on the east edge between the north and south pairs.
Every macro edge is flush with the core or at least 14 um from it, which the floorplan check holds.
With more than 16 lanes ``u_cost1`` would stand MY, flush south and west, and everything else would
move east by its width.

Rows stop 2 um short of every macro, which is the keep-out around it. In front of each pin edge a
hold-buffer band is reserved as a soft blockage, sized for five ``BUFx2`` cells on every input at
half density, so global placement leaves it empty until hold repair opens it. The bands are 2.70 um
wide at ``u_cost0`` (266 inputs) and 1.62 um at the other macros (138 and 74 inputs). In run 7 the
bands hold 5 cells in all, and in run 15 (release 1.1) 7, because the fakeram pins need few delay
cells and the hold repair places them along the paths (see *Size*), so the pin edges stay clear for
access.

The lanes carry the cost word and the box sums and are the congestion point, so global placement
fills the lane strip (x 27.16 to 71.92, up to the top of ``u_cost0``) to 75% of the density that it
uses elsewhere. The placer puts the right-luma window and each lane's first register east of ``u_cost0``,
across the macro from the rest of the lane, so the tree stage splits the lane clock gates (see
*Clock structure*). At placement (run 5) the strip was at 33.6% density against
36.1% elsewhere. After the clock tree, hold repair and routing (run 7) it holds 37.0% against 34.9%
over the whole core outside the macros, and routing closed with no violations and no overflow.

The ports are placed by side: ``clk``, ``rst_n``, ``ring_*`` and ``pix_*`` on the west edge,
``rgb_*`` on the east edge between the line buffers' keep-outs, ``dmap_*`` on the north edge above
the lanes and ``u_cost0``, and the scan ports on the south edge (see *Scan*). Pins on the west and
east edges are on M4, and pins on the north and south edges on M5. Signals route on M2 to M7 and the
clock on M4 to M7. The pin positions of run 7 are in the integration notes (*Ordos-DPR integration
notes*, section *Pins*).

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a later functional change can be made in
the metal layers alone. They are placed in groups, and each group holds what a small patch needs:

=========  ===========================  =====
Kind       Cell                         Count
=========  ===========================  =====
inverter   ``INVx1_ASAP7_75t_R``        3
NAND       ``NAND2x1_ASAP7_75t_R``      1
NOR        ``NOR2x1_ASAP7_75t_R``       1
AND        ``AND2x2_ASAP7_75t_R``       1
OR         ``OR2x2_ASAP7_75t_R``        1
XOR        ``XOR2x2_ASAP7_75t_R``       1
AOI        ``AOI21x1_ASAP7_75t_R``      1
OAI        ``OAI21x1_ASAP7_75t_R``      1
buffer     ``BUFx2_ASAP7_75t_L``        1
scan flop  ``SDFHx1_ASAP7_75t_L``       2
tie        ``TIELOx1_ASAP7_75t_L``      1
=========  ===========================  =====

The gates take the threshold of most of the logic and the flops that of the block's own flops. The
mix follows the change planned next, which zeroes the disparity field where the confidence is 0.
It takes about 15 two-input gates and 10 inverters near the disparity output registers, so four or
five groups serve it. A group is 1.72 um2, about 6.4 um of row, and is placed as two abutted rows
with the flops in the upper one.

Every input of a group, the flops' ``CLK``, ``D``, ``SI`` and ``SE`` included, is tied low by the
group's own tie cell, and every output is open. The flops are on no clock net and no scan chain
until a patch connects them. Every cell of a group is named ``spare_gNN_<kind>``, and the
project's floorplan, scan and scan-shift checks count these cells apart by the ``spare_`` prefix.
A patch keeps the names of the spares that it uses and lists them. The spare, floorplan and
scan-shift checks read that list (``USED_SPARES``) and take those cells as logic: a used flop must
be on a chain, with its scan enable from ``scan_en``, like any other register.
The groups are fixed (``FIRM``) once legalized, and the gates, the tie cells and the tie nets are
marked dont-touch, so no repair resizes, buffers or moves them. The flops are not marked, because
a dont-touch flop stops the clock tree builder; they have no timing path, so no repair touches
them either, and the spare check confirms their cell and place on the routed database.

The groups are placed in the placement stage, after global placement and the tie-cell repair and
before the first legalization. Every point of the rows must lie within 30 um (Manhattan) of a
whole group. Over the units where a change is most likely (the output stage, the refinement and
argmin, the merge, and the configuration and ring status logic), the groups stand twice as dense,
which shortens the reach by the square root of two to 21.2 um. Those units are found from the
placed registers: a 10 um bin with 8 or more of their registers counts as theirs. The stage then
covers the rows greedily. Candidate sites lie every 3 um on every 12th row, and each step takes
the site that reaches the most uncovered points, and among sites within 2% of the best, the one
with the least placed cell area around it. The plan keeps 2 um of each reach for legalization and
takes bins with half the registers as the units' own, so the routed block still meets both reaches.
The sites avoid the hold-buffer bands and the middle half of the lane strip by a group's half size
and a margin. Points in the strip's middle are reached from groups on both sides of it.

``scripts/spare_check.tcl`` measures the kinds, ties, reach and area on a placed or routed
database and fails on a database without spares, on a missing kind, a driven output or an untied
input, on a group in a band or in the strip's middle, on a point out of reach, or on spare area
above 2% of the standard-cell area. Run 17 (release 1.2) placed 51 groups, 714 cells or 87.7 um2,
which is 1.19% of the routed standard-cell area, with a worst reach of 29.3 um, and 20.0 um over the
likely-change units. The four groups within 20 um of the disparity output registers hold 20
two-input gates and 12 inverters for the planned change (``scripts/spare_sizing.tcl``).

Power grid
----------

The grid has rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that carries the
block's supply pins. M3 and M4 carry no straps and are left to the signals and the fakerams' pins.

=====  ===================  =======  ========  =======  ========  =========
Layer  Use                  Width    Spacing   Pitch    Offset    Of layer
=====  ===================  =======  ========  =======  ========  =========
M1     rails, every row     0.018              0.54     0
M2     rails, every row     0.018              0.54     0
M5     straps               0.12     0.072     5.4      0.3       4.4%
M6     straps               0.288    0.096     5.4      0.513     10.7%
M7     straps               0.544    0.2       10.8     2.0       10.1%
M8     mesh, supply pins    1.6      0.8       21.6     4.0       14.8%
M9     mesh, supply pins    1.6      0.8       21.6     4.0       14.8%
=====  ===================  =======  ========  =======  ========  =========

Widths, spacings, pitches and offsets are in um. The last column is the share of the layer that the
VDD and VSS straps take together (twice the width over the pitch). Vias connect M1 to M2, M2 to M5,
M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The V6 cuts are set 78 nm apart, because the grid
generator otherwise packs them 34 nm apart, under the kit's 45 nm. The fakerams' supply pins are
M4 rails across the whole macro, so a macro grid of M5 straps (0.12 um at 5.4 um, offset 1.0 um,
2 um halo) crosses them and ties into the core grid's M6.

The block draws 65.3 mW at full load on the workload at SS (run 7, sign-off), 104 mA from 0.63 V.
Of that, 33.8 mW is the SRAMs', an estimate made of 13.8 mW from their typical Liberty views and
20.0 mW from the specification's 6 mW for the 256x256 macro, 4 mW for the 256x128 and 2.5 mW for
each 256x64. Fed ideally at the ten M9 straps of each net, the static drop is 1.30% (8.16 mV) on
VDD and 1.54% (9.70 mV) on VSS (run 7, sign-off), both at lane 12 clock buffers near (113.3, 53.2),
east of ``u_cost0`` and just below ``u_raw``. The limit is 3% per rail (18.9 mV). A static drop
grows in proportion to the current, so the VSS drop would reach 3% at about 127 mW, nearly twice
the full load. The drop of the ISP's grid adds to the block's, and its share is given in
*Ordos-DPR integration notes*, section *Supply*.

Clock structure
---------------

``clk`` reaches 7,802 registers and the six SRAMs, and ``ring_clk`` the 509 registers of the ring
domain. Every register group of 16 or more flops sits behind a ``dpr_clock_gate`` (see *Stall and
clock gating*), 62 gates in all in run 7. Each lane has its own gate, and each SRAM wrapper has
three: one for the macro's clock, enabled by its chip enable, one for the read register and one
for the holding register. The ring domain has two, for the chain and the holding registers.

The tree is built by ``clock_tree_synthesis`` from a ``BUFx24`` root with ``BUFx12`` and
``BUFx16f`` buffers, sink clustering and balanced levels. The tree routes on M4 to M7, so the
builder estimates its wires with M5's resistance and capacitance, not with the platform's M2
figure. Run 7's tree has 866 buffers and 532 load cells for balancing.

The SRAM clock pins need care. Left to itself, the builder puts the fakerams on a tree of their own
that clocks them well ahead of the registers. Their clock pins are therefore disconnected for the
build and reconnected after it, so each macro is clocked from the register tree through its own
gate. Each gate is moved next to its macro's clock pin, 4 um outside the macro, so its output wire
stays short. The clock pins sit at the top of each macro's pin edge, ``u_cost0``'s at (77.16, 85.87).

Each lane has one clock gate, but the placer puts the lane's first register (``difference``, 13
flops) beside the right-luma window east of ``u_cost0``, about 50 to 80 um from the other 107
registers of the lane west of it. One subtree under the gate then spans both groups and arrives
late. Before the build, every gate whose registers fall into two groups more than 30 um apart in x
gets a twin with the same enables for the eastern group, and each gate moves to the centre of its
own group. In this design that splits the 14 lane gates and no other.

The builder balances the gated branches against the free ones with chains of delay buffers, and
some branches come out well after the mean. After the build, a delay buffer whose registers all
arrive more than 38 ps after the mean at SS is taken out, the latest first, provided that its
registers would still arrive within 38 ps of the mean without it. A leaf buffer whose sinks'
centroid lies more than 20 um away also moves to that centroid, so a long wire moves to the stronger
net above it.

The port budgets are counted from the mean clock arrival at the block's registers, so every
register on a port path must stand close to that mean. Sign-off allows 5% of the period, 47.2 ps.
In run 7 the mean arrival of ``clk`` was 305.9 ps at SS, and 8 of the 7,802 port registers missed,
the worst at 363.1 ps, all lane registers. The clock slew limit is 60 ps at TT, and 11 registers of
lane 12 saw 69.0 ps. With the gate split and the trimmed delay buffers, the tree stage of run 11
puts every port register between 35.4 ps before and 33.1 ps after the mean (336.1 to 404.6 ps,
placement parasitics), with a worst clock pin slew of 44.5 ps at SS. After routing, sign-off of
run 13 reads a port skew of 39.4 ps at SS, with no port register over, and a worst clock pin slew
of 40.6 ps at TT, run 15 (release 1.1) reads 37.7 ps and 43.7 ps, and run 17 (release 1.2)
reads 38.0 ps and 43.3 ps.

Hold is repaired at FF after the tree, with the bands opened and the ``HB*xp67`` delay cells of RVT
allowed. The fakerams need 50 ps of hold at every corner, and one delay cell gives about twice the
delay of a ``BUFx2`` at FF. Each stage repairs hold to a margin that covers the loss of its own
estimate against the routed extraction for 99% of the endpoints near their limit, 8 ps at the tree
and 12 ps at global route. From release 1.2 the global route's estimate uses layer resistance and
capacitance fitted to the block's own extraction, because the kit's table reads 9 to 46% more
capacitance per unit length, most on M5 and M7 (run record *Spares*). The ECO stage repairs to 3 ps on extracted parasitics, which give
sign-off's slacks, so its margin covers only the drift of its own reroute (run record *Recovery*). Each stage reads the SDC after its wires are estimated or extracted, because the port
delays refer to the register nearest the mean clock arrival when the SDC is read.

Scan
----

Every flip-flop is a ``DFFHQN`` after synthesis, and the scan step rebuilds each as the ``SDFH`` of
the same drive and threshold under its own name (8,311 in run 7). ASAP7's scan flops have no
asynchronous reset, which is one reason that every reset of the block is synchronous. The cells get
a first global placement in this step, because the chains are stitched by position.

There are eight chains. Chain 0 holds the ring domain alone (509 registers on ``ring_clk``), so no
chain crosses clocks. The pixel domain is cut by x position into seven stripes of equal count, which
become chains 1 to 7 from west to east (1,114 or 1,115 registers each, run 7). Inside a chain the
order runs up through the west half of its registers and back down through the east half, crossing
10 um bands in alternate directions, so both ends of the chain lie at the south edge by its scan
pins. A synchroniser's first stage can go metastable in capture, so it is never the last register
of a chain, which drives ``scan_out``. Each scan input takes the previous register's inverted
output, so a chain inverts at every register, and each ``scan_out`` has its own buffer.

Once the clock tree is built, chains 1 to 7 are stitched again inside the tree stage, because
neighbours on different leaf nets and clock gates need hold delay at FF whenever the capturing
clock arrives later. Each chain keeps its registers, which are grouped by the net that clocks them.
The groups keep the chain's old order, except that the next group is the first of the following
four whose clock arrives no more than 10 ps after the current one, and inside a group each register
is followed by the nearest one left. Registers on one leaf net have 13 to 20 ps of hold slack on
the direct hop without any delay cell. The tree stage rewrites the chain report with the new first
and last registers, and the chain lengths do not change.

Chain 0 is stitched again too, one gated branch of the ring tree at a time. The ring tree splits at
the port into a free branch behind delay buffers and the gated branches of ``u_ring``, so a hop from
one branch to another sees the capture clock late unless the branches run from late to early. The
branch with the latest mean clock arrival therefore comes first, and inside a branch the order is
the one of the pixel chains. No chain ends on a register that also drives a port, because the
chain's ``scan_out`` would then share that register's output with a port path. An unused spare
flop is on no clock net and no chain (see *Spare cells*).

The update change clocks two spare flops as the echo's synchroniser (see *Update handshake*), and
its patch stitches both into a pixel chain, so that every functional register is on a chain. They
go between two chained registers of their own leaf clock net, at the hop that adds the least wire:
the earlier register's ``QN`` feeds the first echo flop's ``SI``, the first's ``QN`` the second's
``SI``, and the second's ``QN`` the later register's ``SI``. Their ``SE`` pins join the later
register's scan enable. The chain still inverts at every register, and its length grows by two,
which keeps the polarity of its output. The first stage is never the last register of the chain.
In release 1.2.2 they sit in chain 1 between ``u_config.err_tlast`` and ``u_config.snapshot[2]``,
which makes chain 1 1,116 registers long, and the patch writes the chain report of the patched
netlist.

The scan pins are placed on the south edge on M5. Chain 0's pins stand under the west strip, at
x 14.17 um, and chains 1 to 7 follow evenly from the lanes' west edge to the east, moved clear of
the macros that stand flush south. ``scan_en`` stands beside chain 0.

In shift mode both clock ports carry the 100 MHz scan clock and ``scan_en`` is high, which also
opens every clock gate through its test enable. The scan ports have 4.0 ns outside the block on the
10 ns shift clock. In functional mode ``scan_en`` is held at 0 but its paths are still timed, with
190 ps outside, so that its buffer tree to every scan flop and clock gate has most of the cycle. Its
paths into the ring domain are bounded to one pixel period, since it changes only between shift and
capture. The scan shift simulation of run 7 shifts a pattern through all eight chains of the routed
netlist.
