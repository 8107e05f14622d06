..
   ============================================================================
   r31_record_79c6f01.rst
   Full record runs of both levels at commit 79c6f01
   ============================================================================

==================================================================
r31: record runs of both levels and the threshold step's new lines
==================================================================

1 Purpose
=========

Release 1.4 signed the top off under the release bars, which leave out the
kit's extra DRC rules, and no run of the top with partition layout r31
inside had written its figures with ``--record``. This run closes both
gaps. It was made with::

    make -j 3 -O THREADS=8 signoff SIGNOFF_FLAGS="--record -j 5"

in a clone of commit 79c6f01 with an empty build folder. Commit 79c6f01
differs from release 1.4 in documents and the testbench only.

2 Results
=========

Both layouts were rebuilt bit for bit (final DEFs MD5 2e9013e1 for the
partition and 9ef135a3 for the top, as in the release run), and both
levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS bond_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4245 s
   SIGNOFF PASS bond_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC ran 862 rules of the kit's deck with the partition as a
black box, which passed its own run. Every own check of ``make checks``
passed, and make printed no error. The failures in the log come from the
own checks' bad-input cases, each of which must fail.

The recorded figures changed in one row only, listed below.

==============================  ============  ============
Figure                          Release run   This run
==============================  ============  ============
bond_engine ``power_mw``        182.878       184.728
all other rows of both levels   unchanged     unchanged
==============================  ============  ============

The partition's report repeats the figures of its record at commit
1225eb7 exactly. The top's power row dated from the record of release
1.3, with partition layout r28 inside. A release run compares its figures
with the file within about 2% and does not write it, so the 1.0% of the
new partition reached the file only now. That the new partition is the
cause was not traced further.

3 Own Figures
=============

The own checks timed the clock trees of both levels again on layouts r31
and r29. The partition's DSP tree and the top's four DSP trees replace
the figures of release 1.3 in the README and the integration notes.

=========================  ======  =====  ================  =========
Tree                       Corner  Sinks  Insertion (ns)    Skew (ns)
=========================  ======  =====  ================  =========
partition ``core_clk``     slow    2149   1.276-1.327       0.052
partition ``dsp_clk``      slow    1904   2.185-2.253       0.068
top ``core_clk``           slow    20463  3.448-3.794       0.346
top ``dspN_clk``           slow    1904   2.271-2.339       0.068
=========================  ======  =====  ================  =========

The views read-back of the top in shift reads a worst hold slack of
-0.191 ns at the slow corner and -0.120 ns at the fast corner on the
partitions' shift views of layout r31, in the views and the routed
database alike. The figure of -0.080 ns in the documents came from the
views of layout r28. The sign-off and the flat timing read +0.102 ns, and
the cause of the difference is still open.

4 Threshold Step on Five Lines
=============================

The record run left partition mutant 19 alive, as every run since release
1.0 had: bit 0 of a line's read-pointer Gray code held at 1 where the core
side hands it to the DSP side. The DSP side then decodes a pointer at a
multiple of four one word ahead, and ``dsp_xoff`` of that line rises one
bus word late. The threshold step of the ``backpressure`` run measured the
rise to the word on one quiet line only (line 5), and the multiplexers of
the mutated netlist put the mutant on line 0.

The step now measures lines 5, 3, 1 and 0 of port 0 in turn while the link
is stalled, and line 4 on the first fragment of its overflow (commit
0da1a6a). Line 2 stalls the link, so its read pointer is not known to the
bench, and it is not measured. The backpressure run was made on copies of
the partition with the fault on one line at a time:

==============  ========================================================
Faulty line     Run
==============  ========================================================
0               fails: line 0 ``dsp_xoff`` rose after bus word 93, 91
                expected (the bench before the change passes)
1, 3, 4, 5      fails the same way on the faulty line
2               passes, line 2 is not measured
all six         fails on the five measured lines
==============  ========================================================

``make check-threshold-line-case`` repeats the line-0 case and passes
only on line 0's rise failure alone (commit d70fed3). It failed as it must
when given an edit of line 2 (the run passes) and a no-op edit.

The sign-off's function checks were run again with the record on the
built layouts at commit d70fed3, one level at a time with ``--only
bench,coverage,mutants,gatesim``:

============  ==========================  ==========================
Level         Mutants before (all, ctl)   After (all, ctl)
============  ==========================  ==========================
bond_port     26 of 30, 19 of 20          27 of 30, 19 of 20
bond_engine   28 of 30, 15 of 20          28 of 30, 15 of 20
============  ==========================  ==========================

Mutant 19 is now caught by ``test=backpressure``. Bench, coverage and
gatesim passed at both levels, and the only recorded figure of these
checks (``bench_min_port_mbps``, 1130.5) did not change. The backpressure
run grew from 213 to 225 us of simulated time.

The twelve runs took 61 s (partition) and 67 s (top) in all in those runs,
beside each other, where the record run had reported 45 and 44 s. Run one
after another on a machine at a load of about 3, the partition's suite
took 55.1 s with the bench before the change and 59.7 s after it. The
sign-off's guideline is 40 s, and the suite misses it on this machine
today with or without the change.

Every own check that builds the testbench was run again at commit d70fed3
on the same layouts (``make -k`` of check-flow-control, check-scan-shift,
check-release-wait, check-even-eviction, check-eviction-count,
check-line-enable-skip, the bad-input cases that build the bench,
check-threshold-case, check-threshold-line-case and the stop/restart runs
on the final netlists), and every one passed. The listed miss
``check-flow-control-full`` still fails the same way, with line 1
obeying ``dsp_xoff`` and losing one fragment (``ABORTS`` reads 2). CI
passed in 1,016 s at commit d70fed3 from an empty build folder, beside
those checks.

5 Not Checked
=============

The record run was not a release run, so it did not compare figures with
the record. The port slacks at the pins (integration notes, section 7.1)
were not measured again. A Gray bit 0 held at 0, which shows only at
pointers of 1 or 2 modulo 4, is not measured by the threshold step. The
longer overflow window changes the counts of the overflow lines (``ABORTS``
of line 0 from 5 to 7 and of line 4 from 2 to 4), which the bench judges
as before. That line 0 is still held by its descriptor-entry limit rather
than its buffer there was reasoned from the RTL, not shown.
