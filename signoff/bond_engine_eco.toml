# ============================================================================
# bond_engine_eco.toml
# Sign-off configuration of the top's functional ECO
# ============================================================================
include = "signoff/bond_engine.limits.toml"
design  = "build/eco/design/bond_engine.json"

[files]
synth = "build/eco/bond_engine/synth/synth.v"
def   = "build/eco/bond_engine/6_final.def"
gds   = "build/eco/bond_engine/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bond_port"
lef  = "build/eco/bond_port/abstract/bond_port.lef"
gds  = "build/eco/bond_port/6_final.gds"
report = "build/signoff/bond_port_eco/report.json"
lib  = { slow = "build/eco/bond_port/abstract/bond_port_slow.lib", typical = "build/eco/bond_port/abstract/bond_port_typ.lib", fast = "build/eco/bond_port/abstract/bond_port_fast.lib" }

# ----------------------------------------------------------------------------
# ECO on the released layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/bond_engine/6_final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the top keeps its pins and outline for the chip, and only new gates join the released layout"

# Bounds from the patch: three shared gates and nine at the eviction
# machine's flip-flops, and no start cell moved, removed or resized. The
# patch touches 31 nets (eight old next states, the NOR of state bits 0 and
# 1, state bit 2, walk_busy, three queue_count bits, five ev_tried outputs
# and twelve new nets), and the router may move the wires of up to 10
# neighbours.
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 41

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bond_engine.sdc"]
vars = { BOND_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bond_engine.sdc"]
vars = { BOND_MODE = "shift" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched in the layout flow"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones, as the constraints write them
# ----------------------------------------------------------------------------
# scan chains in functional mode: each to the clock of its chain
[[timing.port]]
name      = "scan_in[0]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[0]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in[1]"
modes     = ["func"]
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = "scan_out[1]"
modes     = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_in[2]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[2]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in[3]"
modes     = ["func"]
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = "scan_out[3]"
modes     = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_in[4]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[4]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in[5]"
modes     = ["func"]
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = "scan_out[5]"
modes     = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_in[6]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[6]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_in[8]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in[9]"
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out[9]"
modes     = ["func"]
output_ns = [0.0, 2.0]

# drivers and loads in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "sg13g2_buf_4"
load_ff   = 10

# every pin in shift, 10 ns for tester and pads
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "chip reset pin: asserted asynchronously, released by the top's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "dsp*_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.dsp_rst_n"]
reason = "reset pins passed to the partitions, which synchronize them on their own clocks; the partition's sign-off judges those synchronizers"
