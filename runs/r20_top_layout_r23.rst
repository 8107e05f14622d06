..
   ============================================================================
   r20_top_layout_r23.rst
   Top level: restructured group state and link input, ECO rounds oscillate
   ============================================================================

================================================================
r20: layout r23, the link entries' enables fan out to every bit
================================================================

Layout r23 of the top was built at eight threads from commit 41e67c6: the
RTL of run r19 with the group state's touch registered per group, the link
entries and the loss deadlines held by data enables in place of clock gates,
and the packer's group carried one-hot (48,288 cells of the top's own after
synthesis, an estimate of 0.14 ns to spare), and the ECO rounds that reroute
every net whose pins changed or that lost its wires. The partition's final
stage ran again on the new ECO script and gave layout r20 unchanged.

The clock tree stage came out better than r22's and everything after it
worse:

.. list-table::
   :header-rows: 1

   * - Point
     - Layout r22 setup, slow (ns)
     - Layout r23 setup, slow (ns)
     - Layout r23 TNS (ns)
   * - clock trees
     - -0.332
     - +0.022
     - n/a
   * - global route, after repair
     - not printed
     - -0.959
     - n/a
   * - before round 1 (extracted)
     - -1.00
     - -2.40
     - -911.5
   * - before round 3
     - -0.66
     - -1.14
     - -119.3
   * - before round 5
     - -0.45
     - -1.07
     - -131.7
   * - final
     - -0.451
     - -1.074
     - -123.4

The rounds printed -1.057, -0.429, -1.071 and -0.501 ns as their slack after
repair and kept the last, so the loop neither settled nor kept its best
round. Each round from the second on routed about 2,400 nets again.

The worst path runs from link 2's head entry through the assembler's pop to
the data enable of another entry bit::

    -1.074 g_link[2].u_link_rx.entry[21] -> g_link[2].u_link_rx.entry[83]
       ...  _058912_ and2_2 -> rebuffer31820 inv_16 (5 loads) -> rebuffer34385 inv_16 (6 loads)
            _061052_ a22oi_1, 0.086 pF, slew 1.156 ns, 0.919 ns
            _061053_ o21ai_1, slew 0.410 ns -> entry[83]/D, setup 0.460 ns

With the clock gates, the pop reached three gate enables. As a data enable
it reaches the select of all 174 entry bits, and the repairs left a weak
cell on a long net at the end of that tree. The next worst paths are the
touch registers into the slot table's macro (-0.937 ns), a group state
choice into a clock gate enable (-0.909 ns), and the reset synchronizer's
output into the assemblers' registers (-0.936 ns).

No sign-off run was made on r23. Three changes follow from it and were not
made: the pop must reach the entry bits through a tree of its own (or the
entries return to their clock gates, with the last entry's enable free of
the pop as in layout r22), the ECO loop must keep its best round and stop
when a round gains nothing, and the reset synchronizer's fan-out into the
assemblers, which earlier layouts met, needs reading again.
