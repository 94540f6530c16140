# Mortirolo-BPC sign-off configuration, flat level mortirolo_bpc
include = ["signoff/mortirolo_bpc.limits.toml", "signoff/mortirolo_bpc.common.toml", "signoff/mortirolo_bpc.power.toml"]
design = "design.json"

[files]
synth = "build/synth/mortirolo_bpc.v"
def = "build/final/mortirolo_bpc.def"
gds = "build/final/mortirolo_bpc.gds"

# The project's own checks, each shown to fail on a damaged copy of the build
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage.py macro-orientation build/place/mortirolo_bpc.def"
command = "python3 scripts/check_floorplan.py --build build"
says = "check_floorplan: FAIL"
needs = ["build/place/mortirolo_bpc.def", "build/floorplan/mortirolo_bpc.def", "build/place/scan_chains.txt"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage.py scan-cut build/final/mortirolo_bpc.v --chains build/place/scan_chains.txt"
command = "make scan-shift-check"
says = "scan_shift: FAIL"
needs = ["build/final/mortirolo_bpc.v", "build/place/scan_chains.txt"]

[[fault]]
name = "control_output_open"
build = "python3 tests/faults/damage.py open-output build/final/mortirolo_bpc.v --port cs_valid"
command = "make fourstate-check"
says = "FOURSTATE FAIL"
needs = ["build/final/mortirolo_bpc.v"]
