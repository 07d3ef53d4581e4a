include = ["signoff/mandevilla_lqm_compact.limits.toml", "signoff/mandevilla_lqm.common.toml", "signoff/mandevilla_lqm_compact.power.toml"]
name = "mandevilla_lqm-compact"
design = "design_eco.json"

# The compact derivative: the patched RTL of the ECO revisions, its own synthesis, and a new
# layout in an outline at 60% starting utilization (flow/compact.mk).
[files]
synth = "build/compact/synth/mandevilla_lqm.v"
def = "build/compact/finish/8_finish.def"
gds = "build/compact/finish/mandevilla_lqm.gds"

# FAULTS
# The hand mutants of the step-of-two logic, as in the ECO revisions, which share this RTL.
[[fault]]
patch = "tests/faults/eco_clamp_62.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_compare_ge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_group_of_up.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_no_floor.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_no_plus_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_quarter.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_reset_one.patch"
fails = "bench"

# DECKS
# The block has over 10,000 cells, so the extra rules are left out as at a release.
[decks]
extra_rules = false
