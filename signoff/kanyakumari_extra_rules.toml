# the kit's extra DRC rules on the final filled GDS, run alone with --only drc
include = "signoff/kanyakumari.limits.toml"
name = "kanyakumari-extra_rules"
design = "design.json"
patience = 4

[files]
synth = "build/synth/kanyakumari.v"
def = "build/flow/final/kanyakumari.def"
gds = "build/flow/final/kanyakumari.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
