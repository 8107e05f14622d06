..
   ============================================================================
   misses_t20_t22.rst
   Listed misses for review rows T20 and T22
   ============================================================================

==========================================
Listed misses for review rows T20 and T22
==========================================

1. Descriptor share of an obeying line (T20)
============================================

The partition queues the fragments of its six lines in one descriptor FIFO
of 16 entries and keeps a line to 6 entries, queued and held. A line that
obeys ``dsp_xoff`` never asks for more than 6, but the 16 entries do not
hold 6 for each line, so it loses no start only while the other lines hold
10 entries or fewer together (specification, section 2.5). A refused start
ends bad and is counted in the line's ``ABORTS``.

``make check-flow-control`` lets lines 0 and 4 of port 0 ignore
``dsp_xoff`` with the link stalled and passes. The bench's ``backpressure``
test now takes ``+overflow_lines``, which names the lines that ignore
``dsp_xoff``. A named line other than 0 and 4 falls silent with the obeying
line once egress is held, so that its buffer is empty when the link
stalls, and then sends 16-byte frames as line 0 does. A named line 2 stalls
the link with a 16-byte fragment and queues more behind it. The obeying
line is judged as before: its ``ABORTS``, read through the register port,
must not change. ``make check-flow-control-full`` runs obeying line 1 beside
lines 0, 3, 4 and 5 and then beside all five other lines, on seeds 1 and 2,
with the flow-control check's build and pass rule.

A first version of the bench, not committed, held every overflow line to at
least one abort, as the
default run does for lines 0 and 4. With four lines on the bus each has a
smaller share in the 10 us window, and lines 0 and 3 (and line 4 on seed 2)
read 0, which failed the run although the obeying line lost nothing. Only
the default lines keep that lower bound now.

The following table gives the ``ABORTS`` rise of each line of port 0 over
the window, from ``make -k misses`` at commit 5b1e99b. The obeying line's
figure is read at the end of the window, and the register at the end of the
test is given in parentheses.

=====================  ============  ============  ============  ============
Line                   0345 seed 1   0345 seed 2   02345 seed 1  02345 seed 2
=====================  ============  ============  ============  ============
1 (obeying), starts    3             3             3             3
1 (obeying), ABORTS    0             0             1 (2)         1 (2)
0                      0             0             2             2
2                      held          held          2             2
3                      0             0             2             2
4                      1             0             0             0
5                      2             2             2             2
Verdict                PASS          PASS          FAIL          FAIL
=====================  ============  ============  ============  ============

Both failing runs report only the obeying line::

   [136024.5 ns] BENCH FAIL: backpressure: port 0 line 1 obeyed dsp_xoff and lost 1 fragments (ABORTS 0 to 1)
   [207723.6 ns] BENCH FAIL: port 0 line 1 ABORTS (0x81d) reads 2, expected 0..0

The bench does not see the descriptor FIFO. A probe bound into the bench of
commit 9a0a9ef for one build, and not kept, counted each line's entries
(queued and held) and every refused start in runs with ``+obeying_line=1``
and the same seeds. It gives the following figures, alike on both seeds.

==============================  ==============  ==============  ==============
Figure                          04 (default)    0345            02345
==============================  ==============  ==============  ==============
Fewest free entries             1               1               1
Other lines' entries, at most   11              11              13
Line 1's entries, at most       4               4               2
Line 0's entries, at most       5               3               not read
Line 3's entries, at most       2               4               not read
Line 1's starts refused         0               0               2
==============================  ==============  ==============  ==============

With lines 0, 3, 4 and 5 the other lines reach 11 entries, as in the default
run, the FIFO keeps 1 entry free at its fullest and no start of line 1 is
refused. With all five, line 1's
start is refused twice for a full FIFO, with 1 entry free, 13 held by the
other lines and 2 by line 1, since a start that does not end in its record
needs 2. The second refusal falls just after the window's read (17 and
36 ns), which is why the register reads 2 at the end. The target fails as listed and stays
out of ``checks``.

``make check-flow-control`` prints the same figures before the change
(commit b056408) and after it (commit 5b1e99b). Its four logs match line
for line apart from the simulator's closing lines.

2. Second eviction for one expected fragment (T22)
==================================================

An eviction is due only while an expected fragment finds no free cell, and
a freed cell can be allocated from the next cycle (specification, section
3.5). In ``one_line``'s eviction step, egress is held and only groups 4, 6,
8 and 10 hold fragments that can be evicted, all of 512 octets (8 cells)
apart from each group's first. Group 5 then sends its expected fragment of
512 octets. With ``+eviction_count`` the bench holds the rise of the even
groups' ``DROPPED`` to ceil(m / v), where m is the cells that the fragment
misses against those reachable from port 3 and v the fewest cells of any
filler that can be a victim. ``make check-eviction-count`` runs it on seeds 1
and 2.

The following table is from ``make -k misses`` at commit 5b1e99b.

=============================  ==========  ==========
Figure                         Seed 1      Seed 2
=============================  ==========  ==========
Free cells, egress held        4           12
Reachable from port 3          1           9
Cells of the fragment          8           8
Evictions allowed              1           0
DROPPED rise, even groups      2           0
Verdict                        FAIL        PASS
=============================  ==========  ==========

Seed 1 fails::

   [219774.9 ns] BENCH FAIL: one_line: 2 fragments of the even groups evicted for group 5's expected fragment, which missed 7 cells and needed 1 evictions

A probe of the group state's eviction strobe, bound into the bench of
commit 7862e39 for one build and not kept, saw the two evictions at
203021.2 ns (group 4) and 203077.9 ns (group 6), 8 core cycles apart, which
is the second starting in the cycle after the first one's eight cells
rejoined the free list. Seed 2 needs no eviction and saw none. The target
joins ``misses``. ``make check-even-eviction``, which asks for one eviction
at least, still passes on seed 1 with the same figures (DROPPED 9 to 11).

3. Commands
===========

Each command ran on the RTL, with its commit and wall time::

   make check-flow-control THREADS=4                      # b056408, 143 s
   make check-flow-control THREADS=4                      # 5b1e99b, 138 s
   make -k misses THREADS=4                               # 5b1e99b, 145 s
   make check-even-eviction check-release-wait THREADS=4  # 5b1e99b, 146 s

About 130 s of each is the bench build, and every simulation took 2 to 4 s.
The logs of ``check-even-eviction`` and of the four ``check-release-wait``
runs (worst wait 1717 cycles) match, line for line apart from the
simulator's closing lines, those of the same runs on a build of the bench
of commit b056408.

4. Not checked
==============

The descriptor and eviction figures come from probes that were not kept.
In the new arrangements the overflow lines' own ``ABORTS`` are held only to
their upper bound, so the bench does not show that they reached their
share. Obeying line 2 beside more overflow lines was not run. Only seed 1
of ``check-eviction-count`` meets the case that T22 describes. Its bound
assumes that the even groups' ``DROPPED`` rises only by evictions while
group 5's fragment arrives, which the probe confirmed for seed 1 alone, and
it takes the bench's count of cells reachable from port 3. Neither miss was
run on the netlists.

5. Later Runs
=============

From commit 70d326a the bench's ``one_line`` also evicts for port 0, which
changes its random stream. ``make -k misses`` at commit e406bb0 (run record
``line_enable_skip.rst``) then found seed 2 in the same case as seed 1:
4 free cells with egress held, 1 of them reachable from port 3, and 2
fragments of the even groups evicted where 1 was allowed. Both seeds of
``check-eviction-count`` now fail for the reason of review row T22.
