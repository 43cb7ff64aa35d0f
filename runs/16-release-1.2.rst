==================================
Release 1.2: runs C1 and L2
==================================

Release 1.2 is the block of release 1.1 implemented again for lower clock
power (Specification, section 11), as the flow variant ``lp`` and the
sign-off level ``sldc_lp``. Run L1 (runs/15-release-1.2.rst) stopped in
global routing, where lane 0's slot overflowed. This record holds the
placement fix, run C1 (``make signoff`` of a clean checkout with an empty
``build/``, whose 1.2 part overflowed again in one corner), and run L2, the
1.2 build that carries the second fix to sign-off.

1  Density inside the slots
---------------------------

Drawing each lane into its slot after global placement packs the cells that
the placer left beyond the slot's edge into a band inside it. In L1 the east
half of lane 0's slot, which also holds the status unit, reached 85 to 97%
in 100 um bins. ``flow/lp/even.tcl`` now runs right after the lanes are
drawn in and again ahead of the first legalization round. It cuts each slot
into strips of eight rows and each strip into runs of 100 um bins between
macros. In each run the excess of a bin over ``LP_SLOT_DENSITY`` (0.7)
passes on to its neighbours, and the cells then move by the order-keeping
map from the old spread to the new one, so that only the cells around a
dense spot move and none leaves its slot.

The step took three forms. Each was judged by global routing of the placed
database with 1.0's layer settings (scratch runs, clock nets routed as
signals), and the last two also at the tree stage:

====================================  ==========  =========  ==========  ======================
Form                                  Overflows   Demand     Wire        Outcome
====================================  ==========  =========  ==========  ======================
1.0's placement (R5 rebuild)          0           615,101    6,260 mm    reference
blend of each strip with an even      0           839,198    8,019 mm    tree stage -1.84 ns,
spread, 20 um bins                                                       stopped
local passing, runs between macros    0           678,065    6,770 mm    tree T10 (C1): 46
                                                                         overflows at the tree
                                                                         stage
T10's form, cells off the keep-outs,  0           695,480    6,919 mm    tree T11 (L2): no
runs over the limit evened to their                                      overflow, routed
mean, second pass across the rows
====================================  ==========  =========  ==========  ======================

The blend moved most strips close to an even spread and stretched the
lanes' nets, as tree T9 had done. Local passing kept the placer's structure
(placed wire 4,251 mm, 139 lane cells outside their slot) but left one
corner full: tree T10's global routing ended with 46 overflows, all between
x 850 and 1,015 um and y 864 and 1,000 um, the top of the channel between
lane 0's and lane 1's verifier macros (``congestion.rpt``, 570 of the nets
named there in lane 0's tape buffer). The placer leaves about 2,600 cells on
the macros and their keep-outs, legalization pushed those beside lane 0's
verifier macro into that channel, and the pass along the rows had left the
channel's run alone because it was over the limit as a whole. The last form
first moves cells off the keep-outs to the nearest edge, evens out a run
that is over the limit as a whole to its own mean, and adds a pass across
the rows in strips the height of the core, which drains the channel's top
into the band. Its placed database has 65 lane cells outside their slot,
4,376 mm of wire and -0.04 ns of setup before repair (ideal clock, slow);
the 100 um bin at the top of lane 0's channel (x 800 to 900 um, y 900 to
1,000 um), which read 178% after T10's form at global placement, reads 55%
in L2's placed database.

2  Run C1: make signoff from a clean checkout
---------------------------------------------

C1 is ``make signoff LP_RECORD=--record`` in a fresh clone of commit
``49f6db9`` (the first local form above) with an empty ``build/``, at eight
threads for 1.0 and 1.1 and four for 1.2's placement, beside it.

* 1.0 rebuilt from nothing: its tree-stage and final databases equal the
  ones built the same day in the working folder (``4_cts.odb`` and
  ``6_final.odb`` compared by SHA-1), and
  ``signoff run signoff/sldc.toml`` gave ``SIGNOFF PASS`` with 30 checks,
  the record check among them, so its main figures lie within 2% of R5's.
* 1.1: a cleanup command meant for the working folder's 1.2 run matched
  and stopped C1's 1.1 clock repair stage. The ECO therefore had no final
  database when its sign-off ran, and ``signoff run signoff/sldc_eco1.toml``
  failed on the missing files. ``make check-routed-eco1`` then built the
  missing stages, and the layout rules, utilization, rail taps, scan shift
  and reset checks passed on that database; the clock and current checks
  failed for want of sign-off's reports. After C1 was stopped,
  ``signoff run signoff/sldc_eco1.toml`` on that database gave ``SIGNOFF
  PASS`` with 31 checks, the record check among them, and ``make
  views-eco1`` wrote and read back 1.1's views.
* 1.2: the placement and tree stages equalled the working folder's, bit
  for bit (``3_place.odb`` by SHA-1). Global routing of tree T10 ended with
  46 overflows (section 1) and stopped the 1.2 build, so C1 has no 1.2
  database.

C1 was then stopped. Its own steps after the 1.1 sign-off ran on missing
files, so it does not count as the clean-checkout run of all three
releases, which stays open.

3  Run L2: tree T11 to sign-off
-------------------------------

L2 is release 1.2 as the working folder built it from commit ``b978802``
(placement and tree at four threads, routing at eight), with the routing
repair of commit ``aecf4f4`` added at its repair stages.

Tree T11, judged with ``scripts/judge_tree.tcl`` on ``4_cts.odb`` (wires
estimated from placement, reference 1.0's tree at the same stage):

================================  ===============  ===============
Figure                            slow             fast
================================  ===============  ===============
worst tap offset                  -0.075 ns        +0.032 ns
macro lead                        1.012 to 1.062   0.421 to 0.437
                                  ns               ns
hold at the macro pins            +0.243 ns        +0.100 ns
registers' mean arrival           3.267 ns         1.573 ns
against 1.0's tree                +0.038 ns        -0.047 ns
worst setup                       +0.014 ns        +2.539 ns
================================  ===============  ===============

T11 has no dummy load (1.1: 1,194), 2,363 last-level nets with 12,671
sinks, 5.36 a net (1.1: 2,623 with 12,711, 4.85 a net), and 3,430 buffers
below the taps sized from their loads (167 ``buf_1``, 1,372 ``buf_2``,
1,074 ``buf_4``, 473 ``buf_8``, 344 ``buf_16``, against 3,946 ``buf_16`` in
1.1). Its placement estimate of clock power is 27.8 mW, against 73.3 mW for
1.0's tree. At the tree stage 238 lane cells lie outside their slot (1.1:
8,401) and the half-perimeter wire length is 5,060 mm (1.0's tree stage:
4,539 mm).

Global routing with 1.0's settings ended with no overflow at a demand of
762,179 (1.0: 688,234). Its repair inserted 14 buffers for slew and
capacitance, took setup from 478 failing endpoints to one at -0.001 ns,
and inserted 106 hold buffers. Detailed routing ended with no violation and
5,592 mm of wire, and one round of antenna repair cleared 16 nets. The
electrical repair on extracted wires added 5 buffers and routed 9 nets
again, but its detailed routing, which routes only those nets, ended after
60 rounds with 8 Metal2 spacing faults and shorts in lane 1's verifier.
``flow/lp/drc_repair.tcl`` now follows each repair stage: it routes every
net with a pin within 5 um of a marker again (105 nets here) and cleared
all 8 in one round. The clock repair then routed 21 tree nets that had
left Metal4 and Metal5 again, and its routing ended with 2 violations on
Metal4 in lane 3 (a short and a spacing fault) after 60 rounds.
``drc_repair.tcl`` routed 68 nets again in its first round, which left 1,
and 74 in its second, which left 1 on Metal4 in lane 3 again. Its third
round's global routing, the third in the same session, stopped with
``GRT-0226`` (a net's rip-up type is Z where L was expected) and aborted,
so the stage wrote nothing and L2 stopped there,
without a final database. The first two calls in the session passed, so
the likely cause is the router's state carried between calls; an OpenROAD
issue thread reports the same message from antenna repair on a database
read back from disk. Each round is to run in a session of its own.

4  Not done
-----------

* L2 stopped in its last routing repair (the third round of
  ``flow/lp/drc_repair.tcl`` aborted in global routing), so the committed
  flow does not yet reach a final database. The fix is one round a
  session, with the flow's routing layer settings.
* L2 has no final database, so release 1.2 has no sign-off run, no
  power or clock power figure from sign-off, no views, no Liberty port arc
  comparison, no clock power breakdown after the change and no layout
  picture. The own checks (``make check-routed-lp``) have not run on it.
* ``flow/lp/drc_repair.tcl`` runs global routing without the flow's layer
  settings, so a tree net that it routes again may leave Metal4 and Metal5;
  the clock layer check on the final database would show it.
* The kit's extra DRC rules have not run on a 1.2 GDS.
* The ``make signoff`` of a clean checkout with an empty ``build/`` that
  builds and signs off all three releases is still to be run (C1 did not
  complete it).
