# Mortirolo-BPC second metal-only respin: lane isolation on the routed database of the first respin
include = ["signoff/mortirolo_bpc.limits.toml", "signoff/mortirolo_bpc.common.toml", "signoff/mortirolo_bpc.power.toml"]
design = "designs/mortirolo_bpc_respin2.json"

# the base database whose placement, base layers and clock tree stay (make respin2-signoff passes it)
[vars]
base = "build/final"

[files]
synth = "build/respin2/synth/mortirolo_bpc.v"
def = "build/respin2/respin/mortirolo_bpc.def"
gds = "build/respin2/respin/mortirolo_bpc.gds"

# Only wires and vias may change against the base: every cell stays where the base put it, the
# layers under Metal1 are the base's, and the clock tree keeps its cells and sinks, since the spare
# flops of all three changes were on their leaves already.
[frozen]
start = "$base/mortirolo_bpc.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]

# The second respin's own checks, each shown to fail on a damaged copy
[[fault]]
name = "respin2_cell_moved"
build = "python3 tests/faults/damage.py move-cell build/respin2/respin/mortirolo_bpc.gds"
command = "make respin2-xor-check"
says = "XOR NOT EMPTY"
needs = ["build/final/mortirolo_bpc.gds", "build/respin2/respin/mortirolo_bpc.gds"]

[[fault]]
name = "respin2_gate_dropped"
build = "sed -i '/^lane1_half1 /d' eco/laneoff.eco"
command = "make respin2-patch-check"
says = "PATCH DIFFERS"
needs = ["build/respin2/synth/mortirolo_bpc.v", "build/respin/respin/mortirolo_bpc.v"]

[[fault]]
name = "respin2_flop_unknown"
build = "python3 tests/faults/damage.py open-input build/respin2/respin/mortirolo_bpc.v --cells build/respin2/respin/cells.txt --cell word0 --pin D"
command = "make respin2-fourstate-check"
says = "FOURSTATE FAIL"
needs = ["build/respin2/respin/mortirolo_bpc.v", "build/respin2/respin/cells.txt"]
