# Release 1.2: release 1.1's layout with the PROGRESS register put in by a placement ECO. The
# patched RTL and bench are copies under build/progress (make progress_source).
include = ["signoff/erft_aut.limits.toml", "signoff/erft_aut.power.toml", "signoff/erft_aut.common.toml", "signoff/erft_aut.release.toml"]
name = "erft_aut-progress"
design = "build/progress/design.json"

[files]
synth = "build/progress/synth/1_2_yosys.v"
odb = "build/progress/erft_aut/final/final.odb"
gds = "build/progress/erft_aut/final/final.gds"

# The start is release 1.1's final database, which make rebuilds from the same commit's flow.
[frozen]
start = "build/erft_aut/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a placement ECO on release 1.1: new cells take free sites and no start cell moves"
