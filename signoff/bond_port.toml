# ============================================================================
# bond_port.toml
# Sign-off configuration of the port partition
# ============================================================================
include = "signoff/bond_port.limits.toml"
design  = "designs/bond_port.json"

[files]
synth = "build/bond_port/synth/synth.v"
def   = "build/bond_port/6_final.def"
gds   = "build/bond_port/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, simulated where the bench holds the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bond_port.sdc"]
vars = { BOND_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bond_port.sdc"]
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
# DSP bus, timed at the pins like the top's
[[timing.port]]
name      = "dsp_data*"
modes     = ["func"]
input_ns  = [2.0, 9.2]
against   = "pin"

[[timing.port]]
name      = "dsp_line*"
modes     = ["func"]
input_ns  = [2.0, 9.2]
against   = "pin"

[[timing.port]]
name      = "dsp_valid"
modes     = ["func"]
input_ns  = [2.0, 9.2]
against   = "pin"

# 9.2 ns at the top's pins and 0.2 ns for the top's clock and data wires
[[timing.port]]
name      = "dsp_xoff*"
modes     = ["func"]
output_ns = [0.0, 9.4]
against   = "pin"

# DSP-side scan chain, half the DSP period at the pins
[[timing.port]]
name      = "scan_in[1]"
modes     = ["func"]
input_ns  = [0.0, 7.0]
against   = "pin"

[[timing.port]]
name      = "scan_out[1]"
modes     = ["func"]
output_ns = [0.0, 7.0]
against   = "pin"

# link, configuration and the core-side chain, registered at both ends
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# every pin in shift, 10 ns at the top's pins and 4 ns of the top's wire;
# the functional outputs' hold is bounded 2.0 ns early, since the top's
# registers behind them take their scan inputs in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 14.0]
output_ns = [2.0, 14.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_reset.u_core_reset.stage1", "u_reset.u_core_reset.stage2", "u_reset.u_toggle_reset.stage1", "u_reset.u_toggle_reset.stage2"]
reason = "chip reset pin: asserted asynchronously, released by two-stage reset synchronizers on the core clock and on the DSP clock for the clock-stop toggle"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["dsp_rst_n"]
to     = ["u_reset.u_port_sync.stage1"]
reason = "port reset pin: synchronized on both edges to the core clock, so that the core side is cleared through its inputs"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset.hold_n", "u_reset.u_dsp_reset.stage2"]
reason = "DSP-side reset: asserted from a core-clock flop once the core side is clear, so that it acts on a stopped DSP clock, and released by a two-stage DSP-clock synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.pub_gray", "u_buffer.rd_gray_core", "u_buffer.u_desc_fifo.rd_gray", "u_buffer.u_desc_fifo.wr_gray", "u_buffer.u_event_fifo.wr_gray", "u_reset.dsp_toggle", "u_regs.line_enable", "u_buffer.dsp_status"]
reason = "Gray-coded pointers of the line buffer and both FIFOs, the clock-stop toggle and static line enables, each bit through two stages; line status bits are used only after two equal samples"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.u_desc_fifo.mem", "u_buffer.u_event_fifo.mem"]
reason = "FIFO words written on the DSP clock and read on the core clock only once the synchronized write pointer shows them"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["link_line[3]"]
reason = "the link's line field is four bits wide for up to eight lines, and six lines leave its top bit at 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata"]
reason = "partition registers are written only in their low bits (line enables and counter clears); the upper data bits have no register behind them"
