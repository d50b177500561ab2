# Sign-off configuration of the rast_slice ECO revision, patched on the routed base
include = ["signoff/rast_slice_eco.limits.toml"]
design = "eco/design_eco.json"

[files]
synth = "build/eco_flow/synth/rast_slice.v"
def = "build/eco_flow/6_final.def"
gds = "build/eco_flow/6_final.gds"

# The start is the base DEF that the ECO stage read, kept beside its result.
# The except list is the stage's build/eco_flow/reports/eco_frozen.txt.
[frozen]
start = "build/eco_flow/base.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_37970_", "_37971_", "_37972_", "_37973_", "_37974_", "_37976_", "_37977_", "_37978_", "_37979_",
  "_37980_", "_37981_", "_37982_", "_37983_", "_37985_", "_37986_", "_37987_", "_37988_", "_37989_",
  "_37990_", "_37995_", "_37996_", "_37997_", "_37998_", "_37999_", "_38000_", "_38001_", "_38002_",
  "_38003_", "_38093_", "_38094_", "_38105_", "rebuffer6579", "rebuffer9258", "u_bank_arbiter.sharing$_DFFE_PP_",
]
reason = "The patch sweeps these base gates, which drive nothing once the changed registers take their new cones, and the new flops are the only sinks that the clock tree gains."

# Base cells that the ECO moves or resizes
[[goal]]
figure = "eco_cells_changed"
value = "cells_moved + cells_resized"
max = 300
