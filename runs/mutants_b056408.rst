..
   ============================================================================
   mutants_b056408.rst
   Bench additions against the mutants of commit b056408
   ============================================================================

==================================================
Bench additions against the survivors of b056408
==================================================

1. Runs
=======

The mutant check of commit b056408 left 4 of 30 drawn mutants and 5 of 20
control mutants alive at the top, and 4 and 2 in the partition. Each level
was measured before and after the bench additions with::

   signoff run signoff/bond_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_top_base
   signoff run signoff/bond_port.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_port_base
   signoff run signoff/bond_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_top
   signoff run signoff/bond_port.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_port

The first two ran on commit 898eb73, whose RTL, bench, design descriptions
and configurations equal those of b056408, and the last two on commit
80e49ef. Every check of each run passed, and its verdict is SIGNOFF PARTIAL
because the layout checks were left out. The mutant numbering did not move,
since the RTL is unchanged.

2. Results
==========

The table below gives the caught mutants of each run.

===========  =======  ==============  ==============
Level        Draw     b056408         80e49ef
===========  =======  ==============  ==============
bond_engine  all      26 of 30        28 of 30
bond_engine  control  15 of 20        15 of 20
bond_port    all      26 of 30        26 of 30
bond_port    control  18 of 20        19 of 20
===========  =======  ==============  ==============

Top mutants 2 and 24 and partition mutant 101 are now caught, and every
mutant caught before is still caught. No other verdict changed. The
partition's all draw holds one mutant proved equivalent in both runs.

3. New Checks
=============

Every check below runs in an existing plusargs run, so the bench keeps its
twelve runs.

* ``registers``, test mode. With the ports up, ``test_mode`` rises and
  ``PORT_STATUS`` must stay 0xF. Each port reset pin is then pulsed in test
  mode, where it must take its own port down and up again. Caught: top
  mutant 2 (port 2's pin inverted in test mode), which reads 0xB.
* ``registers``, shift. After a reset through the bypass, ``scan_en`` rises
  with every clock low, and 3072 ``scan_clk`` edges at 40 ns must take every
  ``dsp_xoff`` bit from its reset value of 1 to 0. ``scan_in`` is held at 0,
  so a netlist whose chains are shorter than 3072 flops gives the same
  answer as the RTL. The check failed on every port with the DSP clock mux's
  ``scan_clk`` tied low (``tests/cases/dsp_scan_clock_cut.sed``, run once on
  a copy of the RTL). It catches no drawn mutant.
* ``registers``, idle bus. Every port's bus shows sync octets for line 0 with
  ``dsp_valid`` low for 2 us, and ``LINE_STATUS`` of line 0 must stay HUNT.
  Caught: partition mutant 101, which read PRESYNC (0x1).
* ``one_line``, eviction for port 0. After group 5's fragment on port 3 has
  taken its victim, group 7 on port 0 line 5 sends expected 512-octet
  fragments with egress held until their cells exceed what port 0 could
  reach. Each must reach the top and one must evict a fragment of an even
  group. Caught: top mutant 24 (assembler 0's eviction request lost), whose
  second fragment never ended on the line.

The run's log shows the second case as intended::

   one_line: 9 cells reachable from port 0, 16 taken by group 7, its expected fragment ended at the top 24.9 us after its start, DROPPED of the even groups 7 to 9

``designs/bond_engine.json`` and ``designs/bond_port.json`` stated the
40 ns period of ``scan_clk`` while the shift step ran in ``registers``,
which the bench check requires once a run toggles that clock. Section 6
moves the step out of the sign-off's runs and takes the period out again.

4. Survivors
============

The survivors after commit 80e49ef are listed below with the reason that no
test was added.

=======  ========  =========================================================
Level    Mutant    Reason
=======  ========  =========================================================
top      7         The order among ports at the commit arbiter is not
                   specified, so the reset value of its pointer has no
                   required effect.
top      27        The top's clock mux loses ``scan_clk``. In shift the final
                   netlist shifts its chains while the RTL captures, and every
                   core-domain output resets to 0, so no check of the core
                   side holds on both.
top      95        The close of a waiting end record also marks the line's
                   open packet as cleared. The packing leaves an end record
                   waiting only when the last octet is the second of its bus
                   word, so no packet can be open beside it. The only effect
                   is that the rest of the codeword is skipped after
                   re-enable, which is what the register description asks
                   for (see section 5).
top      100       Bit 43 of the packing word sticks at 1 when a packet
                   shorter than 5 octets ends. It lies in the third octet
                   lane, which every later packet writes before a word
                   leaves, so it reaches only the end word of a fragment
                   that is already bad, which the top discards.
top      106, 109  Both change only the spoiled flag of the line buffer. The
                   line engine asks for 4 free words before each data word,
                   so a write never fails inside a taken fragment and the
                   flag stays 0.
top      108       The skip check loads its next ID in every state but its
                   start. While its decision stands the expected ID has not
                   moved, so the loaded value is the same.
port     9         Line 5's context bank is written half a DSP cycle early;
                   every reader samples it at the next rising edge.
port     10        The clock-stop toggle leaves reset without its two DSP
                   stages, a difference of two DSP cycles at start-up.
port     19        The read pointer seen on the DSP side is off by one on
                   even pointers, which moves ``dsp_xoff`` by one word. No
                   run stalls the drain from a line's reset to measure the
                   threshold to the word.
port     30        The close register's fields are all reset, so a close left
                   valid across a reset sends an empty record.
port     95        Chunks are issued whole and a line is left out of the
                   grant for two cycles after its last word, so the chunk
                   position is 0 whenever a grant reads it.
=======  ========  =========================================================

5. Bench Time, Findings and What Was Not Checked
================================================

The signoff's own runs took the sums of wall times listed below. The machine
carried other work, and runs that did not change slowed by up to 25%
between the two measures.

===========  =========  =========
Level        b056408    80e49ef
===========  =========  =========
bond_engine  25.8 s     33.1 s
bond_port    26.9 s     38.2 s
===========  =========  =========

Run side by side on one less busy machine, the same bench binaries took
28.4 and 32.3 s at the top and 29.0 and 30.4 s in the partition. The shift
phase adds 123 us of simulated time to ``registers`` (227 to 356 us in all)
and port 0's eviction 57 us to ``one_line`` (256 to 313 us), about 1.5 s and
0.5 s of wall time. On a quiet machine the totals should stay near 27.5 s,
below the 40 s of the guideline, but the 38.2 s of the loaded partition run
leaves little room.

The register description of ``LINE_ENABLE`` says that after re-enable the
rest of the current codeword is skipped. The design skips it only when a
packet was open at the disable. A copy of the bench that held line 3 of
port 2 at octet 4 of an idle codeword, disabled and re-enabled it and then
let the codeword go on with a packet starting at octet 50 saw that packet
released (``RELEASED`` of group 5 read 11, not 10). The bench can't hold
this as a failing check without failing every run of the mutant check, so
it is left to the design review.

Gate-level runs were not made, because this worktree has no layout. The
shift phase rests on the DSP-side chains holding fewer than 3072 flops (2,144
at the first layout) and on ``scan_in`` reaching the chains as 0. Top mutant
27 and partition mutant 19 need checks that were not written, for the
reasons in section 4.

6. Gate-Level Run and the Shift Step
====================================

The sign-off's gate runs of commit 70d326a, on layouts r21 and r26 with
``signoff run signoff/bond_port.toml --only gatesim,bench,design -j 4``
and the same for the top, failed in the partition's final netlist and
passed at the top::

   FAIL  gatesim      23 of 24 items passed, 610 s
           fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: shift: port 0 dsp_xoff 0x3f after 3072 scan_clk edges, expected 0

The sign-off holds ``scan_en`` low on a netlist whose chains the layout
inserts, so that it can be compared with the RTL. The partition's DSP
clock mux selects ``scan_clk`` on ``scan_en``, so with the pin held low the
DSP side of the final netlist saw no edge, as in the bad-input case. The
step therefore cannot run in the sign-off's gate runs. Commit be84100 runs
it only with ``+scan_shift``: ``make check-scan-shift`` runs ``registers``
with it on the RTL on seeds 1 and 2 in ``make checks``, and
``make check-shift-case`` keeps its bad input. The chains' own shift on the
final netlists stays with the scan flush check. The step caught no drawn
mutant, and the design descriptions give ``scan_clk`` no period again.

