# ============================================================
# sldc_lp.toml
# Sign-off configuration of release 1.2 (clock power)
# ============================================================

include = ["signoff/sldc_lp.limits.toml", "signoff/sldc_block.toml"]
design  = "eco/design.json"

# Release 1.1's patched RTL and bench (make eco1-sources), implemented
# again from its synthesized netlist, against which equivalence proves
# the new layout.
[files]
synth = "build/orfs/results/ihp-sg13g2/sldc/eco1/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/sldc/lp/6_final.odb"
gds   = "build/orfs/results/ihp-sg13g2/sldc/lp/6_final.gds"

# ------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------

# A drop-in for release 1.1: its ports, pins, pin order and outline are
# kept, and everything inside is placed and routed again.
[frozen]
start = "build/orfs/results/ihp-sg13g2/sldc/eco1/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------
# Power targets of the release
# ------------------------------------------------------------

# From sign-off's workload run, against 132.6 mW and 53.5 mW of 1.1.
[[goal]]
figure = "power_mw"
max    = 120.0

[[goal]]
figure = "clock_power_mw"
max    = 40.0
