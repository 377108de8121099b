# ==============================================================================
# pfe.toml                Masterton-PFE sign-off configuration, release 1.1
# ==============================================================================

include = ["signoff/pfe.limits.toml", "signoff/pfe_common.toml"]
design  = "${design_file}"

[files]
synth = "build/flow/orfs/results/asap7/pfe/base/1_2_yosys.v"
odb   = "build/flow/stages/final.odb"
gds   = "build/flow/stages/final.gds"

