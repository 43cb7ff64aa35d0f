=============================================
C5: Release 1.3 rebuilt from a clean checkout
=============================================

Run C5 rebuilt release 1.3 from a clean checkout of commit ``787f4d2`` with
an empty ``build/`` (a plain folder, no cache). Its RTL patches, flow,
constraints and sign-off configuration are those of commit ``943e4d5``, the
commit of run R8: the commits between them change documents and run
records only. The command was ``make signoff`` at 8 threads, and it took
137 minutes, from synthesis through ``signoff run signoff/sldc_eco2.toml``,
the project's own checks on the routed database and the views. It ended
with exit status 0.

-------------------------
1  Databases and layout
-------------------------

The stage results were compared with R8's by SHA-1:

* Equal: the 14 databases from ``1_synth.odb`` to ``4_cts.odb``,
  ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``,
  ``5_4_eco.odb``, ``5_5_clock_repair.odb``, ``5_route.odb``,
  ``6_1_fill.odb``, ``6_final.odb``, ``6_final.def`` and the constraints
  written by every stage.
* ``1_2_yosys.v`` differs only in the source paths of its ``src``
  attributes (``build/src`` against the cache folder behind R8's ``build``
  link); ``1_synth.odb`` is equal.
* ``5_1_1_grt_global.odb`` differs in 254 bytes and has the same size. The
  clock route stage that reads it wrote a ``5_1_grt.odb`` equal to R8's.
  The cause was not looked into.
* ``6_final.gds`` is equal by KLayout's ``strmcmp``; the files differ in the
  time stamps of their headers.

-------------
2  Sign-off
-------------

``signoff run signoff/sldc_eco2.toml --out build/signoff/sldc_eco2`` ended::

   PASS  ir           2 of 2 items passed, 1240 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sldc_eco2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check did not apply: the checkout lies outside the working folder,
beside which sign-off finds the locked limits. The ``record`` check compared the figures with the ``sldc_eco2``
rows of ``runs/signoff.csv`` (R8's) and passed. All 90 figures of its
report equal those of R8's sign-off, except the simulator's own run time
(7.2 s against 5.7 s):

=====================================  ==============
Figure                                 C5
=====================================  ==============
setup slack, func, slow (ns)           +0.083
hold slack, func, fast (ns)            +0.051
setup slack, shift, slow (ns)          +7.600
hold slack, shift, fast (ns)           +0.051
port skew, slow (ns)                   0.363
placed cells                           95,820
utilization without fill               60.74%
power on the workload (mW)             132.28
clock network power (mW)               53.36
static IR drop, VDD                    0.32%
=====================================  ==============

The release bars (``--release``) and the kit's extra DRC rules were not run
on C5: its layout equals R8's, on which both passed (runs/19-release-1.3.rst).

----------------------------
3  Own checks and views
----------------------------

Every own check of ``make signoff`` passed on C5's database, with R8's
figures: the layout rules (0 of 1,472 tree nets off Metal4 and Metal5, 0 of
20,128 padded cells without a free site, 603 reserved tracks clear), rail
taps (8,528 of 8,528), utilization 60.74% (bound 70%), current density, the
clock report (mean ``clk`` arrival 2.924 ns at slow, 16 macro clock pins
within the lead, capture round trip 2.106 of 10 ns at slow), scan shift on
all 16 chains and the four-state reset check. ``make views`` wrote the
views and ``make check-views`` read every one back. The Liberty, LEF,
Verilog, constraint and scan chain views equal R8's byte for byte; the two
SPEF files differ only in their ``*DATE`` line, and the GDS view is equal by
``strmcmp``.
