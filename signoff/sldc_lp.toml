# ============================================================
# sldc_lp.toml
# Sign-off configuration of release 1.2 (clock power)
# ============================================================

include = ["signoff/sldc_lp.limits.toml", "signoff/sldc_block.toml", "signoff/sldc_crossings.toml"]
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

# ------------------------------------------------------------
# Drop-in clock arrival
# ------------------------------------------------------------

# The chip balances its clock to the block's mean clk arrival at the port
# registers, 2.921 ns at slow and 1.263 ns at fast in release 1.1, and
# release 1.2 stays within 0.1 ns of both, in func mode.
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min    = 2.821
max    = 3.021

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min    = 1.163
max    = 1.363
