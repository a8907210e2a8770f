include = ["signoff/acq_decimator-100.limits.toml", "signoff/acq_decimator.limits.toml",
           "signoff/acq_decimator.common.toml"]
design = "designs/acq_decimator-100.json"

# MODES
# The constraints derive every figure that follows the acquisition period
# from ACQ_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/acq_decimator.sdc"]
vars = { ACQ_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_decimator.sdc"]
vars = { ACQ_PERIOD_NS = "10.0" }
