..
   ============================================================================
   abstract_check_r21.rst
   Partition timing view against its flat boundary, r21
   ============================================================================

=======================================================
Partition abstract of layout r21 against flat timing
=======================================================

The method is that of the record of layout r20 (``abstract_check_r20``):
``make report-abstract`` times every boundary pin of the partition on its
routed netlist with the extraction scaled to the corner, and again on the
view alone, at the slow and fast corners, with ideal inputs and behind the
partition's driving cell. It is a report with no pass or fail. The run is
that of the checks run at commit 9c15e16 on the views of partition layout
r21, from which top layout r26 was built and signed off.

All 173 pins were found on both sides in all four runs. The worst
optimistic difference per pin class over the four runs is listed below, in
ps. Every other difference is pessimistic or zero.

============  ====================================  ===================================
Class         Worst optimistic setup (pin, run)     Worst optimistic early output
============  ====================================  ===================================
``cfg_*``     4.2 (``cfg_wdata[3]``, slow driven)   4.2 (``cfg_rdata[23]``, slow driven)
``link_*``    3.6 (``link_ready``, slow driven)     4.2 (``link_data[1]``, slow driven)
``dsp_*``     3.1 (``dsp_data[15]``, slow driven)   3.1 (``dsp_xoff[4]``, slow driven)
scan          4.2 (``scan_in[0]``, slow driven)     3.2 (``scan_out[1]``, slow driven)
============  ====================================  ===================================

Hold, late output and load are never optimistic. As on layout r20, the
differences come from the driven runs, in which the driving cell sees the
view's clock pin as one lumped capacitance. They lie well inside the top's
clock uncertainty (0.2123 ns setup and 0.05 ns hold on ``core_clk``), and
the top's flat timing check times the same paths through the partitions'
netlists: on layouts r21 and r26 it passes in both modes at both corners
(+0.034 ns setup and +0.067 ns hold in functional mode).

The view still holds no removal or hold relation for the raw resets at
``core_rst_n`` and ``dsp_rst_n``, since the partition's constraints give
them none. The flat reset timing (``runs/reset_timing_r26.txt``) times
those paths through the netlists, and they pass.
