..
   ============================================================================
   r22_partition_signoff_r20.rst
   Partition: full sign-off runs of layout r20 on the current constraints
   ============================================================================

=======================================================
r22: the partition's layout r20 on the split reset bound
=======================================================

Partition layout r20 carries the current constraints: the raw resets timed
as tester inputs on ``scan_clk`` in shift mode and the functional bound
split into the partition's share of 3.0 ns (run record r17). Its RTL is the
frozen one. A full run of the sign-off command at commit 4540dae passed 29
checks and failed only its record, because the constraint change moved the
figures that record the exceptions::

    fail excepted_endpoints: 410, recorded as 6680 (within 0.02)
    fail exceptions: 10, recorded as 12 (within 0.02)
    fail max_delays_ns: 10.076, recorded as 7.0765 (within 0.142)

The shift mode's bound and hold exceptions on the raw resets are gone, and
the longest ``set_max_delay`` is now 10.0765 ns in place of one core
period, so the exceptions cover 410 endpoints where they covered 6,680. The
run was therefore repeated with the record written. It passed all 29 checks
at commit 5968fe4 and wrote the partition's rows of ``runs/signoff.csv``
(excerpt in ``signoff_bond_port_r20.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout r13, frozen constraints (run of commit 1b68a23)
     - Layout r20, current constraints (run of commit 4540dae)
   * - Setup, func slow (ns)
     - +0.822
     - +0.686
   * - Hold, worst corner (ns)
     - +0.103 (func fast)
     - +0.051 (shift fast)
   * - Setup, shift slow (ns)
     - +1.907
     - +19.542
   * - IR drop, VDD / VSS
     - 0.111% / 0.112%
     - 0.087% / 0.085%
   * - Power (zero-delay estimate)
     - 28.08 mW
     - 28.15 mW
   * - Mutants, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Exceptions, endpoints covered
     - 12, 6,680
     - 10, 410

The shift setup figure grew because the raw resets no longer carry the
one-period bound in shift mode, whose paths were the worst there. The hold
margin fell to 51 ps at the fast corner in shift mode, on the path from
``core_rst_n``, now timed as a tester input on ``scan_clk`` with a minimum
delay of 0, to the first stage of the core reset synchronizer, which its
hold exception had left out before.
