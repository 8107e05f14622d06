..
   ============================================================================
   line_enable_skip.rst
   Line re-enable within a codeword, and the shift case
   ============================================================================

=====================================================
Line re-enable within a codeword, and the shift case
=====================================================

1. Re-enable within a Codeword
==============================

The register description of ``LINE_ENABLE`` (Ports and Registers, section
5.3) keeps a line's sync state while it is disabled and skips the rest of
the current codeword on re-enable, as after a coding error. The design
skips that rest only when a packet was open at the disable, so an idle line
that is enabled again in the middle of a codeword decodes its remaining
octets.

With ``+line_enable_skip`` the ``registers`` test adds a step after the
disable rounds of group 5. Line 3 of port 2, group 5's only line, is held
after octet 3 of an idle codeword, and octets 50 to 64 of that codeword are
rewritten to hold S and the first 14 octets of a one-fragment frame of 57
payload octets. The line is then disabled through the register port, its
``LINE_STATUS`` must read SYNC with no packet open, and it is enabled again
and released 1 us later. The packet's last 47 octets follow as C47 in the
next codeword, and once they are out one more fragment of group 5 is sent.

The bench judges the step from the register description alone. S lies in
the skipped rest of the codeword, so the packet never opens, and its tail
is a C\ :sub:`k` with no packet open, which the receiver skips without a
count (Specification, section 2.2). The fragment is therefore marked lost
for its line and group. Its frame must not leave egress, it must not count
in the line's ``FRAGMENTS`` or in group 5's ``RELEASED``, and its ID must be
counted in ``LOST`` once the next ID has arrived. ``CODING_ERRORS`` keeps
its usual expectation, since the description names a skip and no count.
The bench also fails if the packet could not be placed at octet 50 or
started before the re-enable.

``make check-line-enable-skip`` runs the step on seeds 1 and 2 with the
flow-control check's bench build and pass rule, and joins ``misses``. Both
seeds fail as expected. The table below gives the figures from
``make -k misses THREADS=4`` at commit e406bb0.

==============================  ==============  ==============
Figure                          Seed 1          Seed 2
==============================  ==============  ==============
Skipped ID of group 5           88              12316
S on the bus                    311,209.8 ns    311,168.7 ns
Frame left egress               yes             yes
RELEASED before the disable     10              10
RELEASED at the end             12              12
RELEASED expected at the end    11              11
LOST read at the end            1               1
LOST expected                   2               2
Line 2.3 FRAGMENTS read         12              12
Line 2.3 FRAGMENTS expected     11              11
Verdict                         FAIL            FAIL
==============================  ==============  ==============

Group 5's ``LOST`` already holds 1 for the fragment sent with a bad TC-CRC
in the third disable round, so the skipped ID makes 2. The design released
the skipped packet and then the next one, 2 more than before the disable
where 1 is due. Seed 1 reports::

   [376144.3 ns] BENCH FAIL: group 5 RELEASED (0x154) reads 12, expected 11..11
   [376179.7 ns] BENCH FAIL: group 5 LOST (0x155) reads 1, expected 2..2
   [376271.7 ns] BENCH FAIL: port 2 line 3 FRAGMENTS (0xa29) reads 12, expected 11..11
   [377913.4 ns] BENCH FAIL: line_enable_skip: frame 11 of group 5 left egress, although its ID 88 started in the rest of the codeword in which port 2 line 3 was enabled again, which must be skipped (Ports and Registers, 5.3)
   BENCH FAIL: 4 failures in test registers

The same test without the plusarg still passes on seeds 1 and 2, and its
logs on the bench of commit 318946c match those on the bench of commit
70d326a line for line apart from the simulator's closing lines.

2. Shift Phase on a Bad Input
=============================

``make check-shift-case`` builds the bench with a copy of the partition
whose DSP clock mux has ``scan_clk`` tied low (tests/cases, the sed case
``dsp_scan_clock_cut``) and runs ``registers`` on seed 1. The DSP side then
sees no edge in shift, so every port keeps its ``dsp_xoff`` bits high. The
target passes only when the run fails, its last line is not BENCH PASS and
the shift phase's message appears for all four ports. It joins
``checks-cases``. The run at commit e406bb0 failed as required, with only
these four failures::

   [125105.2 ns] BENCH FAIL: shift: port 0 dsp_xoff 0x3f after 3072 scan_clk edges, expected 0
   [125105.2 ns] BENCH FAIL: shift: port 1 dsp_xoff 0x3f after 3072 scan_clk edges, expected 0
   [125105.2 ns] BENCH FAIL: shift: port 2 dsp_xoff 0x3f after 3072 scan_clk edges, expected 0
   [125105.2 ns] BENCH FAIL: shift: port 3 dsp_xoff 0x3f after 3072 scan_clk edges, expected 0
   BENCH FAIL: 4 failures in test registers

On the unmodified partition the same run passes and prints
``shift: dsp_xoff low on every port after 3072 scan_clk edges``. The
target's pass rule, applied to that clean log, rejects it.

3. Commands
===========

Each command ran on the RTL at the commit given, with its wall time::

   make -k misses THREADS=4                                                      # e406bb0, 183 s, exit 2
   make check-shift-case THREADS=4                                               # e406bb0, 152 s, exit 0
   build/checks/flow_control/obj/bond_tb +test=registers +period_ns=7.0765 +seed=1  # e406bb0, 5 s, BENCH PASS

The plain ``registers`` runs on seeds 1 and 2 at commits 70d326a and 318946c
used the same binary of ``check-flow-control-build``, built at each commit,
and took 5 s each. In ``misses``
the bench build took about 150 s and every simulation 2 to 6 s.
``check-flow-control-full`` failed as listed before, on overflow lines
02345 with seeds 1 and 2. ``check-eviction-count`` failed on both seeds,
where the listed-miss record of commit 5b1e99b had seed 2 passing. The
bench of commit 70d326a, before this change, fails seed 2 alike (2
evictions counted, 1 allowed), so the change comes from the later port 0
eviction step of ``one_line`` and not from this work.

4. Not Checked
==============

No design that skips the codeword on re-enable was at hand, so the step
was never seen to pass, and its expectations for ``LOST`` and
``FRAGMENTS`` rest on the description alone. Only an idle codeword held at
octet 4 and a packet starting at octet 50 were run. A re-enable with a
packet open, in a data codeword, or with the tail reaching a full data
codeword was not. The step and the shift case were not run on the
netlists, and the sign-off's bench runs were not repeated, since they
never pass the new plusarg.
