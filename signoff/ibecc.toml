# ibecc sign-off configuration
include = "signoff/ibecc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ibecc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ibecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibecc_shift.sdc"]

# memories: kit macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first placement"

# read DMI is not used, since read DBI is off
[[allow]]
what = "unread_input"
names = ["phy_a_rdmi", "phy_b_rdmi"]
reason = "read DBI is off, so one DMI bit error cannot corrupt eight symbols; the inputs exist for the PHY lane width"

# Port budgets in the shift mode. The locked limits give the requirements' budgets for the functional
# mode only; the requirements state them without a mode, so the shift mode keeps the same figures.
[[timing.port]]
name = "phy_a_r*"
modes = ["shift"]
input_ns = [0.10, 0.45]

[[timing.port]]
name = "phy_b_r*"
modes = ["shift"]
input_ns = [0.10, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
