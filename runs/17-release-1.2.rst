====================================
Release 1.2: runs L3, C2 and L4
====================================

Run L2 (runs/16-release-1.2.rst) stopped in its last routing repair. This
record holds the repair's new form, run L3 (L2's tree T11 taken to a final
database and signed off, which failed), the fixes that L3 called for, tree
T12, run C2 (a clean-checkout ``make signoff`` that was stopped) and run
L4 (tree T12 to sign-off).

1  Routing repair, one round a session
--------------------------------------

``flow/lp/drc_repair.tcl`` now runs one round in each OpenROAD session,
and the Makefile calls rounds 1 to 3 in turn. Each round reads the markers
that the stage or the round before left, destroys the wires of the nets
named in each marker and of every net with a pin on a cell within the
round's window of it (5, 10 and 20 um), and routes them again; every other
wire is kept. Round 1 routes the nets on the guides they already have,
rounds 2 and 3 on new guides from a global route with 1.0's layer ranges
and adjustments (``flow/global_route.tcl``), so tree nets above the last
level stay on Metal4 and Metal5. A round without markers writes an empty
report; the last round fails if any marker remains, and so does any marker
line that it cannot parse or any named net that the database lacks.

The old form looked up the nets named in a marker without the backslashes
that the database keeps in their names, so it never found them and routed
only the nets around each marker. Both new forms were tried in scratch
runs on L2's clock-repair database (2 faults on Metal4 in lane 3): kept
guides with a 5 um window (71 nets) and new guides with a 10 um window (182
nets) each left no fault, in 14 minutes at seven threads.

2  Run L3: tree T11 to sign-off
-------------------------------

L3 is L2's database from its antenna stage on, built by the working folder
with the flow of commit ``6c67593`` (the repair above). The electrical
repair added 5 cells and routed 9 nets again, which left 8 faults; round 1
of the routing repair (106 nets) cleared them. The clock repair routed 21
tree nets again, which left 2 faults; round 1 (71 nets) cleared them. The
final database has 94,388 placed cells, 57.44% utilization and 5,592 mm of
wire, and the own lane check counts 238 lane cells outside their slot and
5,063 mm of half-perimeter wire.

``signoff run signoff/sldc_lp.toml`` on it gave ``SIGNOFF FAIL``: 27
checks passed, and antenna, slack and goals failed.

===============================  ==================  ===================
Figure                           L3                  1.1 (E3)
===============================  ==================  ===================
setup, slow                      -0.555 ns (82       +0.187 ns
                                 endpoints, -10.86
                                 ns in all)
hold, fast                       -0.002 ns (1        +0.054 ns
                                 endpoint)
power on the workload            97.5 mW             132.6 mW
clock network power              18.5 mW             53.5 mW
mean clk arrival, slow / fast    3.106 / 1.293 ns    2.927 / 1.266 ns
                                 (goal at most
                                 3.021 at slow)
port skew, slow                  0.308 ns            0.332 ns
antenna                          1 net over (213     none
                                 against 200)
===============================  ==================  ===================

The worst setup paths at slow (``scripts/worst_paths.py`` on sign-off's
report) all start at a lane's tape-buffer select register and fan out into
the verifier or parser:

====================  ==================================================================================
Slack                 Path
====================  ==================================================================================
-0.555 ns             lane 2 ``tape_buffer/verifier_select[0]`` to ``verifier/tape_difference[62]``
-0.492 ns             lane 0 ``tape_buffer/parser_select[5]`` to ``parser/window[57]``
-0.421 ns             lane 1 ``tape_buffer/verifier_select[2]`` to ``verifier/tape_difference[5]``
-0.421 ns             lane 0 ``tape_buffer/parser_select[5]`` to ``parser/window[73]``
-0.355 ns             lane 1 ``tape_buffer/verifier_select[2]`` to ``verifier/tape_difference[23]``
====================  ==================================================================================

The hold miss is lane 0's ``counters/held_fail`` into the scan input of
``mbist/background`` (-0.0018 ns, in both modes).

Three causes were read from the reports and the database:

* Setup. The flow repairs timing at global routing on estimated wires (one
  endpoint at -0.001 ns in L2). The same database, timed in a scratch
  session with the flow's nominal extraction, reads -0.111 ns on the worst
  path; sign-off reads the slow corner at 1.12 times the extracted
  capacitance, and on these paths weak gates drive long nets (a
  ``nand3_1`` into 84 fF takes 0.98 ns), which adds about 0.44 ns. Timed
  with the extraction scaled by 1.12, the session read -0.555 ns and
  -10.858 ns in all, sign-off's figures.
* Arrival. T11's registers' mean arrival was 3.267 ns at the tree stage
  (wires estimated from placement) and 3.106 ns routed, 0.161 ns less; 1.0's
  tree went from 3.229 to 2.927 ns, 0.302 ns less. The tree judge had taken
  1.0's step for both, so the goal at the tree stage was set too high.
* Antenna. The net that fails ties a macro input (lane 1's verifier
  history, ``B_BIST_BM[15]``) low from a tie cell 270 um away, over a long
  Metal4 wire; a tie cell's output is no diode. All 1,584 tie cells that
  hold macro pins lay 150 to 650 um from their pins in L3, against at most
  65 um in 1.0: the placer leaves them on the macros, and moving them off
  the keep-outs and the density passes took them away.

Clock power by tree stage (``scripts/clock_power.py`` on L3's sign-off
run, typical corner, workload activity; it equals sign-off's groups):

============================  =======  ==========  =========
Group (L3)                    Count    Switching   Total
============================  =======  ==========  =========
trunk                         12       0.209       0.383
tap buffers                   16       0.044       0.179
tap delay cells               16       0.058       0.139
lane macro roots              12       0.150       0.272
tree levels 1 to 8            1,006    3.159       5.119
tree last level               2,270    6.556       11.705
split buffers                 26       0.032       0.230
dummy loads                   0        0.000       0.000
clock gates                   100      0.037       0.294
ring_clk tree                 136      0.091       0.157
clock network                 3,594    10.336      18.478
sequential                    12,575   2.525       49.670
combinational                 265,316  12.322      17.762
macros                        8        0.034       11.585
total                         281,493  25.217      97.495
============================  =======  ==========  =========

Against 1.1 (runs/15-release-1.2.rst, section 1), the 1,194 dummy loads
(3.06 mW) are gone, the tree's buffers fell from 5,333 clock cells to
3,594 and the last level from 28.3 to 11.7 mW. L3 has 2,376 last-level
nets with 12,711 sinks, 5.35 a net (1.1: 2,623 nets, 4.85 a net), and 302
mm of leaf wire. The clock network takes 18.5 mW, the block 97.5 mW, both
well inside the goals of 40 and 120 mW.

3  Fixes after L3
-----------------

* ``flow/lp/eco_timing.tcl``, a stage after the clock repair: the routed
  database is extracted in a session of its own and the extraction scaled
  by 1.12 and 0.88 (``flow/lp/extract_corners.tcl``, ``adjust_rc``), then
  setup is repaired at slow by sizing and pin swaps only (0.08 ns margin)
  and hold at fast (0.05 ns), with the global router in its incremental
  mode. Only new and resized cells move; their nets are routed again and
  the routing repair follows. In a scratch run on L3's database it took
  setup from -0.555 to +0.033 ns and hold from -0.010 to +0.051 ns (both
  as the session times them), with 79 cells sized up, 33 pin swaps and 11
  hold buffers. Buffering was left out: the resizer asks the global router
  for a net's pins and crashed (signal 11) without it, and a placement
  estimate beside the read extraction stops it (EST-0104).
* ``flow/lp/ties.tcl``: after the slot rounds each tie cell whose net
  reaches a macro is set just outside the macro's keep-out beside the mean
  of its macro pins, and legalized. The rows there are full, so most end 50
  to 400 um away; after the last legalization an antenna diode
  (``sg13g2_antennanp``) is set beside each macro pin whose tie cell ended
  more than 150 um from it. On the placed database: 1,039 diodes for 1,584
  tie cells, 970 within 25 um of their pin, 64 within 50 um and 5 within
  75 um.
* Tree T12: ``LP_TREE_SLEW`` 0.12 ns (T11: 0.15) and ``LP_ARRIVAL_GOAL``
  3.15 ns (T11: 3.305). With T11's step from the tree stage to routing the
  goal gives 2.99 ns routed, with 1.0's step 2.85 ns, both inside 2.821 to
  3.021 ns.

The placement with the tie step has 64 lane cells outside their slot and
4,380 mm of half-perimeter wire.

4  Tree T12
-----------

Two trees were built on that placement and judged with
``scripts/judge_tree.tcl`` (wires estimated from placement, reference
1.0's tree): a slew limit of 0.10 ns (T12a) and of 0.12 ns (T12b), both with
the goal of 3.15 ns. Clock power is ``scripts/clock_power_estimate.tcl``'s
placement estimate (T11: 27.8 mW, which routed to 18.5 mW at sign-off).

================================  ===============  ===============
Figure (slow unless noted)        T12a (0.10 ns)   T12b (0.12 ns)
================================  ===============  ===============
worst tap offset                  +0.147 ns        +0.113 ns
macro lead, slow                  0.997 to 1.070   1.025 to 1.070
                                  ns               ns
macro lead, fast                  0.410 to 0.455   0.422 to 0.451
                                  ns               ns
hold at the macro pins            +0.234 / +0.100  +0.238 / +0.100
(slow / fast)                     ns               ns
registers' mean arrival           3.130 / 1.524    3.149 / 1.527
(slow / fast)                     ns               ns
worst setup, slow                 +0.004 ns        +0.017 ns
last-level nets, sinks a net      2,365, 5.36      2,364, 5.36
tree buffers (buf_1/2/4/8/16)     66/216/2,136/    82/552/1,844/
                                  552/430          521/404
clock power, placement estimate   30.4 mW          29.7 mW
================================  ===============  ===============

Both met every criterion, with no dummy load. T12b was taken: its taps
stand closer to their lanes' gated registers, its goal was met rather than
undershot, and its estimate is the lower one. T12 is the second tree to go
to sign-off; no power target has been missed by any, so the three-tree
limit is not in play.

5  Run C2
---------

C2 was ``make signoff LP_RECORD=--record`` in a fresh clone of commit
``6c67593`` with an empty ``build/``, started beside L3. It was stopped
after 2 hours 7 minutes, once L3's sign-off showed that the 1.2 flow of
that commit fails; by then 1.0 had reached its electrical repair and 1.2
its detailed routing. Its 1.2 tree judged the same as T11 to the
picosecond at slow, but its detailed-placement database differs from L2's
in the orientation of two cells, although the stage's inputs hashed alike;
a rerun of the stage in a scratch folder with today's flow equalled the
working folder's database bit for bit, so the cause was not found. C2 does
not count as the clean-checkout run.

6  Run L4: tree T12 to sign-off
-------------------------------

L4 is tree T12 built by the working folder with the flow of commit
``3d8b56d``. Global routing ended with no overflow at a demand of 764,546
(T11: 762,179); its repair left one endpoint at -0.019 ns and inserted 66
hold buffers. Detailed routing ended with no violation; one round of
antenna repair cleared 9 nets. The electrical repair changed 2 cells and 3
nets and left no fault; the clock repair routed 21 tree nets again and left
none. The timing repair on the routed wires read -0.652 ns of setup (-24.11
ns in all) and +0.012 ns of hold before it and +0.073 / +0.055 ns after it,
as its session times them (67 cells sized up, 18 pin swaps, 11 hold
buffers); its routing left 64 faults, which round 1 of the routing repair
(629 nets) cleared.

``signoff run signoff/sldc_lp.toml`` on the database of that first pass
(``--out build/signoff/sldc_lp_p1``) gave ``SIGNOFF FAIL``: 25 checks
passed; routing, lvs, parasitics, slack, goals and record failed (record
only because that run wrote no rows). Power 99.0 mW, clock network 19.8
mW, hold +0.057 ns, port skew 0.322 ns, antenna passed. Setup read -0.149
ns at slow (13 endpoints, lane 1's ``tape_buffer/verifier_select[2]`` to
``verifier/tape_difference[53]``), and the mean ``clk`` arrival 3.033 ns at
slow (at most 3.021) and 1.276 ns at fast. 35 signal nets were open: in the
database they have guides and no wires, and none of their cells changed.
Leaving its incremental mode, the global router destroys the wires of the
nets that it routed again around the changes, and the detailed router was
given only the changed nets. ``flow/lp/eco_timing.tcl`` now routes every
signal net left without wires, and it and ``flow/lp/drc_repair.tcl`` now
fail if any signal net of two pins or more has no wires; neither change
has run yet. The second timing pass (commit ``9d4c16f``) took the first
pass's -0.149 ns to +0.082 ns as its session times it, with 10 cells sized
up; its final database keeps the 35 open nets and was not signed off.

T12's routed arrival at slow, 3.033 ns, came 0.116 ns below its tree-stage
3.149 ns, less than either earlier step, and misses the goal by 0.012 ns.

7  Not done
-----------

* Release 1.2 has no signed-off database, and so no release run, views,
  Liberty port arc comparison, extra DRC run or own checks
  (``make check-routed-lp``) on a final database.
* The fix for the open nets and the new wire checks have not run; the
  checks have not yet been seen to fail on a bad input.
* The mean ``clk`` arrival at slow misses by 0.012 ns with T12; the goal
  at the tree stage (``LP_ARRIVAL_GOAL``) is to come down by about 0.05 ns,
  which is a third tree.
* No ``make signoff`` of a clean checkout has built and signed off all
  three releases (C1 and C2 were stopped).
* The cause of the two cells whose orientation differed between C2's and
  L2's detailed placement was not found.
