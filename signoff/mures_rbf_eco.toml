# ------------------------------------------------------------------
# mures_rbf_eco.toml   Frozen views of the register port ECO
# ------------------------------------------------------------------

# The main configuration with what the ECO keeps from its start, the
# reset rebuild's pull database. Run with --only frozen beside the whole
# sign-off of the main configuration.
include = "signoff/mures_rbf.toml"

[frozen]
start  = "build/flow/stages/pull.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the register port ECO adds and rewires cells inside the core and keeps the block's ports, pins and outline"
