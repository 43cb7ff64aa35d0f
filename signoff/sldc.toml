# ============================================================
# sldc.toml
# Sign-off configuration of the sldc block
# ============================================================

include = ["signoff/sldc.limits.toml", "signoff/sldc_block.toml", "signoff/sldc_crossings.toml"]
design  = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/sldc/base/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/sldc/base/6_final.odb"
gds   = "build/orfs/results/ihp-sg13g2/sldc/base/6_final.gds"
