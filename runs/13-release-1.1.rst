=====================
Release 1.1 (E3)
=====================

Release 1.1 is the final database and GDS of run E3. E3 is functional ECO 1
as ``make signoff RECORD=--record`` built it with the flow and sign-off
configuration of commit ``d7be23e``, in the build folder in which run R5 had
rebuilt release 1.0 from nothing. ``make signoff`` found every 1.0 stage
current, signed off 1.0 again (``SIGNOFF PASS``, 29 checks with the record
renewed) and ran the ECO from the patched sources to GDS. E3's databases
equal those of run E2 (runs/11-eco1.rst), from ``5_4_eco.odb`` to
``6_final.def``.

``signoff run signoff/sldc_eco1.toml --record`` gave ``SIGNOFF PASS`` with 30
checks, and recorded the ``sldc_eco1`` rows of ``runs/signoff.csv``. The
1.1 checks and views of that ``make signoff`` ran on empty paths, because the
Makefile expanded their variables before the ECO's paths were set. The fix is
commit ``1128d34``, after which ``make -k check-routed-eco1 views-eco1
check-views-eco1`` ran on E3's database and passed.

With ``signoff/pending`` empty, the release bars were then run on E3::

   signoff run signoff/sldc_eco1.toml --release --out build/signoff/release-eco1

It ends::

   PASS  frozen       7 of 7 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1013 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sldc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The run took 17 minutes.

Main figures
------------

=====================================  ==============  ==============
Figure                                 1.0 (R5)        1.1 (E3)
=====================================  ==============  ==============
setup slack, slow (ns)                 +0.187          +0.187
hold slack, fast (ns)                  +0.054          +0.054
port skew, clk, slow (ns)              0.32            0.33
macro clock lead, slow (ns)            0.95 to 1.07    0.95 to 1.07
static IR drop, VDD                    0.33%           0.33%
power on the workload (mW)             132.6           132.6
placed cells                           96,249          96,278
cells added, removed (frozen)          n/a             317, 289
nets rerouted (frozen)                 n/a             886
=====================================  ==============  ==============

Own checks on E3
----------------

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
layout rules                   0 of 1,485 tree nets off Metal4 and Metal5, 0 of 20,141
                               padded cells without a free site, 603 reserved tracks clear
utilization                    60.93% without fill, bound 70%
rail taps                      pass
current density                Metal1 at 24.3% of its limit, the worst layer
clock report                   16 macro clock pins, lead 0.954 to 1.074 ns at slow
scan shift                     all 16 chains, on the final database
four-state reset               pass, on the 1.1 RTL
removed-cell list              the committed exceptions equal the ECO's record
views                          written to ``build/views-1.1`` and read back
=============================  ==========================================================

End-to-end run
--------------

``make signoff`` of commit ``6943886`` (tag ``v1.1``) then ran in the same
build folder, with every stage current, and exited with status 0 after 49
minutes: ``SIGNOFF PASS`` on ``sldc`` (30 checks) and on ``sldc_eco1`` (31
checks), every own check passing on both databases, and the views of both
releases written and read back.

Not run
-------

The kit's extra DRC rules were not run on the 1.1 GDS, and density rules
were not checked. The memory-test fault run was not repeated on the 1.1 RTL,
whose histories and memory test are those of 1.0.
