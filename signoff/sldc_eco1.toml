# ============================================================
# sldc_eco1.toml
# Sign-off configuration of functional ECO 1 (release 1.1)
# ============================================================

include = ["signoff/sldc_eco1.limits.toml", "signoff/sldc_block.toml", "signoff/sldc_crossings.toml", "signoff/sldc_eco1_except.toml"]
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
# routes again only the nets whose pins changed. The removed cells are
# listed in sldc_eco1_except.toml, written from the ECO's record.
[frozen]
start  = "build/orfs/results/ihp-sg13g2/sldc/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------

# Twice what the cones read from the two netlists give: 268 gates added,
# 289 removed, and 480 nets whose pins change. No 1.0 cell is resized or
# moved.
[[goal]]
figure = "cells_added"
max    = 536

[[goal]]
figure = "cells_removed"
max    = 578

[[goal]]
figure = "nets_rerouted"
max    = 960

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
