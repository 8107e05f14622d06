..
   ============================================================================
   r24_layouts_r21_r26.rst
   Both levels: descriptor accounting and paced releases
   ============================================================================

=============================================================
r24: partition layout r21 and top layout r26 of commit 2d517a1
=============================================================

Commit 2d517a1 joins the changes of run r23 with two design fixes. The
partition counts its descriptor entries per line and raises ``dsp_xoff`` at
3 queued entries (review row T20, partly fixed), and the top paces its
release decisions to the packer, so that every release and expiry sends its
first word 6 cycles after the decision (review row T21). The top's flow now
runs the router's routed repair ahead of its own ECO rounds, and the rounds
check for met timing from the first round on (commits 4bb0f4c and 445b8b4).
Both levels were built at eight threads in ``build/``, the partition in
about four minutes and the top in about thirty, with other runs beside them.

The partition grew from 17,263 to 17,538 cells after synthesis. The table
below gives its slack after each step.

.. list-table::
   :header-rows: 1

   * - Point
     - core_clk setup, slow (ns)
     - core_clk hold, fast (ns)
     - dsp_clk setup, slow (ns)
     - Utilization
   * - placed
     - +0.759
     - +0.042
     - +3.351
     - 51.9%
   * - clock trees
     - +0.853
     - +0.063
     - +0.943
     - 54.0%
   * - routed
     - +0.471
     - +0.094
     - +0.919
     - 54.9%
   * - final (extracted)
     - +0.505
     - +0.090
     - +1.104
     - 54.9%

The top grew from 48,827 to 49,309 cells after synthesis. Its slack after
each step is given below.

.. list-table::
   :header-rows: 1

   * - Point
     - core_clk setup, slow (ns)
     - TNS (ns)
     - core_clk hold, fast (ns)
   * - placed
     - -1.279
     - -212.46
     - -0.324
   * - clock trees, repaired
     - +0.033
     - 0
     - +0.056
   * - global route
     - -0.634
     - -37.82
     - -0.077
   * - global route, repaired
     - +0.080
     - 0
     - +0.077
   * - detailed route
     - +0.066
     - 0
     - +0.077
   * - final (extracted)
     - +0.034
     - 0
     - +0.067

The routed repair read +0.190 ns setup and -0.070 ns hold on its own
nominal extraction, kept one round (+0.202 ns, hold +0.066 ns, no pin over
a limit) and stopped short of its 0.45 ns aim, since the new wires left
nothing for another round. The extracted check that follows it found setup
and hold met in both modes at both corners, so no round of the project's
own was made. The DSP clocks met by +1.101 ns, scan_clk by +24.600 ns in
shift, and hold by +0.066 ns or more. The worst setup path ends at the
release reader's group registers behind its reset register.

The global route of layout r24 needed the repair to recover 2.1 ns; here
it needed 0.7 ns. With the reset repair budget set in functional mode only
(commit 48c917a), the worst slack over all scenes after the global-route
repair is +0.08 ns, equal to core_clk's, where layout r24 read -12.44 ns
against -0.315 ns; this supports, without proving, that the budget in shift
was the source.

Both layouts went to their full sign-off runs from commit 9c15e16 (commit
2d517a1 with the top's slack and record rows taken off the pending list),
the partition first, in a worktree whose build folder held copies of the
layouts.

Both runs passed. The partition's gave SIGNOFF PASS with 29 checks (setup
+0.584 ns, hold +0.079 ns). The top's first run, from commit 9c15e16, was
stopped once its mutation check had failed to read the RTL, whose design list
lacked the new reset unit; the run from commit e239fa2, with the list fixed,
gave SIGNOFF PASS with 30 checks: setup +0.141 ns at the slow corner, hold
+0.069 ns at the fast corner, shift +20.726 / +0.069 ns, IR drop 0.171% and
0.167%, 184.1 mW, 47,309 cells of its own against 45,000 planned, mutants
26 of 30 and 15 of 20, DRC and LVS clean (``runs/signoff_bond_engine_r26.txt``).
