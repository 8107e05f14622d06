..
   ============================================================================
   r25_clean_rebuild.rst
   Both levels rebuilt from a clean clone, compared with r21 and r26
   ============================================================================

======================================================
r25: both layouts rebuilt from an empty build folder
======================================================

A fresh clone of commit 6286257, whose RTL, constraints and flow equal those
of commit 2d517a1, was built with an empty build folder by::

   make THREADS=8 bond_port-final bond_port-abstract bond_engine-final

which synthesizes both levels, lays out the partition, writes its views and
lays out the top to GDS, ECO rounds included. It took 808 s, with the top's
sign-off run beside it. The results were compared with the layouts of
record, partition r21 and top r26, as listed below.

===========  =======================  ==========================================
Level        File                     Rebuilt against layout of record
===========  =======================  ==========================================
bond_port    ``synth/synth.v``        identical (MD5 d7b21b38...)
bond_port    ``6_final.v``            identical (MD5 9720ce99...)
bond_port    ``6_final.def``          identical (MD5 e552956c...)
bond_port    ``6_final.gds``          same geometry (KLayout layout compare);
                                      the files differ in their header dates
bond_engine  ``synth/synth.v``        identical (MD5 7a1f3747...)
bond_engine  ``6_final.v``            identical (MD5 4d63e65c...)
bond_engine  ``6_final.def``          identical (MD5 2d209352...)
bond_engine  ``6_final.gds``          same geometry (KLayout layout compare);
                                      the files differ in their header dates
===========  =======================  ==========================================

The layouts that the sign-off command judged therefore rebuild from the
committed files at eight threads. This is not a run of ``make signoff``: the
sign-off command and the project's checks were run on copies of r21 and
r26 (run record r24), not in this clone.
