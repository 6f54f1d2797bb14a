# The kit deck's extra rules and its density rules on hrc4's layout, which its whole
# sign-off leaves out as hrc's does. Run by make hrc4-decks-extra with --only drc after
# make signoff.
include = ["signoff/hrc4.limits.toml"]
name = "hrc4-decks"
patience = 8
design = "build/hrc4/design.json"

[files]
synth = "build/hrc4/synth/hrc4.v"
def = "build/hrc4/final/hrc4.def"
gds = "build/hrc4/final/hrc4.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
density = true
