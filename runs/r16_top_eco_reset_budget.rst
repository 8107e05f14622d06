..
   ============================================================================
   r16_top_eco_reset_budget.rst
   Top level: reset budget held in the ECO rounds, not kept
   ============================================================================

=======================================================
r16: the reset budget in the ECO rounds does not settle
=======================================================

Layout r18 met setup and hold by the sign-off command, but the project's
flat check read -1.129 ns in shift mode on the raw reset's one-period bound
to the partitions' reset synchronizers. The ECO rounds had strung small
buffers on ``core_rst_n`` in the top (2.86 ns against the top's share of
2.0 ns), because the final stage reads the constraints afresh and so lost
the bound that the routing stage sets for its repairs.

Layout r19 set that bound again at the start of the ECO rounds (RTL of
commit 78ec24a, flow of commit cfece7a with the one-line change, eight
threads, partition views of layout r13 rebuilt unchanged). The rounds did
not settle. The repair of the bound took cells from paths on the same
nets, and the bound itself stayed missed, since the route from the reset
port to the partitions across the die is longer than the repairs can
shorten. The flow's figures at the slow corner after each round were:

.. list-table::
   :header-rows: 1

   * - Point
     - core_clk setup (ns)
     - reset bound to ``u_port0`` (ns)
   * - before round 1
     - -0.988
     - +0.885 (``u_port3``)
   * - before round 2
     - -1.357
     - not printed
   * - before round 3
     - -0.899
     - +0.116
   * - before round 4
     - -0.127
     - not printed
   * - before round 5
     - -0.080
     - -0.339
   * - final
     - -0.079
     - -0.678

Layout r18 had reached -0.000 ns in the flow and +0.072 ns by the sign-off
command, so the change was taken back and the final stage rebuilt; the
result equalled r18. The flat shift-mode miss stays open. A fix needs the
reset route from the port to the partitions held as the routing stage left
it (1.1 ns), for example by keeping the ECO repairs off those nets, and was
not run. No sign-off run was made on r19.
