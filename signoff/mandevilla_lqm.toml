include = ["signoff/mandevilla_lqm.limits.toml", "signoff/mandevilla_lqm.common.toml", "signoff/mandevilla_lqm.power.toml"]
design = "design.json"

[files]
synth = "build/synth/mandevilla_lqm.v"
def = "build/finish/8_finish.def"
gds = "build/finish/mandevilla_lqm.gds"

# DECKS
# The block has over 10,000 cells, so the extra rules are left out as at a release.
[decks]
extra_rules = false
