# Frozen items of the ECO revision on outline r11, included by rast_slice_eco.toml.
# The except list between 'except = [' and ']' is generated: scripts/eco_except.py
# (make eco-except OUTLINE=r11) writes the ECO stage's build/eco_flow/reports/eco_frozen.txt
# into it, and make eco-except-check compares the two before each ECO sign-off run.
# The start is the base DEF that the ECO stage read, kept beside its result.
[frozen]
start = "build/eco_flow/base.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "spare_front1_4_12",
]
reason = "The ECO connects spare cells on metal and adds, removes, moves or resizes no cell. The spare flop that takes the new register joins an existing clock leaf, so it is the only sink that the clock tree gains."
