# ==============================================================================
# pfe_spare.toml          Sign-off configuration of release 1.2 (spare cells)
# ==============================================================================

include = ["signoff/pfe.limits.toml", "signoff/pfe_common.toml"]
design  = "${design_file}"

# Release 1.1's synthesized netlist, and the spare stage's final database
[files]
synth = "build/flow/orfs/results/asap7/pfe/base/1_2_yosys.v"
odb   = "build/flow/spare/final.odb"
gds   = "build/flow/spare/final.gds"

# ------------------------------------------------------------------------------
# Frozen against release 1.1
# ------------------------------------------------------------------------------

# The start is release 1.1's repaired routed database, before filler, as the
# flow rebuilds it. Every routing and cut layer is compared.
[frozen]
start  = "build/flow/stages/10_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*_flop_*", "spare_*_tie_low"]
reason = "The spare flops are added clocked cells whose clock, data, scan input and scan enable pins are tied low, on no chain and on no clock net. The tie nets are new: each joins an island's tie-low cell to every spare input of the island, and the spare stage routes them with every other net held."

# ------------------------------------------------------------------------------
# Goals of release 1.2
# ------------------------------------------------------------------------------

# One tie net an island, and no other net routed again
[[goal]]
figure = "nets_rerouted"
min    = 35
max    = 35

# The committed spare map is the one that the spare stage writes
[[rebuilt]]
committed = "doc/spares/spare_map.csv"
built     = "build/flow/spare/spare_map.csv"

[[rebuilt]]
committed = "doc/spares/spare_clock_leaves.csv"
built     = "build/flow/spare/spare_clock_leaves.csv"
