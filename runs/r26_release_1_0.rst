..
   ============================================================================
   r26_release_1_0.rst
   make signoff from clean clones, release 1.0
   ============================================================================

============================================================
r26: ``make signoff`` from clean clones, release 1.0
============================================================

1 Runs
======

Two fresh clones, each with an empty build folder, ran the whole sign-off
in one command::

   make -j 2 -O THREADS=8 signoff SIGNOFF_FLAGS="--release -j 7"

with an empty ``HOME``. The command synthesizes both levels, lays out the
partition and writes its views, lays out the top to GDS with its ECO
rounds, runs ``signoff run --release`` on the partition and then on the top
in the same build folder, and then runs ``make -k checks``. The release bars
leave no pending row open, and for a design of over 10,000 cells they leave
out the kit's extra DRC rules, which passed on the same geometry in the full
runs of commits 9c15e16 (partition) and e239fa2 (top).

The table below lists both runs.

=========  ========  ==================  ============  ===========  =================
Commit     Start     Layouts to GDS      Sign-off      Own checks   Result
=========  ========  ==================  ============  ===========  =================
11a0ec1    04:41     15 min              PASS, PASS    2 failed     exit 2, 6,832 s
b056408    05:59     15 min              PASS, PASS    all passed   exit 0, 8,278 s
b056408    14:34     14 min              PASS, PASS    all passed   exit 0, 4,203 s
be84100    16:36     13 min              PASS, PASS    all passed   exit 0, 4,461 s
=========  ========  ==================  ============  ===========  =================

At commit 11a0ec1 the checks ``views`` and ``stop_restart`` failed, as
``signoff/pending`` of that commit listed. Commit 0756ac2 handed off the
partition's shift views and set aside the raw reset endpoints whose setup
is bounded, and the bench of commit 522e61b decides the running ports'
losses from egress (run record ``stop_restart_r26.rst``, section 3). Commit
b056408 has both, with an empty pending list, and is release 1.0. The
third run repeated the second on the next day, in a fresh clone after the
machine had restarted with every build folder gone, beside bench runs of
four threads at most. It gave the same layouts, sign-off figures and
check figures as the second. The fourth run, at commit be84100, adds the
bench's test-mode, idle-bus and port 0 eviction steps, the shift step on
the RTL (``check-scan-shift``, ``check-shift-case``) and the listed misses,
with the RTL, constraints and flow unchanged. It is release 1.1. Its
layouts have the same MD5 sums, its slack, IR drop, power and cell figures
equal the table below, and every own check passed with the same figures.
Its mutant check caught 28 of 30 drawn and 15 of 20 control mutants at the
top and 26 of 30 and 19 of 20 in the partition (section 3), and its twelve
bench runs took 29.6 s in the partition and 31.6 s at the top, beside the
top's layout and sign-off.

2 Layouts
=========

Both clones rebuilt the layouts of record, partition r21 and top r26. The
synthesized and final netlists and the DEFs of both levels have the MD5 sums
of r21 and r26 (``d7b21b38``, ``9720ce99``, ``e552956c`` for the partition,
``7a1f3747``, ``4d63e65c``, ``2d209352`` for the top). The GDS files of the
first clone have the same geometry as r21's and r26's by KLayout's layout
compare and differ in their header dates.

3 Sign-off
==========

Each level's release run at commit b056408 gave the figures below. They
equal the recorded ones, and the ``record`` check passed with 16 of 16
figures on each level. The excerpts are ``signoff_bond_port_release_1_0.txt``
and ``signoff_bond_engine_release_1_0.txt``.

=======================  ==============  ==============
Figure                   ``bond_port``   ``bond_engine``
=======================  ==============  ==============
Verdict                  PASS, 30        PASS, 31
Setup slack (ns)         +0.584          +0.141
Hold slack (ns)          +0.079          +0.069
IR drop, VDD / VSS (%)   0.085 / 0.085   0.171 / 0.167
Power (mW)               28.36           184.12
Cells                    16,610          47,309
Mutants, all             26 of 30        26 of 30
Mutants, control         18 of 20        15 of 20
All mutants, 1.1         26 of 30        28 of 30
Control mutants, 1.1     19 of 20        15 of 20
Run time (s)             1,563           2,833
=======================  ==============  ==============

The sign-off command's worst slack per mode and corner, from the
``report.json`` of each level in the third run, is listed below in
nanoseconds. The functional mode times ``core_clk`` and the DSP clocks,
and shift times ``scan_clk`` alone.

=====================  ================  ================
Mode, corner           ``bond_port``     ``bond_engine``
                       setup / hold      setup / hold
=====================  ================  ================
func, slow             +0.584 / +0.279   +0.141 / +0.290
func, typical          +1.634 / +0.155   +1.825 / +0.157
func, fast             +2.210 / +0.079   +2.429 / +0.069
shift, slow            +17.803 / +0.304  +20.726 / +0.290
shift, typical         +20.481 / +0.173  +23.883 / +0.157
shift, fast            +21.999 / +0.094  +25.632 / +0.069
=====================  ================  ================

4 Own checks
============

The checks of commit b056408 passed in the same build folder. The main
figures are listed below.

* Flat timing: +0.034 ns setup at the slow corner and +0.067 ns hold at
  the fast corner in functional mode, +20.573 ns setup in shift. Per clock
  in the third run, the worst setup at the slow corner and hold at the
  fast one were +0.034 / +0.067 ns for ``core_clk``, +0.369 / +0.127 ns
  for the DSP clocks (``dsp3_clk``'s setup at a port's reset synchronizer)
  and +20.573 / +0.067 ns for ``scan_clk``.
* Views read back: every clock's worst slack equals the routed database's,
  no endpoint is unconstrained in either mode at either level, and nine
  raw reset endpoints with a bounded setup path are set aside.
* Stop and restart on the final netlists: no running fragment lost or
  unsettled with any port stopped, worst resume margins 696.5, 991.5,
  1212.5 and 1262.5 cycles.
* Release latency: 6 cycles at most in all six measured classes.
* Release waits: worst 1717 cycles against 1980 on four seeds.
* Flow control: the obeying line's ``ABORTS`` stayed 0 in all three runs.
* Reset timing, reset X, scan flush, clocks, floorplan and every bad-input
  case passed.

5 Not Covered
=============

The run times depend on the machine and its load. In the second run the
partition's sign-off ran beside the top's layout, and the checks ran beside
a CI run, which explains most of its 8,278 s against the third run's
4,203 s. All three runs were made on one machine, so no figure has been
shown to repeat on another. The listed misses (``make -k misses``) are not
part of ``make signoff`` and were not run by these runs.
