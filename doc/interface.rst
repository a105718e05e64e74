=======================
Ordos-DPR interface
=======================

This is what the ISP sees of ``ordos_dpr`` at its ports and through its register ring. The arithmetic that
turns input pixels into output values is in the specification (*Ordos-DPR specification*). Everything a
testbench needs to predict the ports cycle by cycle, or to know where the order is free, is given here.

Ports
=====

=================  =====  ======  ==========  ======================================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ======================================================
clk                in     1                   Pixel clock, 943 ps
rst_n              in     1       clk         Pixel domain reset, active low, synchronous
pix_tdata          in     64      clk         Input pair
pix_tvalid         in     1       clk
pix_tuser          in     1       clk         First beat of a frame
pix_tlast          in     1       clk         Last beat of a row
pix_tready         out    1       clk         From a register
rgb_tdata          out    96      clk         Two RGB pixels
rgb_tvalid         out    1       clk
rgb_tuser          out    1       clk         First beat of a frame
rgb_tlast          out    1       clk         Last beat of a row
rgb_tready         in     1       clk         Used in the cycle it is seen, not registered
dmap_tdata         out    16      clk         Disparity and confidence of one pair
dmap_tvalid        out    1       clk
dmap_tuser         out    1       clk
dmap_tlast         out    1       clk
dmap_tready        in     1       clk         Used in the cycle it is seen, not registered
ring_clk           in     1                   Ring clock, 5 ns, asynchronous to ``clk``
ring_rst_n         in     1       ring_clk    Ring domain reset, active low, synchronous
ring_en            in     1       ring_clk    Shift the chain
ring_upd           in     1       ring_clk    Update: apply the chain, load status
ring_di            in     1       ring_clk    Serial data in
ring_do            out    1       ring_clk    Serial data out, chain bit 0
scan_en            in     1                   Scan shift enable, 0 in functional use
scan_in            in     8                   Scan chain inputs
scan_out           out    8                   Scan chain outputs
=================  =====  ======  ==========  ======================================================

Every input except ``rgb_tready`` and ``dmap_tready`` is sampled into a register at the block's edge, so a
change at a port acts one cycle later inside. Every output comes from a register.

Port timing
-----------

The ISP's logic outside the block takes the share of each cycle below, counted from the mean clock
arrival at the block's registers. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF.

=============================================  =========  =========================================
Ports                                          Outside    Notes
=============================================  =========  =========================================
``pix_*``, ``rst_n``                           380 ps     on ``clk``
``rgb_*``                                      425 ps     on ``clk``
``dmap_*``                                     520 ps     on ``clk``; the depth block sits across the ISP
``ring_en``, ``ring_upd``, ``ring_di``,        2.0 ns     on ``ring_clk``
``ring_do``, ``ring_rst_n``
``scan_*`` in functional use                   190 ps     ``scan_en`` is static in functional use
``scan_*`` in scan shift                       4.0 ns     both clocks carry the 10 ns scan clock
=============================================  =========  =========================================

``rgb_tready`` and ``dmap_tready`` reach the output stage's registers through one select, so the
block needs the remaining 518 ps and 423 ps of the cycle, less setup and uncertainty, for them.

Streams
=======

All three streams follow AXI4-Stream: a beat transfers in a cycle where ``tvalid`` and ``tready`` are both
high. While ``tvalid`` is high and ``tready`` low, the block holds ``tdata``, ``tuser`` and ``tlast``, and
``tvalid`` falls only after a transfer.

Input beat
----------

==========  ============================
Bits        Field
==========  ============================
15:0        pixel 0 (even column), left half
31:16       pixel 0, right half
47:32       pixel 1 (odd column), left half
63:48       pixel 1, right half
==========  ============================

A frame is ``H`` rows of ``W/2`` beats. ``tuser`` is high on the frame's first beat and ``tlast`` on the last
beat of each row. The configured width and height decide where rows and frames end. The side bands only
start frames and raise errors (see *Framing errors*).

RGB beat
--------

==========  ====================
Bits        Field
==========  ====================
13:0        pixel 0 red
29:16       pixel 0 green
45:32       pixel 0 blue
61:48       pixel 1 red
77:64       pixel 1 green
93:80       pixel 1 blue
==========  ====================

Bits 15:14, 31:30 and so on are 0. ``rgb_tuser`` is high on the frame's first beat and ``rgb_tlast`` on the
last beat of each row.

Disparity beat
--------------

==========  ==========================================================
Bits        Field
==========  ==========================================================
11:0        Disparity in quarter pairs, two's complement, sign-extended
15:12       Confidence, 0 to 15
==========  ==========================================================

``dmap_tuser`` and ``dmap_tlast`` follow the same rule as the RGB stream.

Stream relations
----------------

Both output streams carry ``W/2`` beats a row and ``H`` rows a frame, whatever arrived at the input. The
disparity stream leads the RGB stream by about two rows. The two output streams share one pipeline, so when
either sink holds ``tready`` low for longer than its FIFO can absorb, both streams and the input stop. The
order in which beats of the two output streams appear relative to each other is otherwise free and not part
of this interface.

When the source is always valid and both sinks always ready, the block takes one input beat and gives one
beat of each output stream per cycle once the pipeline is full. Between frames the input unit issues the
two pad rows and the drain and starts the next frame one cycle later. The skid buffer takes up to four beats
meanwhile, so ``pix_tready`` is low for ``2*W/2`` plus the drain length plus one cycles.

Register ring
=============

The chain layout and the meaning of every field are in the specification (*Configuration*). This section
gives the ring's timing.

Shifting
--------

Each ``ring_clk`` edge at which the registered ``ring_en`` is high moves the chain one place: the
registered ``ring_di`` enters bit 251, and bit 0, which drives ``ring_do``, leaves. The port values at edge
``n`` act at edge ``n+1``. So a host that drives ``ring_en`` and ``ring_di`` for 252 cycles starting at edge
``n`` has the chain loaded after edge ``n+252``. ``ring_do`` shows the old bit ``k`` after edge ``n+k``.

Update
------

The registered ``ring_upd`` acts at the next edge. If no update is pending, the configuration bits of the
chain are copied into the holding registers and the request rises. If one is pending, the update is
dropped. In both cases chain bits 0 to 11 are loaded with the status in the same edge:

* ``pending`` shows whether an earlier update was still pending, that is whether this one was dropped;
* ``dropped`` is the sticky drop flag including this update, and it clears as it is loaded;
* ``err_tlast``, ``err_tuser`` and ``frame_count`` are the pixel domain's status as of the last applied
  update.

The update is applied in the pixel domain at the first cycle that it is both synchronised and between
frames. The handshake then takes about two ``clk`` cycles and four ``ring_clk`` cycles to return, after which
the update is no longer pending. A host that waits 12 ``ring_clk`` cycles after ``ring_upd`` with the pixel
domain between frames finds the update applied and no longer pending. The error flags are cleared in the
pixel domain when they are copied, so each status read reports the errors since the previous applied update.

To read the status without changing the configuration, shift the current configuration in again and
issue ``ring_upd``. The status then appears in bits 0 to 11 and is shifted out first.

Where requests meet
===================

============================================  =================================================================
Case                                          Outcome
============================================  =================================================================
``ring_upd`` and ``ring_en`` in one cycle     The update is taken and the chain does not shift.
``ring_upd`` while an update is pending       Dropped; ``pending`` and ``dropped`` read 1.
Update request and a ``tuser`` beat waiting   The update is applied first and the frame runs under it.
Update request during a frame                 Applied after that frame's drain, before the next frame starts.
Update with ``enable`` 0                      Applied between frames; ``pix_tready`` then stays low. Beats
                                              already taken stay in the skid buffer, and seek goes on from
                                              them once the block is enabled again.
``tuser`` inside a frame                      ``err_tuser``; the frame is filled with zero pairs, and the
                                              ``tuser`` beat starts the next frame.
Beat past the configured end                  Dropped until a beat with ``tuser``.
``tlast`` misplaced or missing                ``err_tlast`` only; rows are counted from the configuration.
Both sinks stall                              The pipeline stops; nothing is lost or repeated.
``rgb_tready`` and ``dmap_tready`` differ     Each stream transfers on its own ready; the pipeline stops when
                                              either FIFO is nearly full.
Cost memory read and write of one word        The word of pairs 2a and 2a+1 is read in pair 2a's slot before
                                              the new values are written in a later odd slot. The recursion
                                              always takes the row above.
Line buffer read and write at one column      Each word is read before the current row overwrites it, so the
                                              window always sees rows y-1 to y-4.
Raw delay memory                              Each pair is written once and read once, DELAY slots later.
                                              Addresses follow the column position. Pad slots never write.
============================================  =================================================================

Resets
======

==================================  ===========================================================================
Event                               Outcome at the ports
==================================  ===========================================================================
``rst_n`` low                       From the next cycle: ``pix_tready``, ``rgb_tvalid`` and ``dmap_tvalid`` low.
                                    The pipeline, the FIFOs, the error flags and the frame count clear. The
                                    shadow configuration returns to its defaults, so the block is disabled,
                                    unless an update is in progress (Specification, *Update handshake*).
                                    The configuration that the update applied is then kept.
``rst_n`` high again                An update that was pending in the ring domain is in force at once: the
                                    reset kept it, or it is applied in the first cycle. Otherwise the block
                                    stays disabled until an update is applied. After that, the input unit
                                    drops beats until ``tuser``. A beat offered in the first cycle that
                                    ``pix_tready`` is high is taken.
``ring_rst_n`` low                  From the next edge: the chain, the request, the status register and
                                    ``dropped`` clear. ``ring_do`` is 0. The holding registers, and with them an
                                    update that the pixel domain is applying, are kept. An update still
                                    waiting for the end of a frame is cancelled.
``ring_rst_n`` high again           A shift or update in the first ``ring_clk`` cycle is taken. The reset has
                                    cleared the handshake, so this holds also when it interrupted an update
                                    whose acknowledge was still returning. The pixel domain has stopped
                                    copying the holding registers within three ``clk`` cycles of the request
                                    falling, well inside the shortest ring reset of one ``ring_clk`` cycle.
==================================  ===========================================================================

Neither reset disturbs the other domain's streams. A pixel reset never changes the status that the ring
domain is capturing.

Scan
====

With ``scan_en`` high both clocks carry the 100 MHz scan clock, and eight chains shift from ``scan_in[i]``
to ``scan_out[i]``. Every functional register is on a chain. Chain 0 holds the 509 registers of the
ring domain alone, and chains 1 to 7 hold 1,114 to 1,116 registers of the pixel domain each. Each
scan input takes the previous flop's inverted output, so a chain inverts once per flop. The chain
report of the build gives the lengths (*Ordos-DPR integration notes*, section *Scan*).
