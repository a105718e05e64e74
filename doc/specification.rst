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
The disparity in quarter pairs is ``disp = 4*d0 + q`` (-28 to +26 for 14 lanes).

Merge
-----

Every pixel leaves as the sum of its halves, ``M = L + R`` (13 bits), unless exactly one half
clips and repair is enabled. A clipped half is then rebuilt from the other half, aligned by half
the disparity of the pixel's pair and blended by its confidence.

Lane ``d`` matches ``L(x)`` with ``R(x+d)``, so ``R(x)`` matches ``L(x-d)``. Half the disparity in
pixels is ``o = (disp + 2) >> 2`` (arithmetic shift, -7 to +7, so 15 positions for 14 lanes).
The left half is rebuilt from the right half at ``+o`` and the right half from the left half at
``-o``. Write ``mirror(P)`` for the same-colour mirror of a column: ``-P`` below 0, ``2*(W-1) - P``
above ``W-1``, else ``P``. For pixel ``X`` with offset ``s`` (``+o`` or ``-o``) into half ``S``:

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
while the other side reads it. The snapshot, the acknowledge and the request synchroniser are the
only pixel registers that ``rst_n`` does not clear, so a pixel reset cannot change the bus while the
ring domain captures it, and a handshake in progress completes across a pixel reset. The acknowledge follows the synchronised request (it can only be 0 once that is
0), which also sets it after power-up.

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

Every frame therefore leaves exactly ``H`` rows on both output streams. ``frame_count``
increments when a frame's drain ends.

Resets
======

Each domain has its own active-low reset (``rst_n`` for the pixel domain, ``ring_rst_n`` for the
ring domain), asserted and released synchronously to its own clock and registered at the edge like
the other inputs of its interface. The registered reset is replicated and reaches every register as
a synchronous reset. Clock gates are forced open and the SRAM chip enables held low while it is
asserted.

A reset of the pixel domain alone empties the pipeline and the output FIFOs, holds ``pix_tready``,
``rgb_tvalid`` and ``dmap_tvalid`` low while it lasts, and returns the shadow registers to their
defaults, in which the block is disabled until the next update is applied. An update that was
pending in the ring domain is applied as soon as the reset ends. A reset of the ring domain alone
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
u_cost0     fakeram7_256x256    2 pairs x 16 lanes x 8 bits                     Filtered costs of the row above, lanes 0 to 15
u_cost1     fakeram7_256x256    lanes 16 and up                                 Only when ``C`` is above 16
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

The lane count sets the size. The first synthesis with 16 lanes gave 49,621 cells and placed at
47,678 standard cells. The fakerams' 50 ps hold time calls for about five buffers on each of their
roughly 700 inputs, some 3,300 cells, so 16 lanes would place at about 51,000 cells against the
planned 48,000. Two lanes move the synthesized count by 2,440 cells (47,181 with 14 lanes), so 14
lanes come to about 48,500 with the hold buffers and 12 lanes to about 46,100. The block is built
with 14 lanes. The cost word then uses 224 of the 256 bits of ``u_cost0``, and ``u_cost1`` is not
built.

Outline
-------

The core holds the cells and macros at 46% utilization at the floorplan, with a 3:2 die. The
floorplan step derives it from the synthesized netlist: the cell area plus the macro area
(7,006 um2) over 0.46 gives the core area, and the die keeps 2.16 um (8 rows) around the core.
The figures of the run that fixed the outline are in the run records.

RTL freeze
----------

The RTL is frozen at commit c27837c (``rtl/`` has not changed since). It is built with 14 lanes,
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
