include = "signoff/vmu_bank.limits.toml"
design = "designs/vmu_bank.json"

[files]
synth = "build/synth/vmu_bank/synth.v"
def = "build/flow/vmu_bank/results/asap7/vmu_bank/base/6_final.def"
gds = "build/flow/vmu_bank/results/asap7/vmu_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vmu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_bank.sdc"]

# The bank's own port budgets. The top spends up to 500 ps ahead of a bank input
# (its register, the crossbar and the wire) and 750 ps behind a bank output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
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

# memories: the platform's LEF, the project's models, and the grade set-up's
# views scaled from the typical-only figures (estimates)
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

# the top's memories, which the testbench around the bank simulates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# test_mode enters the bank as one of the scan ports that every level has, but the bank holds no
# reset synchronizer or other logic that test mode bypasses, so nothing reads it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a scan port of every level, with no reset synchronizer in the bank for it to bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
