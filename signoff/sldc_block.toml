# ============================================================
# sldc_block.toml
# Sign-off settings shared by every release of sldc
# ============================================================

# 90,000 placed cells on a 4.1 mm2 die: every tool gets four times its
# default time.
patience = 4

# The kit's extra DRC rules took 66 minutes of a 70-minute run on this die
# (run R1, where they found nothing). Working runs leave them out, as a
# release of over 10,000 cells does, and they run once more on the GDS of
# the signed-off run, in a drc-only run of their own.
[decks]
extra_rules = false

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sldc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sldc_shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched into 16 chains after global placement, with a lockup latch at each clock crossing"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the ring_clk flops join a scan chain of clk flops, each holding the shifted bit for half a cycle"

[[allow]]
what   = "constant_output"
names  = ["out_lane[2]", "stat_lane[2]"]
reason = "the lane tags are three bits wide for up to five lanes, so their top bit stays 0 with four lanes"

# ------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------

# The chip's TopMetal2 straps are assumed to run east to west, VDD at
# y = 50 + 200k um and VSS at y = 150 + 200k um, joined to every TopMetal1
# strap of their net that they cross. The block's TopMetal1 straps run the
# full height at a 100.8 um pitch, VDD centred at x = 31.92 + 100.8i um and
# VSS at x = 82.32 + 100.8i um, so each net is fed at 40 x 5 crossings.
[power]
workload = "test=workload"
mode     = "func"
corner   = "typ_1p20V_25C"

# The window keeps all four lanes delivering, which they do from 0.63 us
# until lane 1 ends at 91.95 us. The reset and the final counter read-out
# around it leave the core idle.
from_ns = 1000.0
to_ns   = 91000.0

# VDD feed points
sources.VDD = [
  ["TopMetal1",   31.92,  50.0], ["TopMetal1",   31.92, 250.0], ["TopMetal1",   31.92, 450.0], ["TopMetal1",   31.92, 650.0], ["TopMetal1",   31.92, 850.0],
  ["TopMetal1",  132.72,  50.0], ["TopMetal1",  132.72, 250.0], ["TopMetal1",  132.72, 450.0], ["TopMetal1",  132.72, 650.0], ["TopMetal1",  132.72, 850.0],
  ["TopMetal1",  233.52,  50.0], ["TopMetal1",  233.52, 250.0], ["TopMetal1",  233.52, 450.0], ["TopMetal1",  233.52, 650.0], ["TopMetal1",  233.52, 850.0],
  ["TopMetal1",  334.32,  50.0], ["TopMetal1",  334.32, 250.0], ["TopMetal1",  334.32, 450.0], ["TopMetal1",  334.32, 650.0], ["TopMetal1",  334.32, 850.0],
  ["TopMetal1",  435.12,  50.0], ["TopMetal1",  435.12, 250.0], ["TopMetal1",  435.12, 450.0], ["TopMetal1",  435.12, 650.0], ["TopMetal1",  435.12, 850.0],
  ["TopMetal1",  535.92,  50.0], ["TopMetal1",  535.92, 250.0], ["TopMetal1",  535.92, 450.0], ["TopMetal1",  535.92, 650.0], ["TopMetal1",  535.92, 850.0],
  ["TopMetal1",  636.72,  50.0], ["TopMetal1",  636.72, 250.0], ["TopMetal1",  636.72, 450.0], ["TopMetal1",  636.72, 650.0], ["TopMetal1",  636.72, 850.0],
  ["TopMetal1",  737.52,  50.0], ["TopMetal1",  737.52, 250.0], ["TopMetal1",  737.52, 450.0], ["TopMetal1",  737.52, 650.0], ["TopMetal1",  737.52, 850.0],
  ["TopMetal1",  838.32,  50.0], ["TopMetal1",  838.32, 250.0], ["TopMetal1",  838.32, 450.0], ["TopMetal1",  838.32, 650.0], ["TopMetal1",  838.32, 850.0],
  ["TopMetal1",  939.12,  50.0], ["TopMetal1",  939.12, 250.0], ["TopMetal1",  939.12, 450.0], ["TopMetal1",  939.12, 650.0], ["TopMetal1",  939.12, 850.0],
  ["TopMetal1", 1039.92,  50.0], ["TopMetal1", 1039.92, 250.0], ["TopMetal1", 1039.92, 450.0], ["TopMetal1", 1039.92, 650.0], ["TopMetal1", 1039.92, 850.0],
  ["TopMetal1", 1140.72,  50.0], ["TopMetal1", 1140.72, 250.0], ["TopMetal1", 1140.72, 450.0], ["TopMetal1", 1140.72, 650.0], ["TopMetal1", 1140.72, 850.0],
  ["TopMetal1", 1241.52,  50.0], ["TopMetal1", 1241.52, 250.0], ["TopMetal1", 1241.52, 450.0], ["TopMetal1", 1241.52, 650.0], ["TopMetal1", 1241.52, 850.0],
  ["TopMetal1", 1342.32,  50.0], ["TopMetal1", 1342.32, 250.0], ["TopMetal1", 1342.32, 450.0], ["TopMetal1", 1342.32, 650.0], ["TopMetal1", 1342.32, 850.0],
  ["TopMetal1", 1443.12,  50.0], ["TopMetal1", 1443.12, 250.0], ["TopMetal1", 1443.12, 450.0], ["TopMetal1", 1443.12, 650.0], ["TopMetal1", 1443.12, 850.0],
  ["TopMetal1", 1543.92,  50.0], ["TopMetal1", 1543.92, 250.0], ["TopMetal1", 1543.92, 450.0], ["TopMetal1", 1543.92, 650.0], ["TopMetal1", 1543.92, 850.0],
  ["TopMetal1", 1644.72,  50.0], ["TopMetal1", 1644.72, 250.0], ["TopMetal1", 1644.72, 450.0], ["TopMetal1", 1644.72, 650.0], ["TopMetal1", 1644.72, 850.0],
  ["TopMetal1", 1745.52,  50.0], ["TopMetal1", 1745.52, 250.0], ["TopMetal1", 1745.52, 450.0], ["TopMetal1", 1745.52, 650.0], ["TopMetal1", 1745.52, 850.0],
  ["TopMetal1", 1846.32,  50.0], ["TopMetal1", 1846.32, 250.0], ["TopMetal1", 1846.32, 450.0], ["TopMetal1", 1846.32, 650.0], ["TopMetal1", 1846.32, 850.0],
  ["TopMetal1", 1947.12,  50.0], ["TopMetal1", 1947.12, 250.0], ["TopMetal1", 1947.12, 450.0], ["TopMetal1", 1947.12, 650.0], ["TopMetal1", 1947.12, 850.0],
  ["TopMetal1", 2047.92,  50.0], ["TopMetal1", 2047.92, 250.0], ["TopMetal1", 2047.92, 450.0], ["TopMetal1", 2047.92, 650.0], ["TopMetal1", 2047.92, 850.0],
  ["TopMetal1", 2148.72,  50.0], ["TopMetal1", 2148.72, 250.0], ["TopMetal1", 2148.72, 450.0], ["TopMetal1", 2148.72, 650.0], ["TopMetal1", 2148.72, 850.0],
  ["TopMetal1", 2249.52,  50.0], ["TopMetal1", 2249.52, 250.0], ["TopMetal1", 2249.52, 450.0], ["TopMetal1", 2249.52, 650.0], ["TopMetal1", 2249.52, 850.0],
  ["TopMetal1", 2350.32,  50.0], ["TopMetal1", 2350.32, 250.0], ["TopMetal1", 2350.32, 450.0], ["TopMetal1", 2350.32, 650.0], ["TopMetal1", 2350.32, 850.0],
  ["TopMetal1", 2451.12,  50.0], ["TopMetal1", 2451.12, 250.0], ["TopMetal1", 2451.12, 450.0], ["TopMetal1", 2451.12, 650.0], ["TopMetal1", 2451.12, 850.0],
  ["TopMetal1", 2551.92,  50.0], ["TopMetal1", 2551.92, 250.0], ["TopMetal1", 2551.92, 450.0], ["TopMetal1", 2551.92, 650.0], ["TopMetal1", 2551.92, 850.0],
  ["TopMetal1", 2652.72,  50.0], ["TopMetal1", 2652.72, 250.0], ["TopMetal1", 2652.72, 450.0], ["TopMetal1", 2652.72, 650.0], ["TopMetal1", 2652.72, 850.0],
  ["TopMetal1", 2753.52,  50.0], ["TopMetal1", 2753.52, 250.0], ["TopMetal1", 2753.52, 450.0], ["TopMetal1", 2753.52, 650.0], ["TopMetal1", 2753.52, 850.0],
  ["TopMetal1", 2854.32,  50.0], ["TopMetal1", 2854.32, 250.0], ["TopMetal1", 2854.32, 450.0], ["TopMetal1", 2854.32, 650.0], ["TopMetal1", 2854.32, 850.0],
  ["TopMetal1", 2955.12,  50.0], ["TopMetal1", 2955.12, 250.0], ["TopMetal1", 2955.12, 450.0], ["TopMetal1", 2955.12, 650.0], ["TopMetal1", 2955.12, 850.0],
  ["TopMetal1", 3055.92,  50.0], ["TopMetal1", 3055.92, 250.0], ["TopMetal1", 3055.92, 450.0], ["TopMetal1", 3055.92, 650.0], ["TopMetal1", 3055.92, 850.0],
  ["TopMetal1", 3156.72,  50.0], ["TopMetal1", 3156.72, 250.0], ["TopMetal1", 3156.72, 450.0], ["TopMetal1", 3156.72, 650.0], ["TopMetal1", 3156.72, 850.0],
  ["TopMetal1", 3257.52,  50.0], ["TopMetal1", 3257.52, 250.0], ["TopMetal1", 3257.52, 450.0], ["TopMetal1", 3257.52, 650.0], ["TopMetal1", 3257.52, 850.0],
  ["TopMetal1", 3358.32,  50.0], ["TopMetal1", 3358.32, 250.0], ["TopMetal1", 3358.32, 450.0], ["TopMetal1", 3358.32, 650.0], ["TopMetal1", 3358.32, 850.0],
  ["TopMetal1", 3459.12,  50.0], ["TopMetal1", 3459.12, 250.0], ["TopMetal1", 3459.12, 450.0], ["TopMetal1", 3459.12, 650.0], ["TopMetal1", 3459.12, 850.0],
  ["TopMetal1", 3559.92,  50.0], ["TopMetal1", 3559.92, 250.0], ["TopMetal1", 3559.92, 450.0], ["TopMetal1", 3559.92, 650.0], ["TopMetal1", 3559.92, 850.0],
  ["TopMetal1", 3660.72,  50.0], ["TopMetal1", 3660.72, 250.0], ["TopMetal1", 3660.72, 450.0], ["TopMetal1", 3660.72, 650.0], ["TopMetal1", 3660.72, 850.0],
  ["TopMetal1", 3761.52,  50.0], ["TopMetal1", 3761.52, 250.0], ["TopMetal1", 3761.52, 450.0], ["TopMetal1", 3761.52, 650.0], ["TopMetal1", 3761.52, 850.0],
  ["TopMetal1", 3862.32,  50.0], ["TopMetal1", 3862.32, 250.0], ["TopMetal1", 3862.32, 450.0], ["TopMetal1", 3862.32, 650.0], ["TopMetal1", 3862.32, 850.0],
  ["TopMetal1", 3963.12,  50.0], ["TopMetal1", 3963.12, 250.0], ["TopMetal1", 3963.12, 450.0], ["TopMetal1", 3963.12, 650.0], ["TopMetal1", 3963.12, 850.0],
]

# VSS feed points
sources.VSS = [
  ["TopMetal1",   82.32, 150.0], ["TopMetal1",   82.32, 350.0], ["TopMetal1",   82.32, 550.0], ["TopMetal1",   82.32, 750.0], ["TopMetal1",   82.32, 950.0],
  ["TopMetal1",  183.12, 150.0], ["TopMetal1",  183.12, 350.0], ["TopMetal1",  183.12, 550.0], ["TopMetal1",  183.12, 750.0], ["TopMetal1",  183.12, 950.0],
  ["TopMetal1",  283.92, 150.0], ["TopMetal1",  283.92, 350.0], ["TopMetal1",  283.92, 550.0], ["TopMetal1",  283.92, 750.0], ["TopMetal1",  283.92, 950.0],
  ["TopMetal1",  384.72, 150.0], ["TopMetal1",  384.72, 350.0], ["TopMetal1",  384.72, 550.0], ["TopMetal1",  384.72, 750.0], ["TopMetal1",  384.72, 950.0],
  ["TopMetal1",  485.52, 150.0], ["TopMetal1",  485.52, 350.0], ["TopMetal1",  485.52, 550.0], ["TopMetal1",  485.52, 750.0], ["TopMetal1",  485.52, 950.0],
  ["TopMetal1",  586.32, 150.0], ["TopMetal1",  586.32, 350.0], ["TopMetal1",  586.32, 550.0], ["TopMetal1",  586.32, 750.0], ["TopMetal1",  586.32, 950.0],
  ["TopMetal1",  687.12, 150.0], ["TopMetal1",  687.12, 350.0], ["TopMetal1",  687.12, 550.0], ["TopMetal1",  687.12, 750.0], ["TopMetal1",  687.12, 950.0],
  ["TopMetal1",  787.92, 150.0], ["TopMetal1",  787.92, 350.0], ["TopMetal1",  787.92, 550.0], ["TopMetal1",  787.92, 750.0], ["TopMetal1",  787.92, 950.0],
  ["TopMetal1",  888.72, 150.0], ["TopMetal1",  888.72, 350.0], ["TopMetal1",  888.72, 550.0], ["TopMetal1",  888.72, 750.0], ["TopMetal1",  888.72, 950.0],
  ["TopMetal1",  989.52, 150.0], ["TopMetal1",  989.52, 350.0], ["TopMetal1",  989.52, 550.0], ["TopMetal1",  989.52, 750.0], ["TopMetal1",  989.52, 950.0],
  ["TopMetal1", 1090.32, 150.0], ["TopMetal1", 1090.32, 350.0], ["TopMetal1", 1090.32, 550.0], ["TopMetal1", 1090.32, 750.0], ["TopMetal1", 1090.32, 950.0],
  ["TopMetal1", 1191.12, 150.0], ["TopMetal1", 1191.12, 350.0], ["TopMetal1", 1191.12, 550.0], ["TopMetal1", 1191.12, 750.0], ["TopMetal1", 1191.12, 950.0],
  ["TopMetal1", 1291.92, 150.0], ["TopMetal1", 1291.92, 350.0], ["TopMetal1", 1291.92, 550.0], ["TopMetal1", 1291.92, 750.0], ["TopMetal1", 1291.92, 950.0],
  ["TopMetal1", 1392.72, 150.0], ["TopMetal1", 1392.72, 350.0], ["TopMetal1", 1392.72, 550.0], ["TopMetal1", 1392.72, 750.0], ["TopMetal1", 1392.72, 950.0],
  ["TopMetal1", 1493.52, 150.0], ["TopMetal1", 1493.52, 350.0], ["TopMetal1", 1493.52, 550.0], ["TopMetal1", 1493.52, 750.0], ["TopMetal1", 1493.52, 950.0],
  ["TopMetal1", 1594.32, 150.0], ["TopMetal1", 1594.32, 350.0], ["TopMetal1", 1594.32, 550.0], ["TopMetal1", 1594.32, 750.0], ["TopMetal1", 1594.32, 950.0],
  ["TopMetal1", 1695.12, 150.0], ["TopMetal1", 1695.12, 350.0], ["TopMetal1", 1695.12, 550.0], ["TopMetal1", 1695.12, 750.0], ["TopMetal1", 1695.12, 950.0],
  ["TopMetal1", 1795.92, 150.0], ["TopMetal1", 1795.92, 350.0], ["TopMetal1", 1795.92, 550.0], ["TopMetal1", 1795.92, 750.0], ["TopMetal1", 1795.92, 950.0],
  ["TopMetal1", 1896.72, 150.0], ["TopMetal1", 1896.72, 350.0], ["TopMetal1", 1896.72, 550.0], ["TopMetal1", 1896.72, 750.0], ["TopMetal1", 1896.72, 950.0],
  ["TopMetal1", 1997.52, 150.0], ["TopMetal1", 1997.52, 350.0], ["TopMetal1", 1997.52, 550.0], ["TopMetal1", 1997.52, 750.0], ["TopMetal1", 1997.52, 950.0],
  ["TopMetal1", 2098.32, 150.0], ["TopMetal1", 2098.32, 350.0], ["TopMetal1", 2098.32, 550.0], ["TopMetal1", 2098.32, 750.0], ["TopMetal1", 2098.32, 950.0],
  ["TopMetal1", 2199.12, 150.0], ["TopMetal1", 2199.12, 350.0], ["TopMetal1", 2199.12, 550.0], ["TopMetal1", 2199.12, 750.0], ["TopMetal1", 2199.12, 950.0],
  ["TopMetal1", 2299.92, 150.0], ["TopMetal1", 2299.92, 350.0], ["TopMetal1", 2299.92, 550.0], ["TopMetal1", 2299.92, 750.0], ["TopMetal1", 2299.92, 950.0],
  ["TopMetal1", 2400.72, 150.0], ["TopMetal1", 2400.72, 350.0], ["TopMetal1", 2400.72, 550.0], ["TopMetal1", 2400.72, 750.0], ["TopMetal1", 2400.72, 950.0],
  ["TopMetal1", 2501.52, 150.0], ["TopMetal1", 2501.52, 350.0], ["TopMetal1", 2501.52, 550.0], ["TopMetal1", 2501.52, 750.0], ["TopMetal1", 2501.52, 950.0],
  ["TopMetal1", 2602.32, 150.0], ["TopMetal1", 2602.32, 350.0], ["TopMetal1", 2602.32, 550.0], ["TopMetal1", 2602.32, 750.0], ["TopMetal1", 2602.32, 950.0],
  ["TopMetal1", 2703.12, 150.0], ["TopMetal1", 2703.12, 350.0], ["TopMetal1", 2703.12, 550.0], ["TopMetal1", 2703.12, 750.0], ["TopMetal1", 2703.12, 950.0],
  ["TopMetal1", 2803.92, 150.0], ["TopMetal1", 2803.92, 350.0], ["TopMetal1", 2803.92, 550.0], ["TopMetal1", 2803.92, 750.0], ["TopMetal1", 2803.92, 950.0],
  ["TopMetal1", 2904.72, 150.0], ["TopMetal1", 2904.72, 350.0], ["TopMetal1", 2904.72, 550.0], ["TopMetal1", 2904.72, 750.0], ["TopMetal1", 2904.72, 950.0],
  ["TopMetal1", 3005.52, 150.0], ["TopMetal1", 3005.52, 350.0], ["TopMetal1", 3005.52, 550.0], ["TopMetal1", 3005.52, 750.0], ["TopMetal1", 3005.52, 950.0],
  ["TopMetal1", 3106.32, 150.0], ["TopMetal1", 3106.32, 350.0], ["TopMetal1", 3106.32, 550.0], ["TopMetal1", 3106.32, 750.0], ["TopMetal1", 3106.32, 950.0],
  ["TopMetal1", 3207.12, 150.0], ["TopMetal1", 3207.12, 350.0], ["TopMetal1", 3207.12, 550.0], ["TopMetal1", 3207.12, 750.0], ["TopMetal1", 3207.12, 950.0],
  ["TopMetal1", 3307.92, 150.0], ["TopMetal1", 3307.92, 350.0], ["TopMetal1", 3307.92, 550.0], ["TopMetal1", 3307.92, 750.0], ["TopMetal1", 3307.92, 950.0],
  ["TopMetal1", 3408.72, 150.0], ["TopMetal1", 3408.72, 350.0], ["TopMetal1", 3408.72, 550.0], ["TopMetal1", 3408.72, 750.0], ["TopMetal1", 3408.72, 950.0],
  ["TopMetal1", 3509.52, 150.0], ["TopMetal1", 3509.52, 350.0], ["TopMetal1", 3509.52, 550.0], ["TopMetal1", 3509.52, 750.0], ["TopMetal1", 3509.52, 950.0],
  ["TopMetal1", 3610.32, 150.0], ["TopMetal1", 3610.32, 350.0], ["TopMetal1", 3610.32, 550.0], ["TopMetal1", 3610.32, 750.0], ["TopMetal1", 3610.32, 950.0],
  ["TopMetal1", 3711.12, 150.0], ["TopMetal1", 3711.12, 350.0], ["TopMetal1", 3711.12, 550.0], ["TopMetal1", 3711.12, 750.0], ["TopMetal1", 3711.12, 950.0],
  ["TopMetal1", 3811.92, 150.0], ["TopMetal1", 3811.92, 350.0], ["TopMetal1", 3811.92, 550.0], ["TopMetal1", 3811.92, 750.0], ["TopMetal1", 3811.92, 950.0],
  ["TopMetal1", 3912.72, 150.0], ["TopMetal1", 3912.72, 350.0], ["TopMetal1", 3912.72, 550.0], ["TopMetal1", 3912.72, 750.0], ["TopMetal1", 3912.72, 950.0],
  ["TopMetal1", 4013.52, 150.0], ["TopMetal1", 4013.52, 350.0], ["TopMetal1", 4013.52, 550.0], ["TopMetal1", 4013.52, 750.0], ["TopMetal1", 4013.52, 950.0],
]
