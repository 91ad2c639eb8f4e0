include = ["signoff/erft_aut.limits.toml", "signoff/erft_aut.power.toml", "signoff/erft_aut.common.toml", "signoff/erft_aut.release.toml"]
design = "releases/1.1/design.json"

[files]
synth = "build/erft_aut/synth/1_2_yosys.v"
odb = "build/erft_aut/final/final.odb"
gds = "build/erft_aut/final/final.gds"
