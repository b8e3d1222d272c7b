include = "signoff/pou_slice.limits.toml"
design = "designs/pou_slice_eco.json"

[files]
synth = "build/pou_slice_eco/synth/pou_slice.v"
def = "build/pou_slice_eco/eco/pou_slice.def"
gds = "build/pou_slice_eco/final/pou_slice.gds"

# FROZEN LAYOUT
# Both late changes are made in metal only on the routed base slice: every base cell keeps its master, place
# and orientation, fill included, and the new logic and flops take spare cells.
[frozen]
start = "build/pou_slice/eco/pou_slice.def"
keep = ["ports", "outline", "pins", "pin_order", "base_layers", "clock_tree"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORT BUDGETS
# The slice's share of each inter-level path, derived in the plan's timing budgets.
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# A centre input is launched by a register in the top across the corridor: its earliest arrival is
# 20 ps after the mean at FF (plan, timing budgets). Flat timing checks it.
[[timing.port]]
name = "*"
input_ns = [0.020, 0.672]
output_ns = [0.0, 0.622]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pou_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pou_slice.sdc"]

# UNREAD INPUTS
# The descriptor's reserved field and the stream bits above the table index are ignored by definition.
[[allow]]
what = "unread_input"
names = ["desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
         "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]"]
reason = "descriptor bits 109:69 are reserved and ignored, and the stream table is indexed by stream[5:0] alone"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the writable slice registers are CTRL bit 0, the STATUS bits 3:0 and WATERMARK bits 5:0"
