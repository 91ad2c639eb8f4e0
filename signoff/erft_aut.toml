include = "signoff/erft_aut.limits.toml"
design = "design.json"

[files]
synth = "build/erft_aut/synth/1_2_yosys.v"
odb = "build/erft_aut/final/final.odb"
gds = "build/erft_aut/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/erft_aut_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erft_aut_shift.sdc"]
