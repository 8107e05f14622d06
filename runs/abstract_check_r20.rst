..
   ============================================================================
   abstract_check_r20.rst
   Partition timing view against its flat boundary, r20
   ============================================================================

=======================================================
Partition abstract of layout r20 against flat timing
=======================================================

1. Method
=========

The top is laid out and signed off on the partition's timing views
(``bond_port_slow.lib``, ``bond_port_typ.lib`` and ``bond_port_fast.lib``),
written from partition layout r20 in functional mode. The report
``make report-abstract`` (``scripts/abstract_check.tcl``, scripts of commit
d04c3f1) times every boundary pin twice under the same conditions: once on
the routed netlist with its extraction scaled to the corner, and once on
the view alone, placed in a wrapper whose ports carry the partition's
names. Both sessions define ``core_clk`` and ``dsp_clk`` at their pins with
the constraints' periods, hold ``scan_en`` and ``test_mode`` low, apply the
constraints' derates, load every output with 10 fF and set every input
at the edge of its clock. No uncertainty is set. Each corner is run with
ideal inputs and again behind the partition's driving cell
(``sg13g2_buf_4``), so that the view's tables are also read away from their
first slew.

For each pin the report gives the setup and hold needed at an input (the
launching clock's period less the worst slack, and the negated hold slack),
the late and early clock-to-output at an output, and the load on the pin's
net (pin and wire). The difference is the view's value less the flat one.
The view is optimistic where it is kinder to the top: a smaller setup,
hold or load, an earlier late output or a later early output.

This is a report. It has no pass or fail and so no failing case. A run
that cannot finish fails (a missing view stops it with exit status 1).

2. Results
==========

All 173 pins are found on both sides. The table below gives the worst
difference per pin class over both corners and both input conditions, in
ps (load in fF). A positive difference on setup, hold or load, or a
negative one on the early output, is pessimistic.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins timed
     - Setup
     - Hold
     - Late output
     - Early output
     - Load
   * - ``link_*``
     - 1 in, 58 out
     - -3.3
     - +3.8
     - +7.3
     - +3.8
     - ±0.01
   * - ``cfg_*``
     - 16 in, 33 out
     - -3.9
     - +4.3
     - +7.3
     - +3.9
     - ±0.01
   * - ``dsp_*``
     - 21 in, 6 out
     - -2.9
     - +3.3
     - +5.8
     - +3.0
     - -0.01
   * - scan
     - 2 in, 2 out
     - -3.9
     - +4.3
     - +6.3
     - +3.0
     - 0.00
   * - reset
     - 2 in
     - -2.5
     - flat only
     - n/a
     - n/a
     - 0.00
   * - clock
     - 3 (load only)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.00

With ideal inputs the view reproduces the netlist exactly on every input
(0.0 ps) and is pessimistic on every output by at most 3.1 ps (late) at
slow and 1.9 ps at fast. The differences above all come from the driven
runs, in which every output is later in the view (1.6 to 7.3 ps) and
every input needs less setup (1.5 to 3.9 ps) and as much more hold. The
pattern fits a clock that reaches the view's registers a few ps later than
the netlist's. The driving cell sees the view's clock pin as one lumped
capacitance (31.81 fF on ``core_clk`` at slow, the same total as the
netlist's pin and wire), where the netlist gives it the RC network of the
routed clock net. A few lines from the slow, driven run:

.. code-block:: text

   pin            class  dir    arc          flat  abstract difference
   cfg_wdata[3]   cfg    input  setup     -0.6310   -0.6349   -0.0039
   cfg_wdata[3]   cfg    input  hold       0.8927    0.8970    0.0043
   cfg_rdata[23]  cfg    output out_max    3.9512    3.9586    0.0073
   cfg_rdata[23]  cfg    output out_min    3.4952    3.4991    0.0039
   core_rst_n     reset  input  hold       1.0433         -         -  only in flat

The 26 inputs ``cfg_wdata[6]`` to ``cfg_wdata[31]`` drive no register in
the netlist and have no arc in the view, so they are compared on load
alone. ``scan_en`` and ``test_mode`` are held by case analysis and
``scan_clk`` carries no functional clock, so they too have load only.

3. Optimistic cases and their cover
===================================

Two cases are optimistic. The first is the driven runs' setup at the
inputs (3.9 ps at most, ``cfg_wdata[3]`` and ``scan_in[0]`` at slow) and
their early clock-to-output (3.9 ps at most, ``cfg_rdata[23]``). Both lie
well inside the top's clock uncertainty (setup 0.2123 ns and hold 0.05 ns
on ``core_clk``, setup 0.4246 ns on the DSP clocks), and the top's flat
timing check (``make check-flat-timing``) times the same paths through the
partitions' netlists at both corners.

The second is the raw resets' removal. The flat netlist holds a removal
requirement at ``core_rst_n`` (0.993 ns at slow, 0.450 ns at fast, into the
synchronizers' first stages) and a hold requirement at ``dsp_rst_n`` into
its pin synchronizer (-0.149 ns and -0.077 ns), which the view leaves out,
since the partition's constraints give the raw resets no hold relation.
The top's constraints do the same (``set_false_path -hold`` from its reset
ports), because in functional mode these pins reach only synchronizers. In
shift mode the raw resets reach every register through the bypassed
synchronizers, while the top still reads the functional view, so those
paths are covered only by the flat reset check
(``make check-reset-timing-bond_engine``), whose worst removal slack on
layouts r20 is 0.104 ns at the fast corner.

4. Not checked
==============

* Functional mode only. The view of the shift mode
  (``bond_port_shift_slow.lib``) and the typical corner are not compared.
* One output load (10 fF) and two input slews. The view's tables are not
  compared at the larger loads of the top's long link wires.
* The comparison is made in the same timer that wrote the view, so an
  error that the timer makes in both sessions alike is not seen.
* Loads are compared to the 0.01 fF that the net report prints.
