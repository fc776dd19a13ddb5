include = "signoff/vmu_top.limits.toml"
design = "designs/vmu_top.json"

# the bank's views: those of its routed layout, or those of its placement where CI has placed it only
[vars]
bank_views = "build/flow/vmu_bank/views"
top_synth = "build/flow/vmu_top/synth"
top_layout = "build/flow/vmu_top/results/asap7/vmu_top/base"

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

# Ports that the specification leaves to the design. The resets' budget covers
# only their paths to the valid and ready outputs that they force low; their paths
# into registers are bounded by set_max_delay. Clock ports take the specification's
# driver, and scan ports half the period.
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
scheme = "reset"
from = ["rst_n", "preset_n"]
to = ["u_rst_sync.*", "u_preset_sync.*"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.image_request", "u_apb.image_ack", "u_apb.image_want", "u_apb.status_request", "u_apb.status_ack",
        "u_preset_sync.stage2"]
reason = "request-acknowledge handshakes of the configuration image and the status, and the APB reset seen in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.image_source", "u_apb.status_source"]
reason = "words held while a transfer is open, loaded on the synchronized request"
