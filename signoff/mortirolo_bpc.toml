# Mortirolo-BPC sign-off configuration, flat level mortirolo_bpc
include = ["signoff/mortirolo_bpc.limits.toml", "signoff/mortirolo_bpc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/mortirolo_bpc.v"
def = "build/final/mortirolo_bpc.def"
gds = "build/final/mortirolo_bpc.gds"
