include = "signoff/vmu_top.limits.toml"
design = "designs/vmu_top.json"

# the bank's views: those of its routed layout, or those of its placement where CI has placed it only.
# The top's layout is that of its ECO stage, which repairs the last slew misses on the routed database.
[vars]
bank_views = "build/flow/vmu_bank/views"
top_synth = "build/synth/vmu_top"
top_layout = "build/flow/vmu_top/results/asap7/vmu_top/eco"

[files]
synth = "$top_synth/synth.v"
def = "$top_layout/6_final.def"
gds = "$top_layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vmu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_top.sdc"]

# Ports that the specification leaves to the design. The reset pins are
# asynchronous and reach only the first flops of their synchronizers. Their budget
# gives the pin an arrival, and set_max_delay bounds the path to one core period.
# Clock ports take the specification's driver, and scan ports half the period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "preset_n"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# grade set-up Liberty: the platform's cells with tightened transition limits
[[corner]]
name = "SS"
lib = ["build/grade/lib/asap7sc7p5t_*_SS_nldm_*"]

[[corner]]
name = "TT"
lib = ["build/grade/lib/asap7sc7p5t_*_TT_nldm_*"]

[[corner]]
name = "FF"
lib = ["build/grade/lib/asap7sc7p5t_*_FF_nldm_*"]

# the bank, hardened once and placed four times
[[macro]]
name = "vmu_bank"
lef = "$bank_views/vmu_bank.lef"
gds = "$bank_views/vmu_bank.gds"
lib = { slow = "$bank_views/vmu_bank_SS.lib", typical = "$bank_views/vmu_bank_TT.lib", fast = "$bank_views/vmu_bank_FF.lib" }

# memories: the platform's LEF, the project's models, and the grade set-up's
# views scaled from the typical-only figures (estimates)
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/grade/lib/fakeregfile_128x64_SS.lib", typical = "build/grade/lib/fakeregfile_128x64_TT.lib", fast = "build/grade/lib/fakeregfile_128x64_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { slow = "build/grade/lib/fakeregfile_64x64_SS.lib", typical = "build/grade/lib/fakeregfile_64x64_TT.lib", fast = "build/grade/lib/fakeregfile_64x64_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
lib = { slow = "build/grade/lib/fakeram_256x128_SS.lib", typical = "build/grade/lib/fakeram_256x128_TT.lib", fast = "build/grade/lib/fakeram_256x128_FF.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
lib = { slow = "build/grade/lib/fakeram7_64x28_SS.lib", typical = "build/grade/lib/fakeram7_64x28_TT.lib", fast = "build/grade/lib/fakeram7_64x28_FF.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]
lib = { slow = "build/grade/lib/fakeregfile_32x46_SS.lib", typical = "build/grade/lib/fakeregfile_32x46_TT.lib", fast = "build/grade/lib/fakeregfile_32x46_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "preset_n"]
to = ["u_rst_sync.stage1", "u_preset_sync.stage1"]
modes = ["func"]
reason = "both reset pins are asynchronous, and each is synchronized on assertion and release by two plain flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.image_request", "u_apb.image_ack", "u_apb.image_want", "u_apb.status_request", "u_apb.status_ack",
        "u_preset_sync.stage2"]
reason = "request-acknowledge handshakes of the configuration image and the status, and the APB reset seen in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.image_source", "u_apb.status_source"]
reason = "words held while a transfer is open, loaded on the synchronized request"

# ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "every read fetches a whole 64-byte line from its aligned base"

[[allow]]
what = "constant_output"
names = ["axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "every read is a two-beat INCR burst of 32-byte beats"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every write is one aligned 32-byte block"

[[allow]]
what = "constant_output"
names = ["axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_awid[4]", "axi_awid[5]", "axi_awid[6]", "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]", "axi_awburst[0]", "axi_awburst[1]", "axi_wlast"]
reason = "every write is a single 32-byte beat with ID 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds a bit above bit 7"

[[allow]]
what = "unread_input"
names = ["cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "reserved fields of the command, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_bid[4]", "axi_bid[5]", "axi_bid[6]"]
reason = "every write uses ID 0, so a write response carries nothing to route"

