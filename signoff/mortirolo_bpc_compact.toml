# Mortirolo-BPC sign-off configuration, flat level mortirolo_bpc_compact: the same design in the smaller outline
include = ["signoff/mortirolo_bpc_compact.limits.toml", "signoff/mortirolo_bpc.common.toml", "signoff/mortirolo_bpc_compact.power.toml"]
design = "design.json"

[files]
synth = "build/compact/synth/mortirolo_bpc.v"
def = "build/compact/final/mortirolo_bpc.def"
gds = "build/compact/final/mortirolo_bpc.gds"

# The project's own checks, each shown to fail on a damaged copy of the build
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/damage.py macro-orientation build/compact/place/mortirolo_bpc.def"
command = "python3 scripts/check_floorplan.py --build build/compact --level mortirolo_bpc_compact"
says = "check_floorplan: FAIL"
needs = ["build/compact/place/mortirolo_bpc.def", "build/compact/floorplan/mortirolo_bpc.def", "build/compact/place/scan_chains.txt"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage.py scan-cut build/compact/final/mortirolo_bpc.v --chains build/compact/place/scan_chains.txt"
command = "make LEVEL=mortirolo_bpc_compact scan-shift-check"
says = "scan_shift: FAIL"
needs = ["build/compact/final/mortirolo_bpc.v", "build/compact/place/scan_chains.txt"]

[[fault]]
name = "control_output_open"
build = "python3 tests/faults/damage.py open-output build/compact/final/mortirolo_bpc.v --port cs_valid"
command = "make LEVEL=mortirolo_bpc_compact fourstate-check"
says = "FOURSTATE FAIL"
needs = ["build/compact/final/mortirolo_bpc.v"]
