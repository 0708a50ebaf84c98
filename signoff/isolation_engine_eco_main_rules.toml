# ECO revision with the DRC deck's main rules only, as a release run takes
# them. Two whole runs with the extra rules side by side need more than the
# 47 GB of the sign-off machine, so this one runs beside the base
# revision's whole run.
include = ["signoff/isolation_engine_eco.toml"]
name = "isolation_engine_eco"

[decks]
extra_rules = false
