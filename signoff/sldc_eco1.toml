# ============================================================
# sldc_eco1.toml
# Sign-off configuration of functional ECO 1 (release 1.1)
# ============================================================

include = ["signoff/sldc_eco1.limits.toml", "signoff/sldc_block.toml"]
design  = "eco/design.json"

# The patched RTL and bench are copies made by make eco1-sources, and
# the netlist is the patched RTL resynthesized with release 1.0's
# settings, against which equivalence proves the ECO's netlist.
[files]
synth = "build/orfs/results/ihp-sg13g2/sldc/eco1/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/sldc/eco1/6_final.odb"
gds   = "build/orfs/results/ihp-sg13g2/sldc/eco1/6_final.gds"

# ------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------

# Release 1.0's routed database is the start. The ECO adds the new cones'
# gates, removes the 1.0 gates that only the changed registers read, and
# routes again only the nets whose pins changed.
[frozen]
start  = "build/orfs/results/ihp-sg13g2/sldc/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
