# The design rules that the whole sign-off leaves out on this die: the kit deck's extra
# rules and its density rules, on release 1.0's layout. Run by make decks-extra with
# --only drc; the rest of the sign-off is signoff/hrc.toml's. Run 9 (runs/) ran it at the
# default patience, and the latch-up part had not finished after 180 minutes; patience 8
# gives each part eight hours.
include = ["signoff/hrc.limits.toml"]
name = "hrc-decks"
patience = 8
design = "design.json"

[files]
synth = "build/flow/synth/hrc.v"
def = "build/flow/final/hrc.def"
gds = "build/flow/final/hrc.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = true
density = true
