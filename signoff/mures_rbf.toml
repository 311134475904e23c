# ------------------------------------------------------------------
# mures_rbf.toml   Sign-off configuration of the Mures-RBF slice
# ------------------------------------------------------------------

include = "signoff/mures_rbf.limits.toml"
design  = "design.json"
patience = 4

# A copy of the final views elsewhere is judged with -D final=FOLDER
[vars]
final = "build/flow"

[files]
synth = "build/flow/results/ihp-sg13g2/mures_rbf/base/1_2_yosys.v"
odb   = "$final/final.odb"
gds   = "$final/final.gds"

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
# Registers clocked apart
# ------------------------------------------------------------------

# The two divider flops of the clock hub take clk_bf from the trunk end,
# about 1.9 ns (slow) ahead of the leaves, so that the divided leaves are
# only a flop, a multiplexer and a gate behind the clk_bf leaves
# (Mures-RBF Specification, section 3.1). No port reaches them in the functional mode;
# in shift mode scan_en_i reaches their scan enables, which makes them
# port registers there, and shift runs at 50 ns.
[[timing.offset]]
name   = ["u_clock_hub.div_q*"]
reason = "divider flops of the clock hub, clocked at the clk_bf trunk end ahead of the leaves by the plan; port registers only in shift mode, through scan_en_i"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra rules are left out, as a release does for a design of
# over 10,000 cells: with them the first whole run's DRC had not ended in
# two hours.
[decks]
extra_rules = false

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

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The stitch orders each chain by placement, so the register that ends
# the clk_cfg chain changes from layout to layout. This entry comes first
# and names no register, so that it takes the crossing into the port
# whichever register ends the chain.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out_o"]
modes  = ["func"]
reason = "last register of the clk_cfg chain on a scan output that the func constraints time on clk_bf and cut, since nothing samples it outside test mode; the tester shifts clk_cfg and clk_bf together at one period"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.acknowledge", "u_cfg_port.request", "u_cfg_port.request_stages"]
reason = "register port handshake levels, two flops into each side"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_port.blocked"]
reason = "clk_h and clk_bf reset level seen by the register port through two flops"

[[crossing]]
scheme = "reset"
from   = ["u_rst_cfg_sync.sync_q"]
to     = ["u_cfg_port.request_stages"]
reason = "clk_cfg reset clearing the first stage of the register port's request synchroniser; it is released while the request is low"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_rst_cfg_sync.sync_q"]
modes  = ["func"]
reason = "asynchronous assertion, release through the clk_cfg reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_h_n"]
to     = ["u_rst_h_sync.g_held_request.request_q"]
modes  = ["func"]
reason = "request held until the divided clocks run, released through the clk_bf synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_s_n"]
to     = ["u_rst_s_sync.g_held_request.request_q"]
modes  = ["func"]
reason = "request held until the divided clocks run, released through the clk_bf synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.read_hold"]
to     = ["u_cfg_port.cfg_rdata_o"]
reason = "read word held on clk_h until the synchronised acknowledge loads it on clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.address_hold", "u_cfg_port.write_hold", "u_cfg_port.write_data_hold"]
reason = "transfer fields held on clk_cfg while the request is up, and copied on clk_h only until the synchronised request is seen"

[[crossing]]
scheme = "other"
from   = ["rst_cfg_n", "rst_h_n", "rst_s_n", "u_cfg_port.address_hold", "u_cfg_port.write_hold", "u_cfg_port.write_data_hold"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronisers so that the tester drives every domain reset; clk_cfg and clk_bf shift in step, and a capture cycle pulses only one of them"
