==================================================
Release 1.4: input diodes, runs D1 to D5 and R9
==================================================

Release 1.4 is release 1.3's RTL, testbench and constraints, unchanged,
laid out afresh by the flow with a diode (``sg13g2_antennanp``) on the net
of every input of the history macros and of the block (Specification,
section 9). This record covers the layouts D1 to D5, run in that order
with the flow changes that each one called for, and run R9.

1  Cause
--------

The kit's antenna rules measure, for every gate, the metal joined to it
over the gate's area, cumulative from Metal1, with the limit of 200 for a
gate that no diode or driver protects. Behind each input pin of a history
macro lie the macro's own wire and gates. The macro's LEF gives them only
as figures (``ANTENNAGATEAREA`` 0.20085 um2, and ``ANTENNAMAXAREACAR`` up
to 82.4 on Metal2, 41% of the limit, on ``A_ADDR[7]`` and ``B_ADDR[7]``), which the
flow's ``check_antennas`` and ``repair_antennas`` read as the whole of the
macro side. A macro input whose net climbs to Metal4 before it meets its
driver can therefore pass the flow's check and break the kit's rule
measured on the GDS with the macro inside. Release 1.3 (run R8) carries no
diode at these inputs. The same holds for the block's input ports at the
chip: the chip's wire joins the block's wire behind the pin, and neither
side's check sees the other.

2  Change
---------

Every input pin of every history macro (2,464) and every input port of the
block (97) gets a diode of its own on its net, and so does every cell input
that an input port drives (103). ``flow/input_diodes.tcl`` defines
``add_input_diodes``: the pins of each net and its diodes within 50 um are
matched one to one, and each pin left over gets a new diode, in line with a
macro pin just past the macro's keep-out, at a port pin, or beside a cell.
The flow calls it before the repairs of global routing
(``flow/pre_global_route.tcl``), again after them and the antenna repair
(``flow/post_global_route.tcl``, under incremental global routing), and
after the electrical repair and the hold repair on the routed database,
whose buffers can move a pin onto a new net. Ahead of the first call,
``split_macro_input_nets`` gives each group of up to four macro pins on a
net that the diodes would take past the fanout limit a buffer of its own
(section 3, run D4).

Two checks judge the result:

- ``scripts/check_input_diodes.tcl`` on the final database: every judged
  pin must have a diode of its own within 50 um, by the same matching.
  ``tests/input_diode_fault.tcl`` seeds a moved and a removed macro diode,
  every diode of ``ring_clk`` and one of the two diodes of ``in_data[0]``,
  and sees each reported.
- ``scripts/check_antenna_gds.py`` on the final GDS: a copy of the kit's
  antenna deck, written at run time by three text replacements, in which a
  diode or driver protects a gate only on the layers from the one whose
  metal joins them, and every gate is judged against the limits without
  protection. It fails on any marker and on any category missing from the
  report. ``tests/antenna_gds_fault.sh`` builds a history macro with a
  200 um Metal4 wire on ``B_ADDR[5]`` (``tests/cases/antenna_case.py``):
  the check fails it at ratio 575.1 on Metal4 to TopMetal2 and passes the
  same wire with a diode joined on Metal2.

3  Runs D1 to D4
----------------

Each of these runs started from the clock tree database, which equals
R8's stage for stage (synthesis to clock tree have the same inputs), and
was stopped once it had shown its fault.

D1 placed the diodes before global routing (commit ``de9beec``). Global
routing had no overflow, and detailed routing reached no violation. The
input diode check then failed 17 macro inputs on the antenna-repaired
database and on the electrically repaired one after it: the fanout and
slew repairs of global routing had shared out the loads of the
memory-test data nets (``A_BIST_DIN``) anew, and left the diodes of some
pins on the driver's side of the new buffers, up to 181 um from the pin.
The diodes therefore moved after those repairs, with a second call after
each routed repair (commit ``d9beacb``).

D2 ran that flow up to the clock repair. At the electrical repair,
``add_input_diodes`` still gave each diode to the nearest pin of its net,
where the check matches them one to one, and it added 159 diodes to pins
that already had one (78 macro inputs, and 81 input ports, whose diode
stands nearer to the port's buffer than to the pin). The procedure now
runs the check's matching (commit ``ad21015``) and adds none on D2's
antenna-repaired database.

D3 ran commit ``ad21015`` in a second checkout, up to the clock repair
(the message of commit ``bbcf193`` calls it D2). Its global routing and
detailed routing equal D2's, violation count for violation count. The
electrical repair on the routed database found 36 fanout violations, all
from the diodes counted as loads against the Liberty default fanout limit
of 8, inserted 69 buffers in 37 nets, gave 44 pins so parted new diodes
and routed 105 nets again, whose detailed routing stood at 18 to 20
violations through its rounds.

D4 placed the diodes before the repairs of global routing as well
(commit ``bbcf193``), so that they count them, and ran the electrical
repair again after each round of diodes after them. The repair of global
routing found the same 36 fanout violations and inserted 80 buffers. The
rounds after it then added 36, 30, 20 and 18 diodes to pins parted from
theirs, between repairs that found 19 and 11 fanout violations, and
stopped at four with 15 fanout violations (9 loads against 8) and one
macro pin 52.7 um from its nearest diode. The cause is in the nets: the
memory-test data nets drive eight pins of one macro each, sixteen loads
with their diodes, and the lane's macro clock net drives the eight clock
pins of its two macros. Such nets are now split ahead of the diodes
(commit ``56f7f56``): 78 buffers, after which the clock tree database with
its diodes has no fanout violation. With global routing parasitics, the
repair between rounds stopped with EST-0104 (inconsistent parasitics
state), and outside the incremental window legalization then crashed the
router on a net the repair had made; it reads placement parasitics inside
the window. D4 was stopped after global routing.

4  Run D5
---------

D5 ran commit ``56f7f56`` and stopped in global routing: the flow's own
script checks the placement straight after its antenna repair, and one of
the 16 diodes that repair inserted stood against a padded flop
(``distributor/wr_data[52]``, DPL-0011). The antenna repair of global
routing now runs in ``flow/post_global_route.tcl``, with a legalization
before the placement check (commit ``d8c0e0b``).

5  Run R9
---------

R9 runs commit ``d8c0e0b`` from the clock tree database. Ahead of global
routing, ``split_macro_input_nets`` inserted 78 buffers and
``add_input_diodes`` placed 2,464 diodes at macro inputs, 97 at input
ports and 103 beside the cells those ports drive; after legalization the
farthest stood 35.45 um from a macro pin, 37.46 um from a port pin and
31.57 um from a load pin. Global routing had no overflow. Its repairs
inserted 13 buffers for slew and met setup with 0.151 ns and hold with
0.100 ns on estimated wires, against margins of 0.15 and 0.1 ns. The
antenna repair inserted 16 diodes and left no violation. The input diode
rounds then added 72, 1 and 0 diodes, with 2 buffers from the electrical
repair between the first two. On the database at the end of global
routing, an own session of OpenSTA with the slow Liberty views found no
fanout violation, and the input diode check passed (farthest diode
46.78 um from a macro pin, 40.82 um from a port pin, 31.32 um from a load
pin).

Detailed routing took 26 minutes at 8 threads and left no violation. The
antenna repair on the routed database mended 7 nets in one round, the
electrical repair on extracted wires changed no cell and added no diode,
and the clock repair routed 8 of 1,476 tree nets again. The timing stage
read +0.001 ns of setup (lane 1's parser clock gate enable, as in R6 to
R8) and +0.036 ns of hold on its scaled extraction, and left +0.187 and
+0.053 ns after 10 cells were resized or added (no diode added); one
round of routing repair cleared its 13 markers.

The first sign-off of R9 stopped in its equivalence check: the netlist
written from the final database did not parse, since each split buffer's
output net bore the buffer's name (section 2). ``flow/net_names.tcl`` now
renames such nets at the end of the timing stage (commit ``42c5278``), and
the timing stage and the final steps ran again. Its routed database equals,
by SHA-1, the first one with the 78 nets renamed in a scratch session, and
the two final GDS files are equal layer by layer (KLayout, XOR of the
merged shapes of every layer, no difference), although ``strmcmp`` lists
their paths as cut apart differently.

Then ``signoff run signoff/sldc_eco2.toml --record`` ended in 20
minutes::

   PASS  lvs          10 of 10 items passed, 936 s
   PASS  routing      6 of 6 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sldc_eco2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and renewed the ``sldc_eco2`` rows of ``runs/signoff.csv``.

=====================================  ==============  ==============
Figure                                 R8              R9
=====================================  ==============  ==============
setup slack, func, slow (ns)           +0.083          +0.142
hold slack, func, fast (ns)            +0.051          +0.053
setup slack, shift, slow (ns)          +7.600          +7.636
hold slack, shift, fast (ns)           +0.051          +0.053
port skew, slow (ns)                   0.363           0.360
mean ``clk`` arrival, slow (ns)        2.924           2.909
placed cells                           95,820          98,686
cell area (um2)                        1,677,895       1,694,724
utilization without fill               60.74%          61.16%
power on the workload (mW)             132.28          132.54
clock network power (mW)               53.36           53.57
static IR drop, worse rail             0.32%           0.32%
capture round trip, slow (ns)          2.106 of 10     2.099 of 10
macro clock lead, slow (ns)            0.920 to 1.041  0.732 to 0.911
sign-off checks passed                 29 of 29        29 of 29
=====================================  ==============  ==============

The GDS antenna check (``make check-antenna-gds``) passed on R9's GDS::

   check_antenna_gds: 31 categories read, 0 markers on build/orfs/results/ihp-sg13g2/sldc/base/6_final.gds
   check_antenna_gds: PASS

It ran for 31 to 32 minutes at 4 threads, on the first GDS and again on the
final one. On a copy of the GDS with the 2,527 diodes beside the macro
pins deleted (``tests/strip_macro_diodes.py``, which also takes the
diodes of the antenna repair standing there), the same check failed with
86 markers, up to ratio 448.5::

   check_antenna_gds: Ant.b_Metal2: 2 markers
   check_antenna_gds: Ant.b_Metal3: 12 markers
   check_antenna_gds: Ant.b_Metal4: 18 markers
   check_antenna_gds: Ant.b_Metal5: 18 markers
   check_antenna_gds: Ant.b_TopMetal1: 18 markers
   check_antenna_gds: Ant.b_TopMetal2: 18 markers
   check_antenna_gds: worst ratio 448.5

The input diode check on R9's final database::

   check_input_diodes: 2464 macro inputs, farthest diode 46.78 um (lane_slot\[1\].lane_unit/copy_engine/history/memory/A_BM[6]), bound 50.0 um
   check_input_diodes:   97 input ports, farthest diode 40.82 um (port in_data[58]), bound 50.0 um
   check_input_diodes:  103 cell inputs on input ports, farthest diode 31.32 um (hold39921/A), bound 50.0 um
   check_input_diodes: PASS

The stripped copy's markers all sit on gates inside the macros, in pairs
of gates 1.6 um apart, 18 gates in all.

The other own checks on R9 (``make -k check-rules check-utilization
check-rail-taps check-clocks check-current check-scan-final
check-reset-final views check-views``): the layout rules pass (0 of 1,476
tree nets off Metal4 and Metal5, 0 of 20,128 padded cells without a free
site, 603 reserved tracks clear), and so do rail taps (8,528 of 8,528),
utilization (61.16%, bound 70%), current density, scan shift on all 16
chains, the four-state reset check and the views, which were written and
read back. The clock report at slow fails the macro clock lead::

   Capture round trip: wires 1.681 ns, ring_clk skew +0.141, clk skew +0.277, 2.099 of 10.000 ns, margin 7.901 ns
   FAULT: lane_slot\[1\].lane_unit/verifier/history/memory/A_CLK leads its lane's registers by 0.732 ns, outside 0.9 to 1.3

Twelve of the sixteen macro clock pins, those of lanes 0 to 2, lead their
lane's registers by 0.732 to 0.847 ns; lane 3's lead by 0.906 to 0.911 ns.
Each macro's four clock pins now hang on an ``sg13g2_buf_16`` of their own
below the lane's macro clock buffer (``split_macro_input_nets``), whose
delay comes off the lead. The make target stops at the slow corner's
fault, so the fast corner's clock report did not run. Sign-off's setup and
hold at the macros pass at every corner.

6  Not done
-----------

- The macro clock lead is missed in lanes 0 to 2 (section 5). The lane's
  macro path delay cells, chosen for the tree without the per-macro
  buffers, were not chosen again.
- No release run (``--release``) was made on R9, and the kit's extra DRC
  rules have not run on its GDS.
- No ``make signoff`` of a clean checkout has built release 1.4; R9 was
  built stage by stage in one folder, its stages up to the clock tree from
  an empty one, and the sign-off and own checks ran as separate commands.
- The GDS antenna check has not run on R8's GDS.
- The layout picture in the README is still R8's.
