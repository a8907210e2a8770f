include = ["signoff/acq_decimator-compact.limits.toml", "signoff/acq_decimator.limits.toml",
           "signoff/acq_decimator-compact.common.toml"]
design = "design.json"

# MODES
# The derivative is signed off at the 75 MHz grade's period only.
[[mode]]
name = "func"
sdc = ["constraints/acq_decimator.sdc"]
vars = { ACQ_PERIOD_NS = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_decimator.sdc"]
vars = { ACQ_PERIOD_NS = "13.333" }
