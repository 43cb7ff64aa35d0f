# ============================================================
# sldc_eco2_crossings.toml
# Clock-domain crossings of release 1.3
# ============================================================

# resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["core_reset.stage1", "core_reset.stage2"]
stages = 2
modes  = ["func"]
reason = "rst_n asserts at once and is released to clk through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["ring_reset.stage1", "ring_reset.stage2", "ring_core_reset.stage1", "ring_core_reset.stage2"]
stages = 2
modes  = ["func"]
reason = "ring_rst_n asserts at once and is released through a two-flop synchronizer on each clock, to ring_clk for the ring and to clk for the core's copies of the ring's toggles"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode hands the resets to their pins past the synchronizers, and the tester holds both high while it shifts"

# ring_clk to clk
[[crossing]]
scheme   = "synchroniser"
from     = ["ring.config_toggle", "ring.snapshot_request"]
stages   = 2
gated_by = ["ring_core_reset.stage2"]
reason   = "the update toggle and the snapshot request are toggles, each through two clk flops. A ring reset clears both at once, and the two stages and the core's copies clear on clk until the reset is released to clk, so no change is seen across it"

[[crossing]]
scheme   = "qualified"
from     = ["ring.segment[*].lane_segment.lane_config"]
to       = ["ring_core.core_config"]
gated_by = ["ring_core.ring_sync.sync_out[1]", "ring_core_reset.stage2"]
reason   = "held data, loaded into core_config only when the synchronized update toggle changes outside a ring reset, and changed by the ring only together with a toggle, at most once per ring_clk period"

# clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["ring_core.reload_request", "ring_core.snapshot_ack", "ring_core.core_alive"]
stages = 2
reason = "the reload request and core_alive are levels and the snapshot acknowledge a toggle, each through two ring_clk flops. The acknowledge keeps its value through a core reset"

[[crossing]]
scheme   = "qualified"
from     = ["lane_slot[*].lane_unit.counters.held_done", "lane_slot[*].lane_unit.counters.held_fail", "lane_slot[*].lane_unit.counters.snapshot_data"]
to       = ["ring.segment[*].lane_segment.chain"]
gated_by = ["ring.core_sync.sync_out[0]", "ring.core_sync.sync_out[1]"]
reason   = "held data, loaded into the shift register once the synchronized acknowledge matches the request, or while core_alive is low and the core reset holds it at zero, and changed by the core only on the next request"
