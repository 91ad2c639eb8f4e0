# The metal-only trial on release 1.4 (make metal_trial): a register and three gates moved onto
# spare cells in metal alone. It is not released.
include = [
  "signoff/erft_aut_1200.limits.toml",
  "signoff/erft_aut.power.toml",
  "signoff/erft_aut.common.toml",
  "signoff/erft_aut_1200_spares.common.toml",
]
name = "erft_aut_1200-metal_trial"
design = "design.json"

[files]
synth = "build/erft_aut_1200_spares/synth/1_2_yosys.v"
odb = "build/erft_aut_1200_spares/metal_trial/final.odb"
gds = "build/erft_aut_1200_spares/metal_trial/final.gds"

[frozen]
start = "build/erft_aut_1200_spares/final/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a fix on spare cells changes metal alone, in release 1.4's outline and pins"
