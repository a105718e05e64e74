===========================================================
Throughput: targets at two pixels and one disparity a cycle
===========================================================

The requirements ask for two pixels and one disparity a cycle. The specification's limits set the
goals ``bench_pixels_per_cycle`` and ``bench_disparities_per_cycle`` at 2.0 and 1.0, and the
``workload`` run of the bench fails below the same figures. They had stood at 1.98 and 0.99, which a
design losing one cycle in a hundred would have passed. Nothing in the design changed, so no layout
was run.

``signoff run signoff/ordos_dpr.toml --only lock,design,bench,goals`` at commit 8a3578d::

   PASS  bench        16 of 16 items passed
   goals: bench_pixels_per_cycle 2 (at least 2), bench_disparities_per_cycle 1 (at least 1)

The goals check also lists ``die_area_um2``, which has no figure without a layout, so the group
ended in an error there. The whole sign-off of run 19 judges all three goals.

A copy of the bench whose two sinks drop ``tready`` one cycle in a hundred was seen to fail both
checks::

   FIGURE pixels_per_cycle 1.9799
   FIGURE disparities_per_cycle 0.9900
   ERROR 10260.312 ns workload: 1.9799 pixels a cycle, below 2
   ERROR 10260.312 ns workload: 0.9900 disparities a cycle, below 1

The disparity figure of that copy would have passed the old bound of 0.99.
