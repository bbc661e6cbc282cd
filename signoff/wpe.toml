include = "signoff/wpe.limits.toml"
design = "design.json"
patience = 3

# Power of the sustained workload: a tenth below Release 1.4's 258.03 mW
[[goal]]
figure = "power_mw"
max = 232.2

# The flow's build folder; signoff run ... -D flow=build/other judges another one
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/wpe.v"
def = "$flow/final/wpe.def"
gds = "$flow/final/wpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
    "s_px_tdata[14]", "s_px_tdata[15]", "s_px_tdata[30]", "s_px_tdata[31]", "s_px_tdata[46]", "s_px_tdata[47]", "s_px_tdata[62]", "s_px_tdata[63]", "s_px_tdata[78]", "s_px_tdata[79]", "s_px_tdata[94]", "s_px_tdata[95]", "s_px_tdata[110]", "s_px_tdata[111]", "s_px_tdata[126]", "s_px_tdata[127]"]
reason = "The interface ignores the byte offset of a word address, the reserved top nibble of a tree node write and the top two bits of each 16-bit sample field"

# Crossings between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.pending", "u_cfg_core.acknowledge"]
gated_by = ["u_cfg_port.cfg_ack"]
reason = "Request and acknowledge of the four-phase control handshake, each through a two-flop synchroniser in the receiving domain. The request is the pending register gated by cfg_ack, which rises on the edge on which the request falls; only one of the two changes on any edge, and a cfg reset clears pending before cfg_ack, so the request has no glitch"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_ack"]
to = ["u_cfg_core.u_request_sync.stage1"]
gated_by = ["u_cfg_port.pending"]
reason = "cfg_ack ends the request: the request synchroniser's first stage takes pending and not cfg_ack, one gate in the cfg_clk domain whose inputs never change on the same edge, so that the request falls on the edge on which cfg_ack rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.command_data", "u_cfg_port.command_address", "u_cfg_port.command_write"]
reason = "The command is held on cfg_clk from the request until the acknowledge, and the core side reads it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.read_word"]
to = ["u_cfg_port.cfg_rdata"]
reason = "The read word is held on core_clk from the acknowledge until the request falls, and the port loads it only on the synchronised acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The core reset enters through its own synchroniser on core_clk, and through a second one on cfg_clk whose output tells the port that the core is in reset. That output falls at any instant, and in each state of the port only one register reads it: the pending register while the port is idle, to start an access, and cfg_ack while an access is pending, to finish it; no clock gate enable reads it. A clock edge therefore starts or finishes an access in every register of the port or in none"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "The control reset enters through its own synchroniser on cfg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronisers are bypassed so that the tester drives each reset pin directly, and the tester holds both resets inactive through shift and capture"

# A test of the top whose unclamped prediction gives a residual past 32,767, which the locked bench never reaches
[[extra_bench]]
top = "residual_tb"
files = ["model/wpe_model_pkg.sv", "tb/wpe_tb_scoreboard.sv", "tb/unit/residual_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=residual"]

# Coverage
[[coverage.exclude]]
module = "wpe_learn_bin"
text = ["|shifted[13:4]"]
reason = "Properties 0 to 7 never pass their top bin: the channel is 0 to 3, the group below 4096, x and y below 128, and abs(N), abs(W), N and W below 16384"

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for its scan twin after the floorplan and stitches the chains to the scan ports after placement; scan_en is low in functional use"

[decks]
extra_rules = false

# The kit's technology LEF, whose TopMetal1 via rule the power grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
