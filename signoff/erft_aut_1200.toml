# The 1,200 MHz grade, built from the mainline sources in build/erft_aut_1200.
include = ["signoff/erft_aut_1200.limits.toml", "signoff/erft_aut.power.toml", "signoff/erft_aut.common.toml"]
design = "design.json"

[files]
synth = "build/erft_aut_1200/synth/1_2_yosys.v"
odb = "build/erft_aut_1200/final/final.odb"
gds = "build/erft_aut_1200/final/final.gds"

# The drop-in for release 1.2: the start is release 1.2's final database, which
# make -f releases/1.1/Makefile progress_gds rebuilds.
[frozen]
start = "build/progress/erft_aut/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.2 in the same outline, with the same pins in the same order"

# The seven-metal stack that flow/platform/setup_platform.py builds from the kit.
[platform]
lef = ["build/erft_aut_1200/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/erft_aut_1200/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/erft_aut_1200/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/erft_aut_1200/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/erft_aut_1200/platform/asap7/rcx_patterns.rules"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = "build/erft_aut_1200/platform/asap7/lib/NLDM/fakeregfile_128x64.lib"

# In shift the tester holds the data ports still, and every port keeps at least
# the data ports' 354 ps budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

# In func the scan ports carry nothing, and the SDC keeps them at the data
# ports' budget so that no input or output is left without a delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]

[[mode]]
name = "func"
sdc = ["constraints/erft_aut_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erft_aut_shift.sdc"]

