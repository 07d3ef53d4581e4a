include = ["signoff/mandevilla_lqm.limits.toml", "signoff/mandevilla_lqm.common.toml", "signoff/mandevilla_lqm.power.toml"]
name = "mandevilla_lqm-eco-metal"
design = "design_eco.json"

# The metal-only ECO revision: the patched RTL implemented on the base's spare
# cells by changes to metal and vias alone. It is proved against the same ECO
# synthesis as the placement ECO revision.
[files]
synth = "build/eco/synth/mandevilla_lqm.v"
def = "build/eco_metal/finish/8_finish.def"
gds = "build/eco_metal/finish/mandevilla_lqm.gds"

# FROZEN
# Every cell of the base, fill included, stays as it is, and so do the clock
# tree, the pins and their order, the outline and the TopMetal1 supply straps.
# The Metal5 straps and the SRAM places are held by flow/check_frozen.py.
[frozen]
start = "build/finish/8_finish.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
except = ["spare_core_10_14_sdfrbpq_1"]
reason = "the spare flop that becomes step2_en joins the ECO's clock leaf as a new sink, which a metal-only change must add to the tree"

# GOALS
[[goal]]
figure = "metal_only_cell_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# FAULTS
# Hand mutants of the step-of-two logic, planted in the patched copy of the RTL,
# the same as for the placement ECO revision.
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
