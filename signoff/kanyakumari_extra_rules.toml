# the kit's extra DRC rules on the final filled GDS, run alone with --only drc
# (make extra-drc, the last step of make signoff)
include = ["signoff/kanyakumari.limits.toml", "signoff/kanyakumari_common.toml"]
name = "kanyakumari-extra_rules"
design = "design.json"
patience = 4

[files]
synth = "build/synth/kanyakumari.v"
def = "build/flow/final/kanyakumari.def"
gds = "build/flow/final/kanyakumari.gds"

[decks]
extra_rules = true
