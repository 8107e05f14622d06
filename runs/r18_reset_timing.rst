..
   ============================================================================
   r18_reset_timing.rst
   Reset timing of layouts r20, both levels
   ============================================================================

===================================
r18: reset timing of layouts r20
===================================

1. Reset trees
==============

Every register with an asynchronous reset is released by a two-stage
reset synchronizer, whose second stage drives one buffered tree in its own
clock domain. In functional mode the partition holds three such trees
(``u_core_reset`` on ``core_clk``, ``u_dsp_reset`` and ``u_toggle_reset``
on ``dsp_clk``) and the top one more (``u_reset_sync`` on ``core_clk``).
The raw pins (``core_rst_n`` and ``dsp0_rst_n`` to ``dsp3_rst_n`` at the
top, ``core_rst_n`` and ``dsp_rst_n`` at the partition) reach only the
synchronizers there. In shift mode the synchronizers are bypassed, so each
raw pin is the root of its domain's whole tree and is timed against
``scan_clk``.

The figures come from ``make check-reset-timing-bond_port
check-reset-timing-bond_engine`` (scripts of commit a981ed0) on partition
layout r20 and top layout r20, both built from the sources of commit
e482a1c. The top is timed flat with the four partitions' netlists and
extraction. The full result lines are in ``reset_timing_r20.txt``. Every
tree passes recovery and removal in both modes at both corners.

2. Removal window
=================

A release leaves the synchronizer on the clock edge at time 0 and reaches
flop f at the root's arrival R (the synchronizer's clock latency plus its
clock-to-output) plus the tree's insertion delay I(f). The flop's own
clock edge arrives at its latency L(f). Removal needs the release to come
after that edge, and recovery needs it to come before the next one:

.. math::

   L(f) - R + t_{rem} + u_{hold} \;\le\; I(f) \;\le\; T + L(f) - R - t_{rec} - u_{setup}

Removal therefore sets a lower bound on the insertion delay, not an upper
one. The check prints, per tree, both bounds at the tightest flop
(``bound`` in the removal and recovery lines) beside the insertion range.
Note that the smallest insertion and the largest lower bound may belong to
different flops, so the slack column, which pairs them per flop, decides.

In functional mode the lower bound is negative on every partition tree
(-0.303 ns for ``u_core_reset`` at the slow corner, -0.076 ns at the fast
corner). The synchronizer's latency and clock-to-output (R = 1.539 ns at
slow) already exceed the latest flop latency plus removal time and hold
uncertainty (R plus the bound, 1.236 ns), so even a tree without delay
would meet removal. The top's ``u_reset_sync`` tree is the one exception,
with a lower bound of +0.017 ns at slow and +0.094 ns at fast, because the
top's clock tree reaches its far flops later than the synchronizer. Its
shortest insertion (0.388 ns at fast) keeps 0.396 ns of removal slack.

In shift mode the root is the raw port, whose earliest arrival is the
tester's at the mean ``scan_clk`` latency. The lower bound is positive
(0.356 ns at the top, fast corner) and removal is the tight check. It is
the check that missed on DSP-side flops before (section 4).

3. Results
==========

The table below lists the trees that carry the registers, at both
corners. The one-flop trees of ``u_toggle_reset`` and ``hold_n`` are in
``reset_timing_r20.txt``. Insertion is the early insertion of the removal
check, and every time is in ns.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Tree root
     - Corner
     - Pins
     - Recovery slack
     - Removal slack
     - Insertion min to max
     - Spread
     - Removal bound
   * - partition, func
     - ``u_core_reset``
     - slow / fast
     - 1851
     - 2.683 / 5.248
     - 0.901 / 0.328
     - 0.496-3.120 / 0.199-1.217
     - 2.624 / 1.018
     - -0.303 / -0.076
   * - partition, func
     - ``u_dsp_reset``
     - slow / fast
     - 1271
     - 8.673 / 11.718
     - 1.374 / 0.513
     - 1.001-3.878 / 0.396-1.537
     - 2.877 / 1.141
     - -0.314 / -0.097
   * - partition, shift
     - ``core_rst_n``
     - slow / fast
     - 1856
     - 19.899 / 22.834
     - 0.956 / 0.403
     - 0.121-3.224 / 0.052-1.263
     - 3.102 / 1.211
     - 0.070 / 0.071
   * - partition, shift
     - ``dsp_rst_n``
     - slow / fast
     - 1273
     - 18.639 / 22.280
     - 1.359 / 0.558
     - 1.398-5.062 / 0.619-2.072
     - 3.664 / 1.453
     - 0.090 / 0.073
   * - top flat, func
     - ``u_reset_sync``
     - slow / fast
     - 10248
     - 1.578 / 4.812
     - 1.195 / 0.396
     - 0.972-4.018 / 0.388-1.568
     - 3.046 / 1.180
     - 0.017 / 0.094
   * - top flat, shift
     - ``core_rst_n``
     - slow / fast
     - 17674
     - 22.958 / 26.448
     - 0.289 / 0.104
     - 0.511-4.697 / 0.232-1.861
     - 4.186 / 1.629
     - 0.619 / 0.356
   * - top flat, shift
     - ``dsp0_rst_n`` to ``dsp3_rst_n``
     - slow / fast
     - 1273 each
     - 22.761 / 26.372 (worst)
     - 0.870 / 0.302 (worst)
     - 1.497-5.164 / 0.663-2.117
     - 3.664 / 1.453
     - 0.678 / 0.374 (largest)

The partitions' trees inside the flat top keep the insertion, spread and
slack of the partition alone in functional mode. Only their root arrival
moves, by the top's clock latency (``u_core_reset`` root 1.539 ns alone,
3.523 ns in ``u_port0`` at slow).

At the top in functional mode ``core_rst_n`` reaches 31 endpoints, of which
18 are the synchronizers' reset pins (two in the top, four in each
partition), and each ``dspN_rst_n`` reaches 5 endpoints, none of them a
reset pin. In shift mode
``core_rst_n`` reaches 17674 reset pins and each ``dspN_rst_n`` the 1273 of
its partition's DSP side.

4. Shift mode at the fast corner
================================

Removal misses of -0.032 ns on DSP-side flops were noted for partition
layout r13 in shift mode at the fast corner, flat at the top. No log of
that run is kept with the run records, so the figure is not reproduced
here. On layouts r20 the same check passes with 0.302 ns (``u_port0``) to
0.330 ns (``u_port1``) on the DSP-side trees, and 0.104 ns on the
``core_rst_n`` tree, which is now the tightest reset check of the design.

5. Not checked
==============

* Top layout r21, which was being built during this run, is not timed.
  Its reset trees may differ from r20's.
* The typical corner is not run. The check covers slow and fast only.
* The reset timing check has no failing case of its own in
  ``make checks-cases``. Its pass and fail rule is unchanged here.
* The insertion columns take the root's arrival from the first path of
  each tree whose points the timer keeps. At the top it keeps them for all
  but 1024 paths in each run. Every path of a tree that kept them gave the
  same root arrival, so the rest are assumed to share it.
