..
   ============================================================================
   r21_top_signoff_r18.rst
   Top level: full sign-off run of layout r18 passes
   ============================================================================

==============================================
r21: the top's full sign-off run on layout r18
==============================================

The top's layout r18 had passed every check that finished in the full run
of commit b254a01, but its mutation check caught 13 of 20 control mutants
against 14, and no full run had written its record. The bench then gained
a short reset of port 3 for each line, in which every line writes one
payload word, comes back alone once ``dsp_xoff`` falls and must deliver a
256-octet packet whose third codeword follows (commit b0d0577). That
catches the line buffer's publish pointer left without reset (mutant 98).

The partition and the top were run in a checkout of the frozen RTL, with
layouts r13 and r18 copied from the build that made them and their hashes
compared with the earlier runs' inputs. The partition ran first, at commit
1b68a23, under the limits locked at RTL freeze. The top ran at commit
fad3b49, which also takes the top's mutation and record rows off the
pending list, since the command fails a row under which nothing fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Jobs
     - Wall time
     - Verdict
   * - ``bond_port``, full
     - 1b68a23
     - 6
     - 19 min
     - SIGNOFF PASS, 29 checks
   * - ``bond_engine``, full, record written
     - fad3b49
     - 6
     - 3 h 6 min (DRC 2 h 58 min of it)
     - SIGNOFF PASS, 30 checks

The top's mutation check caught 26 of 30 and 14 of 20, with the control
survivors 95, 97, 100, 101, 107 and 109. Its main figures, which the run
wrote to ``runs/signoff.csv``, were the same as those of the run of commit
b254a01 on the same layout: setup +0.072 ns at the slow corner, hold
+0.101 ns at the fast corner, shift setup +1.352 ns, 170.6 mW, IR drop
0.199% on VDD and 0.120% on VSS. The size check counted 42,989 cells
without buffers and ties against 45,000 planned, and the outline goal
8,884,072 um2 against 8,884,200. The twelve bench runs took 48.6 s
together.

The partition's run had nothing to compare for the lock, since its
checkout had no lock folder beside it. ``signoff lock`` passed at that
commit in the main checkout, and the top's run, made after the folder was
linked, compared the lock and passed it. Excerpts are in
``signoff_bond_port_r13_1b68a23.txt`` and ``signoff_bond_engine_r18_pass.txt``.
