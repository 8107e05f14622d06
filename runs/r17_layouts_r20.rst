..
   ============================================================================
   r17_layouts_r20.rst
   Both levels: fixed outlines, reset shares and the rotation fix
   ============================================================================

================================================================
r17: layouts r20 with the reset shares and the reader's rotation
================================================================

Both levels were rebuilt at eight threads from commit fbc707f: the outlines
fixed at their frozen sizes, the raw reset bound split into a partition
share of 3.0 ns and a top share of 4.0 ns, the shift-mode resets timed as
tester inputs on ``scan_clk``, and the release reader's rotation fix for
review row T13 (commit c776f7d). Before the rebuild, the partition flow was
run once at four threads on the old netlist with the new floorplan script
and gave the same DEF as layout r13 at every stage, so the fixed outline
and the thread count change nothing.

The partition closed in one pass. The top did not: five ECO rounds on its
extracted database left setup at -0.249 ns in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Level, point
     - core_clk setup, slow (ns)
     - core_clk hold, fast (ns)
     - Utilization
   * - bond_port, routed
     - +0.355
     - +0.072
     - 54.0%
   * - bond_port, final
     - +0.560
     - +0.068
     - 51.4% placed, 54.0% final
   * - bond_engine, routed
     - -0.227
     - +0.075
     - 81.0%
   * - bond_engine, before the ECO rounds
     - -0.38
     - -0.02
     - 81.0%
   * - bond_engine, final
     - -0.249
     - +0.104
     - 81.2%

The five worst endpoints of the top after the rounds were::

    -0.249 g_link[1].u_link_rx.g_entry[2].u_entry.u_gate.u_cell   (clock gate enable)
    -0.144 u_reg_port.reg_rdata[17]
    -0.123 g_link[0].u_link_rx.g_entry[2].u_entry.u_gate.u_cell   (clock gate enable)
    -0.090 u_reg_port.reg_rdata[2]
    -0.078 u_reg_port.reg_rdata[3]

The first path runs from a link entry through the assembler's head decode to
the pop, and from the pop to the enable of the last link entry's clock gate.
The launching flop sits behind its own gate and tree (3.55 ns), while the
capture is the gate's clock pin ahead of the gate (2.52 ns), so the path
loses about 1 ns of clock against a path between flops. The last entry only
needs the pop to tell a load from a hold when three words are held, and an
entry at or above the count holds nothing, so it now loads on every push
once two words are held (commit 9251a95). The register port's read data
crossed from the group state across the die into ``reg_rdata`` in one
cycle; the group row is now registered and a local read is acknowledged a
cycle later, within the 4 cycles of the interface description (commit
784a7d2). Both changes pass every bench run.

The flat check's 2% per stage (run r16) was traced to the standard-cell
Liberty that the check read: the kit's own copy, while the flow and the
sign-off command read the platform's copy, whose input pins carry a wider
capacitance range. With the platform's copy, the assembler path of layout
r18 reads +0.0828 ns flat on the sign-off command's extraction, against
+0.0837 ns by the command, and every stage agrees (commit c306935).

Layout r21 (the two fixes above) was stopped at routing, when the
per-group entry registers of the release path were merged; its result was
not read.
