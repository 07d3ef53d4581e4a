include = ["signoff/mandevilla_lqm.limits.toml", "signoff/mandevilla_lqm.common.toml", "signoff/mandevilla_lqm.power.toml"]
name = "mandevilla_lqm-eco"
design = "design_eco.json"

# The ECO revision: the patched RTL, its own synthesis, and the base layout with the patch.
[files]
synth = "build/eco/synth/mandevilla_lqm.v"
def = "build/eco/finish/8_finish.def"
gds = "build/eco/finish/mandevilla_lqm.gds"

# FROZEN
# The ECO starts from the finished base layout. The clock tree, the pins and their order,
# the outline and the TopMetal1 supply straps stay as they are. Metal5 carries signals as
# well as the SRAM straps, so the straps and the SRAM places are held by flow/check_frozen.py.
[frozen]
start = "build/finish/8_finish.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
except = ["u_backoff.step2_en*"]
reason = "step2_en is the one register that the ECO adds, and it joins an existing leaf of the GUARD_CTRL gated clock as a new sink"

# GOALS
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# FAULTS
# Hand mutants of the step-of-two logic, planted in the patched copy of the RTL. The
# patched copy must stand before the run, so no build command remakes it.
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
[decks]
extra_rules = false
