==================================================================
Release 1.4: the macro clock lead mended, runs R10 to R12
==================================================================

Run R9 (runs/21-release-1.4.rst) laid release 1.4 out with a diode at every
input of the history macros and of the block, passed sign-off and missed the
macro clock lead of the Specification, section 5.4. This record covers the
change to the lanes' macro clock path that mends the lead and three runs.
R10 and R11 are each ``make signoff`` of a clean checkout with an empty
``build/`` at 8 threads: R10 showed a fault of the antenna repair on the
routed database, and R11 three tree nets that the timing stage moved off
the clock layers. R12 is R11's folder run on from the timing stage with a
second clock pass; it is the layout of release 1.4 that is signed off.

1  Cause
--------

The trunk script (``flow/clock_trunk.tcl``) clocked both history macros of a
lane from one net: the lane's datapath gate, a delay cell
(``sg13g2_dlygate4sd1_1``), one root buffer (``sg13g2_buf_16``) and the eight
clock pins of the two macros (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
``B_BIST_CLK`` of each). With a diode at each pin that net has sixteen
loads, over the Liberty fanout limit of 8, so in R9 the split ahead of the
diodes put an ``sg13g2_buf_16`` of its own in front of each macro's four
clock pins. That stage is on the macro side of the lane's clock only.

The arrivals along lane 0's macro path in R9, from the project's OpenSTA
session with sign-off's slow extraction, show its share:

=====================================  ==============  ==========
Pin                                    Arrival (ns)    Stage (ns)
=====================================  ==============  ==========
lane gate output (delay cell input)    1.433
delay cell output                      1.833           0.400
root buffer output                     2.018           0.185
split buffer input                     2.049           0.031
split buffer output                    2.195           0.146
macro clock pin                        2.196           0.001
=====================================  ==============  ==========

The split buffer and its wire add 0.18 ns, and the lead fell from 0.920 to
1.041 ns in R8 to 0.732 to 0.911 ns in R9.

2  Change
---------

Commit ``ff87f6a`` builds each lane's macro path as the lane gate, one lead
buffer and a root buffer for each macro, on a clock net of its own that
holds the macro's four clock pins. With their four diodes such a net has
eight loads, within the limit, so the split leaves it alone, and a macro
clock net over the limit now stops the flow (FLW-996). A delay cell driving
two root buffers is slower than one driving a single root, so the lead
cell was chosen again. On R9's clock tree database, with the roots split
per macro by a scratch script and the wires estimated from placement, the
project's clock report at slow gave these leads for each cell in the lead
position:

========================  ================
Lead cell                 Lead, slow (ns)
========================  ================
``sg13g2_dlygate4sd1_1``  0.777 to 0.930
``sg13g2_buf_1``          0.889 to 1.043
``sg13g2_buf_2``          0.973 to 1.138
``sg13g2_buf_4``          0.985 to 1.166
========================  ================

On the same database with the single root of R8 and R9, that estimate read
0.874 to 1.018 ns, where R8's routed and extracted layout read 0.920 to
1.041 ns. The flow takes ``sg13g2_buf_4``, whose range lies nearest the
middle of the window of 0.9 to 1.3 ns and which drives the two roots with
the sharper edge (0.09 ns against 0.13 ns for ``sg13g2_buf_2`` at slow). The
rebuilt clock tree stage gave 0.986 to 1.165 ns on the same estimate.
Release 1.2's balance step (``flow/lp/balance.tcl``), which reads the same
trunk script, now chooses the lead cell alone; release 1.2 was not run.

``make check-clocks`` now runs the clock report at both corners before a
fault at either fails the target; in R9 it stopped at the slow corner's
fault.

3  Run R10
----------

R10 ran ``make signoff RECORD=--record`` in a clean checkout of commit
``ff87f6a``. Its databases up to the clock tree equal those built from R9's
placement with the new trunk script, by SHA-1. Ahead of global routing the
flow split 70 signal nets (R9: 78, with the 8 macro clock nets) and placed
2,464, 97 and 103 diodes; global routing had no overflow, and detailed
routing took 22 minutes and left no violation.

The clock report on R10's final database with sign-off's extraction passed
at both corners: the 16 macro clock pins lead their lane's registers by
1.033 to 1.194 ns at slow, and the registers' mean ``clk`` arrival stands
-0.042 ns at slow and +0.003 ns at fast from release 1.1's.

Sign-off failed three checks on one cell::

   FAIL  routing      5 of 6 items passed, 951 s
           fail opens: 2 of 94838 signal nets open: lane_slot[2].lane_unit/tape_buffer/g_word[1].data[51] (lane_slot[2].lane_unit/tape_buffer/_2296_/A on Metal1 at 2531.988 716.515 um does not reach lane_slot[2].lane_unit/tape_buffer/g_word[1].data[51]$_DFF_PN0_/Q), lane_slot[2].lane_unit/tape_buffer/_0363_ (lane_slot[2].lane_unit/tape_buffer/_2296_/Y on Metal1 at 2532.490 716.308 um does not reach lane_slot[2].lane_unit/tape_buffer/_3190_/A1)
   SIGNOFF FAIL sldc_eco2 (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

The inverter ``_2296_`` stands 1.44 um (three sites) further east in
``5_3_fillcell.odb`` than in ``5_2_route.odb``. The antenna repair on the
routed database (``flow/eco_antenna.tcl``) inserted diodes on 10 nets and
legalized the rows, which moved the inverter to make room, and the detailed
router kept its wires where they were. Commit ``8292499`` locks every cell
that stood before the repair around that legalization and stops the flow if
one still moves (FLW-997). On R10's routed database, in a scratch session,
the repair's diodes then legalized with no other cell moved.

Of the project's own checks on R10, the views failed on the same cell: the
read-back found its five pins unannotated in the views' SPEF. The layout
rule check failed three tree nets off the clock layers (section 4). The
others passed: the clock reports above, rail taps, utilization,
current density, scan shift on 16 chains, the four-state reset check, the
input diode check (farthest diode 35.22 um from a macro pin, 40.82 um from a
port pin, 30.18 um from a port's load pin) and the GDS antenna check (31
categories read, 0 markers, 33 minutes at 4 threads).

4  Run R11
----------

R11 ran ``make signoff RECORD=--record`` in a clean checkout of commit
``8292499``. Its databases up to ``5_2_route.odb`` equal R10's by SHA-1.
The antenna repair on the routed database inserted diodes on 10 nets with
no other cell moved, and ``_2296_`` stands where detailed routing left it.
Sign-off passed::

   PASS  lvs          10 of 10 items passed, 1110 s
   PASS  routing      6 of 6 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1389 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sldc_eco2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable because the checkout stood outside the
project's folder, away from the locked limits; the release run (section 6)
compared it. Setup stood at +0.163 ns, hold at +0.050 ns and the port skew
at 0.394 ns.

The clock reports passed at both corners, with the same leads as R10 (1.033
to 1.194 ns at slow). The layout rule check failed::

   check_rules: clock layers: 4111 clock nets, 2639 last-level, 1472 above the last level, 1472 routed and checked, 3 off Metal4 and Metal5 (12713 sink pins, 1261 dummy loads, 37 non-clock loads)
   check_rules: FAULT clock net clknet_2_3_0_lane_slot\[1\].lane_unit\/out_packer\/g_entry\[1\].entry_clk leaves Metal4 and Metal5 away from its pins: Metal3 7.200 um in 2 pieces, 2 Metal3-Metal4 via
   check_rules: FAULT clock net clknet_1_0_0_clk_tap_1_east_2 leaves Metal4 and Metal5 away from its pins: Metal2 3.780 um in 1 piece, 1 Metal2-Metal3 via, Metal3 37.920 um in 2 pieces, 2 Metal3-Metal4 via
   check_rules: FAULT clock net clknet_1_0_1_clk_tap_1_east_2 leaves Metal4 and Metal5 away from its pins: Metal3 1.920 um in 1 piece, 1 Metal3-Metal4 via

R10's final database has the same three faults, which section 3 first
missed. On R11's clock repair database the same check finds none of the
1,472 tree nets off the clock layers, so the timing stage's routing moved
them. Commit ``754de67`` runs the clock repair once more on the timing
stage's result, as a stage of its own, ahead of the final steps. R11's
``make signoff`` was stopped after the layout rules, utilization, rail taps,
clock reports and current density had run; the other own checks did not
run on it.

5  Run R12
----------

R12 is R11's build folder run on from the timing stage at commit
``754de67``. The timing stage's result, which R11 had written as
``5_route.odb``, was copied by hand to ``5_6_timing.odb``, the name under
which the timing stage now leaves it; ``make final`` then ran the clock
repair stage again, since its script had changed, and wrote a
``5_5_clock_repair.odb`` equal to R11's by SHA-1, so the timing stage's key
did not move and the stage did not run again. The new stage found 3 of the
1,472 tree nets off Metal4 and Metal5 and routed them again alone on
those layers (19 violations in its first iteration, none at the end), and
the final steps wrote the GDS. A clean checkout of commit ``754de67``
would build the same stages from the same inputs; that run was not made.

The sign-off run, ``signoff run signoff/sldc_eco2.toml --record --out
build/signoff/sldc_eco2`` (the command of ``make signoff``), ended::

   PASS  routing      6 of 6 items passed, 1109 s
   PASS  lvs          10 of 10 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sldc_eco2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and renewed the ``sldc_eco2`` rows of ``runs/signoff.csv``.

=====================================  ================  ========================
Figure                                 R9                R12
=====================================  ================  ========================
setup slack, func, slow (ns)           +0.142            +0.163
hold slack, func, fast (ns)            +0.053            +0.050
setup slack, shift, slow (ns)          +7.636            +7.680
hold slack, shift, fast (ns)           +0.053            +0.050
port skew, slow (ns)                   0.360             0.394
mean ``clk`` arrival, slow (ns)        2.909             2.879
mean ``clk`` arrival, fast (ns)        1.274             1.266
placed cells                           98,686            98,439
cell area (um2)                        1,694,724         1,691,240
utilization without fill               61.16%            61.07%
power on the workload (mW)             132.54            132.35
clock network power (mW)               53.57             53.47
static IR drop, worse rail             0.32%             0.32%
capture round trip, slow (ns)          2.099 of 10       2.083 of 10
macro clock lead, slow (ns)            0.732 to 0.911    1.033 to 1.194
macro clock lead, fast (ns)            not run           0.470 to 0.536
split macro input nets                 78                70
sign-off checks passed                 29 of 29          28, lock not applicable
=====================================  ================  ========================

The project's own checks on R12, the commands of ``make check-routed``,
``make views`` and ``make check-views``, all passed:

- layout rules: 0 of 1,472 tree nets off Metal4 and Metal5, 0 of 20,128
  padded cells without a free site, 603 reserved tracks clear;
- utilization 61.07% without fill, bound 70%; rail taps 8,528 of 8,528;
- clock reports at slow and at fast: the macro clock pins lead their lane's registers by 1.033 to 1.194 ns at slow (0.470 to 0.536 ns at fast), the mean ``clk`` arrival stands -0.042 ns at slow and +0.003 ns at fast from release 1.1's, and the capture round trip uses 2.083 of its 10 ns at slow;
- current density, scan shift on all 16 chains, the four-state reset
  check;
- the input diode check (farthest diode 35.22 um from a macro pin,
  40.82 um from a port pin, 30.18 um from a port's load pin);
- the GDS antenna check: 31 categories read, 0 markers on R12's GDS (41 minutes at 4 threads, beside the sign-off run and the extra DRC);
- the views, written and read back: both timing models linked to 98,447 instances, 26 arcs of each within their bounds.

The GDS antenna check ran as its script outside make, beside the sign-off
run, since two makes in one build folder share its stage keys.

6  Release run and extra DRC
----------------------------

With ``signoff/pending`` empty and R12's record in ``runs/signoff.csv``
(commit ``a35c4c1``), the release bars ran on R12's databases from a
checkout of that commit in the project's folder::

   signoff run signoff/sldc_eco2.toml --release --out build/signoff/release-eco2

It ended after 30 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sldc_eco2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules (``make drc-extra``) first ran while R12's
final steps were being made: the run started on R11's GDS at 18:39 and
passed after 76 minutes (862 rules, no marker), but R12's final steps wrote
a new GDS and database during it, and its report lists the hashes of those
files, taken at its end. It therefore stands for R11's GDS only.
A second run on R12's GDS, from the checkout of commit ``a35c4c1`` with
nothing else writing to the build folder, ran the same 862 rules and found
no marker; its report lists the hashes of R12's GDS and database::

   PASS  drc          3 of 3 items passed, 4509 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

7  Not done
-----------

- No ``make signoff`` of a clean checkout has built the flow of commit
  ``754de67``: R12 is R11's folder, run on from the timing stage.
- The sign-off runs of R10 to R12 judged the lock as not applicable, since
  their checkouts stood outside the project's folder; the release run
  compared it.
- The electrical and timing repairs on the routed database read the split
  macro input nets without their parasitics (STA-1652: the nets bear their
  buffers' names until the end of the timing stage).
- Release 1.2's balance step was changed with the trunk script and was not
  run.
