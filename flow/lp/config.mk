# ============================================================
# config.mk
# Flow settings of release 1.2 (flow variant lp)
# ============================================================

# Release 1.0's settings stand unless a section below replaces them.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

export FLOW_VARIANT = lp
export LP_DIR       = $(PROJECT_DIR)/flow/lp

# Release 1.2 places and builds its tree at four threads, beside 1.0 and
# 1.1 at eight, and routes at eight (the Makefile's routing stages), so
# each stage repeats exactly at its own count.
export NUM_CORES    = 4

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# Global placement is 1.0's. Each lane's cells are then drawn into their
# own slot (lp/global_place.tcl), ahead of the repair that buffers long
# nets and of the scan chains, which are stitched into a chain list of
# 1.2's own.
export POST_GLOBAL_PLACE_TCL = $(LP_DIR)/global_place.tcl
export SCAN_CHAINS           = $(abspath $(WORK_HOME)/../scan-lp/chains.txt)

# Drawn in, a lane packs a band inside its slot's edge, so the density
# in each slot is then evened out up to this limit (lp/even.tcl). In 1.0,
# which routed, 100 um bins reached about 0.8.
export LP_SLOT_DENSITY       = 0.7

# ------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------

# Each lane's cells are drawn into their own slot ahead of legalization,
# and the wire length optimizer runs there too (lp/legalize.tcl).
export PRE_DETAIL_PLACE_TCL  = $(LP_DIR)/legalize.tcl
export ENABLE_DPO            = 0

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# 1.0's trunk, with a tree below the taps of smaller buffers, fuller
# leaf clusters and no dummy loads.
export PRE_CTS_TCL          = $(LP_DIR)/clock_tree.tcl
export POST_CTS_TCL         = $(LP_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 150
export LP_TREE_BUFFERS      = sg13g2_buf_4
export LP_LEAF_BUFFER       = sg13g2_buf_2

# Buffers below the taps are sized again from their loads, then towards
# their group's mean arrival (lp/trim_tree.tcl), and the tap delays and
# macro roots are chosen on the sized tree (lp/balance.tcl).
# The arrival goal is the registers' mean clock arrival, sign-off's
# measure, at this stage, slow corner, wires estimated from placement.
# 1.0's tree, which 1.1 kept, gave 3.229 ns here (1.620 at fast) and
# 2.921 ns routed (1.263). Trees of this kind gain less from routing:
# tree T12, judged at 3.149 ns, came to 3.033 routed (1.276 at fast), and
# T11 gained 0.161 ns. The goal of 3.06 ns therefore expects about 2.90
# to 2.94 ns routed at slow and about 1.23 at fast, near the middle of
# the 0.1 ns allowed about 1.1's at both corners.
export LP_SIZE_CHOICES      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export LP_TRIM_CHOICES      = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export LP_TREE_SLEW         = 0.12
export LP_ARRIVAL_GOAL      = 3.06
export LP_MACRO_LEAD        = 1.05
