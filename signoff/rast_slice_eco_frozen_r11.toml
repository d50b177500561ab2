# Frozen items of the ECO revision on outline r11, included by rast_slice_eco.toml.
# The except list between 'except = [' and ']' is generated: scripts/eco_except.py
# (make eco-except OUTLINE=r11) writes the ECO stage's build/eco_flow/reports/eco_frozen.txt
# into it, and make eco-except-check compares the two before each ECO sign-off run.
# The start is the base DEF that the ECO stage read, kept beside its result.
[frozen]
start = "build/eco_flow/base.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_21769_", "_38554_", "_38555_", "_38556_", "_38557_", "_38558_", "_38559_", "_38560_", "_38561_",
  "_38562_", "_38563_", "_38564_", "_38565_", "_38566_", "_38567_", "_38568_", "_38570_", "_38571_",
  "_38572_", "_38576_", "_38577_", "_38578_", "_38579_", "_38580_", "_38581_", "_38582_", "_38583_",
  "_38584_", "_38675_", "_38676_", "_38677_", "_38689_", "hold18553", "hold18815", "rebuffer5930",
  "rebuffer5931", "rebuffer6179", "rebuffer8520", "rebuffer8521",
  "u_bank_arbiter.sharing$_DFFE_PP_",
]
reason = "The patch sweeps these base gates, which drive nothing once the changed registers take their new cones, and the new flops are the only sinks that the clock tree gains."
