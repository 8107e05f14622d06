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

3. Losses decided from egress
=============================

The bound of section 2 left the port 2 run undecided, because ``RELEASED``
is a count. From commit 522e61b the bench settles every fragment of a
running port from the egress frames and the counters, and it reads no
signal of the design. The egress frame of a sent frame is found by its
data, which up to an error word is a prefix of the sent octets. The
fragments are settled as follows:

* Every fragment of a frame that left whole was released, and so was every
  fragment with an octet ahead of an error word.
* The fragment after the last of these was skipped. A frame is ended with an
  error word only when its group's expected ID is lost or the group leaves
  sync, and every group of this run keeps a line on a running port. The error
  word discards the packer's residue, so up to three octets of the last
  fragment out do not leave.
* ``RELEASED`` less the fragments seen at egress is the number released among
  the rest, of the running ports and of the stopped one. It settles the
  running ones only when it covers all of them or leaves no choice between
  the ports. A fragment of the stopped port that had not ended on the bus at
  the stop never reached the top whole, so it is not among them.

A running fragment that was skipped, or that the count shows missing, is
lost. One that neither egress nor the count settles fails the run as well.

With port 2 stopped, uncertain ID 81 of port 2 follows the first 576
octets of frame 0 of group 5. That frame left these 576 octets and then an
error word (40191.0 ns), so ID 81 was skipped. Of the 34 IDs that group 5
released, 28 are fragments seen at egress. The other 6 match the 4 running
fragments and the 2 of port 2 that egress does not show, so all of them
were released and the group lost no running fragment.

The netlists of section 1 were run again with the bench of commit 522e61b,
the stimulus, seed and start being unchanged, with::

   make -k OUT=OUT CHECKS=CHECKS THREADS=3 -o ... check-stop-restart-netlist-2
   make -j2 -k OUT=OUT CHECKS=CHECKS THREADS=3 -o ... -o check-stop-restart-netlist-build \
     check-stop-restart-netlist-0 check-stop-restart-netlist-1 check-stop-restart-netlist-3

where the second command runs the bench built by the first. Each figure in
the next table is a sum over the 12 groups of the running ports' fragments
that the bench's model holds as certain to arrive.

=============================  ==========  ==========  ==========  ==========
Figure                         Port 0      Port 1      Port 2      Port 3
                               stopped     stopped     stopped     stopped
=============================  ==========  ==========  ==========  ==========
Running fragments              192         178         179         181
In frames out whole            169         152         153         150
Out ahead of an error word     7           6           8           9
Released by the count          16          20          18          22
Lost                           0           0           0           0
Unsettled                      0           0           0           0
Other ports' rates (Mb/s)      1130.5      1130.5      1130.5      1130.5
Corrupt frames out             0           0           0           0
Verdict                        PASS        PASS        PASS        PASS
=============================  ==========  ==========  ==========  ==========

The RTL gives the same figures for every port. Apart from the new lines,
each log matches its run of section 2 line for line, so the rates, resume
margins and groups judged there stand. The runs took 25 to 39 s each.

The check is seen to fail by ``make check-other-losses-case`` (commit
f481e07, on the RTL with port 2 stopped). A module bound into the bench for
that build alone spoils one octet of a running fragment inside a frame
after the stop, so its line sends it with a bad TC-CRC that the bench's
model does not know of. The run reports the loss at the error word, and
the target passes::

   [26420.1 ns] other loss case: group 0 ID 16373 (port 0 line 0, frame 1) spoiled at octet 143 of 199
   stop_restart: group 0: 20 fragments of running ports, 16 in frames out whole, 1 out before an error word,
     2 by RELEASED, 1 lost at an error word, 0 lost by RELEASED, 0 unsettled
   [141721.1 ns] BENCH FAIL: stop_restart: 1 fragments of the running ports were lost

In that run the egress frame stops 220 octets into ID 16372, which ends
within three octets of that point, because the error word discards the
packer's residue.

The following was not checked. Settling at an error word assumes that the
group stays synchronized, which holds for this layout only. The count takes
the fragments of the stopped port that were cut by the stop as never
released. A running fragment that egress does not show and that the count
leaves open would fail the run as unsettled, which did not occur here.
