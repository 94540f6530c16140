# Mortirolo-BPC metal-only respin: the routed base database with both changes made in spare cells
include = ["signoff/mortirolo_bpc.limits.toml", "signoff/mortirolo_bpc.common.toml", "signoff/mortirolo_bpc.power.toml"]
design = "designs/mortirolo_bpc_respin.json"

# the routed base database that the respin starts from (make respin-signoff passes it)
[vars]
base = "build/final"

[files]
synth = "build/respin/synth/mortirolo_bpc.v"
def = "build/respin/respin/mortirolo_bpc.def"
gds = "build/respin/respin/mortirolo_bpc.gds"

# Only wires and vias may change: every cell stays where the base put it, the layers under Metal1
# are the base's, and the clock tree keeps its cells and sinks, since the spare flops were on their
# leaves already.
[frozen]
start = "$base/mortirolo_bpc.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]

# The respin's own checks, each shown to fail on a damaged copy
[[fault]]
name = "respin_cell_moved"
build = "python3 tests/faults/damage.py move-cell build/respin/respin/mortirolo_bpc.gds"
command = "make respin-xor-check"
says = "XOR NOT EMPTY"
needs = ["build/final/mortirolo_bpc.gds", "build/respin/respin/mortirolo_bpc.gds"]

[[fault]]
name = "respin_gate_dropped"
build = "sed -i '/^lane2_below2 /d' eco/vcausal.eco"
command = "make respin-patch-check"
says = "PATCH DIFFERS"
needs = ["build/respin/synth/mortirolo_bpc.v", "build/final/mortirolo_bpc.v"]
