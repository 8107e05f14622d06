..
   ============================================================================
   r30_partition_r31.rst
   Partition layouts r30 and r31 with the coding-error fix
   ============================================================================

=====================================================================
r30: partition layouts r30 and r31 under top layout r29
=====================================================================

1 Cause
=======

The partition's line engine decodes both octets of a bus word in one pass
and raised one coding-error flag for the word. When a codeword's octet 64
and the next codeword's sync octet share a bus word, a bad control
character there followed by an all-data codeword with no packet open, or by
a bad sync octet, counted once in ``CODING_ERRORS`` instead of twice
(review row T31). The errors run's new step (commit e1a92f6) failed on the
RTL of release 1.3 in all 16 tries of its two cases:

.. code-block:: text

   BENCH FAIL: errors: boundary case A, try 1: port 0 line 0 CODING_ERRORS
   rose by 1 (0 to 1), expected exactly 2 for 8'h77 at octet 64 and sync
   octet 8'h0f after it (Specification, 2.2 and 2.3)
   errors: boundary case B, 8'h77 at octet 64, sync 8'h5a: CODING_ERRORS
   rose by 2 in 0 of 8 tries (rises 1 1 1 1 1 1 1 1)

The record now carries a count of 0 to 2, and the event FIFO (one bit
wider) and the counter add it (commit c402f02). The change is inside the
partition and leaves its ports as they were. It widens the event FIFO's
eight entries and every coding-error counter's adder and splits a flag
that the synthesis had merged across both octets, so no functional ECO of
layout r28 was attempted, and the partition was laid out again.

2 Pins and the Top's Layout
===========================

The partition's pins were placed from the data flow at every floorplan, so
a new netlist would have moved them and the top's pins with them. The
floorplan now places the 173 signal pins from ``flow/bond_port/pins.tcl``,
the positions of layout r28 written from its final DEF by
``scripts/pin_table.py`` (commit 1426570). Layouts r30 and r31 have every
pin where layout r28 has it (DEFs compared), and their LEFs differ from
that of r28 in antenna figures only.

A first top layout on the views of layout r30 (flow and constraints of
release 1.3) differed from layout r29 from global placement on, although
the partition's outline and pins had not moved. Its repair on global
routes ended at -0.794 ns where r29's ended at -0.277 ns, and its five
ECO rounds on the routed database ended at -0.207 ns setup (link 3's entry
register into the cell list's spare registers) and -0.315 ns recovery.
Each round re-buffered the same reset net of ``u_reset_fanout.copy[11]``,
3 to 4 buffers at a time, which took the recovery path from +0.930 to
-0.315 ns. A trial with the rounds' repair margins set to zero after the
first round ended at -0.431 ns.

The top's layout stages now read the partition's views of layout r28,
kept in ``flow/bond_engine/budget`` and written by
``scripts/budget_views.py`` (commit f2ebdbf). Built so, the top's final
DEF is that of layout r29 (MD5 9ef135a3). The top's GDS takes the new
partition layout, and the sign-off, the flat timing, the views read-back
and the top's hand-off views read the partition's own views.

3 Partition Layout r30 and Its Outputs
======================================

Layout r30 met its own sign-off (29 checks, setup +0.619 ns, hold +0.057
ns), but the top's flat timing with it missed setup by 1.198 ns, and the
top's sign-off by 1.139 ns, from ``u_port0/u_drain.link_up`` into link 0's
receive register:

.. code-block:: text

   u_port0/u_drain.link_up$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.547   4.123
   u_port0/hold6069/X (sg13g2_dlygate4sd3_1)                 0.781   4.904
   u_port0/hold6139/X (sg13g2_buf_1)                         0.114   5.017
   u_port0/hold6070/X (sg13g2_dlygate4sd3_1)                 0.618   5.635
   u_port0/output3784/X (sg13g2_dlygate4sd2_1)               0.349   5.984
   ...
   g_link[0].u_link_rx.entry[96]$_DFFE_PP0P_/D                       11.028
   slack (VIOLATED)                                                  -1.198

Every link and configuration output of layout r30 left about 2 ns later at
the slow corner than in layout r28 (``cfg_rdata[28]`` 4.053 against 1.945
ns), behind 479 delay cells where r28 has 289. The repair had met the
outputs' hold in shift, which counts from the register nearest the mean
``scan_clk`` arrival: 0.687 ns at the fast corner in r30, 0.28 ns after the
output registers' own arrival, where r28's reference stood 0.06 ns after
them. The outputs then held +0.461 ns of hold slack in shift and +0.833 ns
in functional mode.

In shift every register of the top behind these outputs takes its scan
input, so a change at them reaches no register. The partition's
constraints now bound their hold in shift 2.0 ns early, and the sign-off
configuration's shift port budget allows it (commit 6bebb49). The scan
outputs keep their bound.

4 Partition Layout r31
======================

The synthesis gave 17,558 cells (4,049 registers), against 17,506 (4,034)
for layout r28. The flow's own timing after each step is given below.

.. list-table::
   :header-rows: 1

   * - Point
     - core_clk setup, slow (ns)
     - core_clk hold, fast (ns)
     - dsp_clk setup, slow (ns)
     - Utilization
   * - placed
     - +0.613
     - +0.035
     - +3.561
     - 52.0%
   * - clock trees
     - +0.847
     - +0.061
     - +1.360
     - 53.9%
   * - routed
     - +0.535
     - +0.057
     - +1.253
     - 54.5%
   * - final (extracted)
     - +0.854
     - +0.097
     - +1.522
     - 54.6%

Its outputs leave within 0.25 ns of layout r28's at the slow corner, except
``scan_out[0]`` (0.74 ns later), and it holds 208 delay cells. With it, the
top's flat timing reads +0.003 ns setup and +0.102 ns hold, as with
layout r28.

5 Sign-off and Own Checks
=========================

The partition went to a full run of the sign-off command with the record
written (``signoff run --record -j 6``, the kit's extra DRC rules
included) at commit 1225eb7, which holds the bench fix of review row T33.
All 29 checks passed: setup +0.854 ns, hold +0.102 ns (functional, fast)
and +0.036 ns (shift, fast), IR drop 0.079% VDD and 0.086% VSS, 28.56 mW,
17,556 cells, mutants 26 of 30 and 19 of 20 (``runs/signoff_bond_port_r31.txt``).
Commit 9a56115 holds that record. The top's record rows are still those of
release 1.3, since no ``--record`` run of the top was made; the clean run
compared its figures with them and passed.

6 Clean Run
===========

Commit 9a56115 (release 1.4) was built from a fresh clone with an empty
build folder and an empty ``HOME`` by ``make -j 3 -O THREADS=8 signoff
SIGNOFF_FLAGS="--release -j 5"``. The run took 5,249 s and ended with exit
0. The final DEFs came out as in section 4 (MD5 2e9013e1 and 9ef135a3).

===========  ============  ========================================================
Level        Verdict       Figures
===========  ============  ========================================================
bond_port    SIGNOFF PASS  30 checks, record 16 of 16, setup +0.854 ns, hold +0.036 ns
bond_engine  SIGNOFF PASS  31 checks (lock and levels included), record 16 of 16,
                           setup +0.118 ns, hold +0.102 ns, 184.7 mW, mutants 28 of
                           30 and 15 of 20
===========  ============  ========================================================

Every own check passed. The top's flat timing reads +0.003 ns setup (slow)
and +0.102 ns hold (fast) in functional mode and +20.738 / +0.102 ns in
shift, ``core_clk`` skew 0.346 ns over five blocks, release latency 6
cycles in every measured case.

7 Not Checked
=============

- No run with the kit's extra DRC rules was made of the top with layout
  r31 inside.
- No ``--record`` run of the top was made; its rows in
  ``runs/signoff.csv`` are those of release 1.3.
- The top's own flow reports time it on the budget views of layout r28.
  No check compares those views with the partition's own.
- The bench's new counter-clear bound was not fed a bad input, and it was
  not run on the final netlists outside the clean run's checks.
- The first top relayout (section 2) was not analysed further than its
  worst paths and the reset net; it is not part of the release.
