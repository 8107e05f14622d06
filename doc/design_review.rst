==============================================
Upstream PTM Bonding Engine: Design Review
==============================================

1 Findings
==========

The table holds the findings of the review of the plan and those found later
in a second review of it. Rows T1 to T8 were found while the design was
modelled, simulated and synthesized. Every finding was shown with a concrete
failing case, and each row gives the fix or limit that the specification now
contains and the testbench run, model or script that covers it. Runs are named as in the
testbench, and the two models are the Murphi models of the reorder protocol
(``model/reorder_protocol.m``) and of the commit pipeline
(``model/commit_pipeline.m``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A group whose arrivals all lie beyond the window never restarts,
       because its timer ran only with a later slot valid. Two lost
       fragments on one line, a 30 us G.INP delay or a core reset alone
       (expected ID 0 against a sender at 5000) block it for up to 240 ms.
     - serious
     - The timer also runs after an arrival beyond the window is dropped. An
       expiry with no valid slot leaves the group unsynchronized until its
       next intact fragment. Groups leave reset unsynchronized.
     - ``errors`` (loss longer than the window), ``core_reset``, reorder
       protocol model
   * - R2
     - Each lost ID cost a timeout of its own, so four lost IDs in a 10 us
       stop resumed 60 us late and dropped a running port's fragments
       meanwhile.
     - serious
     - An expiry skips to the lowest valid slot in one step and records the
       highest valid ID. Gaps below it are declared without a new wait.
     - ``stop_restart`` with three or more IDs lost, reorder protocol model
   * - R3
     - A 512-byte fragment still arriving on a running port (22.2 us on a
       line of 188.4 Mb/s) behind a committed 64-byte successor was declared
       lost at 20 us.
     - serious
     - The timer restarts whenever a chunk of the expected fragment reaches
       the top.
     - ``stop_restart`` mixing 64-byte and the largest supported fragments
   * - R4
     - A late fragment checked in the expiry cycle set its valid bit two
       cycles later in a moved window, and its bytes left under another ID.
       Duplicates a cycle apart both passed and leaked cells.
     - serious
     - The check and the valid bit are set in one cycle against that cycle's
       expected ID. A fill beats an expiry.
     - ``races``, commit pipeline model
   * - R5
     - A port reset meeting a last word freed cells that the commit still
       used, so another port reused them and the free list was corrupted
       for every port.
     - serious
     - The abort follows the last accepted word down the commit pipeline as
       a marker.
     - ``port_reset`` with the reset at every pipeline offset, commit
       pipeline model
   * - R6
     - The buffer budget counted bytes and missed cut-through cells, cell
       rounding and the wait until the first gap. Six groups of four lines
       with 512-byte fragments need 354 cells in a stop.
     - serious
     - The budget is counted in cells, the specification lists the layouts
       that fit a stop, the test uses two-line groups, and each group has a
       cap on committed cells.
     - ``stop_restart`` with the largest supported layout reporting peak cell
       use
   * - R7
     - Once a reserve of one fragment a port was used up, an expected chunk
       held ``link_ready`` low, nothing committed and only a timeout ended
       the stall, dropping an intact fragment.
     - serious
     - An expected fragment never waits. With no free cell, the newest
       fragment that is not expected next is evicted. The reserve is sized
       per expected fragment.
     - ``backpressure`` filling the buffer, commit pipeline model (deadlock)
   * - R8
     - A group resuming after loss waited behind another group's 512-byte
       fragment, 127 words, and missed timeout + 8 cycles.
     - serious
     - A group leaving loss suspends the fragment being read at a word
       boundary. Egress words carry ``eg_group`` and may interleave.
     - ``stop_restart`` measuring each affected group's first word with
       egress loaded
   * - R9
     - An early branch for the DSP port registers (1.2 ns) against 3.0 ns
       for the rest of the tree gave 1.8 ns of skew and 1.6 ns of hold
       padding.
     - serious
     - The port registers sit on the balanced tree, planned at 2.0 to 3.0
       ns, with delay cells on inputs if hold needs them.
     - Skew and insertion script, sign-off timing at both corners
   * - R10
     - Advancing the SRAM clocks by 0.5 ns took the core skew across five
       blocks from 0.4 to 0.9 ns. The read path keeps 0.95 ns without it.
     - minor
     - No advance.
     - Skew script, sign-off slack at the slow corner
   * - R11
     - Four 1.0 mm partitions and three 30 um channels need 4.09 mm, more
       than a 4.0 mm die.
     - minor
     - The die is estimated at 4.1 x 1.86 mm and redone from the first
       synthesis.
     - Floorplan check in CI
   * - S1
     - A port reset changed the link signals asynchronously while the top
       sampled them, so the top could take a partial word.
     - serious
     - The port reset is synchronized to the core clock on both edges, the
       core side is cleared through its D inputs, and only then is the DSP
       side reset asserted asynchronously.
     - ``port_reset``
   * - S2
     - After a timeout, a fragment still arriving on a running line was
       declared lost at once because its ID lay below the recorded highest
       ID.
     - serious
     - The skip without a wait is taken only when every running line of the
       group has started a later ID. Otherwise the group waits for its
       expiry, and the check is made again when a line starts a fragment.
     - ``three_line``, reorder protocol model
   * - S3
     - Commit writes and release reads collided on the single port of the
       slot table.
     - serious
     - Reads go first. The commit check, the valid bit and the slot write
       happen together in a cycle with no read.
     - ``races``, commit pipeline model
   * - S4
     - After a DSP reload a group whose IDs came back behind the expected
       one dropped them all as late and stayed blocked.
     - serious
     - A group becomes unsynchronized when all its lines have fallen and its
       waiting fragments are gone. The group stays marked through later
       advances until a line starts a fragment that is not behind the
       expected ID. Only IDs ahead of the window count as beyond it.
     - ``ids_behind``, reorder protocol model
   * - S5
     - One suspended read context could not meet the resume limit when
       several groups expired close together.
     - serious
     - The reader keeps a suspended context for each group.
     - ``many_expiries``
   * - S6
     - The buffer budget for the stop test left out the stopped port's own
       cells.
     - serious
     - The clock-stop detection drops ``link_up``, so the stopped port's
       open assemblies are freed at once. The budget also counts the stopped
       lines after their restart.
     - ``stop_restart`` reporting peak cell use
   * - T1
     - An eviction in the cycle of an expiry could remove the fragment that
       the expiry made expected, because the victim was checked against the
       expected ID from the start of the cycle. The pipeline model found a
       trace that then released fragments out of order.
     - serious
     - An eviction never removes the expected fragment of its cycle nor the
       one that an expiry in the same cycle makes expected.
     - Commit pipeline model (run with four fragments), ``races``, the
       ``evict_apart`` assertion of the group state, which
       ``make check-evict-apart-case`` shows firing on a forced eviction
   * - T2
     - After a core or port reset with packets sent back to back, a line
       reached SYNC inside a packet, and every control codeword then held
       C\ :sub:`k` followed by S. C\ :sub:`k` with no packet open was a
       coding error that discarded the rest of the codeword with its S, so the
       line found no packet start while the traffic stayed back to back.
     - serious
     - With no packet open, C\ :sub:`k` skips its k octets and the rest of the
       codeword is decoded as usual. Only a control character that is none of
       Z, S and C\ :sub:`k` is a coding error.
     - ``core_reset``, ``port_reset``
   * - T3
     - A group that synchronizes on a fragment while an older one of the group
       is still arriving on another line drops the older one as late.
     - minor
     - Accepted. The drop is counted in ``DROPPED`` and the no-loss guarantee
       starts at the synchronizing fragment, which is always an intact one.
     - Reorder protocol model
   * - T4
     - At expiry the expected ID jumps to the lowest valid slot. A 512-byte
       fragment of a skipped ID still arriving on a running line takes 22.2 us
       at 188.4 Mb/s, so it is declared lost at a 20 us timeout and then
       dropped as late.
     - serious
     - Limit stated. A running port loses nothing when every fragment's
       transit time on its line is below the loss timeout, which allows 457
       payload octets at 188.4 Mb/s with the reset timeout. The stop and
       restart claim is made under this condition.
     - ``stop_restart``, ``three_line``
   * - T5
     - The PDK's Verilog model of the clock gate cell ``sg13g2_slgcp_1`` does
       not work in the simulator, because it takes its inputs only through
       its specify block, which the simulator ignores.
     - minor
     - The testbench has its own model of the cell, with the function of its
       Liberty view. No design change.
     - Every testbench run
   * - T6
     - The first synthesis counted 68,397 cells for the top against a planned
       15,000. Synthesis infers no clock gate, so every register that loads
       under an enable took a hold multiplexer.
     - serious
     - Register banks that load under one enable are clock-gated in the RTL,
       timers share one time base and counters share their adders, which
       took the top to 44,852 cells, under the limit of 45,000 logic cells
       and still three times the plan.
     - Synthesis
   * - T7
     - With ``CELL_RESERVE`` below 4, a fragment that is not expected next is
       admitted into an empty pool, finds no spare cell at its port and
       stalls the port for ever, since only an expected fragment can ask for
       an eviction. Seen in the ``races`` run with the reserve set to 0.
     - serious
     - ``CELL_RESERVE`` must be at least 4, one spare cell for each port; the
       reset value is 16. Values below 4 are not supported. No RTL change.
     - ``races``
   * - T8
     - A packet that is open when its line is disabled through
       ``LINE_ENABLE`` is never ended, so its assembly at the top keeps its
       cells (2 cells in the ``registers`` run).
     - serious
     - Fixed. The line engine parks a disabled line, drops its words and
       sends a close record that ends the open packet bad, as a sync loss
       does. The close waits for a DSP cycle without a decoded record; no
       bound on that wait is proved (5 cycles were the most seen).
     - ``registers``
   * - T9
     - A synthesized reading of a variable part-select in the line engine
       became a negative-offset shift that the mutation check's simulation
       read as zero, so every frame failed there while the RTL passed.
     - minor
     - Fixed. The octet lanes are decoded with constant selects; the
       function is unchanged.
     - ``workload`` in the mutation check
   * - T10
     - The simulator (Verilator 5.046) copies a persistent temporary into
       the target when a bench pushes into a queue inside an array of six
       elements through a variable index, so every earlier push is repeated
       (upstream bug reports 5614 and 6921 of Verilator). The ``races``
       run then sent one group's fragment on three lines, which looked like
       a top-level fault.
     - serious (bench)
     - The bench pushes through a local handle. Any array sized by
       ``LINES`` needs the same care.
     - ``races``
   * - T11
     - The release path took 7 cycles against the 6 required, since the
       bank requests are registered at the macros.
     - serious
     - Fixed. The release reader issues the first pair from a copy of the
       entry that is likely released next, the last one written for its
       group's expected ID or one prefetched from the slot table. An expiry
       prefetches the slot it jumps to a cycle before the jump, and a skip
       prefetches the new expected slot. Every release of the check takes 6
       cycles, those after an expiry included. A release still takes 7 when
       the slot table's port is contended at the prefetch or between the
       copy and the release.
     - ``make check-release-latency``
   * - T12
     - In ``port_reset`` (seed 1) a group's lines fall on both ports one
       after the other; the group loses synchronization without counting
       the second lost ID in ``LOST``, as section 3.6 states, but the
       bench's model requires it, so the run fails.
     - minor (bench)
     - Fixed in the bench. The model's lower bound on ``LOST`` leaves out an
       ID lost while every line of its group was down or fallen. The rule
       fails as it must when the count of the group with the highest lower
       bound is cleared before the counters are read (group 0 of
       ``stop_restart`` reads 0 against 5 to 6).
     - ``port_reset``, ``make check-lost-rule-case``
   * - T13
     - In ``backpressure`` four ports at full rate carry about 97% of the
       egress rate, so the buffer drains slowly once the egress opens again.
       Fragments of backlogged groups are then dropped by the cap check at
       their commit, and their groups declare the IDs lost or wait on them,
       as section 3.4 allows. In the same run groups 10 and 11 waited 96 to
       140 us for a frame while the slot of their expected ID was valid and
       their timer stopped. The reader's rotation pointer marked the groups
       below the one served rather than above it, so every pick by rotation
       went to the lowest candidate, and a group kept the reader across
       fragments while it had a backlog.
     - serious
     - Fixed. The rotation resumes after the group last served, one
       fragment a turn (commit c776f7d), and an assertion holds that a pick
       passes over no candidate. Section 3.3 bounds the wait of a group
       whose expected fragment has reached the top at 130 (15 + e) + 30
       cycles with ``eg_ready`` high, counted from the later of its arrival,
       which the line's ``FRAGMENTS`` shows, and the group's previous egress
       word. The ``backpressure`` run judges every fragment that leaves
       right after its predecessor ID against it. On four seeds the worst
       waits are 1721, 1705, 1721 and 1557 cycles against 1980, and with
       the paced release of T21 (commit 0203b98) 1717, 1620, 1684 and 1689
       cycles. The first
       version of the check failed because the simulator put the polls of
       every line into one shared history (see T19); the polls now go
       through local copies.
     - ``backpressure``; ``make check-release-wait`` (seeds 1 to 4)
   * - T14
     - Between the cycle in which an eviction clears its victim's valid bit
       and the cycle in which it reads the victim's entry, a commit of the
       same slot (a duplicate ID, or one 16 ahead with a window of 16) could
       land; the eviction then freed the new fragment's cells while its slot
       stayed valid, and the victim's cells were never freed.
     - serious
     - Fixed. The slot counts as occupied while the eviction's read is
       pending, so such a commit is dropped as a duplicate. Found by the
       pipeline model, whose invariant now holds it. No bench run reaches
       the case.
     - ``commit_pipeline`` model
   * - T15
     - A line counted as fallen until its group advanced while another of
       its lines stood. Once every line of a group had fallen none stood
       again, so a later fall of all its lines never marked the group, and
       a group whose DSP was then reloaded with IDs behind the expected ID
       dropped them as late until the IDs wrapped.
     - serious
     - Fixed. A line also stands again when it starts a fragment whose ID
       is not behind the expected ID. Found by a probe of the protocol
       model; the repository model takes the new rule but has no invariant
       for this case, and no bench run reaches it.
     - ``reorder_protocol`` model (rule only)
   * - T16
     - A line that came back and started a fragment before the group's last
       standing line fell still counted as fallen under the old rule, so the
       group could be marked and lose synchronization while that line was
       delivering, and an open frame ended with an error word.
     - minor
     - Covered by the rule of T15, since the start ends the line's fall. Not
       run in the bench.
     - ``reorder_protocol`` model
   * - T17
     - Section 3.5 named the newest fragment not expected next, committed or
       in flight, as the eviction victim. The RTL evicts only committed
       fragments, the one furthest ahead of its group's expected ID, the
       groups searched in rotation.
     - minor (document)
     - Fixed in section 3.5, which now states the RTL's rule.
     - ``commit_pipeline`` model
   * - T18
     - Section 3.5 counted every cell that a group holds against
       ``GROUP_CAP``, open assemblies and the fragment being read included,
       at every chunk. The RTL counts only the group's committed fragments,
       at the commit, so a group can hold up to one open assembly on each of
       its lines beyond its cap.
     - minor (document)
     - Fixed in sections 3.5 and 5.3 and in the register table, which now
       state the RTL's rule; the buffer budget of section 5.3 still leaves
       168 cells for the other lines. The bench's allowance for a cap drop
       follows the same rule: it is checked at the fragment's commit against
       the cells of the group's fragments that may be committed by then,
       open assemblies left out. In ``backpressure`` this leaves 13
       fragments open to the cap (commit f513933) where the old bound left
       36 (commit 1269179).
     - ``backpressure``
   * - T19
     - Built as the sign-off command builds it, with long routines split
       every 1000 statements, the simulator (Verilator 5.046) declares the
       join counter of a fork ... join in one part of a routine and uses it
       in the next, so the bench's C++ did not compile once each run's task
       was a routine of its own.
     - minor (bench)
     - The eight forks that the bench waits on start with join_none and
       count their branches down in a module-level counter. A wait on an
       automatic local crashed the same build (null pointer), so the
       counters are module variables.
     - every run
   * - T20
     - With port 0's link stalled and line 0 sending 16-byte fragments, a
       fragment that line 2 started was dropped and counted in its
       ``ABORTS``, although line 2 obeyed ``dsp_xoff`` and had room in its
       line buffer. The partition refuses a start while fewer than
       ``LINES`` + 1 descriptor entries are free, and neither document
       describes that drop.
     - minor
     - Partly fixed (commit 63ba8f6). The descriptor entries are counted
       per line, ``dsp_xoff[l]`` also rises at 3 entries queued, and a start
       is refused when it would take its line beyond 6 entries or when the
       FIFO is full, as derived in section 2.5. A line that ignores
       ``dsp_xoff`` now holds at most 6 entries. With ``+obeying_line``
       port 0 line 1 in ``backpressure`` sends 16-byte fragments and obeys
       ``dsp_xoff`` while lines 0 and 4 overflow, and with
       ``+obeying_line=2`` the obeying line is line 2, whose 16-byte
       fragment stalls the link. Its ``ABORTS``, read through the register
       port, must not change. Both pass on seeds 1 and 2 (commit 3114d8e).
       On the RTL before the fix, line 1 lost 3 and 2 fragments and line 2
       lost 4 on each seed. The cover is not complete, because 16
       entries do not hold 6 for each of six lines (36), so an obeying line
       can still lose a start while the other lines hold more than 10
       entries together. The passing runs have little margin: a probe of
       the descriptor counts on commit c676c8c, not kept, saw the FIFO down
       to 0 or 1 free entries, line 4's starts refused 1 or 2 times for a
       full FIFO, line 0's refused 3 or 6 times at its share, and the
       obeying line at 4 entries at most. Keeping the descriptors in the unused upper half of
       SRAM 1 would hold them, and would also replace the flop FIFO of about
       2,350 cells. That was not done, since it shares the SRAM's ports with
       the line data and needs new layouts of both levels. A flop FIFO of 36
       entries would add about 2,900 cells by the same measure, an estimate
       that puts the partition near 60% utilization at its fixed outline,
       outside the floorplan's band of 50 to 54%. Synthesis of the partition gives
       17,538 cells against 17,263 before (+275).
     - ``make check-flow-control`` (lines 1 and 2, seeds 1 and 2) passes;
       ``make check-flow-control-full`` fails with all five other lines
       ignoring ``dsp_xoff`` and is a listed miss
   * - T21
     - The requirements ask for a released fragment's first word within 6
       core cycles, with no exemption for contention. With one copy of the
       last slot entry in the reader, a release whose entry was not in the
       copy read it from the slot table and took 7 cycles (46 of 151
       releases in ``workload``), and so did a release after an expiry
       whose prefetch lost the slot table's port. With entry registers
       (commit b7c13cc) a release or expiry decided while pairs of another
       group were ahead of it at the packer still took up to 9 and 10
       cycles (246 of 548 and 10 of 16 over 6), and 18 releases that waited
       for another group's turn took up to 46.
     - serious, fixed
     - The release decision is paced to the packer (commits 3aae3af and
       3dbd984, section 5.2). A release or expiry of a group with an
       empty reader context is decided only when its first pair, issued
       next ahead of every other candidate, finds the packer free. The
       release latency check at commit 3dbd984 measured every case at 6
       cycles: 476 uncontended releases, 600 behind another group's
       pairs, 380 with a commit in their cycle, 40, 16 and 2 expiries in
       the same cases, and no release waiting for a turn. The release
       wait check held the bound of section 3.3 on seeds 1 to 4 (worst
       1732, 1620, 1717 and 1812 cycles against 1980), and the top's
       synthesis grew from 48,288 to 48,793 cells. Both Murphi models
       pass unchanged, since they fire the release rule at any time and
       the pacing only delays it. Not measured: 34 fragments too short
       to fill a word and 563 behind their own group's words, whose
       releases are not paced so that a group's fragments stay back to
       back. The latency is not kept while the egress holds the packer.
       The spacing of six expiries in one cycle (section 5.2) is
       estimated, not measured, and the wait bound of section 3.3 was
       not derived again for groups whose fragments fit in one pair,
       each of which can take a paced first pair out of turn.
     - ``make check-release-latency`` (cases by what is ahead of the
       release, turn waits held to the limit too, failing on any design
       assertion), the twelve bench runs, ``make check-release-wait``,
       reorder protocol and commit pipeline models
   * - T22
     - In ``one_line``'s eviction step (egress held, only groups 4, 6, 8
       and 10 holding victims), a probe saw a second eviction start in the
       cycle after the first one's eight cells reached the free list, while
       port 3's request for group 5's expected fragment was still high. Two
       fragments were dropped where one covered the seven missing cells.
       Later, with ``FREE_CELLS`` at 4 and those four cells in the ports'
       spare registers, an expected fragment of 8 cells evicted victims of
       v cells to cover 7 cells, where ceil(4 / v) evictions cover it.
     - minor, fixed in release 1.3
     - Section 3.5 counts as free every cell that ``FREE_CELLS`` counts:
       cells in the eviction walk, in the free queue, on their way back
       from the reader and in any port's spare register. An expected
       fragment whose port has no spare takes another port's idle spare
       before an eviction is asked for, and an eviction clears its victim
       only while the request still stands, with a discard's cells in
       transit counted as free. Layouts r28 and r29 carry the fix.
     - ``one_line`` (spare cells, v = 2 and 4, ceil(4 / v) evictions),
       ``make check-eviction-count`` on seeds 1 to 4, ``make
       check-rules-netlist`` on the final netlists, commit pipeline model
   * - T23
     - The bench allowed 0 to 2 ``ABORTS`` on every line of a port at each
       port reset or clock stop, a range found by trial. One trial that
       reset port 1 about 2 us into a long fragment read 0, which was put
       down to long fragments on both lines.
     - minor (bench)
     - Fixed in the bench. Each fall of ``link_up`` adds 1 on a line whose
       fragment certainly had its first word on the link and not its last
       (section 4), 0 to 1 where it may have, and 0 otherwise. The first
       word can leave only once the first 16-word chunk is complete
       (section 2.6), so a reset before that cuts nothing. ``ids_behind``
       now cuts a 512-octet fragment with long fragments on both lines,
       once its first chunk has been on the bus for 1.5 us, and reads
       exactly one more abort, so the length of the other line's fragments
       is not the cause. The trial's timing was not recorded, and its 0
       fits the rule only if its reset came before the first chunk's word
       had left.
     - ``port_reset``, ``ids_behind``, ``stop_restart``
   * - T24
     - ``stop_restart`` judged no affected group against the resume bound
       of sections 4 and 5.2, because its probe started only on a group
       whose first missing fragment was certainly lost, and its worst
       margin mixed margins from the timer's start with margins from the
       move of the expected ID. ``PORT_STATUS`` was read during the stop
       only, under a mask of its three bits.
     - minor (bench)
     - Fixed in the bench. The probe follows each affected group to the ID
       it waits on. A group is judged against ``LOSS_TIMEOUT`` + 8 cycles
       from its timer's start whenever the start was seen and the ID was
       lost, at an expiry or under rule 3, and the worst margin is taken
       over those groups only. A group whose lost fragment starts a frame
       has no word due and is not judged. The probe also paused the stop's
       own register reads, which made the 10 us stop last 33 us; it now
       leaves the register port free between its reads. With ports 0 to 3
       stopped in turn, 5, 4, 4 and 6 of 6 groups are judged, with worst
       margins of 696.5, 991.5, 1212.5 and 1262.5 cycles (commit f513933),
       all of them freed under rule 3, so the expiry path is not judged.
       ``PORT_STATUS`` must read 6 in the stop, 2 in the port reset that
       follows and 1 after the restart, with every bit compared. Since
       commits 2d88a03 and eeb197b both lines of group N are held until
       its cut ID is settled, so its timer expires, and it is judged from
       a start bracketed to 8 cycles, with margins of 10.5, 7.5, 10.5 and
       7.5 cycles from the earliest start on the final netlists.
     - ``stop_restart``, ``many_expiries``
   * - T25
     - The register description of ``LINE_ENABLE`` skips the rest of the
       current codeword when a line is enabled again. The design skipped it
       only when a packet was open at the disable. With port 2 line 3 held
       idle at octet 4 of a codeword, disabled and enabled again, a packet
       that starts at octet 50 of the same codeword is released, and group
       5's ``RELEASED`` and the line's ``FRAGMENTS`` read one more than the
       description allows.
     - minor, fixed in release 1.2
     - The description stands, since words dropped while the line was
       disabled can leave the rest of the codeword at a wrong octet
       position. The line engine sets its ``open_cleared`` flag while the
       line is parked with no open packet, so the next word after any
       re-enable reads the skip phase. Section 2.1 states the rule.
     - ``make check-line-enable-skip`` on seeds 1 to 4, ``make
       check-rules-netlist`` on the final netlists, ``registers``
   * - T26
     - A packet of 4k + 1 payload octets whose C_1 follows a control sync
       octet in the second half of a bus word leaves five octets after the
       end, so its end record waited in the line's context for the line's
       next word. A line that then sent nothing held the fragment's last
       chunk in the partition until the loss timeout, and the group
       declared the ID lost. About one packet in 500 has this form.
     - serious, fixed in release 1.3
     - The close path, which ends the packet of a disabled line, also takes
       the waiting end record of an enabled line, in a cycle in which
       neither decoding stage holds a word of the line and the second stage
       writes no record, so the record leaves in the next cycle and none of
       the line's later records can overtake it (section 2.6).
     - ``registers`` (ten end alignments of port 2 line 3, each followed by
       silence, ``FRAGMENTS`` within 1 us), line engine assertion
       ``end_close_at_once``
   * - T27
     - Rule 3's check for a group's expected ID, started by a line's first
       word, reached its result in the cycle in which the commit candidate
       of that same fragment of 7 or 8 words stood at the slot table. The
       result neither passed nor failed but still cleared the group's
       request for a check, so the group waited for its expiry.
     - minor, fixed in release 1.3
     - The request is cleared only by a failed check, an advance or a new
       synchronization. A start of the group's lines during a check that
       then fails asks for another one (section 3.4).
     - ``ids_behind`` (starts of 24 to 33 payload octets behind a missing
       ID, released within 200 cycles)
   * - T28
     - A group counter was read as a raw row and masked with its cleared
       flag a cycle later. An increment between the two cycles dropped the
       flag, so a read right after a clear could return the old value.
     - minor, fixed in release 1.3
     - The cleared flag is registered with the row, so the read returns 0
       plus the increments since the write (*Ports and Registers*, section
       5.1).
     - ``registers`` (2,500 clears under traffic, each read at once,
       at most 2 increments)
   * - T29
     - The release reader's assertion ``paced_pair_at_head`` failed on
       legal input (two one-line groups, ``eg_ready`` high in 70% of
       cycles), because a release decided in a cycle in which the egress
       held the packer was still marked paced.
     - minor (assertion)
     - Such a release is unpaced (section 5.2), and the assertion leaves
       it out. The design logic is unchanged.
     - ``races`` (two one-line groups, ``eg_ready`` at 70% for 80 us)
   * - T30
     - Three own checks were weaker than their claims. The stop/restart
       bench settled a running fragment as released once any of its octets
       left before an error word. No check measured the commit time of
       section 5.2. The reset timing check passed reset pins that no
       recovery or removal check reached.
     - minor (checks)
     - A fragment cut by an error word is released only when all but its
       three residue octets left. ``make check-commit-visibility`` holds
       uncontended commits to 7 cycles, and ``make
       check-reset-timing-*`` fails on every untimed reset pin outside the
       listed synchronizer stages. Each fails on its bad input.
     - ``check-running-cut-case``, ``check-commit-visibility-case``,
       ``check-reset-timing-case``
   * - T31
     - A codeword's octet 64 and the next codeword's sync octet can share
       a bus word. A bad control character there, followed by an all-data
       codeword with no packet open or by a bad sync octet, is two coding
       errors, but the line engine raised one flag for the word and
       ``CODING_ERRORS`` rose by 1.
     - minor, fixed in release 1.4
     - The line engine counts the coding errors of each octet of a word, and
       the record, the event FIFO and the counter carry a count of 0 to 2
       (section 2.2).
     - ``errors`` (cases at octets 64 and 62, each 8 tries, exact
       increments)
   * - T32
     - In shift the partition timed the hold of its link, configuration
       and ``dsp_xoff`` outputs against the register nearest the mean
       ``scan_clk`` arrival. In partition layout r30 that register was
       clocked 0.28 ns after the output registers at the fast corner, and
       the repair put about 2 ns of delay cells (slow corner) on every such
       output. The top, unchanged, then missed setup by 1.2 ns from
       ``link_up`` into link 0's receive register.
     - serious (constraints), fixed in release 1.4
     - In shift every register of the top behind these outputs takes its
       scan input, so their hold in shift is bounded 2.0 ns before the mean
       arrival. The scan outputs keep their bound (*Upstream PTM Bonding
       Engine: Integration Notes*, section 7.1).
     - ``check-flat-timing``, the top's sign-off ``slack`` check
   * - T33
     - The ``registers`` run's counter-clear step judged ``FREE_CELLS``
       5 us after the traffic ended. On seed 2 with ``+line_enable_skip`` a
       group's last fragment was committed behind an ID with a bad TC-CRC
       and kept its cell until the group's loss timer expired, 8 us later,
       so the step failed although no cell was lost.
     - minor (bench)
     - Fixed in the bench. The step reads the count again for up to
       ``LOSS_TIMEOUT`` + 8 cycles and 3 us before it judges it.
     - ``check-line-enable-skip`` seeds 1 to 4, ``registers``
