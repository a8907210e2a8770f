include = ["signoff/acq_decimator.limits.toml", "signoff/acq_decimator.common.toml"]
design = "design.json"

# MODES
# The constraints derive every figure that follows the acquisition period
# from ACQ_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/acq_decimator.sdc"]
vars = { ACQ_PERIOD_NS = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_decimator.sdc"]
vars = { ACQ_PERIOD_NS = "13.333" }
