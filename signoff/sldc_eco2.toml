# ============================================================
# sldc_eco2.toml
# Sign-off configuration of release 1.3
# ============================================================

include = ["signoff/sldc_eco2.limits.toml", "signoff/sldc_block.toml", "signoff/sldc_eco2_crossings.toml"]
design  = "eco/design_eco2.json"

# The RTL and bench are release 1.0's with the patches of eco/, copied by
# make sources, and the layout is a new run of the flow.
[files]
synth = "build/orfs/results/ihp-sg13g2/sldc/base/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/sldc/base/6_final.odb"
gds   = "build/orfs/results/ihp-sg13g2/sldc/base/6_final.gds"
