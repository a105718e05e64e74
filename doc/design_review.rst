=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a
second time by reading the plan against the requirements. Each row gives the failing case, its severity, the
fix that the specification now carries (or the reason for none), and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``). A row whose cover is not yet run says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Pixel reset while ``dmap_tready`` is low: the advance is 0, every clock gate stays closed and the
       synchronous reset never reaches the gated registers, so stale slots leave after the reset.
     - high
     - Clock gates are forced open and the SRAM chip enables held low while the registered reset is asserted.
     - ``test=reset_pixel`` (reset with ``dmap_tready`` low, then bit-exact frames); the four-state
       simulation in ``tb/xcheck``.
   * - R2
     - Pixel reset at row 7, pair 300 with the source running, or a frame one row short: every later row mixes
       two source rows.
     - high
     - A frame starts only on ``tuser``. Beats are dropped in seek after a reset, an update or a frame's end. An
       early ``tuser`` fills the frame with zero pairs and then starts the next frame.
     - ``test=reset_pixel``, ``test=malformed``
   * - R3
     - The last RGB beats of a frame wait in the pipeline until the next frame and leave under its
       configuration.
     - high
     - Two pad rows and a fixed drain of at least the RGB path depth follow every frame without waiting for input.
       The shadow copy happens only between frames.
     - ``test=idle`` (one frame, idle source, all beats and the last ``tlast``), ``test=config``
   * - R4
     - The first ring shifts and ``ring_upd`` after ``ring_rst_n`` rises are lost in a reset synchroniser.
     - high
     - Both resets are synchronous to their own clocks and registered at the edge with the other inputs of
       their interface.
     - ``test=reset_ring`` (pattern shifted from the first ring cycle after the reset and read back),
       ``test=reset_pixel`` (beat in the first cycle ``pix_tready`` is high)
   * - R5
     - Status loaded into the chain at a frame boundary corrupts a configuration being shifted.
     - medium
     - The acknowledge loads a ring-domain status register. The chain loads status only on ``ring_upd``.
     - ``test=config``, ``test=malformed`` (status read back), sign-off crossings check
   * - R6
     - A stall between a word's two slots reloads the read register, so pair 21 takes pair 23's cost.
     - high
     - Each wrapper captures read data in the cycle after the read whatever the stall, and an advance-enabled
       holding register keeps the second pair.
     - ``test=stalls`` at two seeds (input gaps at both slot parities, output stalls)
   * - R7
     - Pads after the row give the left edge the previous row's data, and pad addresses wrap onto words 0 to 5.
     - high
     - Every window selects taps by column position. Box history restarts at column 0. Pad slots never write a
       macro. Rows run back to back.
     - ``test=narrow`` (W = 64, alternating dark and bright rows, random image), ``test=workload`` (W = 1,024)
   * - R8
     - Disparity beat layout undefined.
     - medium
     - Bits 11 to 0 carry the disparity in quarter pairs, two's complement and sign-extended, bits 15 to 12 the
       confidence.
     - ``test=shift`` (uniform shifts of -7, +6 and +4 pairs)
   * - R9
     - Twelve pads a row limit throughput to 1.954 pixels a cycle.
     - medium
     - Rows need no pads. Goals are two pixels and one disparity a cycle.
     - ``test=workload`` figures ``pixels_per_cycle`` and ``disparities_per_cycle``
   * - R10
     - No legal site for the second cost macro.
     - high
     - ``u_cost1`` stands MY, flush south and west, with the lanes between the two pin edges. With the
       14 lanes built it is not present, and the floorplan script places it only when it exists.
     - Floorplan check in CI, sign-off macros check
   * - R11
     - Size ceiling read as 1.5 times 48,000.
     - medium, rejected
     - Not a fault: the limits set ``cells`` to 96,000, so synthesis may reach 144,000.
     - Sign-off size check on the first synthesis
   * - R12
     - Idle power has no margin at SS 100 C.
     - medium
     - Idle and IR are judged at SS. SLVT is planned under 10%, gates serve groups of 16 or more flops, macro
       clocks are gated by chip enable.
     - Idle power script (``scripts/idle_power.tcl``): 5.4% of full load on the placed database, before
       the clock tree, and 7.3% on run 7's routed database.
   * - R13
     - Lane strip density and the fakerams' hold buffers were not counted.
     - medium
     - A 50 um lane region, a buffer band at each macro pin edge, and the hold buffers counted in the cell plan.
     - Floorplan check in CI, global-route overflow, hold at FF in sign-off timing

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - With a uniform shift of +4 pairs, a clipped right half at pixel 100 was rebuilt from ``L(104)``, 12
       pixels from its match at ``L(92)``.
     - high
     - The left half is rebuilt from the right half at ``+o`` and the right half from the left half at ``-o``.
     - ``test=shift`` (+4 pair frame with clipped halves on both sides), model self-check
   * - S2
     - A registered copy of ``rgb_tready`` repeats a beat when the sink becomes ready and loses one when it stops.
     - high
     - The output streams' ``tready`` ports drive a two-entry output stage directly, with no input register.
     - ``test=stalls`` (random ready drops, every beat compared)
   * - S3
     - With rows back to back, one running box sum cannot finish centres N-3 to N-1 of a row while the next
       row's first sum is being built.
     - high
     - Each lane builds the next row's first sum beside the running sum and loads it at centre 0.
     - ``test=narrow``, ``test=workload`` (pairs at both row ends compared)
   * - S4
     - A misplaced ``tlast`` was both flag-only and a reason to drop until ``tuser``, which could strand a frame.
     - medium
     - A misplaced ``tlast`` only sets ``err_tlast``. Dropping happens only in seek. An early ``tuser`` beat
       starts the next frame after the fill.
     - ``test=malformed``
   * - S5
     - The pending bit came with the acknowledge, so an update dropped while another was pending looked accepted.
     - medium
     - ``pending`` and ``dropped`` live in the ring domain and are loaded with their current values on every
       ``ring_upd``.
     - ``test=reset_ring`` and ``test=config`` (pending and dropped read back)
   * - S6
     - A pixel reset changed the status bus while the ring domain captured it.
     - medium
     - The snapshot and the acknowledge are not cleared by the pixel reset, and the acknowledge follows the
       synchronised request.
     - ``test=reset_pixel``, sign-off crossings check
