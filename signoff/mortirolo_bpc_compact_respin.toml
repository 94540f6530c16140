# Mortirolo-BPC compact derivative, metal-only respin: its routed base database with both changes made in spare cells
include = ["signoff/mortirolo_bpc_compact.limits.toml", "signoff/mortirolo_bpc.common.toml", "signoff/mortirolo_bpc_compact.power.toml"]
design = "designs/mortirolo_bpc_compact_respin.json"

# the routed base database that the respin starts from (make respin-signoff passes it)
[vars]
base = "build/compact/final"

[files]
synth = "build/compact/respin/synth/mortirolo_bpc.v"
def = "build/compact/respin/respin/mortirolo_bpc.def"
gds = "build/compact/respin/respin/mortirolo_bpc.gds"

# Only wires and vias may change: every cell stays where the base put it, the layers under Metal1
# are the base's, and the clock tree keeps its cells and sinks, since the spare flops were on their
# leaves already.
[frozen]
start = "$base/mortirolo_bpc.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]

# The respin's own checks, each shown to fail on a damaged copy
[[fault]]
name = "respin_cell_moved"
build = "python3 tests/faults/damage.py move-cell build/compact/respin/respin/mortirolo_bpc.gds"
command = "make LEVEL=mortirolo_bpc_compact respin-xor-check"
says = "XOR NOT EMPTY"
needs = ["build/compact/final/mortirolo_bpc.gds", "build/compact/respin/respin/mortirolo_bpc.gds"]

[[fault]]
name = "respin_gate_dropped"
build = "sed -i '/^lane2_below2 /d' eco/vcausal.eco"
command = "make LEVEL=mortirolo_bpc_compact respin-patch-check"
says = "PATCH DIFFERS"
needs = ["build/compact/respin/synth/mortirolo_bpc.v", "build/compact/final/mortirolo_bpc.v"]
