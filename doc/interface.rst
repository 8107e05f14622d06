================================================
Upstream PTM Bonding Engine: Ports and Registers
================================================

1 Top Ports
===========

The top ``bond_engine`` has the ports listed in the following table. Each DSP
port N (0 to 3) has the same six ports with the prefix ``dspN_``. Widths
follow ``LINES``, which is 6. Every input except the clocks and resets is
captured by a register, and every output comes from a register. Reset values
hold while ``core_rst_n`` is low, and for the ``dspN_`` outputs also while
port N is in reset or its clock is stopped.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - Core clock, 141.312 MHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 
     - Reset of the whole design, active low.
   * - ``dspN_clk``
     - in
     - 1
     - 
     - 
     - DSP clock forwarded by DSP chip N, 70.656 MHz. It may stop.
   * - ``dspN_rst_n``
     - in
     - 1
     - async
     - 
     - Reset of port N's datapath, active low.
   * - ``dspN_data``
     - in
     - 16
     - ``dspN_clk``
     - 
     - Two octets of one line, the earlier in bits 15:8.
   * - ``dspN_line``
     - in
     - 4
     - ``dspN_clk``
     - 
     - Line of the word. Values of ``LINES`` or more are dropped and counted.
   * - ``dspN_valid``
     - in
     - 1
     - ``dspN_clk``
     - 
     - The word is valid.
   * - ``dspN_xoff``
     - out
     - ``LINES``
     - ``dspN_clk``
     - all 1
     - Bit l asks the DSP to stop sending line l.
   * - ``eg_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - An egress word is offered.
   * - ``eg_ready``
     - in
     - 1
     - ``core_clk``
     - 
     - The traffic manager takes the word.
   * - ``eg_data``
     - out
     - 32
     - ``core_clk``
     - 0
     - Four frame octets, the earliest in bits 31:24.
   * - ``eg_group``
     - out
     - 4
     - ``core_clk``
     - 0
     - Group of the word, on every word.
   * - ``eg_sof``
     - out
     - 1
     - ``core_clk``
     - 0
     - First word of a frame.
   * - ``eg_eof``
     - out
     - 1
     - ``core_clk``
     - 0
     - Last word of a frame.
   * - ``eg_bytes``
     - out
     - 2
     - ``core_clk``
     - 0
     - Valid octets minus 1 on the last word, 3 on other words.
   * - ``eg_err``
     - out
     - 1
     - ``core_clk``
     - 0
     - On the last word, the FCS failed or the frame lost a fragment.
   * - ``reg_req``
     - in
     - 1
     - ``core_clk``
     - 
     - Register request.
   * - ``reg_write``
     - in
     - 1
     - ``core_clk``
     - 
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``core_clk``
     - 
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - 
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - 0
     - One-cycle acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - 0
     - Read data in the acknowledge cycle, 0 for writes.
   * - ``scan_clk``
     - in
     - 1
     - 
     - 
     - Shift clock, 25 MHz.
   * - ``scan_en``
     - in
     - 1
     - 
     - 
     - Scan enable. Selects ``scan_clk`` on every clock root.
   * - ``test_mode``
     - in
     - 1
     - 
     - 
     - Bypasses every reset synchronizer by its raw pin.
   * - ``scan_in``
     - in
     - 10
     - ``scan_clk``
     - 
     - Chain inputs. Bits 2N+1:2N go to partition N, bits 9:8 to the top.
   * - ``scan_out``
     - out
     - 10
     - ``scan_clk``
     - 0
     - Chain outputs, tied to 0 until the chains are stitched.

2 Partition Ports
=================

The partition ``bond_port`` has the ports listed in the following table. The
top passes its raw ``core_rst_n`` and ``dspN_rst_n`` pins to each partition
and drives the partition's ``core_clk`` from its clock mux. The reset values
of the link outputs hold while the core side is cleared, as described in
section 6.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 11 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - Core clock from the top's clock mux.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 
     - Raw core reset pin.
   * - ``dsp_clk``
     - in
     - 1
     - 
     - 
     - Forwarded DSP clock. It may stop.
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - 
     - Raw port reset pin.
   * - ``dsp_data``
     - in
     - 16
     - ``dsp_clk``
     - 
     - As ``dspN_data``.
   * - ``dsp_line``
     - in
     - 4
     - ``dsp_clk``
     - 
     - As ``dspN_line``.
   * - ``dsp_valid``
     - in
     - 1
     - ``dsp_clk``
     - 
     - As ``dspN_valid``.
   * - ``dsp_xoff``
     - out
     - ``LINES``
     - ``dsp_clk``
     - all 1
     - As ``dspN_xoff``.
   * - ``link_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - A link word is offered.
   * - ``link_ready``
     - in
     - 1
     - ``core_clk``
     - 
     - The top takes the word.
   * - ``link_data``
     - out
     - 32
     - ``core_clk``
     - 0
     - Four payload octets, the earliest in bits 31:24.
   * - ``link_line``
     - out
     - 4
     - ``core_clk``
     - 0
     - Line within the port, 0 to ``LINES`` - 1.
   * - ``link_first``
     - out
     - 1
     - ``core_clk``
     - 0
     - First word of a fragment.
   * - ``link_last``
     - out
     - 1
     - ``core_clk``
     - 0
     - Last word of a fragment. Both flags are set on a one-word fragment.
   * - ``link_bytes``
     - out
     - 2
     - ``core_clk``
     - 0
     - Valid octets minus 1 on a last word, 3 on other words.
   * - ``link_seq``
     - out
     - 14
     - ``core_clk``
     - 0
     - Sequence ID of the fragment, on every word.
   * - ``link_sop``
     - out
     - 1
     - ``core_clk``
     - 0
     - Start-of-frame flag of the fragment, on every word.
   * - ``link_eop``
     - out
     - 1
     - ``core_clk``
     - 0
     - End-of-frame flag of the fragment, on every word.
   * - ``link_good``
     - out
     - 1
     - ``core_clk``
     - 0
     - On a last word, the TC-CRC passed and nothing was dropped.
   * - ``link_up``
     - out
     - 1
     - ``core_clk``
     - 0
     - The datapath is out of reset on both clocks and the DSP clock runs.
   * - ``cfg_req``
     - in
     - 1
     - ``core_clk``
     - 
     - Configuration request.
   * - ``cfg_write``
     - in
     - 1
     - ``core_clk``
     - 
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 8
     - ``core_clk``
     - 
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - ``core_clk``
     - 
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``core_clk``
     - 0
     - One-cycle acknowledge.
   * - ``cfg_rdata``
     - out
     - 32
     - ``core_clk``
     - 0
     - Read data in the acknowledge cycle, 0 for writes.
   * - ``scan_clk``
     - in
     - 1
     - 
     - 
     - Shift clock for the DSP-side clock mux.
   * - ``scan_en``
     - in
     - 1
     - 
     - 
     - Scan enable.
   * - ``test_mode``
     - in
     - 1
     - 
     - 
     - Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 2
     - ``scan_clk``
     - 
     - Bit 0 core-side chain, bit 1 DSP-side chain.
   * - ``scan_out``
     - out
     - 2
     - ``scan_clk``
     - 0
     - Chain outputs, tied to 0 until the chains are stitched.

3 Handshakes
============

3.1 DSP Bus
-----------

The DSP bus is sampled on the rising edge of the DSP clock. A word is
delivered when ``dsp_valid`` is 1. ``dsp_xoff`` is a per-line request and not
a handshake. The DSP's reaction time is 16 words of the line: from the first
rising edge of the DSP clock at which the DSP samples bit l at 1, it sends at
most 16 more words of line l until the bit falls. The partition's flow control
is sized for this reaction time. Bit l rises when line l has fewer than 24
free words of line buffer or 3 or more descriptor entries queued, and falls
when it has 32 or more free words and fewer than 3 entries. All bits are 1
while the DSP side is in reset.

A word that arrives for a line without room is dropped and the open fragment
of that line ends bad (counted in ``ABORTS``). A fragment start that would
give its line more than 6 descriptor entries, or that finds the descriptor
FIFO full, is refused in the same way. Only a line that ignores ``dsp_xoff``
asks for more than 6 entries. Words presented while the DSP side is in reset
are ignored and not counted.

3.2 Link
--------

A word is transferred in every cycle in which ``link_valid`` and
``link_ready`` are both 1. ``link_valid`` never waits for ``link_ready``, and
every field holds while ``link_valid`` is 1 and ``link_ready`` is 0. The
fields are meaningful only while ``link_valid`` is 1. ``link_ready`` is
registered in the top and can be 0 in any cycle.

Words go in chunks of up to 16 words of one line. A chunk ends at every 16-word
boundary of its fragment, counted from the fragment's first word, and at the
fragment's last word. The words of a chunk are consecutive on the link, with
no word of another line between them.

``link_valid`` is 0 in every cycle in which ``link_up`` is 0. When
``link_up`` falls, the rest of every fragment whose first word was already
sent is dropped, and after ``link_up`` rises each line restarts at the first
word of a fragment. The top accepts nothing on a link while its ``link_up`` is
0.

3.3 Register Port and Configuration Sub-Port
--------------------------------------------

The register port (``reg_``) and the configuration sub-port (``cfg_``) use the
same handshake. The requester raises ``req`` with ``write``, ``addr`` and
``wdata`` and holds all of them until the cycle in which ``ack`` is 1. ``ack``
is a one-cycle pulse, and ``rdata`` is valid in that cycle (0 for a write).
The requester drops ``req`` in the cycle after ``ack`` for at least one cycle.
Every request is acknowledged, including one to an unknown address, which
reads 0 and ignores a write.

The answer times are listed in the following table, counted from the first
cycle in which the request is present at the port.

=============================================  ======================
Request                                        ``ack`` at the latest
=============================================  ======================
``cfg_`` request to a partition                4 core cycles
``reg_`` request to a top register             4 core cycles
``reg_`` request forwarded to a partition      10 core cycles
=============================================  ======================

A partition answers also while its datapath is in reset, because its
registers and its ``cfg_`` port are on ``core_rst_n`` only.

3.4 Egress
----------

A word is transferred in every cycle in which ``eg_valid`` and ``eg_ready``
are both 1. ``eg_valid`` never waits for ``eg_ready``, and every field holds
while ``eg_valid`` is 1 and ``eg_ready`` is 0. ``eg_ready`` reaches flops
only, and a two-entry skid buffer takes the words that are in flight when it
falls. One word per core cycle leaves while ``eg_ready`` is 1.

Words of two groups can interleave, and each word carries ``eg_group``. The
words of one group are in order. ``eg_sof`` marks the first word of a frame
and ``eg_eof`` its last. ``eg_bytes`` gives the valid octets minus 1 on the
last word and is 3 on every other word. ``eg_err`` on the last word reports an
FCS failure or a lost fragment. A frame that loses a fragment after its first
word has left ends at once with an error word, with ``eg_eof`` = 1,
``eg_err`` = 1, ``eg_bytes`` = 0 and data 0.

4 Timing at the Ports
=====================

The port budgets are listed in the following table. Delays are external
delays relative to the named clock at the block's port, at the slow corner
for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Clock
     - Budget
   * - ``dspN_data``, ``dspN_line``, ``dspN_valid``
     - ``dspN_clk``
     - Input delay 9.2 ns maximum, 2.0 ns minimum, timed at the pin.
   * - ``dspN_xoff``
     - ``dspN_clk``
     - Output delay 9.2 ns (65% of the period), timed at the pin.
   * - ``eg_*``
     - ``core_clk``
     - Input and output delay 3.2 ns.
   * - ``reg_*``
     - ``core_clk``
     - Input and output delay 3.5 ns.
   * - ``link_*``, ``cfg_*`` (partition)
     - ``core_clk``
     - Registered at both ends and timed flat across the hierarchy. In the
       partition's own constraints, input and output delay 3.5 ns.
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - Input and output delay 10 ns in shift.
   * - ``core_rst_n``, ``dspN_rst_n``
     - none
     - Asynchronous. Each drives only a synchronizer's first stage, and the
       synchronized resets meet recovery and removal at both corners.
   * - ``scan_en``, ``test_mode``
     - none
     - Constant within each signed-off mode.

Skew must stay within 0.6 ns in each clock domain, with ``core_clk`` counted
across all five blocks. Insertion from the block port must stay within 5.1 ns
for ``core_clk`` and 3.5 ns for each DSP clock.

5 Registers
===========

5.1 Register Rules
------------------

Addresses are word addresses. Counters are 32 bits wide and wrap. A write of
any value clears a counter. Every event is counted, and a counter that has
several events in one cycle (for example ``DROPPED`` or ``LOST``) adds them
all. Unknown addresses and bits not listed read 0 and ignore writes.

5.2 Top Registers
-----------------

The top's registers are listed in the following table. Group registers repeat
for g = 0 to 15 and line-map registers for p = 0 to 3 and l = 0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 14 49

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 32'h424F_4E44
     - Design identifier.
   * - 0x001
     - LOSS_TIMEOUT
     - RW
     - 2826
     - [23:0] loss timeout in core cycles (20 us). A new value applies to
       timers that start or restart after the acknowledge cycle of the
       write. The expiry is decided ``LOSS_TIMEOUT`` - 15 cycles after the
       timer's start (specification section 5.2).
   * - 0x002
     - PORT_STATUS
     - RO
     - 0
     - [3:0] ``link_up`` of ports 0 to 3.
   * - 0x003
     - FREE_CELLS
     - RO
     - 256
     - [8:0] free cells of the reorder buffer.
   * - 0x004
     - CELL_RESERVE
     - RW
     - 16
     - [8:0] cells kept for fragments expected next. Values below 4 (one
       spare cell for each port) are not supported.
   * - 0x005
     - GROUP_CAP
     - RW
     - 32
     - [8:0] cap on the cells of one group's committed fragments, checked
       when a fragment that is not expected next commits (Specification,
       section 3.5).
   * - 0x040 + 16p + l
     - LINE_MAP
     - RW
     - 0
     - [3:0] group, [4] enable. Lines ``LINES`` or more read 0 and ignore
       writes. A change applies from the next first word on the line.
   * - 0x100 + 16g + 0
     - GROUP_CFG
     - RW
     - 0x100
     - [0] enable (reset 0), [8:4] window 1 to 16 (reset 16). A written 0
       reads back 1 and a value above 16 reads back 16.
   * - 0x100 + 16g + 1
     - GROUP_STATE
     - RO
     - 0
     - [13:0] expected ID, [16] synchronized, [17] loss timer running.
   * - 0x100 + 16g + 2
     - FRAMES
     - counter
     - 0
     - Frames sent (last words).
   * - 0x100 + 16g + 3
     - FRAME_ERRORS
     - counter
     - 0
     - Frames sent with ``eg_err``.
   * - 0x100 + 16g + 4
     - RELEASED
     - counter
     - 0
     - Fragments released.
   * - 0x100 + 16g + 5
     - LOST
     - counter
     - 0
     - Fragments declared lost.
   * - 0x100 + 16g + 6
     - DROPPED
     - counter
     - 0
     - Fragments discarded: bad TC-CRC, late, beyond the window, duplicate,
       no cell, cap, evicted, aborted by link down.
   * - 0x800 + 0x100p + a
     - port p, address a
     - as 5.3
     - as 5.3
     - Forwarded over ``cfg_`` to partition p with ``cfg_addr`` = a.

A group's enable gates admission only. A fragment of a line mapped to a
disabled group is dropped at its commit and counted in that group's
``DROPPED``. Fragments already committed are released as usual. A group whose
enable is cleared becomes unsynchronized once its waiting fragments are gone,
and synchronizes on its next intact fragment when it is enabled again. A
fragment of a line whose ``LINE_MAP`` enable is 0 is dropped without a count.

5.3 Partition Registers
-----------------------

The partition's registers are listed in the following table. Line registers
repeat for l = 0 to ``LINES`` - 1. They are reset by ``core_rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 10 51

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - PORT_STATUS
     - RO
     - status
     - [0] ``link_up``, [1] DSP-side datapath in reset, [2] DSP clock
       stopped.
   * - 0x01
     - BAD_LINE_WORDS
     - counter
     - 0
     - Bus words with ``dsp_line`` of ``LINES`` or more.
   * - 0x02
     - LINE_ENABLE
     - RW
     - all 1
     - [``LINES`` - 1:0]. A disabled line drops its words without a count
       from the first DSP cycle after the synchronized enable falls. A
       packet open at that moment is ended bad, as a sync loss ends it,
       with a filler end word and one count in ``ABORTS``. A last word whose
       end record is still waiting goes out with its own verdict. The sync
       state is kept while the line is disabled, and on re-enable the rest
       of the current codeword is skipped, as after a coding error.
   * - 0x10 + 8l + 0
     - LINE_STATUS
     - RO
     - 0
     - [1:0] sync state (0 HUNT, 1 PRESYNC, 2 SYNC), [2] packet open.
   * - 0x10 + 8l + 1
     - FRAGMENTS
     - counter
     - 0
     - Fragments sent with ``link_good`` = 1.
   * - 0x10 + 8l + 2
     - CRC_ERRORS
     - counter
     - 0
     - Fragments ended with a TC-CRC mismatch or shorter than 5 octets.
   * - 0x10 + 8l + 3
     - SYNC_LOSSES
     - counter
     - 0
     - Transitions from SYNC to HUNT.
   * - 0x10 + 8l + 4
     - CODING_ERRORS
     - counter
     - 0
     - Bad sync octets in SYNC and bad control characters.
   * - 0x10 + 8l + 5
     - ABORTS
     - counter
     - 0
     - Fragments ended bad for overflow, length, sync loss, coding error,
       link down or line disable.

6 Resets at the Ports
=====================

The behaviour at the ports during and after each reset is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - Every output at its reset value. No request is acknowledged and no
       word is accepted.
     - A ``reg_`` request raised in the first cycle after the pin rises is
       held by the requester and acknowledged within the time of section 3.3
       counted from the release of the units, three cycles after the pin
       rises. Registers hold their reset values, so lines must be
       mapped and groups enabled again. Each DSP side then leaves reset
       through its synchronizer and accepts words as after ``dspN_rst_n``.
   * - ``dspN_rst_n``
     - Port N: ``link_up`` and ``link_valid`` 0, link outputs cleared through
       their D inputs, ``dspN_xoff`` all 1, bus words ignored. The register
       port answers for port N.
     - The DSP side leaves reset within 4 core cycles and 3 ``dspN_clk``
       cycles after the pin rises, with the clock running. Words are accepted
       from the first ``dspN_clk`` edge after the DSP side leaves reset.
       ``dspN_xoff`` falls after the second such edge. ``link_up`` rises once
       both sides are out of reset.
   * - DSP clock stopped
     - Detected after 16 core cycles without an edge. Port N then behaves as
       in its reset, with ``PORT_STATUS[2]`` = 1.
     - When the clock runs again, the DSP side is reset and released through
       its synchronizer, and ``link_up`` rises as after a port reset.

A word sampled at one of the last three ``dspN_clk`` edges before
``dspN_rst_n`` falls or the clock stops may be dropped without being counted.

7 Requests that Meet
====================

Where two requests can meet on one address or resource, the outcome or the
freedom of the order is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Requests
     - Resource
     - Outcome
   * - Register write and a counter increment in one cycle
     - a counter
     - The write wins and the counter reads 0 afterwards.
   * - Register read and a counter increment in one cycle
     - a counter
     - The order is free. The read returns the value before or after the
       increment.
   * - Several increments of one counter in one cycle
     - a counter
     - All are counted.
   * - Commit that fills the expected slot and an expiry of the same group in
       one cycle
     - group state
     - The fill wins. The fragment is committed and released, and nothing is
       declared lost.
   * - Commit of a later ID and an expiry of the same group in one cycle
     - group state
     - The commit is checked against the expected ID of the cycle. The expiry
       then moves to the lowest valid ID, including the one just committed.
   * - Two fragments with one ID of one group, in any cycles
     - a slot
     - The first committed wins. Commits are checked one per cycle, and the
       check and the valid bit are set in one cycle, so the second sees the
       valid bit (or a late ID) and is dropped as a duplicate.
   * - Link abort (``link_up`` falls) and a fragment's last word
     - commit pipeline
     - A last word accepted before ``link_up`` fell is committed or discarded
       by its own check. The abort follows it as a marker and frees only the
       assemblies still open.
   * - Two assemblers writing one bank in one cycle
     - a reorder bank
     - The bank arbiter serves the assemblers round robin after the reader.
       The loser waits, and its link can see ``link_ready`` = 0. The order
       among assemblers is free.
   * - Release reader and an assembler on one bank
     - a reorder bank
     - The reader goes first.
   * - Release read and commit write
     - slot table port
     - The read goes first. The commit check, the valid bit and the slot
       write happen together in a later cycle with no read.
   * - Several groups ready to release
     - release loop
     - One group a cycle, round robin. The order among groups is free.
   * - A group leaving loss while another fragment is being read
     - release reader
     - The group takes the reader at the next word boundary and the other
       fragment is suspended. Words of one group stay in order, and the
       order among groups is free.
   * - Cell allocations and frees in one cycle
     - free list
     - A freed cell rejoins the free list at the end of the cycle and can be
       allocated from the next. No cell is lost or given out twice.
   * - Eviction and a fragment between its commit request and its commit
     - cells
     - Such a fragment is never a victim, and neither is a released one.
   * - Eviction and an expiry of the victim's group in one cycle
     - cells
     - The victim is neither the expected fragment of the cycle nor the one
       that the expiry makes expected.
   * - Skip of the expected ID and a first word of a later ID in one cycle
     - group state
     - The first word counts from the next cycle, and the skip check is made
       again.
   * - ``LINE_MAP`` or ``GROUP_CFG`` write and a fragment in flight
     - line and group tables
     - The fragment keeps the group taken at its first word. The new value
       applies from the next first word.
   * - ``CELL_RESERVE`` or ``GROUP_CAP`` write and an admission
     - admission
     - The new value applies from the next cycle.
   * - ``cfg_`` access and a port reset
     - partition registers
     - The access is answered normally.
