# ------------------------------------------------------------------
# mures_rbf.toml   Sign-off configuration of the Mures-RBF slice
# ------------------------------------------------------------------

include = "signoff/mures_rbf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mures_rbf/base/1_2_yosys.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Drivers and loads of the specification
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "b_*"
load_ff = 20

[[timing.port]]
name    = "clk_s_o"
load_ff = 20

# ------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------

# Synchronous reset, released on one clk_bf edge in every slice
[[timing.port]]
name     = "rst_bf_n"
input_ns = [0.0, 4.0]

# Scan inputs outside test mode, as from an on-chip neighbour
[[timing.port]]
name     = "scan_in_i"
modes    = ["func"]
input_ns = [0.0, 2.0]

# Shift mode keeps every port constrained, scan ports at 10 ns
[[timing.port]]
name      = ["scan_in_i", "scan_en_i", "scan_out_o"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "s_*"
modes    = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name     = "w_*"
modes    = ["shift"]
input_ns = [0.0, 6.8]

[[timing.port]]
name      = "e_*"
modes     = ["shift"]
output_ns = [0.0, 6.8]

[[timing.port]]
name      = "b_*"
modes     = ["shift"]
output_ns = [0.0, 8.5]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan, inserted by the flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en_i = 0, test_mode_i = 0 }
ports  = ["scan_in_i*", "scan_out_o*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties scan_out_o low"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata_i[24]", "cfg_wdata_i[25]", "cfg_wdata_i[26]", "cfg_wdata_i[27]",
          "cfg_wdata_i[28]", "cfg_wdata_i[29]", "cfg_wdata_i[30]", "cfg_wdata_i[31]"]
reason = "no register field lies above bit 23, so writes ignore the top byte"
