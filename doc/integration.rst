..
   ============================================================================
   integration.rst
   Notes for chip integration of the bonding engine
   ============================================================================

==============================================
Upstream PTM Bonding Engine: Integration Notes
==============================================

1 Block
=======

The engine is delivered as one hard block, ``bond_engine``, which contains
four placed copies of the partition ``bond_port``. The chip sees only the
ports of ``bond_engine``. Its outline is a rectangle of about 2.2:1, at the
time of writing 4442.88 x 1999.62 um (layout r18 in the run records), with
the four partitions along the south edge.

The views below are built by ``make views`` from the routed databases into
``build/views/bond_engine/`` and, for the partition, ``build/views/bond_port/``.
None of them is kept in the repository.

=====================  ======================================================
View                   File in ``build/views/bond_engine/``
=====================  ======================================================
GDS                    ``bond_engine.gds``, partitions and SRAMs merged
LEF                    ``bond_engine.lef``, supply pins on TopMetal2
Liberty                ``bond_engine_{slow,typ,fast}.lib``, functional mode
Netlist                ``bond_engine_synth.v``, ``bond_engine.v`` (final),
                       ``bond_engine_pg.v`` (final with supply pins)
SPEF                   ``bond_engine_slow.spef`` (maximum RC),
                       ``bond_engine_fast.spef`` (minimum RC)
SDC                    ``bond_engine_{func,shift}.sdc``
=====================  ======================================================

Each SDC is written from ``constraints/bond_engine.sdc`` on the extracted
layout with its mode set, so it stands alone. Its port budgets name the
register that was nearest the mean clock arrival at the slow and fast
corners, and it must be written again after any change to the layout. The
Liberty views are written one corner at a time from the functional SDC
without its input drivers, and hold the functional mode only. The SPEF files differ from
nominal in capacitance alone (12%), as the flow's timing reads them.

``make check-views-bond_engine`` reads the views back into a timing session
and compares the worst slack of every clock with the routed database. In
layout r18 the 116 DSP pins on the south edge reach 0.5 um below the die,
since their Metal4 shapes are centred on the edge. The GDS and the LEF
therefore extend to y = -0.5 um, and that check fails on it.

2 Pins and Floorplan
====================

The DSP pins of each partition lie on the south edge of the block, in line
with that partition, so that each DSP chip's bus runs straight from its pads
into its partition. Egress, the register port, the core clock and reset and
the test pins lie on the north edge. The pin list and every port's timing are
in the interface description, sections 2 and 3.

Signal routing inside the block uses Metal1 to TopMetal1. TopMetal2 carries
the chip's power over the whole block and must not be used for chip signals
over it.

3 Clocks and Resets
===================

``core_clk`` (141.312 MHz) enters mid-north and must come from the card's
synthesizer with its own low-skew source; the block's tree balances all five
blocks within 0.6 ns, with an insertion delay from the pin within 5.1 ns.
Each ``dspN_clk`` (70.656 MHz) is the forwarded clock of DSP chip N and may
stop at any time; the block detects a stop within 16 core cycles. ``scan_clk``
is used only in scan shift.

All resets are asynchronous and active low. ``core_rst_n`` resets the whole
block. Each ``dspN_rst_n`` resets port N's datapath on both clocks and may be
asserted while the other ports carry traffic, also with ``dspN_clk`` stopped.
The specification, section 4, gives what each reset does.

An assertion reaches every synchronizer within 7.0765 ns of the block's
reset pin. The chip adds its own route to the pin, and the block's timing
does not cover it. In scan shift the resets reach every register directly
and are timed like the other pins, changing from 0 to 10 ns after a
``scan_clk`` edge at the block's pins (specification, section 6.5).

4 Test
======

The block has full scan with muxed scan flops in ten chains, two per
partition (core clock and DSP clock) and two in the top, each with its own
``scan_in`` and ``scan_out`` port. ``scan_en`` selects shift and switches
every clock root to ``scan_clk``; ``test_mode`` bypasses the reset
synchronizers. Shift is timed at 40 ns. Capture uses the functional clocks
and is not a signed-off mode.

5 Power
=======

There is one 1.2 V supply, ``VDD`` and ``VSS``; the SRAM arrays take ``VDD``.
The block's grid ends in TopMetal2 straps, which the chip grid must join. The
static IR-drop budget of 3% per rail is shared: 1.5% inside each partition and
1.5% in the top's own grid.

6 Limits
========

The engine serves six lines per DSP chip, 24 lines in all, because six lines
bring a partition nearest its planned size; the two line-buffer SRAMs would
hold eight. A fragment whose transit time on its line exceeds the loss
timeout can be declared lost when the group's timer expires elsewhere; at the
reset timeout of 20 us this sets a payload limit of 457 octets for lossless
operation during a DSP stop (specification, section 3.4). The release path
takes at most 6 core cycles from decision to first word, in order and after
a loss (specification, section 5.2).
