..
   ============================================================================
   stop_restart_r26.rst
   Stop and restart of each port on the final netlists of r21 and r26
   ============================================================================

=====================================================================
Stop and restart of each port, partition layout r21, top layout r26
=====================================================================

1. Run
======

The bench's ``stop_restart`` run maps two-line groups over different ports,
stops the DSP clock of one port while the partner of its first group has
just started a 384-byte fragment, holds the clock for 10 us, resets the port
for 1 us with the clock running and restarts its lines. ``LOSS_TIMEOUT``
keeps its reset value of 2826 cycles (20 us). The stopped port is chosen
with ``+stop_port=N``. The final netlists of the top and of the four
partitions ran from a random start with the kit's cell functions, once for
each stopped port, with::

   make -k OUT=OUT THREADS=2 CHECKS=OUT/checks_main -o ... check-stop-restart-netlist

from the checks and bench of commit f8cd0f0, where ``-o`` keeps every
layout file of the copies listed below as built. The bench of that commit
judges the resume bound from each group's timer start and reads the whole
``PORT_STATUS`` word through the stop (review row T24).

==========  ===========================  ================================
Level       Netlist                      MD5
==========  ===========================  ================================
bond_port   ``6_final.v`` of r21         9720ce99a349b6d405cf32b5145f56a8
bond_engine ``6_final.v`` of r26         4d63e65c6957464bcfe2e4f4370bfcfe
==========  ===========================  ================================

2. Results
==========

A rate is the accepted rate of a running port from the stop to the end of
the probe. A loss figure is an upper bound. A resume margin is the bound of
``LOSS_TIMEOUT`` + 8 cycles (2834 cycles) less the time from the group's
timer start to the first word of its next fragment, over the groups that
the rule covers; the range of each group's start gives the least margin.

=============================  ==========  ==========  ==========  ==========
Figure                         Port 0      Port 1      Port 2      Port 3
                               stopped     stopped     stopped     stopped
=============================  ==========  ==========  ==========  ==========
Lost fragments, other ports    0           0           0 or 1      0
Other ports' rates (Mb/s)      1130.5      1130.5      1130.5      1130.5
Groups judged / not judged     5 / 1       4 / 1       4 / 2       6 / 0
Seen from the move only        0           1           0           0
Worst resume margin (cycles)   696.5       991.5       1212.5      1262.5
Corrupt frames out             0           0           0           0
Verdict                        PASS        PASS        FAIL        PASS
=============================  ==========  ==========  ==========  ==========

Every judged group left loss under rule 3 of specification 3.4, since the
partner line started a later fragment before the timeout, so no expiry was
judged against the bound. The groups not judged are those whose lost ID
starts a frame, so that no word is due, and, with port 2 stopped, group 5,
whose uncertain ID moved before the timeout by its arrival or by rule 3.

With port 2 stopped the run fails on an undecided count: group 5 released
34 fragments against 13 of the running ports, 21 good and 1 uncertain of
port 2, so up to one fragment of a running port may be lost. The bench
cannot tell which IDs were released, because ``RELEASED`` is a count. The
same run of the RTL and of layout r22's netlist gave the same verdict.

The checks run of commit 9c15e16, with the earlier bench, ran the same
netlists and gave the same losses, rates and verdicts, and judged no group
against the bound.
