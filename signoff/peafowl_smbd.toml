include = "signoff/peafowl_smbd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/peafowl_smbd/synth/peafowl_smbd.v"
def = "build/peafowl_smbd/final/peafowl_smbd.def"
gds = "build/peafowl_smbd/final/peafowl_smbd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
