..
   ============================================================================
   r31_record_79c6f01.rst
   Full record runs of both levels at commit 79c6f01
   ============================================================================

=====================================================
r31: record runs of both levels at commit 79c6f01
=====================================================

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

4 Not Checked
=============

The run was not a release run, so it did not compare figures with the
record. The port slacks at the pins (integration notes, section 7.1) were
not measured again.
