include = "signoff/mandevilla_lqm_compact.limits.toml"
name = "mandevilla_lqm_compact_drc_extra"
design = "design_eco.json"

# The kit's full rule deck on the compact derivative's layout, run alone with --only drc.
[files]
synth = "build/compact/synth/mandevilla_lqm.v"
def = "build/compact/finish/8_finish.def"
gds = "build/compact/finish/mandevilla_lqm.gds"

[[mode]]
name = "func"
sdc = ["constraints/mandevilla_lqm_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[decks]
extra_rules = true
