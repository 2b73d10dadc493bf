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

# the kit's extra rules take about an hour on a die of this size, so they are
# left out here as in a release run, and make signoff runs them last on their own
[decks]
extra_rules = false
