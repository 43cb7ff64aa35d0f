======================================
E1, E2: Functional ECO 1 (release 1.1)
======================================

Release 1.1 changes one counter: ``count_ok`` counts a result of kind 0
(record) with ``stat_ok`` = 1, and a file mark result no longer counts
(Multangular-SLDC Interface, section 6.3). The change was made as a
functional ECO on the routed database of release 1.0 (run R5, equal to R4).
The RTL and flow of 1.0 are unchanged. The ECO consists of the patches and
scripts in ``eco/``, and ``make eco1`` builds it:

=========================  ================================================================
Step                       What it does
=========================  ================================================================
``eco1-sources``           copies ``rtl/`` and ``tb/`` to ``build/eco1/src`` and applies
                           ``eco/*.patch``
``eco1-synth``             synthesizes the patched RTL with 1.0's settings, as flow variant
                           ``eco1``
``eco1-cones``             ``eco/cones.py`` compares both netlists and writes the patch
``eco1-route``             ``eco/eco1.tcl`` applies the patch to 1.0's ``6_final.odb``, then
                           1.0's second clock pass runs on the result
``eco1-final``             1.0's final steps (report, GDS), as flow variant ``eco1``
=========================  ================================================================

1  Cones
--------

Synthesis keeps the hierarchy, and only the four ``sldc_lane_counters``
modules differ between the two netlists. ``eco/cones.py`` takes every input
pin of a register, clock gate or submodule as an endpoint, and proves each
endpoint's next-state function in 1.0 equal to the new one with Yosys
(``equiv_simple``). It lists as changed only the endpoints that the proof
leaves open, and random simulation of every net with the cells' Liberty
functions must agree with the proof. Random simulation alone missed the high
bits of the counter, since their functions differ only when the low bits are
all ones.

Each lane has 17 changed endpoints. They are the D pins of the 16
``count_ok`` registers (``count[64]`` to ``count[79]``) and the enable pin
of the counter group's clock gate (``group_gate/gate_cell`` GATE), because a
good file mark no longer opens that gate. The new cones have 67 gates a lane.
21 of their nets were proved equal to 1.0 nets whose drivers still stand in
the database, and those nets are reused. Among them are the lower stages of
the counter's carry chain. The registers and gates lie in the lane's counter
area, as listed below (um, lower left corners, from run E2).

====  ======================  ================  ======================  =====  =======
Lane  count_ok registers      group gate        1.0 gates removed       added  removed
====  ======================  ================  ======================  =====  =======
0     x 55-102, y 261-348     x 184, y 291      x 62-296, y 276-340     77     73
1     x 750-804, y 163-246    x 655, y 155      x 765-1063, y 83-242    79     72
2     x 2100-2183, y 601-654  x 2107, y 684     x 2116-2182, y 578-722  77     72
3     x 2207-2323, y 488-525  x 2224, y 662     x 2225-2322, y 484-646  79     72
====  ======================  ================  ======================  =====  =======

The added column counts the 67 cone gates and the fanout buffers of each lane.
Five more buffers split two 1.0 nets outside the lanes (``net36077`` and
``net37478``), and one antenna diode was added.

2  Edit script
--------------

``eco/eco1.tcl`` runs in one OpenROAD session on 1.0's final database:

1. Global routing starts incrementally from 1.0's guides.
2. The new gates are created and the 68 changed endpoints are moved to their
   new nets.
3. The 1.0 gates that only the old endpoints read are swept: a net without a
   load loses its driver, back through the cone. 289 cells were removed.
4. The new gates start at the centre of their lane's changed registers and
   move, for 30 rounds, to the mean position of the cells on their nets.
5. A changed net with more than 8 loads has its loads, from west to east, in
   groups of at most 8 behind a ``sg13g2_buf_2`` (20 nets, 49 buffers).
6. Fill is removed and only the new cells are legalized, with every 1.0 cell
   locked and the padding of the flow.
7. Setup is repaired on placement estimates by sizing alone, with every 1.0
   cell held by dont_touch. One gate was resized.
8. The wires of the 529 changed nets are destroyed, global routing ends
   incrementally, and detailed routing runs on the whole die. Antenna repair
   followed for the nets that broke the rule (one diode), then fill and the
   supply connections.

1.0's second clock pass then found 2 of the 1,485 tree nets off Metal4 and
Metal5, where detailed routing had moved them, and routed them again on
Metal4 and Metal5 alone.

3  Attempts
-----------

Each attempt below was read and stopped or failed before the next one.

================================  =========================================  ==============================================
Attempt                           Result                                     Decision
================================  =========================================  ==============================================
changed nets routed alone, every   1,228 violations after the first          stopped: global routing of the changed nets saw
other net's guides set aside       iteration, 345 after eight (3 min each),  none of the wires that stay, so their guides
(as 1.0's electrical repair)       mostly Metal2 shorts with nets that had   crossed full gcells, and the router could not
                                   no guides                                 move the other nets
the same, other guides kept        965, then 594 after one iteration         stopped, same cause
incremental global routing from    995, 516, 492, 2, 0 in five iterations;   adopted for routing (run E1)
1.0's guides                       4 antenna nets, repaired
E1 to sign-off                     FAIL: fanout up to 31 (limit 8), slew     the cones keep synthesis' fanout, and reused
                                   5.25 ns at slow, setup -4.794 ns on       1.0 nets gained loads: the flow must repair the
                                   ``count[79]``                             changed nets
``repair_design`` with every       RSZ-3006, no buffer can go in front of    own fanout split of the changed nets
other net and cell dont_touch      a dont_touch load
fanout split, gates placed at      -0.20 ns at slow on placement estimates   gates up to 250 um from their
the median of their nets           (``count_ok`` carry chain, lane 3)        registers: start them at their lane's registers
start at the registers, 30         -0.76 ns at lane 3's gate enable, where   size the new gates for setup
rounds of mean position            a nor4 drove a long wire at 2.4 ns
the same, and sizing of the new    +0.27 ns on placement estimates over the  adopted (run E2)
gates                              whole die, one gate resized
================================  =========================================  ==============================================

4  Results
----------

Run E2 was built by ``make eco1`` on the database of R4 (``build/`` of the
working tree) and signed off with ``signoff run signoff/sldc_eco1.toml``. It
gave 30 passed checks and failed only ``record``, because
``runs/signoff.csv`` had no row for ``sldc_eco1`` yet. The frozen figures
and the goals of ``signoff/sldc_eco1.toml`` are listed below.

================  ========  ========  ================================================
Figure            E2        Goal      Note
================  ========  ========  ================================================
cells_added       317       536       67 gates and 10 to 12 buffers a lane, 5 more
                                      buffers; the diode is not counted
cells_removed     289       578       exactly the cells listed in
                                      ``signoff/sldc_eco1_except.toml``
cells_resized     0         0         1.0 cells
cells_moved       0         0         1.0 cells
nets_rerouted     886       960       529 changed nets, the rest moved by the router
================  ========  ========  ================================================

Ports, pins, pin order, outline, clock tree and placement are kept, and
``frozen`` passes with the 289 removed cells as its only exceptions.
Equivalence proves the routed netlist against the patched netlist, and the
``rtl`` check against the patched RTL. The table compares timing and the
main figures with release 1.0.

================================  ==============  ==============
Figure                            1.0 (R4, R5)    1.1 (E2)
================================  ==============  ==============
setup slack, slow (ns)            +0.187          +0.187
hold slack, fast (ns)             +0.054          +0.054
port skew at slow (ns)            0.322           0.332
clock skew at slow (ns)           0.850           0.834
synthesized cells                 81,957          81,993
placed cells                      96,249          96,278
utilization (%)                   60.93           60.93
power on the workload (mW)        132.59          132.60
IR drop, VDD (%)                  0.33            0.33
DRC markers, router violations    0, 0            0, 0
mutants caught (all, control)     93.3%, 90.0%    93.3%, 85.0%
================================  ==============  ==============

The worst paths of the die are not in the counters. An own STA session on
sign-off's parasitics of E2 (without sign-off's OCV derates) gives the
changed endpoints +0.40 ns of setup at slow (lane 3's group gate enable) and
+0.26 ns of hold at fast.

The project's own checks on E2's database: the three layout rules pass (0 of
1,485 tree nets off Metal4 and Metal5, 0 of 20,141 padded cells without a
free site, 603 reserved tracks clear), as do rail taps, utilization (60.93%),
scan shift through all 16 chains and the four-state reset check on the 1.1
RTL. ``make check-eco1-except`` holds the committed exceptions to the ECO's
record, and it failed once, as it should, with one name taken out of the
list.

5  Tests
--------

The 1.1 bench (``eco/count_ok_tb.patch``) expects ``count_ok`` to count kind
0 results only. Its filemarks run now takes a ring capture while file marks
are still arriving, and a window between two quiet snapshots that holds 21
good file marks, a failed one and two good records on every lane, whose
``count_ok`` must read 2. Built with Verilator on the 1.0 RTL, the 1.1 bench
fails 8 of its 12 runs, for example::

   ERROR 72013.700 ns, cycle 9602: lane 0: snapshot count_ok 23 over a window of 2 good records and 21 good file marks
   BENCH FAIL (16 errors in run filemarks)

The 4 runs that pass carry no good file mark. On the 1.1 RTL every run
passes.

The 1.1 lanes carry two assertions on the datapath clock (specification,
section 6.5). With mutant 107 of the 1.0 draw written into the RTL, they
fail 6 of the 12 bench runs. Sign-off's mutant runs read the RTL without
assertions, so in the 1.1 draw the same mutant (106) survives. The 1.1 draw
has five survivors, 16, 23, 104, 106 and 109. Mutant 109 holds
``result_block`` at 1 in the copy engine's ``status_two`` term. Read from the
RTL, and not simulated, it delays a result behind an End of Record by about a
cycle, within the bounds that the Interface gives, so no test at the ports can
tell. It takes the place of 1.0's
mutant 101, which the ECO removed with the expression that held it. Coverage
is 99.4% of lines and 99.2% of branches.

6  Not done
-----------

* The kit's extra DRC rules were not run on the 1.1 GDS. Density was not
  checked, as for 1.0.
* Hold at the changed endpoints comes from sign-off's overall figure and an
  own STA session. No hold repair ran in the ECO.
* The ECO's detailed routing ran on the whole die. It moved 357 nets beyond
  the changed ones, and 2 tree nets had to be routed again by the clock pass.
