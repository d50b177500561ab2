# Mutants of the module that the ECO changes: every other module is simulated as written, so that
# sign-off's draw falls in bank_arbiter and the top's own lines.
include = ["signoff/rast_slice_eco.limits.toml"]
design = "eco/design_eco.json"

[[mutants.keep]]
module = "ahb_regs"
reason = "outside the ECO's change, whose mutants this configuration draws"

[[mutants.keep]]
module = "bank_lane"
reason = "outside the ECO's change, whose mutants this configuration draws"

[[mutants.keep]]
module = "readout_sweep"
reason = "outside the ECO's change, whose mutants this configuration draws"

[[mutants.keep]]
module = "recip_unit"
reason = "outside the ECO's change, whose mutants this configuration draws"

[[mutants.keep]]
module = "reset_sync"
reason = "outside the ECO's change, whose mutants this configuration draws"

[[mutants.keep]]
module = "run_decoder"
reason = "outside the ECO's change, whose mutants this configuration draws"

[[mutants.keep]]
module = "run_fifo"
reason = "outside the ECO's change, whose mutants this configuration draws"

[[mutants.keep]]
module = "word_crossing"
reason = "outside the ECO's change, whose mutants this configuration draws"

# The SRAM behind bank_lane
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
