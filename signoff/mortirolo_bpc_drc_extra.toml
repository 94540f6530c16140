# DRC with the kit's extra rules, on the final GDS of the base or (with -D db=build/respin/respin) the respin.
# The extra rules run on one core for over an hour on this die, so the whole runs leave them out.
include = "signoff/mortirolo_bpc.limits.toml"
design = "design.json"

[vars]
db = "build/final"

[files]
synth = "build/synth/mortirolo_bpc.v"
def = "$db/mortirolo_bpc.def"
gds = "$db/mortirolo_bpc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[decks]
extra_rules = true
