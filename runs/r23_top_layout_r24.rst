..
   ============================================================================
   r23_top_layout_r24.rst
   Top level: estimates from the extraction rules, layout r24
   ============================================================================

==================================================================
r23: layout r24, estimates from the extraction rules close the top
==================================================================

Layout r23 (run r20) missed setup by 1.074 ns after five ECO rounds. Its
routed database was timed three ways at the slow corner before any repair.
The worst path read -0.96 ns on the platform's per-layer values, -2.10 ns
on estimates taken from the extraction rules, and -2.40 ns on the extracted
wires scaled to the slow corner. Every repair before the ECO rounds had
therefore worked on wires far shorter than the router laid. The worst
extracted path was a ``nand3_1`` in the group state driving 0.249 pF with a
3.35 ns slew towards the slot table's address pins, a load that the
per-layer values had not shown.

Layout r24 was built at eight threads from commit 1269179 with three
changes. The top's estimates now read the extraction rules, and the
global-route repair aims 0.30 ns past zero, which is about what the slow
corner's 12% of extra capacitance cost on r23's worst path. The link
entries are written in rotation and read through a one-hot head pointer,
so the assembler's pop no longer reaches the 174 entry bits of each link.
The synchronized core reset reaches each of 12 units through a register of
its own, so the die is crossed by a one-cycle path and not by a recovery
path through some 45 repair buffers. Synthesis gave 48,827 cells (48,288
before), with an estimate of 0.03 ns to spare. The partition stayed at
layout r20.

The table below gives the top's core_clk slack after each step.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
   * - placed
     - -1.133
     - -191.35
     - -0.316
   * - clock trees, repaired
     - +0.129
     - 0
     - +0.063
   * - global route
     - -2.391
     - -1434.47
     - -0.016
   * - global route, repaired
     - -0.315
     - -99.08
     - +0.071
   * - detailed route
     - -0.484
     - -99.11
     - +0.070
   * - extracted, before ECO round 1
     - -0.832
     - -129.95
     - +0.046
   * - extracted, before ECO round 2
     - -1.412
     - -365.45
     - +0.100
   * - final (extracted)
     - +0.144
     - 0
     - +0.100

The rounds stopped after the second, which met setup and hold in both
modes at both corners. The first round's new routes cost more than it
gained, so the loop still does not keep its best round. Every other clock
met with margin: the DSP clocks by +1.229 ns or more, scan_clk by +26.095
ns in shift, and hold by +0.095 ns or more. The worst final path runs from
the release reader's reset register into its own unit, +0.144 ns.

A trial on the same routed database (4 threads, not a layout of record)
ran the router's own routed repair first. It took the extracted slack from
-0.832 to +0.088 ns in about two minutes, where the project's first round
took about eight, and fast-corner hold then read +0.045 ns, which the
rounds after it repair.

The global-route repair's report gave -12.44 ns as the worst slack over all
scenes, while every clock's worst was -0.315 ns or better. The cause was not
confirmed; the 2.0 ns reset repair budget, which was also set in shift, is
a candidate, and commit 48c917a sets it in functional mode only.

The full sign-off run of layout r24 was started from commit 587e6fa (commit
1269179 with the top's slack and record rows taken off the pending list).

That run was stopped at 01:26, in its DRC, to give its cores to the full
run of layout r26 (run r24), whose single-threaded DRC deck sets the length
of a top run. Every check that had finished passed: lock, design, size,
placement, structure, grid, antenna, crossings, equiv, bench, coverage,
macros, electrical, parasitics, slack, corners, power, exceptions, clocks,
constrained, sdc, gatesim, routing, ir and lvs. The rtl, mutants, drc,
levels, goals and record checks did not finish, so layout r24 is not
signed off.
