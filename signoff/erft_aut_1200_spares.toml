# Release 1.4: the 1,200 MHz grade with spare cells, built from the mainline sources in
# build/erft_aut_1200_spares.
include = [
  "signoff/erft_aut_1200.limits.toml",
  "signoff/erft_aut.power.toml",
  "signoff/erft_aut.common.toml",
  "signoff/erft_aut_1200_spares.common.toml",
]
name = "erft_aut_1200-spares"
design = "design.json"

[files]
synth = "build/erft_aut_1200_spares/synth/1_2_yosys.v"
odb = "build/erft_aut_1200_spares/final/final.odb"
gds = "build/erft_aut_1200_spares/final/final.gds"

# The drop-in for release 1.3: the start is release 1.3's final database, which make release_13
# rebuilds from its release commit.
[frozen]
start = "build/release_1.3/erft_aut_1200/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3 in the same outline, with the same pins in the same order"
