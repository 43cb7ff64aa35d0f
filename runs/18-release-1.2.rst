=======================================
Release 1.2: tree T13, runs L5 and C3
=======================================

Run L4 (runs/17-release-1.2.rst, section 6) ended with 35 open nets, setup
at -0.149 ns after the first timing pass and a mean ``clk`` arrival of
3.033 ns at slow, 0.012 ns over. This record covers the test of the fix
for the open nets, tree T13 with a lower arrival goal, run L5 (T13 to
sign-off) and run C3 (``make signoff`` of a clean checkout).

1  The open-net fix, and the wire checks on a bad input
--------------------------------------------------------

``flow/lp/eco_timing.tcl`` of commit ``e25c75d`` routes every signal net
that the global router leaves without wires when it leaves its incremental
mode, and fails (``FLW 973``) if any signal net of two pins or more has no
wires after its detailed routing; ``flow/lp/drc_repair.tcl`` fails the same
way (``FLW 963``).

The timing pass was run in a scratch folder on L4's clock-repaired
database, with L4's extracted parasitics, as the flow's first pass runs
it. It read -0.652 ns of setup and +0.012 ns of hold before the repair and
+0.073 / +0.055 ns after it (74 cells sized up, swapped or added, 11 of
them hold buffers), as L4's pass did. It then found the same 35 nets left
without wires by the global router, routed them with the 160 changed nets
(``FLW 972``: 195 nets routed again, 35 of them left without wires), and
ended its detailed routing with no net left without wires, so ``FLW 973``
did not fire. The scratch run was stopped in its first routing-repair
round; the flow's own run of the stage is L5's (section 3).

As the bad input, round 1 of ``flow/lp/drc_repair.tcl`` was run on L4's
first-pass database (``5_6_timing.odb``, 35 open nets) with a routing
report of one marker. The round routed the 28 nets within 5 um of the
marker and then stopped with ``FLW 963`` (net
``lane_slot[0].lane_unit/parser/_0513_`` left without wires), exit status
1. The same test in ``flow/lp/eco_timing.tcl`` (``FLW 973``) has not been
seen to fail: no bad input for it was made.

2  Tree T13
-----------

T12's routed arrival at slow came 0.116 ns below its tree-stage figure
(3.149 to 3.033 ns), and at fast 0.251 ns below (1.527 to 1.276 ns); 1.0's
tree came 0.308 and 0.357 ns below. The judge's reference, 1.0's tree at
the same stage (3.229 / 1.620 ns), therefore let T12 through with a routed
arrival 0.112 ns above 1.1's. T13 is T12's placement and tree with the
arrival goal (``LP_ARRIVAL_GOAL``) lowered from 3.15 to 3.06 ns, which only
shortens the tap delays. It was judged twice at each corner: against 1.0's
tree, and against the reference calibrated on T12's routing step, that is
1.1's routed arrival plus T12's step (2.921 + 0.116 = 3.037 ns at slow,
1.263 + 0.251 = 1.514 ns at fast). Against 1.0's tree T13 stands -0.149 /
-0.120 ns off, a fault under the old reference; against the calibrated
one it stands +0.043 / -0.014 ns off and meets every criterion. T12,
judged against the calibrated reference, would have stood +0.112 ns off
at slow and been turned back, which is what its routed figure showed.

================================  ===============  ===============
Figure (slow unless noted)        T12b (3.15 ns)   T13 (3.06 ns)
================================  ===============  ===============
worst tap offset                  +0.113 ns        +0.113 ns
macro lead, slow                  1.025 to 1.070   1.024 to 1.073
                                  ns               ns
macro lead, fast                  0.422 to 0.451   0.422 to 0.452
                                  ns               ns
hold at the macro pins            +0.238 / +0.100  +0.238 / +0.100
(slow / fast)                     ns               ns
registers' mean arrival           3.149 / 1.527    3.080 / 1.500
(slow / fast)                     ns               ns
against the calibrated            +0.112 / +0.013  +0.043 / -0.014
reference (slow / fast)           ns               ns
worst setup, slow                 +0.017 ns        +0.017 ns
last-level nets, sinks a net      2,364, 5.36      2,362, 5.36
tree buffers (buf_1/2/4/8/16)     82/552/1,844/    82/552/1,844/
                                  521/404          523/406
tap delay cells                   not recorded     22
clock power, placement estimate   29.7 mW          29.7 mW
================================  ===============  ===============

The judge's logs are in the working folder (``judge_slow.log``,
``judge_fast.log``, ``power.log`` of the tree stage); the figures above
were read from them. The clock power estimate is
``scripts/clock_power_estimate.tcl`` on placement-estimated wires and the
typical SRAM view, so it is an estimate only. T13 goes to sign-off as the
third tree; no power target has been missed by any tree, so the three-tree
limit is not in play.

3  Run C3
---------

C3 was ``make signoff LP_RECORD=--record`` in a fresh clone of commit
``af98f7f`` (tree T13) with an empty ``build/``, started at 15:23. Its 1.2
flow reached detailed routing in 35 minutes, with no overflow in global
routing; detailed routing took 33 minutes and ended with no violation,
and one round of antenna repair cleared 6 nets with 7 diodes. It then
stopped in the routing repair
after the electrical repair: 1.0's electrical repair, which 1.2 shares,
routes and writes its routing report only when it changes a cell, and on
this database it changed none, so round 1 of the routing repair found no
report and stopped (``FLW 960``), as it is written to. Commit ``8d866ae``
gives the routing repair an empty report when the electrical or the clock
repair logs that it changed nothing, and removes a stale report before
either runs; a report that is missing otherwise still stops the flow.
C3's 1.0 build had reached its final stage; the run was stopped there,
since its 1.2 result would have been a sign-off of missing files. C3 does
not count as the clean-checkout run.

C3's failed stage had left its database (``5_4_eco.odb``) in place, which
a second ``make`` would have taken as done. The Makefile now deletes the
result of a stage whose recipe fails (``.DELETE_ON_ERROR``).

4  Run L5: tree T13 to sign-off
-------------------------------

L5 is C3's build folder taken on from its antenna stage by ``make lp`` with
the flow of commit ``8d866ae``, whose only change from C3's commit is the
empty report of section 3; every stage key of C3 held, so nothing before
the electrical repair ran again. Its stages up to the antenna repair are
therefore those of a clean checkout of ``af98f7f``.

* Global routing: no overflow, demand 764,499 (L4: 764,546). Its repair
  took setup from -0.075 to +0.007 ns on estimated wires (104 cells sized
  up, 34 buffers, 19 pin swaps) and inserted 61 hold buffers.
* Detailed routing: no violation after three rounds; one round of
  antenna repair cleared 6 nets with 7 diodes.
* Electrical repair: nothing to change, so no routing and an empty report
  for the routing repair, whose three rounds found nothing.
* Clock repair: 17 of 1,188 tree nets routed again onto Metal4 and
  Metal5; their routing left 2 faults, which round 1 of the routing repair
  (38 nets) cleared.
* Timing repair, first pass: -0.434 ns of setup (-6.41 ns in all) and
  -0.007 ns of hold before, +0.039 / +0.051 ns after as its session times
  them (60 cells sized up, 18 pin swaps, 9 hold buffers). The global router
  left 42 nets without wires on leaving its incremental mode; they were
  routed with the changed nets (181 in all), and no net was left without
  wires. The routing left 61 faults, and round 1 of the routing repair
  routed 534 nets within 5 um of them.
* Timing repair, second pass, on the wires of the first: -0.036 ns of
  setup (-0.10 ns in all) and +0.051 ns of hold before, +0.055 / +0.051 ns
  after (7 cells sized up, 7 pin swaps). The global router left 21 nets
  without wires, routed with the changed nets (35 in all); its routing
  left 6 faults, and round 1 of the routing repair (57 nets) cleared
  them; rounds 2 and 3 found nothing.
* Fill, final report and GDS at 19:29, two hours after the electrical
  repair began, on a machine shared with run C4.

The final database has 246 lane cells outside their slot (lane 0: 105,
lane 1: 34, lane 2: 9, lane 3: 98) and 5,076 mm of half-perimeter wire on
94,517 signal nets (``scripts/lane_slots.tcl``); 1.1's final database has
8,401 and 4,554 mm (runs/15-release-1.2.rst, section 2). The picture
(``runs/sldc_lp_routed.png``, ``scripts/layout_picture.tcl`` on L5's final
database) shows each lane in its own slot, coloured as in the README.

.. image:: sldc_lp_routed.png

``signoff run signoff/sldc_lp.toml --release --record`` was refused
(``SIGNOFF ERROR``: the record is written in a run of its own). The
``--record`` run that followed was lost when the extra DRC run beside it
was stopped, after its first checks: lock, design, bench, size,
structure, antenna, coverage, crossings and equiv passed, and
``placement`` failed on 18 overlapping cells and 18 padding faults, all
in the lanes' tape buffers, parsers and verifiers. ``check_placement`` on
each stage's database found them first in the first timing pass's
database, and none before it.

The cause: 1.0's electrical repair (``flow/eco_electrical.tcl``) locks
every unchanged cell around its legalization and sets them free again
only when it has changed a cell. In L4 it changed two; in L5 it changed
none, so all 95,239 cells stayed locked. The timing repair locks only
cells that are free, so the cells that it sized up were locked as well,
and its legalization, which reported no failure, left 18 of them on a
neighbour. The new stage ``flow/lp/eco_legalize.tcl`` (commits
``63d37eb`` and ``833dc5c``), after the second timing pass, sets every
locked cell free, legalizes, and routes the nets of the moved cells again
with the same wire checks; the routing repair follows it. The fix sits in
a stage of its own, after the passes, so that the stages already built
keep their inputs; the timing repair itself still inherits the locks.

A partial sign-off of the database before the new stage (``--only`` the
placement, frozen, electrical, parasitics, slack, macros, power, clocks,
routing and goals checks, out folder ``sldc_lp_pre``) also found setup at
slow 0.0019 ns short on one endpoint (lane 2's
``tape_buffer/verifier_select[0]`` to ``verifier/tape_difference[6]``),
which the timing repair's session had read at +0.055 ns. Its other
figures: power 99.07 mW and clock network 19.90 mW (both goals met), mean
``clk`` arrival at the port registers 2.952 ns at slow and 1.247 ns at
fast (goals met; T13's judge, with T12's routing step, had predicted
2.964 and 1.249 ns), hold +0.051 ns, port skew 0.355 ns, 95,248 placed
cells, 57.71% utilization. The routing check failed on 11 Metal1 shorts,
all at the overlapping cells, and the goals check could not judge the
bench figure, which a run of those checks alone does not measure; the
frozen, electrical, parasitics, macros, power and clocks checks passed.

``make lp`` then ran the new stage on the second pass's database: it set
95,239 locked cells free, moved 69 cells and routed 158 nets again (none
left without wires by the global router); its routing left 55 faults,
which round 1 of the routing repair (537 nets) cleared, and the final
stage wrote the GDS at 21:03. ``signoff run signoff/sldc_lp.toml
--record --out build/signoff/sldc_lp`` on that database gave ``SIGNOFF
FAIL`` with 28 checks passed: placement, routing, drc, lvs, ir, frozen,
power, clocks, goals, bench, gatesim, equiv and the rest passed; two
failed:

* slack: setup at slow -0.0006 ns on the same single endpoint (lane 2's
  ``verifier_select[0]`` to ``verifier/tape_difference[6]``);
* antenna: one net, lane 3's ``tape_buffer/_0000_``, on Metal4 at
  ``g_word[9].word_gate/gate_cell/GATE``, ratio 283.6 against at most
  200; the new stage and the routing repairs after the antenna stage run
  no antenna repair.

Its figures: power 99.08 mW, clock network 19.90 mW, mean ``clk``
arrival 2.952 ns at slow and 1.247 ns at fast, hold +0.051 ns, port skew
0.355 ns, 95,248 placed cells, 57.71% utilization. The run wrote 12
rows to ``runs/signoff.csv`` of its working folder; they were not taken
into the project's record, since the database is not signed off. The
run's ``--release`` counterpart, the own checks, views, Liberty
comparison, clock power breakdown and extra DRC run were not run on it.

5  Run C4
---------

C4 was ``make signoff LP_RECORD=--record`` in a fresh clone of commit
``8d866ae`` with an empty ``build/``, started at 17:20 beside L5 and at a
lower priority from 18:27. It was stopped at 20:00, with 1.0 in its
sign-off and 1.2 in its clock repair, once L5 showed that the 1.2 flow of
that commit leaves overlapping cells: its 1.2 sign-off would have failed
the placement check. C4 does not count as the clean-checkout run.

6  Not done
-----------

* Release 1.2 has no signed-off database: L5 fails on setup (-0.0006
  ns, one endpoint) and one antenna ratio (283.6). Its release run, own
  checks (``make check-routed-lp``), views, Liberty port arc comparison,
  clock power breakdown and the extra DRC run on its GDS remain.
* The timing repair's session read the failing path at +0.055 ns: its
  extraction is about 0.06 ns optimistic on it, and sizing and pin swaps
  alone could not reach its margin of 0.08 ns.
* No antenna repair runs after the stages that route nets again.
* The timing repair (``flow/lp/eco_timing.tcl``) still inherits the
  locked cells from 1.0's electrical repair when that changed nothing;
  the new stage repairs the result, not the cause.
* ``tests/open_net_fault.sh``, the planted open net for both wire checks,
  was started once on L4's first-pass database and stopped after 40
  minutes in the routing repair's round on a busy machine, before either
  check ran. ``FLW 963`` has been seen to fail on L4's database with its
  35 open nets (section 1); ``FLW 973`` and the legalization stage's
  ``FLW 982`` have not been seen to fail.
* No ``make signoff`` of a clean checkout has built and signed off all
  three releases (C1 to C4 were stopped).
