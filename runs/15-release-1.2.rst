===============================================
L1: release 1.2, clock power, first routing run
===============================================


Release 1.2 is the block of release 1.1 implemented again for lower clock
power (Specification, section 11), as the flow variant ``lp`` and the
sign-off level ``sldc_lp``. This record holds the measurement of 1.1, the
trees built and judged so far, and the first routing run, L1, which was
stopped in global routing (section 4). The placement fix and the next runs
are recorded in runs/16-release-1.2.rst.

1  Release 1.1's clock power
----------------------------

``scripts/clock_power.py`` reads sign-off's power run of 1.1 (run of
``signoff run signoff/sldc_eco1.toml`` on the rebuilt E3 database, typical
corner, workload activity, extracted wires) and groups every instance by its
place in the tree. Its sums equal sign-off's figures to 0.001 mW: clock
53.542, sequential 50.040, combinational 17.437 and macro 11.580 of 132.599
mW. Command::

    python3 scripts/clock_power.py $PWD/build/signoff/sldc_eco1 --label 1.1 --out $PWD/build/clock-power/1.1

============================  =======  ==========  =========
Group (1.1)                   Count    Switching   Total
============================  =======  ==========  =========
trunk                         12       0.226       0.460
tap buffers                   16       0.039       0.346
tap delay cells               16       0.089       0.179
lane macro roots              12       0.185       0.317
tree levels 1 to 11           1,262    10.925      19.430
tree last level               2,464    7.039       28.299
split buffers                 74       0.116       0.829
dummy loads                   1,194    0.000       3.055
clock gates                   100      0.058       0.318
ring_clk tree                 183      0.105       0.312
clock network                 5,333    16.161      53.542
sequential                    12,575   2.458       50.040
combinational                 255,663  11.922      17.437
macros                        8        0.029       11.580
total                         273,579  30.571      132.599
============================  =======  ==========  =========

Of the clock network's 53.5 mW, 37.4 mW is the buffers' internal power and
16.2 mW switching. Every tree buffer of 1.1 is an ``sg13g2_buf_16``
(3,946 of them), whose internal power is most of the total: the last level
alone, 2,464 buffers, takes 28.3 mW. The switching power splits by load
into register clock pins 3.55 mW, leaf wire 2.82 mW, dummy load pins 0.88
mW (last-level nets) and buffer inputs 5.84 mW, wire 2.67 mW (upper nets).
1.1 has 1,194 dummy loads and 2,623 last-level nets with 12,711 sinks, 4.85
a net (1 to 8 sinks: 60, 100, 132, 962, 774, 162, 99 and 334 nets), and
304 mm of leaf wire, 116 um a net.

The breakdown set the order of the levers: buffer size first (the internal
power of the buf_16 tree), then dummy loads and leaf fill.

2  Lanes in their slots
-----------------------

``scripts/lane_slots.tcl`` counts the cells of each lane whose centre lies
outside its slot (the core's length in four equal parts) and the
half-perimeter wire length of every signal net.

========================  ==========  ==========================
Database                  Outside     Half-perimeter wire length
========================  ==========  ==========================
1.1 final (E3 rebuilt)    8,401       4,554 mm
1.0 tree stage            8,369       4,539 mm
L1 tree stage (tree T7)   886         5,135 mm
========================  ==========  ==========================

The global placer spreads each lane over up to 1.8 slot widths. ``lp``
draws each lane's spilled cells into its slot right after global placement
(``flow/lp/global_place.tcl``, ``flow/lp/slots.tcl``), ahead of the repair
that buffers long nets and of scan stitching, and again in three rounds of
narrowing margins during legalization (``flow/lp/legalize.tcl``). The cost
is 13% more wire length and a denser east half of lane 0's slot.

3  Trees
--------

Each tree below was judged with ``scripts/judge_tree.tcl`` on its
``4_cts.odb``, one corner a session, wires estimated from placement. The
reference for the mean arrival is 1.0's tree at the same stage, 3.229 ns at
slow and 1.620 ns at fast, which routed to 2.927 and 1.266 ns (sign-off's
figures of 1.1). Clock power is the placement estimate of
``scripts/clock_power_estimate.tcl`` (typical corner, every clock toggling),
73.3 mW on 1.0's tree; sign-off's 53.5 mW is 0.73 of it.

Figures per tree: worst tap offset at slow (free-running registers or gates
against the lane's gated registers), macro lead at slow, mean arrival
against 1.0's tree at slow and fast, worst setup at slow, and the clock
power estimate where it was run.

* T1: no dummy loads, a buf_4 tree with buf_2 leaves, clusters of 8 within
  100 um, sizing to 0.25 ns of slew, then the balance. Taps -0.69 ns, lead
  1.69 to 1.94 ns, mean +0.816 / +0.260 ns, setup -0.353 ns, 20.6 mW.
  Rejected: ``swapMaster`` drops the swapped cell's estimated wires, so the
  sizing and balance had been set on unloaded nets. Every swap now
  estimates the cell's nets again (``flow/lp/swap_master.tcl``).
* T2: correct swaps, 0.20 ns of slew, the tap buffer chosen too. Taps
  +0.144 ns, lead 0.895 ns on lane 1, mean +0.046 / -0.054 ns, setup
  -0.340 ns. Rejected for the lead; the lead cell and the macro root are
  now chosen as a pair.
* T3: lead cell and macro root as a pair, 0.15 ns of slew. Taps +0.116 ns,
  lead 1.03 to 1.09 ns, mean -0.030 / -0.083 ns, setup -0.158 ns, 21.3 mW.
  Rejected for setup: the branches of one gated tree stood up to 0.67 ns
  apart. Trimming towards each group's mean was added
  (``flow/lp/trim_tree.tcl``).
* T4: trimming, arrival goal 3.305 ns. Taps -0.131 ns, lead 1.05 to 1.09
  ns, mean +0.075 / -0.030 ns, setup -0.531 ns. Rejected: the repair after
  global placement had buffered the nets before the cells moved into their
  slots, and the last legalization moved cells up to 180 um.
* T5: lanes drawn into their slots right after global placement. Taps
  -0.147 ns, lead 1.05 to 1.06 ns, mean +0.079 / -0.028 ns, setup -0.330
  ns. Rejected: the resized and moved clock cells overlapped their
  neighbours until the repair's legalization.
* T6: legalization before and after the balance. Setup -0.267 ns, the
  clock figures as T7. Rejected: repair's last legalization undid part of
  its work.
* T7: two repair rounds after legalization. Taps -0.146 ns, lead 1.05 to
  1.09 ns, mean +0.088 / -0.024 ns, setup -0.044 ns, 26.7 mW. Routed as
  L1.
* T8: each lane's span scaled onto its slot. Stopped at placement: the
  lanes span up to 1.8 slots, so the slots' middles doubled in density.
* T9: each lane's cells spread evenly in x, in their order. Taps -0.142
  ns, lead 1.06 to 1.08 ns, mean +0.073 / -0.037 ns, setup -0.094 ns,
  26.8 mW. Rejected: global routing ended with 9,420 overflows in lane 2's
  slot, at a demand 45% over 1.0's.

The judge's limit on a tap's offset is 0.15 ns. Macro hold at the macros' pins was positive on every
tree at both corners (T7: +0.289 ns at slow, +0.102 ns at fast, against
+0.183 and +0.106 ns on 1.0's tree). T7 meets every tree criterion except
the judge's own setup bar (-0.044 ns on placement estimates); 1.0's tree
stood at +0.070 there and gained 0.117 ns to sign-off, so T7 was routed.

T7's tree: no dummy load, 2,359 last-level nets with 12,675 sinks (5.37 a
net, against 4.85 in 1.1), and 3,424 buffers below the taps sized by load
and trimmed (167 buf_1, 1,447 buf_2, 1,058 buf_4, 413 buf_8, 307 buf_16,
against 3,946 buf_16 in 1.1). Its placement estimate is 26.7 mW against
73.3 mW for 1.0's tree, about 19 mW scaled to sign-off, which is an
estimate only.

4  Routing of L1
----------------

L1 is ``make lp-final`` at commit ``c0e1e90``. Its tree stage rebuilt tree
T7 bit for bit from the committed flow (the same ``4_cts.odb``), so the
placement-stage results of ``lp`` repeat at four threads.

Global routing of T7 was tried with three settings of the layer
adjustments, the first two on a copy of T7's database:

==========================  ================  ===========================
Metal2 / Metal3 reserved    Overflows after   Where
                            30 rounds
==========================  ================  ===========================
0.65 / 0.5 (1.0's)          1,944             lane 0's slot, x 500 to
                                              1,000 um, the band's north
                                              half
0.5 / 0.35                  313               the same; 105 gcells of no
                                              capacity beside lane 0's
                                              verifier macros
0.4 / 0.25                  43                28 of them on Metal5
==========================  ================  ===========================

The demand was 839,785 against 688,234 in 1.0 with 1.0's settings. L1 ran
with 0.4 and 0.25 and let global routing end with its 43 overflows
(``-allow_congestion``), for detailed routing to resolve. Its repair after
global routing inserted 86 buffers on 70 nets and resized 7 cells, but the
incremental global routing after it ran the 30 congestion rounds again and
had not ended after 33 minutes at about 1.4 cores. L1 was stopped there,
with no timing read at global routing and no detailed routing.

The cause is placement: lane 0's slot holds the west end's status logic
besides lane 0, and drawing lane 0's cells in left its east half at 85 to
97% cell density in 100 um bins (1.0: 50 to 80%). Relaxing global routing
moves that congestion to the later stages; the next attempt lowers the
density there instead, and ``-allow_congestion`` is to be removed again.
5  Release 1.1 rebuilt, and its extra DRC rules
-----------------------------------------------

Run E4 started from an empty ``build/`` on a new machine. ``make final``
rebuilt 1.0 and ``make eco1 check-eco1-except`` the ECO of 1.1 on it, at
eight threads, from commit ``f7ae785``'s flow (the 1.0 and 1.1 stage inputs
are unchanged since). ``signoff run signoff/sldc_eco1.toml`` then gave
``SIGNOFF PASS`` with 31 checks, the ``record`` check among them, so every
main figure lies within 2% of E3's in ``runs/signoff.csv``: setup +0.187
ns, hold +0.054 ns, power 132.6 mW. Its clock power is 53.54 mW and its mean
``clk`` arrival at the port registers 2.927 ns at slow and 1.266 ns at fast
(sign-off's figures). A power-only run on the rebuilt 1.0 database
(``signoff run signoff/sldc.toml --only power``) gave 132.59 mW, 53.54 mW of
it in the clock network.

``make drc-extra DRC_LEVEL=sldc_eco1`` ran the kit's extra rules once on the
1.1 GDS, in a DRC-only run of a copy of the level whose shared settings turn
them on. It ran 862 rules (590 in a release run) in 87 minutes and found no
marker. The kit's macros are checked as black boxes, and density was not
checked.

6  Not done
-----------

* L1 was stopped in global routing, so 1.2 has no routed or final
  database, no sign-off run, no views and no power figure from sign-off.
  Its setup, hold, macro lead and mean arrival after routing are unknown,
  and no tree has yet been carried to sign-off, so none of the three
  attempts that the plan allows has been spent.
* ``flow/lp/config.mk`` held ``-allow_congestion`` at the end of L1; it was
  removed with the placement fix (runs/16-release-1.2.rst).
* The kit's extra DRC rules on the 1.2 GDS were not run, since there is no
  1.2 GDS.
* The Liberty port arcs of 1.2 were not compared with 1.1's.
* The ``make signoff`` of a clean checkout with an empty ``build/`` that
  builds all three releases has not been run.
