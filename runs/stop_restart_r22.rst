..
   ============================================================================
   stop_restart_r22.rst
   Stop and restart of each port, RTL and netlists
   ============================================================================

==============================================
Stop and restart of each port, top layout r22
==============================================

1. Run
======

The bench's ``stop_restart`` run maps two-line groups over different ports,
stops the DSP clock of one port while the partner of its first group has
just started a 384-byte fragment, holds the clock for 10 us, resets the port
for 1 us with the clock running and restarts its lines. ``LOSS_TIMEOUT``
keeps its reset value of 2826 cycles (20 us). The stopped port is chosen
with ``+stop_port=N``. Port 0 is the default, whose traffic is unchanged by
this option. Every run prints ``result stop_restart stopped=N`` lines, which
the tables below are taken from.

The RTL was run with ``BENCH_BUILD=build/tb REBUILD=1 tb/run.sh
stop_restart``, whose build then served the four runs
``build/tb/obj/bond_tb +test=stop_restart +period_ns=7.0765 +stop_port=N``.
The netlists were run with::

   make -j 4 -o build/bond_port/6_final.v -o build/bond_engine/6_final.v check-stop-restart-netlist

The bench is that of commit 18d5c94 and the checks those of commit 438cb68.
The netlists are copies of the shared build's files, as listed below.

==========  =======================================  ================================
Level       Netlist                                  MD5
==========  =======================================  ================================
bond_port   ``6_final.v`` written 19:05              5fdbd88ff4e478053c98062229bec6d7
bond_engine ``6_final.v`` of r22, written 19:24:42   20a8a55cbcff98ed1c197fce6f703358
==========  =======================================  ================================

Note that the final stage of top layout r22 did not complete. It wrote the
netlist and then stopped on an open net (``RCX-0577``, ``net5815`` open, log
ending ``EXIT 2``), so the top's netlist is the router's, not a signed-off
final netlist. The open lies in the metal and is not seen by a simulation.

2. Resume rule
==============

The specification (section 5.2) requires the first word of a group's next
fragment within ``LOSS_TIMEOUT`` + 8 cycles (2834 cycles) of its timer's
start. That bound holds for a group that leaves loss by an expiry. Under
rule 3 of section 3.4 the expected ID is declared lost at once, before any
expiry, when every running line has started a later ID. The group then
waits on a fragment that is still arriving, which restarts the timer with
each chunk and is never declared lost, so its first word follows the last
chunk of that fragment. Such groups are listed as exempt and are left out
of the worst margin. The worst margin printed before this change
(-147.5 cycles in the previous netlist run) was group 3 of such a case,
measured against its release decision plus 8 cycles.

3. Results
==========

The RTL and the netlists gave the same figures in every run, to the
nanosecond. A rate is the accepted rate of a running port from the stop to
the end of the probe. A loss figure is an upper bound (section 4).

The results with port 0 stopped are listed in the following table.

=============================  ==========  ==========
Figure                         RTL         Netlists
=============================  ==========  ==========
Lost fragments, ports 1 to 3   0           0
Port 1 rate                    1130.5      1130.5
Port 2 rate                    1130.5      1130.5
Port 3 rate                    1130.5      1130.5
Groups judged / exempt / not   0 / 1 / 5   0 / 1 / 5
Worst margin, judged groups    none        none
Corrupt frames out             0           0
Verdict                        PASS        PASS
=============================  ==========  ==========

The results with port 1 stopped are listed in the following table.

=============================  ==========  ==========
Figure                         RTL         Netlists
=============================  ==========  ==========
Lost fragments, ports 0, 2, 3  0           0
Port 0 rate                    1130.5      1130.5
Port 2 rate                    1130.5      1130.5
Port 3 rate                    1130.5      1130.5
Groups judged / exempt / not   0 / 3 / 3   0 / 3 / 3
Worst margin, judged groups    none        none
Corrupt frames out             0           0
Verdict                        PASS        PASS
=============================  ==========  ==========

The results with port 2 stopped are listed in the following table.

=============================  ==========  ==========
Figure                         RTL         Netlists
=============================  ==========  ==========
Lost fragments, ports 0, 1, 3  up to 1     up to 1
Port 0 rate                    1130.5      1130.5
Port 1 rate                    1130.5      1130.5
Port 3 rate                    1130.5      1130.5
Groups judged / exempt / not   0 / 2 / 4   0 / 2 / 4
Worst margin, judged groups    none        none
Corrupt frames out             0           0
Verdict                        FAIL        FAIL
=============================  ==========  ==========

The results with port 3 stopped are listed in the following table.

=============================  ==========  ==========
Figure                         RTL         Netlists
=============================  ==========  ==========
Lost fragments, ports 0 to 2   0           0
Port 0 rate                    1130.5      1130.5
Port 1 rate                    1130.5      1130.5
Port 2 rate                    1130.5      1130.5
Groups judged / exempt / not   0 / 6 / 0   0 / 6 / 0
Worst margin, judged groups    none        none
Corrupt frames out             0           0
Verdict                        PASS        PASS
=============================  ==========  ==========

Rates are in Mb/s against a floor of 1130. Every run ended its traffic with
the counters and the free cells as the model expects.

The wall time of each run is given in the following table. The netlist
bench build took 668 s on 4 threads, the RTL build 234 s, and the four
netlist runs ran side by side.

====  =======  ========
Port  RTL      Netlists
====  =======  ========
0     3.1 s    47 s
1     3.0 s    45 s
2     3.2 s    51 s
3     3.3 s    46 s
====  =======  ========

4. Misses and gaps
==================

* The resume bound was judged on no group. Of the 24 affected groups in the
  four runs, 12 were freed under rule 3 and 12 could not be measured: 6
  waited on a fragment of uncertain fate (one that ended within 1.5 us
  before the stop), 3 had no expiry seen by the probe and 3 lost a fragment
  that starts a frame. The probe only starts on a group whose first missing
  fragment is certainly lost, so the uncertain cases are never polled.
* The run with port 2 stopped fails. Group 5 released 39 IDs, exactly the 17
  fragments of the running ports and the 22 certain ones of port 2. Its
  one uncertain fragment of port 2 was therefore either not released, with
  no loss on the running ports, or released in place of a running port's
  fragment. The bench cannot tell which, because RELEASED is a count, so
  the bound of 1 stays undecided and the run stays a listed miss. The
  group's counters lie within the model's ranges.
* A rate is measured once over the whole stop and resume, not per
  interval.
* The exempt groups' first words are printed but not judged. Each came
  within 2.2 us of its ID's move.
* PORT_STATUS is read during the stop only (6 under mask 7). It is not
  read during the following port reset or after the restart.
* The failing case ``make check-stop-restart-case`` (port 0 stopped, line 0
  of the partition keeping its open packet through the port reset) fails
  as it must, in 700 s with its own bench build. It is caught by line 0's
  CODING_ERRORS, which reads 1 against 0. Its result lines show no lost
  fragment and no corrupt frame, so those two figures alone would not
  catch it.
* One seed (1) was run, as the check defines it.
