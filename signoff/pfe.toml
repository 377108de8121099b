# ==============================================================================
# pfe.toml                Masterton-PFE sign-off configuration, release 1.3
# ==============================================================================

include = ["signoff/pfe.limits.toml", "signoff/pfe_common.toml"]
design  = "${design_file}"

[files]
synth = "build/flow/orfs/results/asap7/pfe/base/1_2_yosys.v"
odb   = "build/flow/stages/final.odb"
gds   = "build/flow/stages/final.gds"


# ------------------------------------------------------------------------------
# Spare map and clock-leaf table
# ------------------------------------------------------------------------------

# The committed copies are the ones that the spare stage and the leaf table's
# generator write from this build
[[rebuilt]]
committed = "doc/spares/spare_map.csv"
built     = "build/flow/stages/spare_map.csv"

[[rebuilt]]
committed = "doc/spares/spare_clock_leaves.csv"
built     = "build/flow/stages/spare_clock_leaves.csv"
