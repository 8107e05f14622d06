..
   ============================================================================
   stop_restart_expiry.rst
   Resume bound judged after a loss timer's expiry
   ============================================================================

=================================================
Resume bound judged after a loss timer's expiry
=================================================

1. Cause
========

Every group that ``stop_restart`` judged against the resume bound of
specification 4 and 5.2 left loss under rule 3 of section 3.4, because a
running line started a later ID before the timeout. No run judged a group
whose missing fragment was settled by its loss timer (review row T24, run
record *Stop and restart of each port, partition layout r21, top layout
r26*).

2. Change
=========

The run still stops the port while the partner of group N starts a
384-byte fragment, and now also requires that this fragment takes the ID
after the one open on the stopped line, that the open fragment does not
start a frame, and that the fragment before it ended more than 1.5 us
before the stop. The stop cuts the open ID. No later slot of group N is
valid until the partner's fragment commits, about 16 us later and after the
restart, so the check of rule 3 at that commit finds the restarted line
without a started ID. Both lines of group N are held from the stop until
the expected ID moves, so only the timer can settle the cut ID.

The probe reads group N alone while it waits for its timer to start, which
brackets the start to 8 cycles, and checks group N between every two reads
of the other groups. For group N after an expiry the bound must hold from
the earliest start that the reads allow, and a bound that the bracket leaves
undecided fails as not shown. The run fails when group N was not judged after an
expiry. Each netlist run of ``check-stop-restart-netlist-N`` also requires
the line ``expiry stop_restart group N`` with its margin.

Two judging rules were added, because the moved stop point met cases that
the bench had judged wrongly:

* A group whose lost ID lies in a frame that an earlier loss had already
  ended at egress is not judged, since no word is due. The bench of commit
  5059e41 failed 10 of 64 runs (ports 0 to 3, seeds 1 to 16) on this with
  "first word more than timeout + 8 cycles", all under rule 3, and the same
  bench with this rule alone passed all 64.
* A stopped port's fragment that starts a frame of which no word left was
  not released. Without this, port 2 on seed 7 left three running fragments
  of group 9 unsettled against the uncertain ID 7.

3. Results
==========

The final netlists of partition layout r21 and top layout r26 (MD5
9720ce99a349b6d405cf32b5145f56a8 and 4d63e65c6957464bcfe2e4f4370bfcfe) ran
with the bench of commit eeb197b and the checks of commit d1c34d2::

   make -k OUT=build CHECKS=build/checks THREADS=4 -o build/bond_port/6_final.v \
     -o build/bond_engine/6_final.v check-stop-restart-netlist-build
   make -j4 -k OUT=build CHECKS=build/checks THREADS=4 -o build/bond_port/6_final.v \
     -o build/bond_engine/6_final.v -o check-stop-restart-netlist-build \
     check-stop-restart-netlist-0 check-stop-restart-netlist-1 \
     check-stop-restart-netlist-2 check-stop-restart-netlist-3

The bench build took 375 s and the runs 27 to 37 s each. The RTL on seed 1
gave the same figures line for line for every port. The table below lists
group N's expiry in each run. Times are bracketed by register reads, and the
margin is the bound of 2834 cycles less the first word's distance from the
latest and the earliest start.

=============================  ==============  ==============  ==============  ==============
Figure                         Port 0          Port 1          Port 2          Port 3
                               stopped         stopped         stopped         stopped
=============================  ==============  ==============  ==============  ==============
Group, cut ID                  0, 6            1, 7706         2, 15283        3, 39
Timer start (ns)               77884.0         111667.2        74416.5         123626.5
                               ..77940.6       ..111723.8      ..74473.1       ..123683.1
Expected ID moved (ns)         97811.4         131594.6        94343.9         143504.3
                               ..97882.1       ..131665.4      ..94414.7       ..143624.6
First word (ns)                97864.5         131668.9        94397.0         143628.2
First word after start (cyc)   2815.5..2823.5  2818.5..2826.5  2815.5..2823.5  2818.5..2826.5
Margin (cycles)                10.5..18.5      7.5..15.5       10.5..18.5      7.5..15.5
Groups judged / not judged     6 / 0           4 / 2           2 / 4           2 / 4
Lost, unsettled (running)      0, 0            0, 0            0, 0            0, 0
Other ports' rates (Mb/s)      1130.5          1130.5          1130.5          1130.5
Verdict                        PASS            PASS            PASS            PASS
=============================  ==============  ==============  ==============  ==============

The expiry is decided ``LOSS_TIMEOUT`` - 15 = 2811 cycles after the start,
and the first word left 2815.5 to 2826.5 cycles after it. Over ports 0 to
3 and seeds 1 to 16 on the RTL, all 64 runs passed, with margins from the
earliest start of 4.5 to 14.5 cycles. The sources of the patched RTL that
fixes the line re-enable skip and the eviction count gave the same figures
for every port, and all twelve bench runs passed on them.

4. Bad Inputs
=============

``make check-unsettled-case`` binds a module into the bench that spoils one
octet of a 384-byte fragment of a running port after the restart. The
fragment lies behind the stop's loss in a frame that also holds a fragment
of the restarted port, so egress shows neither and ``RELEASED`` cannot tell
them apart. The target passes only when the run fails with that fragment
among one unsettled fragment, none lost, and no failure beyond the counters
of its group and line. With the bench of commit eeb197b it passed on the RTL
and on the patched RTL, with the same lines::

   [83874.2 ns] unsettled case: group 3 ID 17 (port 3 line 0, frame 2) spoiled at octet 290 of 388
   stop_restart: group 3: released or not among 17 (port 3, frame 2) 21 (port 3, frame 2) 23 (port 3, frame 2) and 4 others
   [157706.9 ns] BENCH FAIL: stop_restart: 1 fragments of the running ports may be lost, neither egress nor RELEASED settles them
   [160594.1 ns] BENCH FAIL: port 3 line 0 FRAGMENTS (0xb11) reads 12, expected 13..13
   [160650.7 ns] BENCH FAIL: port 3 line 0 CRC_ERRORS (0xb12) reads 1, expected 0..0

At commit bad29e1 the same target without ``+unsettled_case`` in its run
saw the run pass and failed itself.

``make check-expiry-late-case`` runs ``stop_restart`` on a copy of the
group state that decides its expiry 30 cycles later. The run fails with a
margin of -19.5..-11.5 cycles and that failure alone, as required. The
cases ``check-lost-rule-case``, ``check-evict-apart-case``,
``check-other-losses-case`` and ``check-stop-restart-case`` still pass on
the new bench.

5. Bench Time
=============

``stop_restart`` now simulates 167 us where it simulated 145 us, and takes
about 0.5 s more. The twelve runs, with the benches of commits 5059e41 and
eeb197b run in turn on a shared machine whose load changed meanwhile, took
30.4 and 35.3 s before and 33.6 and 41.4 s after. The sign-off's bench
check at commit d1c34d2 passed on both levels and reported 33.5 s
(partition) and 28.7 s (top) of RTL simulation::

   signoff run signoff/bond_port.toml --only design,bench -j 4 --out build/signoff/bench_port
   signoff run signoff/bond_engine.toml --only design,bench -j 4 --out build/signoff/bench_top

6. Not Checked
==============

Each run judges one lone expiry. Six expiries in one cycle are still not
measured (review row T21), and ``many_expiries`` still moves every judged
group under rule 3. The bound after an expiry is shown only while the
design's margin exceeds the 8-cycle bracket of the start, and the least
margin from the earliest start over the 64 runs was 4.5 cycles. Fewer groups
are judged under rule 3 than in the r26 record (6, 4, 2 and 2 against 5, 4,
4 and 6), because the stop point moved and groups with
no word due are now left out. A rule-3 move within a few cycles of the
timer's start is not seen by the probe. The expiry-late and unsettled cases
were not run on the netlists, and the expiry-late case was not run on the
patched RTL, whose group state is unchanged.
