include = "signoff/mandevilla_lqm.limits.toml"
name = "mandevilla_lqm_eco_metal_drc_extra"
design = "design_eco.json"

# The kit's full rule deck on the metal-only ECO revision's layout, run alone with --only drc.
[files]
synth = "build/eco/synth/mandevilla_lqm.v"
def = "build/eco_metal/finish/8_finish.def"
gds = "build/eco_metal/finish/mandevilla_lqm.gds"

[[mode]]
name = "func"
sdc = ["constraints/mandevilla_lqm_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[decks]
extra_rules = true
