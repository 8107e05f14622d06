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
ports of ``bond_engine``. The hand-off layouts are partition layout r31,
built from commit 6bebb49, and top layout r29, which the top's flow of that
commit gives unchanged from release 1.3 (section 11). Every figure in this
document comes from one of the runs listed below, and names its run by the
short name in the first column.

==============  ===============  ============================================================
Run             Layout           Content and result
==============  ===============  ============================================================
partition run   bond_port r31    Full sign-off run at commit 1225eb7 with the record written,
                                 the kit's extra DRC rules included. Signed off, 29 checks
                                 passed.
release run     r31 and r29      ``make signoff`` with ``signoff run --release`` in a fresh
                                 clone of commit 9a56115 (release 1.4), with an empty build
                                 folder and ``HOME``: both layouts rebuilt, both levels
                                 signed off, the project's own checks run.
top run         bond_engine r29  The release run's sign-off of the top, on the partitions'
                                 views of layout r31. Signed off, 31 checks passed.
checks run      r31 and r29      The release run's own checks (``make -k checks``):
                                 floorplan, clocks, flat and reset timing, reset X, scan
                                 flush, release latency, commit visibility, flow control,
                                 stop/restart on the final netlists, views and the
                                 partition's abstract. Every check passed.
density run     r31 and r29      ``make density`` at commit 6bebb49, the kit's density deck
                                 alone on the two final GDS files.
record run      r31 and r29      ``make signoff`` with ``signoff run --record`` at commit
                                 79c6f01, from an empty build folder: both layouts rebuilt
                                 bit for bit, both levels signed off in full with the kit's
                                 extra DRC rules (29 and 30 checks passed), the project's
                                 own checks run, every one passed.
==============  ===============  ============================================================

The layouts carry the fixes of review rows T13 (the release reader's
rotation), T21 (per-group entry registers and the release decision paced
to the packer), T22, T25 to T29 and T31 and, in part, T20 (descriptor
entries counted per line). The top's core
reset reaches each unit through a register of its own (*Upstream PTM
Bonding Engine: Design Specification*, section 4).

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
without its input drivers, and hold the functional mode only. The SPEF
files differ from nominal in capacitance alone (12%), as the flow's timing
reads them. In shift the partition's DSP side runs on ``scan_clk``, which
its functional views do not show, so a top that times shift must read the
partition's shift views (``bond_port_shift_{slow,typ,fast}.lib`` in
``build/views/bond_port/``). ``make check-views-bond_engine`` and
``check-views-bond_port`` read the views back into a timing session, the
top in shift on those shift views, and compare them with the routed
databases. On layouts r31 and r29 (record run), every clock's worst slack
agreed exactly in both modes at both corners, no endpoint was
unconstrained, and the LEF's pins, sides and supplies and the GDS's top
cell and outline passed. Note that the top in shift, timed on the
partitions' shift views, reads a worst hold slack of -0.191 ns at the slow
corner and -0.120 ns at the fast corner, in the views and the routed
database alike (record run). The read-back compares the two and does not judge the
sign, and the flat timing of section 7.1 reads +0.102 ns. Nine endpoints in
functional mode have a bounded setup path and no hold check, because the
raw resets' hold side is a false path: the eight reset pins of the
partitions at the top (setup slack 2.165 ns or more against the top's
4.0 ns share) and the partition's ``dsp_rst_n`` synchronizer input
(0.975 ns). The read-back lists them and sets them aside, and ``make
check-views-reset-case`` shows that it fails on them once the resets' path
delay bounds are taken out of the SDC.

2 Outline and Pins
==================

2.1 Outline
-----------

The outlines are listed below, from the final DEFs. The four partitions sit
in a row along the south edge of the top, at y = 45.36 um and x = 30.24,
1133.28, 2236.32 and 3339.36 um, with channels of 29.76 um between them.

===========  ======  ==========================  ==========================  ===========
Block        Layout  Die (um)                    Core (um)                   Die area
===========  ======  ==========================  ==========================  ===========
bond_engine  r29     4442.88 x 1999.62           4382.40 x 1939.14           8.884 mm2
bond_port    r31     1073.28 x 1081.08           1065.60 x 1073.52           1.160 mm2
===========  ======  ==========================  ==========================  ===========

2.2 Pin Map
-----------

Every signal pin of the top is on Metal4, 0.2 um wide, at a pitch of at
least 0.96 um, and lies inside the die. The pin groups of layout r29 are
listed below, taken from the PINS section of its final DEF. The x range is
that of the pin centres, and the north pins stand at y = 1999.26 um, the
south pins at y = 0.50 um.

======================  =====  =====  ============================  =============
Group                   Side   Pins   Ports                         x (um)
======================  =====  =====  ============================  =============
Egress                  north  43     ``eg_*``                      1722.2-1762.6
Clock, reset, mode      north  25     ``core_clk``, ``core_rst_n``  2171.5-2271.4
and scan                              ``test_mode``, ``scan_clk``
                                      ``scan_en``, ``scan_in``
                                      ``scan_out``
Register port           north  79     ``reg_*``                     2281.9-2414.4
DSP port 0              south  29     ``dsp0_*``                    507.4-626.4
DSP port 1              south  29     ``dsp1_*``                    1610.4-1729.4
DSP port 2              south  29     ``dsp2_*``                    2713.4-2832.5
DSP port 3              south  29     ``dsp3_*``                    3816.5-3935.5
======================  =====  =====  ============================  =============

The north edge holds 147 signal pins and the south edge 116. Each DSP
group holds the clock, the reset, 16 data, 4 line, the valid and 6
``dspN_xoff`` pins, in line with its partition's own DSP pins, so that
each DSP chip's bus runs straight from its pads into its partition. The
checks run confirms these sides (147 north, 116 south, and 144 north and
29 south on the partition). The ports and their timing are in
*Upstream PTM Bonding Engine: Ports and Registers*, sections 1 and 4.

Signal routing inside the block uses Metal1 to TopMetal1 in the top and
Metal1 to Metal5 in the partitions. TopMetal2 carries the block's supply
straps over the whole die and must not be used for chip signals over it.

3 Clocks
========

``core_clk`` (141.312 MHz) enters at the middle of the north edge and must
come from the card's synthesizer with its own low-skew source. Each
``dspN_clk`` (70.656 MHz) is the forwarded clock of DSP chip N, enters in
its port's south group and may stop at any time. A pause of 16 core cycles
without an edge counts as a stop, and ``link_up`` falls and ``dspN_xoff``
goes all 1 about 21 core cycles after the last edge. ``scan_clk`` (25 MHz)
is used only in scan shift.

The measured trees are listed below. The figures come from the clock
report of the record run, which times the top flat with the partitions'
netlists and the flow's extraction. The limits are those of
*Upstream PTM Bonding Engine: Design Specification*, sections 6.3 and 6.4.

============  ======  ======  ================  =========  =========================
Clock         Corner  Sinks   Insertion (ns)    Skew (ns)  Limits (skew, insertion)
============  ======  ======  ================  =========  =========================
core_clk      slow    20463   3.448-3.794       0.346      0.6, 5.1
core_clk      typ     20463   2.211-2.489       0.278      0.6, 5.1
core_clk      fast    20463   1.510-1.757       0.247      0.6, 5.1
dspN_clk      slow    1904    2.271-2.339       0.068      0.6, 3.5
dspN_clk      typ     1904    1.451-1.494       0.043      0.6, 3.5
dspN_clk      fast    1904    0.985-1.033       0.048      0.6, 3.5
============  ======  ======  ================  =========  =========================

The ``core_clk`` sinks are those of all five blocks, the SRAM clock pins
included. The four DSP trees agree within 1 ps. Counted from the
partition's own pins, the partition's core side sees ``core_clk`` at 1.276
to 1.327 ns and its DSP side ``dsp_clk`` at 2.185 to 2.253 ns at the slow
corner (record run). The top's own 11,857 registers see ``core_clk`` at a mean of
3.398 ns at the slow corner and 1.498 ns at the fast corner (top run). The
egress and register budgets of section 7 are taken at the top's mean
arrival. The chip's registers on those ports must be clocked at that
arrival, or the difference comes out of the budgets of section 8.

4 Resets
========

All resets are asynchronous and active low. Their effects are given in
*Upstream PTM Bonding Engine: Design Specification*, section 4, and the
behaviour at the ports in *Upstream PTM Bonding Engine: Ports and
Registers*, section 6. Each reset alone does the following.

* ``core_rst_n`` resets the whole block, every partition's core and DSP
  sides included. No line is mapped and no group is enabled afterwards.
* ``dspN_rst_n`` resets port N's datapath on both clocks, and the top drops
  port N's open assemblies. The port's counters and line enables are kept,
  and the other ports carry on. It may be
  asserted while ``dspN_clk`` is stopped.
* A stop of ``dspN_clk`` acts as ``dspN_rst_n`` from its detection, and the
  DSP side stays in reset until the clock runs again.

Each block synchronizes its own resets with two stages. In the top, the
synchronized ``core_rst_n`` reaches each of 12 units through a register of
its own, which the synchronizer clears and the next edge sets, so every
unit leaves reset in the same cycle, three ``core_clk`` edges after the pin
rises. ``dspN_rst_n`` is synchronized to ``core_clk`` and has no
asynchronous assertion, so ``core_clk`` must run for a port reset to take
effect. The core side is cleared first, and only then is the DSP side reset
asynchronously. The DSP side is released through a two-stage ``dspN_clk``
synchronizer once the pin is high again and the clock runs. In
``test_mode`` every synchronizer and unit register is bypassed by its raw
pin.

The timing of the raw resets is given in section 7.2. The chip's own route
to the reset pins is outside the block's timing.

5 Scan and Test Mode
====================

The block has full scan with muxed scan flops in ten chains, each with its
own ``scan_in`` and ``scan_out`` port. No chain mixes clock domains. The
chains of layouts r31 and r29 are listed below, as the flow stitched them
and the checks run's scan flush traced them.

==============  ============  ============  ==============
Chain           Block         Clock         Scan flops
==============  ============  ============  ==============
2N              partition N   ``core_clk``  2147
2N + 1          partition N   ``dspN_clk``  1902
8               top           ``core_clk``  5928
9               top           ``core_clk``  5929
==============  ============  ============  ==============

Chains 0 to 7 reach the partitions through buffers in the top. The block
holds 28,053 scan flops in all. ``scan_en`` high selects shift and switches
every clock root to ``scan_clk``, and ``test_mode`` high bypasses the reset
synchronizers. Shift is timed at 40 ns with both pins high, and the checks
run's scan flush passes on all ten chains of the final netlists. Capture
uses the functional clocks and is not a signed-off mode.

6 Power
=======

6.1 Grid and Pins
-----------------

There is one 1.2 V supply, ``VDD`` and ``VSS``, and the SRAM arrays take
``VDD``. A partition has Metal1 rails, Metal5 straps across its SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are its supply pins. The
top adds Metal1 rails, Metal5 straps over its SRAMs, TopMetal1 straps, a
TopMetal1 and TopMetal2 ring, and TopMetal2 straps over the whole die that
join the partitions' TopMetal1 pins. The supply pins are listed below, from
the final DEFs.

===========  ======  =========  ======================================================
Block        Rail    Layer      Pin shapes
===========  ======  =========  ======================================================
bond_engine  VDD     TopMetal2  25 horizontal straps of 4.0 um at 75.6 um pitch,
                                2 ring sides of 5.0 um, 27 shapes
bond_engine  VSS     TopMetal2  26 straps of 4.0 um, 2 ring sides of 5.0 um, 28 shapes
bond_port    VDD     TopMetal1  14 vertical straps of 2.2 um at 75.6 um pitch over
                                the full height, 42 shapes
bond_port    VSS     TopMetal1  14 straps as VDD, offset by 37.8 um, 42 shapes
===========  ======  =========  ======================================================

The chip's grid must join the top's TopMetal2 straps. The drop in the
chip's grid and package up to those pins is outside the block's budget.

6.2 IR Drop and Power
---------------------

Static IR drop is limited to 3% per rail, split as 1.5% in each partition
and 1.5% in the top (*Upstream PTM Bonding Engine: Design Specification*,
section 9). The measured drops are listed below. They are static figures
with ideal supplies at the block's own supply pins, and the power behind
them is the estimate given after the table.

===========  ======  ==============  ====  ==================  ============  ===========
Block        Layout  Run             Rail  Drop                Of the 1.5%   Of the 3%
                                                               share         limit
===========  ======  ==============  ====  ==================  ============  ===========
bond_engine  r29     top run         VDD   0.205% (2.46 mV)    13.6%         6.8%
bond_engine  r29     top run         VSS   0.194% (2.33 mV)    12.9%         6.5%
bond_port    r31     partition run   VDD   0.0789% (0.947 mV)  5.3%          2.6%
bond_port    r31     partition run   VSS   0.0857% (1.028 mV)  5.7%          2.9%
===========  ======  ==============  ====  ==================  ============  ===========

The drops of the two levels add to 0.28% on VDD and 0.27% on VSS, about a
tenth of the 3% limit or less.

Power is estimated at the typical corner (1.20 V, 25 C) from the activity
of the workload run, which runs without cell delays and so leaves out
glitch power. The partition takes 28.56 mW (partition run). The block
takes 184.7 mW (top run), which counts each partition at its own run's
power. At 1.2 V it draws about 152 mA.

7 Timing Constraints
====================

7.1 Modes and Port Budgets
--------------------------

Each level's constraints define two modes, set by ``BOND_MODE``. Both set
derates of 0.95 and 1.05 on cells and nets, drive every input from
``sg13g2_buf_4``, load every output with 10 fF and limit fanout to 8. The
functional mode defines ``core_clk`` at 7.0765 ns and each ``dspN_clk`` at
14.153 ns with 3% setup and 50 ps hold uncertainty, and holds ``scan_en``
and ``test_mode`` at 0. The shift mode defines ``scan_clk`` at 40 ns with
1.2 ns setup uncertainty, holds ``scan_en`` and ``test_mode`` at 1 and the
DSP clocks at 0, and times every port on ``scan_clk``. The port budgets of
the top's functional mode are listed below. The two slack columns give the
worst slack at the pins in the flow's timing of layout r26 (the top on the
partitions' views and its own extraction), at the slow corner for setup and
the fast corner for hold. They were measured on layout r26 and not
repeated on layouts r31 and r29.

====================================  ================  ===========  ============  ==========  ==========
Ports                                 Reference         Input delay  Output delay  Setup       Hold
                                                        max / min    max / min     slack (ns)  slack (ns)
====================================  ================  ===========  ============  ==========  ==========
``dspN_data``, ``_line``, ``_valid``  ``dspN_clk`` at   9.2 / 2.0                  +3.742      +1.526
                                      the pin
``dspN_xoff``                         as above                       9.2 / 0.0     +1.101      +1.234
``eg_ready``                          ``core_clk`` at   3.2 / 0.0                  +0.612      +0.232
                                      mean arrival
``eg_*`` outputs                      as above                       3.2 / 0.0     +2.114      +0.083
``reg_*`` inputs                      as above          3.5 / 0.0                  +0.852      +0.227
``reg_ack``, ``reg_rdata``            as above                       3.5 / 0.0     +1.177      +0.096
``scan_in``, ``scan_out`` in func     chain's clock at  2.0 / 0.0    2.0 / 0.0     +0.516      +0.221
                                      mean arrival      or 5.5 / 0   or 5.5 / 0
====================================  ================  ===========  ============  ==========  ==========

The scan ports take 2.0 ns on the core chains and 5.5 ns on the DSP
chains. In shift every scan and functional port of the top has 10 ns at
each end, and 14 ns at a partition pin. A partition's functional outputs
may change up to 2.0 ns before the mean arrival in shift, since every
register of the top behind them takes its scan input then. The
partition's own functional budgets are 3.5 ns on its link and
configuration ports and 9.4 ns on ``dsp_xoff``, which keeps 0.2 ns for the
top's clock and data wires between the die edge and the partition. The
partition run counts 10 timing exceptions. The top run counts 8.

The worst slacks of each level are listed below, from the partition run
and the top run. The top is timed on the partitions' Liberty views.

===========  ======  =====  ===================  =================
Block        Layout  Mode   Setup, slow (ns)     Hold, fast (ns)
===========  ======  =====  ===================  =================
bond_engine  r29     func   +0.118               +0.102
bond_engine  r29     shift  +20.745              +0.102
bond_port    r31     func   +0.854               +0.102
bond_port    r31     shift  +18.415              +0.036
===========  ======  =====  ===================  =================

The checks run times the top flat with the partitions' netlists and the
flow's extraction. It reads +0.003 ns setup at the slow corner (the
release reader's ``pace_free`` register) and +0.102 ns hold at the fast
corner in functional mode, and +20.598 ns and +0.102 ns in shift.

7.2 Reset Timing
----------------

The constraints split the functional bound of the raw resets at the
partition pin, 4.0 ns for the top's route and 3.0 ns behind the partition
pin, and time the resets in shift as inputs on ``scan_clk`` (0 to 10 ns at
the top's pins, 0 to 14 ns at a partition pin). *Upstream PTM Bonding
Engine: Design Specification*, section 6.5, derives both. Recovery and
removal of every reset tree pass at both corners in both modes in the
checks run, flat and per level. The tightest figures are listed below.
Every tree is in the checks run's logs
(``build/checks/bond_engine/reset_timing_*.log`` and
``build/checks/bond_port/reset_timing_*.log``), and
``runs/reset_timing_r26.txt`` holds the trees of layouts r21 and r26.

=================================================  =========  ======  ==========
Reset tree (root)                                  Check      Corner  Slack (ns)
=================================================  =========  ======  ==========
Top flat: ``u_reset_fanout.copy[8]`` (2386 pins)   recovery   slow    +0.543
Top flat: ``u_reset_sync.stage2`` (12 pins)        removal    fast    +0.230
Top flat: ``u_reset_fanout.copy[6]`` (510 pins)    removal    fast    +0.250
Top flat: partition core synchronizers (1851)      removal    fast    +0.319
Top flat: partition DSP synchronizers (1312)       removal    fast    +0.420
Top flat, shift: ``dsp0_rst_n`` (1314 pins)        removal    fast    +0.477
Partition alone, shift: ``core_rst_n`` (1856)      removal    fast    +0.383
Partition alone, shift: ``dsp_rst_n`` (1314)       removal    fast    +0.303
=================================================  =========  ======  ==========

8 Budgets at the Pads
=====================

The chip's pads, board and neighbours must fit into the budgets below,
given at the block's pins. They are those that layouts r31 and r29 were
built and signed off with.

``dspN_data``, ``dspN_line``, ``dspN_valid``
   Valid no later than 9.2 ns after the ``dspN_clk`` edge at the block's
   pin and held at least 2.0 ns after it. Clock and data both cross the
   chip's pads, so a difference between their pad delays comes out of
   these budgets.

``dspN_xoff``
   The block drives it within 14.153 - 0.4246 - 9.2 = 4.53 ns of the
   ``dspN_clk`` edge at its pin, with 1.19 ns to spare in layout r29 (top
   run). That leaves 9.2 ns for the pads, the board and the DSP's setup on
   its own clock.

``eg_*``
   3.2 ns of each core period for the chip's side, in both directions,
   counted from the block's mean register clock (3.398 ns after the
   ``core_clk`` pin at the slow corner, 1.498 ns at the fast corner). The
   minimum delays are 0 ns, so the chip's inputs to the block must not
   change before that edge, and the chip's capturing registers may need no
   hold time beyond it.

``reg_*``
   3.5 ns of each core period, in both directions, on the same reference.

``core_rst_n``, ``dspN_rst_n``
   Asynchronous in the functional mode. In shift the tester must change
   them within 0 to 10 ns after a ``scan_clk`` edge at the block's pins, as
   every other pin.

``scan_*``, ``test_mode``
   10 ns at each end of the 40 ns shift period. ``scan_en`` and
   ``test_mode`` are held constant within each mode.

9 Limits
========

The engine serves six lines per DSP chip, 24 lines in all, because six lines
bring a partition nearest its planned size. The two line-buffer SRAMs would
hold eight. A fragment whose transit time on its line exceeds the loss
timeout can be declared lost when the group's timer expires elsewhere. At
the reset timeout of 20 us this sets a payload limit of 457 octets for
lossless operation during a DSP stop (*Upstream PTM Bonding Engine: Design
Specification*, section 3.4). The reorder window sets a lower limit on every
fragment, a frame's last one included, which grows with the group's lines and
its largest fragment. It is 67, 112 and 164 octets in groups of two, three
and four lines whose fragments have one size, so the guarantee does not cover
a group of two or more lines that carries 64-octet frames (section 5.4 of the
same document).

A line that obeys ``dsp_xoff`` keeps every fragment only while the other
lines of its port hold 10 descriptor entries or fewer together, since the
16 entries do not hold the share of 6 for each of six lines (review row
T20, partly fixed). The DSP must stop a line within 16 bus words of the
line's ``dsp_xoff`` bit rising (*Upstream PTM Bonding Engine: Ports and
Registers*, section 3.1).

The project's listed misses (``make -k misses``) show T20 on the RTL.

A released fragment's first word leaves 6 core cycles after the release
decision while ``eg_ready`` is high. A group's next fragment that follows
its own words in the reader leaves after them, back to back, and is not
held to that figure (*Upstream PTM Bonding Engine: Design Specification*,
section 5.2).

10 Layer Density and Fill
=========================

The block carries no metal fill, and no active or poly fill either. The
final stage of each level places only the filler cells ``sg13g2_fill_1`` to
``sg13g2_fill_8``, so every density rule of the kit that the block fails
must be met by the chip's fill. The kit's density deck measures top layout
r29 with partition layout r31 over its die of 8.884 mm2 as listed below
(density run). The limits
are those of the deck's rules, global over the whole area and local in any
800 x 800 um window, and the last column gives the fill that brings the
block's own area to the global minimum.

=========  =========  ====================================  =====================  =======================
Layer      Block (%)  Global rule and limit (%)             Window rule and        Fill to the global
                                                            limit (%)              minimum
=========  =========  ====================================  =====================  =======================
Activ      33.05      AFil.g min 35.00, AFil.g1 max 55.00   AFil.g2, g3: 25 to 65  1.95 points, 0.173 mm2
GatPoly    22.09      GFil.g min 15.00                                             none
Metal1     26.45      M1.j min 35.00, M1.k max 60.00        M1Fil.h, k: 25 to 75   8.55 points, 0.760 mm2
Metal2     12.72      M2.j min 35.00, M2.k max 60.00        M2Fil.h, k: 25 to 75   22.28 points, 1.979 mm2
Metal3     17.01      M3.j min 35.00, M3.k max 60.00        M3Fil.h, k: 25 to 75   17.99 points, 1.598 mm2
Metal4     13.50      M4.j min 35.00, M4.k max 60.00        M4Fil.h, k: 25 to 75   21.50 points, 1.910 mm2
Metal5     11.79      M5.j min 35.00, M5.k max 60.00        M5Fil.h, k: 25 to 75   23.21 points, 2.062 mm2
TopMetal1  9.44       TM1.c min 25.00, TM1.d max 70.00                             15.56 points, 1.383 mm2
TopMetal2  11.13      TM2.c min 25.00, TM2.d max 70.00                             13.87 points, 1.232 mm2
LBE        0.00       LBE.i max 20.00                                              none
=========  =========  ====================================  =====================  =======================

Every failure is a minimum, and no layer is near a maximum. The window
rules fail inside the block as well. Metal2 and Metal4 are below 25% in
all 44 window positions of the deck over the die, down to 9.6% and 9.0%,
Metal3 in 40 (down to 11.9%), Metal5 in 41 (down to 5.9%) and Metal1 in 5
(down to 24.0%). Activ passes its window rules. The chip's fill must
therefore reach inside the block's outline on Metal1 to Metal5, since fill
around the block cannot raise a window that lies within it. Activ,
TopMetal1 and TopMetal2 fail only their global minimum, which counts the
whole chip.

The block's LEF marks every layer from Metal1 to TopMetal2 as obstructed
over the whole die, so a fill step that reads the abstract leaves the
block empty. The fill over the block must be placed on the merged layout
with the block's own shapes, keeping the kit's fill spacing to them and
clear of the TopMetal2 supply straps that the chip's grid joins (section
6.1). The block's SPEF and Liberty views hold no fill. Fill over the block
adds coupling capacitance to its nets, and no timing with fill has been
run. The partition's own figures, which matter only inside the top, are
in the density run's report of the partition
(``build/density/bond_port/density.txt``).

11 Changes from Release 1.3
===========================

Release 1.4 replaces partition layout r28 with partition layout r31, built
from RTL that carries the fix of review row T31, and with the functional
outputs' hold in shift bounded 2.0 ns early (section 7.1). The partition's
outline, its supply pins and its 173 signal pins are those of layout r28,
since its
floorplan now places every signal pin from a table of layout r28's
positions, and its LEF differs from that of r28 in antenna figures only.
The top's layout stages read the partition's views of layout r28, so the
top's final DEF is that of layout r29 and no top pin moved. The
partition's new layout reaches the top's GDS, and the sign-off, the flat
timing and the top's Liberty views read the partition's new views.

Every view of section 1 is written again by ``make views``. The chip's
floorplan can keep the pin positions of release 1.3.

12 Not Covered
==============

The following items are not covered by the runs above.

* No fill was inserted at either level, and the density deck alone was
  run, without the kit's main and antenna rule decks.
* IR drop is static, with ideal supplies at the block's pins. No dynamic
  drop was computed, and power leaves out glitches.
* The reset timing results cover the slow and fast corners only.
* The port slacks of section 7.1 were measured on layout r26 and not
  repeated on layouts r31 and r29.
* The top's own layout timing (the flow's reports of layout r29) reads the
  partition's views of layout r28. The top's timing with the partition's
  views of layout r31 comes from the sign-off and the flat timing only.
* The views read-back compares the top's hold in shift on the partitions'
  shift views with the routed database but does not judge it (section 1).
* The stop/restart runs judge one lone expiry each against the resume
  bound. Six expiries in one cycle, the case that sets the early decision,
  are not measured.
