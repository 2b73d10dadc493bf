include = ["signoff/kanyakumari.limits.toml", "signoff/kanyakumari_common.toml"]
design = "design.json"
patience = 2

# -D flow=FOLDER judges a layout built into another folder
[vars]
flow = "build/flow"

[files]
synth = "build/synth/kanyakumari.v"
def = "$flow/final/kanyakumari.def"
gds = "$flow/final/kanyakumari.gds"

# the kit's extra rules take over an hour on a die of this size; a release run leaves them out too
[decks]
extra_rules = false
