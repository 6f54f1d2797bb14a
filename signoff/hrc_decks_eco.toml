# The kit deck's extra rules and its density rules on the layout of release 1.1 (layout =
# "sat"), 1.2 (layout = "spare") or 1.3 (layout = "adapt", sources = "adapt"), which the
# whole sign-off leaves out as it does for 1.0. Run by make decks-extra-sat,
# decks-extra-spare and decks-extra-adapt with --only drc after make signoff.
include = ["signoff/hrc.limits.toml"]
name = "hrc-decks-$layout"
patience = 8
design = "build/$sources/design.json"

[vars]
layout = "spare"
sources = "sat"

[files]
synth = "build/$sources/synth/hrc.v"
def = "build/$layout/final/hrc.def"
gds = "build/$layout/final/hrc.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
density = true
