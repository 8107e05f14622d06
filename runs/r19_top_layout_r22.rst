..
   ============================================================================
   r19_top_layout_r22.rst
   Top level: entry registers of the release path, open net after the ECO
   ============================================================================

=======================================================================
r19: layout r22, the release path's entry registers and an ECO open net
=======================================================================

Layout r22 of the top was built at eight threads from commit 487e679, which
adds to layout r20's RTL the two timing fixes of run r17 and the per-group
expected-entry registers of the release path (review row T21, 46,585 cells
of the top's own after synthesis against 44,963). The partition stayed at
layout r20.

The extracted database before the ECO rounds missed setup by 1.00 ns, 0.62
ns more than layout r20 at the same point. The new misses sat in the group
state, on the paths that the entry registers lengthened::

    -1.002 u_group_state.sk_state[0]            -> u_group_state.a_valid
    -0.953 u_group_state.sk_state[0]            -> u_group_state.p_valid
    -0.592 u_group_state.g_bank[6].u_state.q[7] -> u_group_state.choice_hot[15]
    -0.579 u_slot_table.valid[96]               -> u_group_state.sk_state[2]

The rounds did not converge. Round 2 cleared the group state's worst paths
and uncovered link 0's entry-to-assembler paths (-0.657 ns), and rounds 3
to 5 ended at -0.451 ns. The final stage then stopped in the extraction on
net5815, which had lost all its wires: in round 5 the hold repair took the
wires off the net while it changed no cell, and the round rerouted only the
nets of changed cells.

.. list-table::
   :header-rows: 1

   * - Point
     - core_clk setup, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
   * - routed
     - -0.250
     - n/a
     - +0.076
   * - before round 1
     - -1.00
     - -37.26
     - -0.02
   * - before round 2
     - -0.39
     - -11.02
     - +0.09
   * - before round 3
     - -0.66
     - -12.56
     - +0.09
   * - after round 5
     - -0.451
     - not written
     - not written

The ECO rounds now reroute every net whose pins changed or moved or that has
no wire, and stop with the net's name when a signal net is left without
wires (commit 50ff3d1). That check failed on a copy of r22's final database
with ``net5815`` and passed on its routed database. A rerun of the final
stage with the fix, at four threads, completed at -0.291 ns (hold +0.102 ns
at the fast corner); its round 5 did not meet the stripped net again, so the
new reroute rule was not exercised there.

The group state's and link input's paths were then restructured in the RTL
(commits 07caf1c, bd55ead, 5bc967e and f06c4a3): the cycle's touch of a group
registered per group, the link entries and the loss deadlines held by data
enables in place of clock gates whose enables arrive late, and the packer's
group carried one-hot to the frame check. Synthesis estimates 0.14 ns to
spare after them, against 0.02 ns before, at 48,288 cells. No sign-off run
was made on r22.
