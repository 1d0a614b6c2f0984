# ----------------------------------------------------------------------
# finback_rlc.toml
# Sign-off configuration of the Finback-RLC top level
# ----------------------------------------------------------------------

include = ["signoff/finback_rlc.limits.toml", "signoff/finback_rlc.power.toml"]
design  = "design.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/finback_rlc/func_mode.sdc",
        "constraints/finback_rlc/corners.sdc",
        "constraints/finback_rlc/func_interface.sdc",
        "constraints/finback_rlc/global.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/finback_rlc/shift_mode.sdc",
        "constraints/finback_rlc/corners.sdc",
        "constraints/finback_rlc/shift_interface.sdc",
        "constraints/finback_rlc/global.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the test ports
# ----------------------------------------------------------------------

# In functional operation scan_out carries the last flop of each chain
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]

# The tester drives and samples every port within a fifth of the scan
# period. The functional ports carry no data during the shift.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = "rx*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

# The tester holds the resets steady through the shift
[[timing.port]]
name     = "*rst_n*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "llr_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------

[files]
synth = "build/finback_rlc/1_synth.v"
odb   = "build/finback_rlc/6_final.odb"
gds   = "build/finback_rlc/6_final.gds"

# ----------------------------------------------------------------------
# Partition and SRAM macros
# ----------------------------------------------------------------------

[[macro]]
name = "rlc_channel"
lef  = "build/rlc_channel/abstract/rlc_channel.lef"
gds  = "build/rlc_channel/6_final.gds"
lib  = { slow = "build/rlc_channel/abstract/rlc_channel_ss.lib", typical = "build/rlc_channel/abstract/rlc_channel_tt.lib", fast = "build/rlc_channel/abstract/rlc_channel_ff.lib" }

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# The partitions take their reset pins straight into two-flop reset
# synchronizers of their own, which the partition's own crossings check
# judges (run W5); at this level a partition is a timing view only.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ch_rst_n0", "ch_rst_n1", "ch_rst_n2", "ch_rst_n3",
          "ch_rst_n4", "ch_rst_n5", "ch_rst_n6", "ch_rst_n7"]
to     = ["u_channel0.core_rst_n", "u_channel1.core_rst_n", "u_channel2.core_rst_n", "u_channel3.core_rst_n",
          "u_channel4.core_rst_n", "u_channel5.core_rst_n", "u_channel6.core_rst_n", "u_channel7.core_rst_n",
          "u_channel0.ch_rst_n", "u_channel1.ch_rst_n", "u_channel2.ch_rst_n", "u_channel3.ch_rst_n",
          "u_channel4.ch_rst_n", "u_channel5.ch_rst_n", "u_channel6.ch_rst_n", "u_channel7.ch_rst_n"]
modes  = ["func"]
reason = "reset pins of the hardened partitions, each taken into the partition's own two-flop reset synchronizers, which the partition's crossings check judges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ch_rst_n0", "ch_rst_n1", "ch_rst_n2", "ch_rst_n3",
          "ch_rst_n4", "ch_rst_n5", "ch_rst_n6", "ch_rst_n7"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizers of the top and of the partitions"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ch_rst_n0", "ch_rst_n1", "ch_rst_n2", "ch_rst_n3",
          "ch_rst_n4", "ch_rst_n5", "ch_rst_n6", "ch_rst_n7"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds every reset steady through the shift"

# ----------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the top's flops become scan flops at the floorplan and its eight chains are stitched after placement, where scan_out[71:64] was tied low"

# ----------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["req_data[57]", "req_data[56]"]
reason = "req_data[57:56] are reserved and always zero"
