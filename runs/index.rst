..
   ============================================================================
   index.rst
   Table of layout and synthesis runs
   ============================================================================

=========
Run table
=========

The table below lists every run that decided something. Slack is the worst
setup slack (WNS) and its total (TNS) at the slow corner, and hold slack at the
fast corner, in nanoseconds. Overflow is the global router's, DRC the router's
own violation count. Each run has a short record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 9 9 9 9 8 14

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - both
     - synthesis
     - -0.23 (top, estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 572,156 um2 (partition, 8 lines); 1,863,932 um2 (top)
   * - r02
     - bond_port
     - routed, abstract
     - +0.87 (core), +2.14 (DSP)
     - 0
     - +0.06
     - 0
     - 0
     - 51.5% of 1132.8 x 1183.1 um core
   * - r03
     - bond_engine
     - global route
     - -3.05
     - not recorded
     - -0.15
     - 0
     - n/a
     - 4713 x 2155 um die
   * - r04
     - bond_engine
     - synthesis
     - +0.06 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,465 logic cells
   * - r05
     - bond_engine
     - global route (r14)
     - -0.01
     - -0.01
     - +0.07 (flat shift +0.06)
     - 46
     - n/a
     - 4442.88 x 2022.30 um die
   * - r06
     - bond_engine
     - global route (trials, r11, r12, r14)
     - -0.18 to +0.05
     - n/a
     - n/a
     - 84 before, 46 after
     - n/a
     - 4442.88 x 1995.84 and 2022.30 um dies
   * - r07 (r12)
     - bond_engine
     - final views
     - -0.12
     - -0.46
     - +0.06
     - 119
     - 0
     - 81.4% of the core (macros and partitions included)
   * - r08 (r13, r16)
     - bond_port
     - final, abstract
     - +0.87 (core), +1.46 (DSP)
     - 0
     - +0.07
     - 3
     - 0
     - 51.7% of 1073.28 x 1103.76 um partition
   * - r09 (r14, r15, r18)
     - bond_engine
     - final views (r15 kept)
     - -0.15 (flat -0.55)
     - -0.85
     - +0.06 (flat +0.05)
     - 51
     - 0
     - 81.1% of the core (macros and partitions included), 4442.88 x 2022.30 um die
   * - r10
     - bond_engine
     - final views, sign-off logic, timing and layout
     - -0.253 (flow), -1.017 (sign-off)
     - -8.716 (sign-off)
     - +0.074
     - not recorded
     - 0
     - 81.0% of the core, 4442.88 x 2022.30 um die
   * - r11
     - bond_port
     - full sign-off run
     - +0.871
     - 0
     - +0.061
     - 0
     - 0
     - 51.7% of 1065.6 x 1096.2 um core
   * - r12
     - bond_engine
     - ECO round on the routed database of r10, sign-off slack and electrical
     - -0.394 (sign-off), -0.437 (flow, scaled wires)
     - -37.73 (sign-off)
     - +0.086
     - n/a
     - not run
     - 80.9% of the core, 4442.88 x 2022.30 um die
   * - r13
     - bond_port
     - full sign-off run (runs r13, r14)
     - +0.822
     - 0
     - +0.103
     - 0
     - 0
     - 51.4% at placement, 54.0% final, of 1065.6 x 1073.5 um core
   * - r14
     - bond_engine
     - final views and sign-off slack (runs r13, r15, r16)
     - -0.362 (sign-off, r16), -0.440 (flow)
     - -1.558 (sign-off)
     - +0.103 (r15)
     - n/a
     - 0
     - 81.3% of the core, 4442.88 x 1995.84 um die
   * - r15
     - bond_engine
     - layouts r17 and r18: ECO rounds until the extracted block meets timing
     - +0.072 (sign-off, r18), -0.000 (flow)
     - 0 (sign-off)
     - +0.102 (sign-off, r18)
     - n/a
     - 0
     - 81.0% of the core, 4442.88 x 1999.62 um die
   * - r16
     - bond_engine
     - layout r19: reset bound held in the ECO rounds, not kept
     - -0.079 (flow)
     - not run
     - +0.085 (flow)
     - n/a
     - 0
     - 81.0% of the core, 4442.88 x 1999.62 um die
   * - r17
     - both
     - layouts r20: fixed outlines, reset shares, reader rotation
     - +0.560 (partition, flow), -0.249 (top, flow)
     - -0.87 (top, flow)
     - +0.068 (partition), +0.104 (top)
     - n/a
     - 0
     - 51.4% at placement (partition); 81.2% of the top's core
   * - r18
     - both
     - reset timing reports of layouts r20, flat and per level
     - n/a
     - n/a
     - removal +0.104 (top flat, shift, fast)
     - n/a
     - n/a
     - n/a
   * - r19
     - bond_engine
     - layout r22: entry registers of the release path; ECO open net
     - -0.451 (flow), -0.291 (rerun of the final stage)
     - -13.0 (flow, before round 5)
     - +0.102 (rerun)
     - n/a
     - stage stopped on an open net
     - 81.5% of the core
   * - r20
     - bond_engine
     - layout r23: restructured group state and link entries
     - -1.074 (flow)
     - -123.4 (flow)
     - +0.103 (flow)
     - 3394 in one incremental global route, repaired
     - 0
     - 81.7% of the core
   * - r21
     - both
     - full sign-off runs of layouts r13 and r18, record written
     - +0.822 (partition), +0.072 (top, sign-off)
     - 0
     - +0.103 (partition), +0.101 (top, sign-off)
     - n/a
     - 0 (sign-off drc)
     - 54.0% (partition), 81.0% of the top's core
   * - r22
     - bond_port
     - layout r20 on the current constraints: full runs, record written
     - +0.686 (sign-off)
     - 0
     - +0.051 (sign-off, shift fast)
     - n/a
     - 0 (sign-off drc)
     - 51.4% at placement, 54.0% final
   * - r23
     - bond_engine
     - layout r24: estimates from the extraction rules, link entries in rotation, reset per unit
     - +0.144 (flow)
     - 0 (flow)
     - +0.100 (flow)
     - 2205 in one incremental global route, repaired
     - 0
     - 81.8% of the core
   * - r24
     - both
     - partition layout r21 (descriptor accounting), top layout r26 (paced releases)
     - +0.505 (partition, flow), +0.034 (top, flow)
     - 0 (both)
     - +0.090 (partition), +0.067 (top)
     - none left after repair
     - 0
     - 51.9% at placement (partition); 81.4% of the top's core
   * - r25
     - both
     - clean rebuild of r21 and r26 from commit 6286257
     - identical DEFs and netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - same GDS geometry
   * - r26
     - both
     - releases 1.0 and 1.1: ``make signoff`` from clean clones of commits 11a0ec1, b056408 (twice) and be84100, identical layouts r21 and r26
     - +0.584 (partition), +0.141 (top), sign-off
     - 0 (both)
     - +0.079 (partition), +0.069 (top), sign-off
     - n/a
     - 0 (sign-off drc)
     - same GDS geometry
   * - r27
     - both
     - functional ECO of r21 and r26 (release 1.2): 12 gates each, routed, signed off in full
     - +0.584 (partition), +0.141 (top), sign-off
     - 0 (both)
     - +0.079 (partition), +0.069 (top), sign-off
     - n/a
     - 0 (sign-off drc, extra rules)
     - +109 um2 (partition), +145 um2 (top)
   * - r28
     - both
     - partition layout r28 and top layout r29 with the fixes of release 1.3, signed off in full with the record written
     - +0.732 (partition), +0.118 (top), sign-off
     - 0 (both)
     - +0.108 (partition), +0.102 (top), sign-off
     - 62 gcell edges over the adjusted capacity (top, global route)
     - 0 (sign-off drc, extra rules)
     - 54.5% (partition), 81.8% (top), final
   * - r30
     - partition
     - partition layouts r30 (outputs padded for hold in shift) and r31 under top layout r29 with the fix of T31, partition signed off in full with the record written, both levels in the release 1.4 clean run
     - +0.854 (partition), +0.118 (top), sign-off
     - 0 (both)
     - +0.036 (partition), +0.102 (top), sign-off
     - n/a (top layout unchanged)
     - 0 (sign-off drc; extra rules on the partition only)
     - 54.6% (partition), 81.8% (top), final
   * - r31
     - both
     - partition layout r31 and top layout r29 rebuilt bit for bit at commit 79c6f01, both levels signed off in full with the record written and the kit's extra DRC rules
     - +0.854 (partition), +0.118 (top), sign-off
     - 0 (both)
     - +0.036 (partition), +0.102 (top), sign-off
     - n/a (layouts unchanged)
     - 0 (sign-off drc, extra rules)
     - 54.6% (partition), 81.8% (top), final
