..
   ============================================================================
   r27_eco_release_1_2.rst
   Functional ECO of layouts r21 and r26, release 1.2
   ============================================================================

============================================================
r27: Functional ECO of layouts r21 and r26, release 1.2
============================================================

1 Patch
=======

Two faults of release 1.1 are fixed on its routed databases, partition
layout r21 and top layout r26, without a new layout. The RTL of the
release stays as it is, and ``make signoff`` still rebuilds and signs off
r21 and r26. The RTL changes are two patches in ``eco/``, which
``make ECO=1`` applies to a copy of the RTL under ``build/eco/src`` and
synthesizes as the reference of the equivalence check.

==============================  ===========  ==================================================
Patch                           Review row   RTL change
==============================  ===========  ==================================================
``t25_line_enable_skip.patch``  T25          ``open_cleared`` of a line is set while the line
                                             is parked and its stored context holds no open
                                             packet, so the next word after any re-enable
                                             reads the skip phase
``t22_eviction_count.patch``    T22          ``pool_empty`` also needs an idle eviction walk
                                             and an empty free queue, so freed cells count as
                                             free until they are on the list
==============================  ===========  ==================================================

The gate edits are scripts of the layout flow (``flow/*/functional_eco.tcl``),
which find every net by the name of its register and fail on a missing
one. The top's edit does not follow the RTL's form, since ``pool_empty``
has no net of its own in the flat netlist. It holds the eviction machine
in its idle state instead, which gives the same next state for every
register:

====================  ==============================================================
Level                 Gates
====================  ==============================================================
``bond_port``         for each of 6 lines: ``D = D_old | (parked & ~open)`` on the
                      ``open_cleared`` flip-flop (NOR2B, OR2)
``bond_engine``       ``block = idle & (walk_busy | queue_count != 0)`` (NOR2B on the
                      design's NOR2 of state bits 0 and 1, OR4, AND2, NAND2), then
                      ``ev_state D = D_old & ~block`` (3 x AND2) and
                      ``ev_tried D = D_old | (block & Q)`` (5 x A21O)
====================  ==============================================================

2 ECO Stage
===========

``flow/stages/eco.tcl`` reads the released ``6_final.odb`` and its SPEF,
starts an incremental global route, makes the gate edits, and takes out the
fill cells within 8 um and 4 um of each new cell. With every start cell
locked, the legalizer moves only the new cells into the freed sites. Each net
whose pins changed loses its wires and is routed again by the incremental
global route and the detailed router. Fill, extraction and the stage's
reports follow, and the stage fails if any start cell moved or changed.
Each level's ECO stage takes under a minute at eight threads.

The first top edit failed twice before the one above. Its gates sat at
the mean of all their pins, and the NOR2B after the late old next state
took 0.52 ns, so setup through the new cells read -0.465 ns against
+0.343 ns before. The old next state now takes the fast pin of one gate
placed at the flip-flop, which gave +0.096 ns at the flow's extraction.
Its first full sign-off run then failed ``electrical`` on every scene,
since a NOR3 of the three state bits gave ``ev_state[0]`` a ninth load
against the kit's fanout limit of 8. The idle decode now starts from the
design's own NOR2 of bits 0 and 1, found by its inputs. No timing repair
was needed on either level: the paths through the new cells meet setup by
+9.423 ns (partition) and +0.097 ns (top), and hold by +0.262 ns and
+0.277 ns, at the flow's extraction.

3 Frozen Check
==============

The sign-off configurations ``bond_port_eco`` and ``bond_engine_eco``
include the locked limits of their frozen levels and freeze pins, pin
order, outline, clock tree and placement against the released DEF. Their
goals bound the patch, as the configurations derive them.

==================  =========  ========  =========  ========
Figure              Partition  Bound     Top        Bound
==================  =========  ========  =========  ========
cells_added         12         12        12         12
cells_removed       0          0         0          0
cells_resized       0          0         0          0
cells_moved         0          0         0          0
nets_rerouted       36         40        33         41
==================  =========  ========  =========  ========

The partition's edit touches 30 nets and the top's 31, so the router moved
the wires of 6 and 2 neighbours. Fill cells taken out and put back are not
counted; the stage took out 82 in the partition and 58 at the top.

4 Slack Before and After
========================

Worst slack in ns from the sign-off command, per mode and corner, setup
(with recovery and output setup) and hold (with removal and output hold),
before (release 1.1 run of commit be84100) and after (ECO runs below).

=====  ======  =====  ================  ================
Mode   Corner  Kind   Partition         Top
                      before / after    before / after
=====  ======  =====  ================  ================
func   slow    setup  0.584 / 0.584     0.141 / 0.141
func   slow    hold   0.279 / 0.279     0.290 / 0.290
func   typ     setup  1.633 / 1.633     1.825 / 1.825
func   typ     hold   0.155 / 0.155     0.157 / 0.157
func   fast    setup  2.210 / 2.210     2.429 / 2.429
func   fast    hold   0.079 / 0.079     0.069 / 0.069
shift  slow    setup  17.803 / 17.796   20.726 / 20.718
shift  slow    hold   0.304 / 0.304     0.290 / 0.290
shift  typ     setup  20.481 / 20.476   23.883 / 23.879
shift  typ     hold   0.173 / 0.173     0.157 / 0.157
shift  fast    setup  21.999 / 21.996   25.632 / 25.630
shift  fast    hold   0.094 / 0.094     0.069 / 0.069
=====  ======  =====  ================  ================

The worst paths of both levels lie away from the new cells. The top's
figures after the ECO come from a run of its bench, size, placement,
routing, power, slack, constrained and exceptions checks with
``--record`` on the final ECO layout. The flow's own report of the top
reads scan_clk hold as -0.121 ns (shift, slow) on the released database as
well as on the ECO's, on a path from ``scan_in[9]`` whose input delay is
referred to a gated clock pin; the final stage of layout r26 read
+0.270 ns, and the sign-off reads +0.290 ns. The cause of that difference
in the flow's report was not found.

5 Full Runs
===========

Each ECO level had one run of the whole sign-off command, with the kit's
extra DRC rules, on its final layout.

===========  ==========  ============================================  =====================
Level        Commit      Result                                        Time
===========  ==========  ============================================  =====================
bond_port    bbece7b     SIGNOFF PASS, 30 checks, DRC 3 of 3           1,632 s
bond_engine  6ff203b     30 passed, DRC 3 of 3 with extra rules,       5,329 s to the end of
                         levels failed (see below)                     DRC
bond_engine  2311372     SIGNOFF PASS, 32 checks, DRC 3 of 3, levels   4,796 s to mutants,
                         passed                                        beside other runs
===========  ==========  ============================================  =====================

The partition's first full run (commit 27363a9) failed only ``design``,
since its bench then had 14 runs against the sign-off's limit of 12; the
ECO bench now folds the eviction-count and re-enable rules into its
``one_line`` and ``registers`` runs. The top's full run read the
partition's report while that first partition run's FAIL was still in
place, so ``levels`` failed although the partition's later run passed on
the same GDS and RTL. Every other check passed, DRC with the extra rules
among them. The second full run of the top, at commit 2311372 with the
passing partition report in place and the merged bench, passed every
check (``runs/signoff_bond_engine_eco_full.txt``). Its mutant check caught
28 of 30 drawn and 16 of 20 control mutants; top control mutant 95, on
the ``open_cleared`` logic that the ECO changes, is caught, and no
survivor lies in the changed code. The partition's survivors are those of
release 1.1 (9, 10, 19, 30 and 95); 30 lies in the line engine's close
register, not in the changed flag.

6 Own Checks
============

The rules that the ECO fixes, on the released and the patched RTL and on
the final netlists, seeds 1 to 4 each:

==========================  ==============  ===========  ==================
Check                       Released RTL    Patched RTL  ECO final netlists
==========================  ==============  ===========  ==================
``check-eviction-count``    fails 4 of 4    passes 4     passes 4
``check-line-enable-skip``  fails 4 of 4    passes 4     passes 4
==========================  ==============  ===========  ==================

On the released netlists ``make -k check-rules-netlist`` failed all eight
runs, the eviction count with two evictions for 7 missing cells and the
re-enable with the packet of ID 88 (seed 1) leaving egress. The ECO
netlist runs passed all eight, in 41 to 54 s each from random starts.

7 Release Run
=============

The clean run of commit b164764, in a fresh clone with an empty build
folder and an empty ``HOME``::

   make -j 3 -O THREADS=8 signoff SIGNOFF_FLAGS="--release -j 5"

rebuilt r21 and r26 with the same DEF MD5 sums as before (e552956c and
2d209352), and both ECO levels with the same DEFs as the ECO runs above
(835cac4b and 5ae9f706). It ended with exit 0 after 6,291 s at load 10
to 13, beside the second full run of the top ECO and a CI run: SIGNOFF PASS
on ``bond_port`` (30 checks), ``bond_port_eco`` (31), ``bond_engine`` (31)
and ``bond_engine_eco`` (32), and every own check of ``make checks`` and
``make ECO=1 checks`` passed, the eviction count and line re-enable checks
on the RTL and netlists of the ECO levels among them. The top ECO's
mutant check caught 28 of 30 and 16 of 20. Two earlier clean
runs stopped: at commit 29d7d7d two of the partition's abstract sessions
ran side by side and one read a SPEF copy that the other was rewriting
(fixed in 267b1d7), and at commit 267b1d7 the ECO levels' synthesis was
not built, so the partition ECO's sign-off failed size, equiv, gatesim
and record (fixed in b164764). In the partition ECO's release run the
mutant check caught 26 of 30 and 19 of 20; mutant 19 survives the new
threshold step, which measures port 0 line 5 only.

8 Not Checked
=============

- The ECO levels have no floorplan check, since they have no placed
  database; the frozen check stands for their placement and pins.
- The scan flush of the ECO levels expects the released chain lengths,
  since the ECO adds no flip-flop.
- The top's gate edit was proved equal to the patched RTL by the sign-off's
  equivalence check only; no simulation compares the two gate forms apart
  from the bench and gate runs.
- The eviction machine still starts a scan on a request that ends during
  the scan, for example when a release frees cells meanwhile. The patch
  closes only the case of freed cells in transit.
- The ECO views' ``_synth.v`` is the synthesis of the patched RTL, which the
  layout does not start from.
- Metal fill was not inserted, and no timing with fill was run.
