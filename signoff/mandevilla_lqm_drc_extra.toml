include = "signoff/mandevilla_lqm.limits.toml"
name = "mandevilla_lqm_drc_extra"
design = "design.json"

# The kit's full rule deck on the base layout, run alone with --only drc. The main
# configuration leaves the extra rules out above 10,000 cells.
[files]
synth = "build/synth/mandevilla_lqm.v"
def = "build/finish/8_finish.def"
gds = "build/finish/mandevilla_lqm.gds"

[[mode]]
name = "func"
sdc = ["constraints/mandevilla_lqm_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[decks]
extra_rules = true
