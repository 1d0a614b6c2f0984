# ----------------------------------------------------------------------
# rlc_channel.toml
# Sign-off configuration of the channel partition
# ----------------------------------------------------------------------

include = "signoff/rlc_channel.limits.toml"
design  = "designs/rlc_channel.json"

# ----------------------------------------------------------------------
# Macro models for simulation
# ----------------------------------------------------------------------

# The kit's behavioural models OR a write into the stored word; the
# project's own models replace it.
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/rlc_channel/1_synth.v"
odb   = "build/rlc_channel/6_final.odb"
gds   = "build/rlc_channel/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rlc_channel/mode_func.sdc",
        "constraints/rlc_channel/corner_ocv.sdc",
        "constraints/rlc_channel/drivers.sdc",
        "constraints/rlc_channel/interface_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rlc_channel/mode_shift.sdc",
        "constraints/rlc_channel/corner_ocv.sdc",
        "constraints/rlc_channel/drivers.sdc",
        "constraints/rlc_channel/interface_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The PHY launches rx_data on the ch_clk that enters the pin
[[timing.port]]
name     = "rx*"
modes    = ["func"]
input_ns = [0.040, 0.580]
against  = "pin"

# Outputs valid 350 ps after the clock, read data 280 ps after it
[[timing.port]]
name      = "gb_*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.538888]

[[timing.port]]
name      = "mb_*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.538888]

# Commands in and outputs valid 450 ps after the clock
[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.438888]

# Ready inputs 350 ps after the clock, outputs valid 450 ps after it
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.438888]

[[timing.port]]
name      = "llr_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.438888]

# Chain ports in functional mode, half a core period each way
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.444444]
output_ns = [0.0, 0.444444]

# Every port in shift, 4 ns of the 10 ns scan period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ch_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each entering its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ch_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_fifo.write_gray*", "*u_fifo.read_gray*", "*u_rst_sync_core.u_sync.sync_out*",
          "*u_rst_sync_channel.u_sync.sync_out*", "*request_toggle*", "*stray_toggle*"]
reason = "Gray pointers, request and stray-beat toggles, and each reset's synchronized copy for the other domain"

# The top bit of a Gray count equals the top bit of its binary count, and
# synthesis keeps one register for both, so that bit leaves under the
# binary pointer's name.
[[crossing]]
scheme = "synchroniser"
from   = ["*u_fifo.read_binary[3]", "*u_fifo.write_binary[3]"]
reason = "top bit of each FIFO Gray pointer, merged with the binary pointer's top bit by synthesis"

[[crossing]]
scheme = "qualified"
from   = ["*u_fifo.memory*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops before placement and the chains are stitched after it"
