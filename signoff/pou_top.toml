include = "signoff/pou_top.limits.toml"
design = "designs/pou_top.json"
# The constraint audit that the sdc, exceptions, clocks and constrained checks share runs on one thread
# and took over an hour on the spare-cell base, past the default time-out.
patience = 3

[files]
synth = "build/pou_top/synth/pou_top.v"
def = "build/pou_top/eco/pou_top.def"
gds = "build/pou_top/final/pou_top.gds"

[[macro]]
name = "pou_slice"
lef = "build/pou_slice/views/pou_slice.lef"
gds = "build/pou_slice/final/pou_slice.gds"
lib = { SS = "build/pou_slice/views/pou_slice_SS.lib", FF = "build/pou_slice/views/pou_slice_FF.lib", TT = "build/pou_slice/views/pou_slice_TT.lib" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORT BUDGETS IN SHIFT MODE AND BOUNDARY ASSUMPTIONS
# The functional budgets are the specification's; shift keeps the same figures at its 10 ns clocks.
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pou_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pou_top.sdc"]

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["fab_req0_data[64]", "fab_req0_data[65]", "fab_req0_data[66]", "fab_req0_data[67]", "fab_req0_data[68]", "fab_req0_data[69]", "fab_req0_data[70]", "fab_req0_data[71]", "fab_req0_data[72]", "fab_req0_data[73]", "fab_req0_data[74]", "fab_req0_data[75]", "fab_req0_data[76]", "fab_req0_data[77]", "fab_req0_data[78]", "fab_req0_data[79]", "fab_req0_data[80]", "fab_req0_data[81]", "fab_req0_data[82]", "fab_req0_data[83]", "fab_req0_data[84]", "fab_req0_data[85]", "fab_req0_data[86]", "fab_req0_data[87]", "fab_req0_data[88]", "fab_req0_data[89]", "fab_req0_data[90]", "fab_req0_data[91]", "fab_req0_data[92]", "fab_req0_data[93]", "fab_req0_data[94]", "fab_req0_data[95]", "fab_req0_data[96]", "fab_req0_data[97]", "fab_req0_data[98]", "fab_req0_data[99]", "fab_req0_data[100]", "fab_req0_data[101]", "fab_req0_data[102]", "fab_req0_data[103]", "fab_req0_data[104]", "fab_req0_data[105]", "fab_req0_data[106]", "fab_req0_data[107]", "fab_req0_data[108]", "fab_req0_data[109]", "fab_req0_data[110]", "fab_req0_data[111]", "fab_req0_data[112]", "fab_req0_data[113]", "fab_req0_data[114]", "fab_req0_data[115]", "fab_req0_data[116]", "fab_req0_data[117]", "fab_req0_data[118]", "fab_req0_data[119]", "fab_req0_data[120]", "fab_req1_data[64]", "fab_req1_data[65]", "fab_req1_data[66]", "fab_req1_data[67]", "fab_req1_data[68]", "fab_req1_data[69]", "fab_req1_data[70]", "fab_req1_data[71]", "fab_req1_data[72]", "fab_req1_data[73]", "fab_req1_data[74]", "fab_req1_data[75]", "fab_req1_data[76]", "fab_req1_data[77]", "fab_req1_data[78]", "fab_req1_data[79]", "fab_req1_data[80]", "fab_req1_data[81]", "fab_req1_data[82]", "fab_req1_data[83]", "fab_req1_data[84]", "fab_req1_data[85]", "fab_req1_data[86]", "fab_req1_data[87]", "fab_req1_data[88]", "fab_req1_data[89]", "fab_req1_data[90]", "fab_req1_data[91]", "fab_req1_data[92]", "fab_req1_data[93]", "fab_req1_data[94]", "fab_req1_data[95]", "fab_req1_data[96]", "fab_req1_data[97]", "fab_req1_data[98]", "fab_req1_data[99]", "fab_req1_data[100]", "fab_req1_data[101]", "fab_req1_data[102]", "fab_req1_data[103]", "fab_req1_data[104]", "fab_req1_data[105]", "fab_req1_data[106]", "fab_req1_data[107]", "fab_req1_data[108]", "fab_req1_data[109]", "fab_req1_data[110]", "fab_req1_data[111]", "fab_req1_data[112]", "fab_req1_data[113]", "fab_req1_data[114]", "fab_req1_data[115]", "fab_req1_data[116]", "fab_req1_data[117]", "fab_req1_data[118]", "fab_req1_data[119]", "fab_req1_data[120]"]
reason = "bits 120:64 of a fabric request are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["fab_rsp_data[0]", "fab_rsp_data[1]", "fab_rsp_data[2]", "fab_rsp_data[3]", "fab_rsp_data[4]", "fab_rsp_data[5]", "fab_rsp_data[6]", "fab_rsp_data[7]", "fab_rsp_data[8]", "fab_rsp_data[9]", "fab_rsp_data[10]", "fab_rsp_data[11]", "fab_rsp_data[12]", "fab_rsp_data[13]", "fab_rsp_data[14]", "fab_rsp_data[15]", "fab_rsp_data[16]", "fab_rsp_data[17]", "fab_rsp_data[18]", "fab_rsp_data[19]", "fab_rsp_data[20]", "fab_rsp_data[21]", "fab_rsp_data[22]", "fab_rsp_data[23]", "fab_rsp_data[24]", "fab_rsp_data[25]", "fab_rsp_data[26]", "fab_rsp_data[27]", "fab_rsp_data[28]", "fab_rsp_data[29]", "fab_rsp_data[30]", "fab_rsp_data[31]", "fab_rsp_data[32]", "fab_rsp_data[33]", "fab_rsp_data[34]", "fab_rsp_data[35]", "fab_rsp_data[36]", "fab_rsp_data[37]", "fab_rsp_data[38]", "fab_rsp_data[39]", "fab_rsp_data[40]", "fab_rsp_data[41]", "fab_rsp_data[42]", "fab_rsp_data[43]", "fab_rsp_data[44]", "fab_rsp_data[45]", "fab_rsp_data[46]", "fab_rsp_data[47]", "fab_rsp_data[48]", "fab_rsp_data[49]", "fab_rsp_data[50]", "fab_rsp_data[51]", "fab_rsp_data[52]", "fab_rsp_data[53]", "fab_rsp_data[54]"]
reason = "bits 54:0 of a fabric response are ignored; only kind, target and status are read"

# CLOCK-DOMAIN CROSSINGS
# The resets' own synchronizers come first, so that the later entries take only what passes through them.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
reason = "core reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1_n", "u_reg_reset_sync.stage2_n"]
reason = "register-port reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_top_n", "u_reg_reset_sync.stage2_n"]
reason = "each side's reset level reaches the other side only through a two-flop pou_sync (u_core_alive_sync, u_register_alive_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_ack", "u_reg_port.cross_request"]
reason = "the two levels of the four-phase register handshake, each into a two-flop pou_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held while the acknowledge level is up, and reg_rdata loads only after u_ack_sync has seen that level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_wdata", "u_reg_port.access_address"]
reason = "the request bus is held from before the request level rises until after it falls, and the configuration master reads it only after u_request_sync has seen the level"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous assertion: a reset synchronizer's output falls with its pin, so the pin reaches every register of its domain through it, and each register takes the reset synchronously while the pin is held for its minimum length; release is synchronized"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data: outside shift mode scan_en is low and every scan flop takes D, so scan_in reaches no register"
