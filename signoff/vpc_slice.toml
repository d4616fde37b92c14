include = "signoff/vpc_slice.limits.toml"
design = "design.json"
patience = 12

[files]
synth = "build/flow/results/ihp-sg13g2/vpc_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vpc_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vpc_slice/base/6_final.gds"

# MACROS
# The models wrap the kit's behavioural core with a check of the macro's rule
# around a change of A_BIST_EN.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/vpc_macro_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/vpc_macro_models.sv"

# NETLIST
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "apb_addr is a byte address of 32-bit registers, and its two low bits are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the sixteen chains are stitched on the placed database, which also wires the scan_in and scan_out gates"

# CROSSINGS
# The shift mode holds scan_en at 1, so every flop takes its scan input and
# the command searches the functional mode alone.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it reaches; the APB side sees the core reset through its own and refuses accesses while it is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_level", "u_apb.acknowledge_level"]
reason = "four-phase handshake, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_wdata", "u_apb.request_write", "u_apb.held_rdata", "u_apb.held_error"]
reason = "address, data and response are held stable from before their level rises until the synchronized level has been seen on the other side"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# The chip's TopMetal2 grid feeds the block at the five taps a rail that the
# limits fix, drawn as the block's supply pins by flow/supply_taps.tcl.
[power]
mode = "func"
