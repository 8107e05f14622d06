..
   ============================================================================
   r15_top_eco_rounds.rst
   Top level: ECO rounds until the routed block meets timing
   ============================================================================

==============================================================
r15: the top level closes setup with ECO rounds until it meets
==============================================================

Two layouts of the top were made on the RTL of commit 78ec24a, with the
assembler's request, even-word and header gates off the head decision and
the release prefetch, on the partition's views of layout r13 (rebuilt
unchanged) and at eight threads.

#. Layout r17: the flow of commit ed8090c, with two ECO rounds after
   detailed routing. The global repair left -0.013 ns, and the first ECO
   round took the extracted -0.988 ns to -0.375 ns. The second round's
   incremental global route met an overflow of 1,179 on 28 nets and routed
   one net of an assembler request path around it. That net then carried
   0.29 pF behind an ``a22oi_1``, and the final slack fell to -2.098 ns.
#. Layout r18: the same RTL and partition, with ECO rounds that go on while
   the extracted block misses setup or hold, five at most (commit cfece7a).
   Rounds three to five took the slack from -2.098 ns to -0.141, -0.067 and
   -0.000 ns, each changing fewer cells (76, 42, 21).

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - setup, global route estimate (ns)
     - -3.432
     - -3.432
   * - setup, after the global repair (ns)
     - -0.013
     - -0.013
   * - setup, extracted, before the first ECO round (ns)
     - -0.988
     - -0.988
   * - setup, final, flow (ns)
     - -2.098
     - -0.000
   * - setup, sign-off, slow corner (ns)
     - not run
     - +0.072
   * - hold, sign-off, fast corner (ns)
     - not run
     - +0.102
   * - router violations after the last ECO
     - 0
     - 0
   * - utilization of the core (macros and partitions included)
     - 80.9%
     - 81.0%

The sign-off command's slack check passed 45 of 45 items on r18 (run of
commit cfece7a), timing the partitions by their views.

The project's flat check of r18, with the partitions' netlists and
extraction, reads -0.209 ns of setup in functional mode at the slow corner
on the enable of an assembler header gate
(``g_link[2].u_frag_assemble.g_ctx[3].u_head.u_gate``), the family that
missed in r16. In shift mode it reads -1.129 ns on the raw reset's
one-period bound to the partitions' synchronizers: the ECO rounds' slew
repair strung eleven small buffers on ``core_rst_n`` in the top, 2.86 ns
against the top's share of 2.0 ns, because the rounds did not hold the
reset budget that the routing stage holds. Setting that budget in the ECO
rounds as well is the next change to the flow; it was not run.
Hold, recovery and removal pass in both modes in the flat checks, and skew
and insertion delay meet their limits (core_clk 0.312 ns over five blocks
and 3.440 ns at the slow corner).
