=====================================
R5: Release 1.0 rebuilt from nothing
=====================================

Release 1.0 was rebuilt from a clean checkout of commit ``3aa8ae5``, whose
RTL, flow and sign-off configuration are those of ``370c8c2`` (tag ``v1.0``),
with an empty ``build/``. The command was ``make signoff`` at 8 threads, and
it took 128 minutes: 99 minutes from synthesis to GDS, 23 for ``signoff run``
and the rest for the project's own checks and the views.

Every stage's database came out bit for bit equal to run R4's, from the
synthesized netlist to ``6_final.def``. The GDS files differ only in the
time stamp that the writer puts in their header. Sign-off reads the same
figures as in R4, all 90 of them, except the simulator's own run time.

================================  =============  =============
Figure                            R4             R5
================================  =============  =============
sign-off verdict                  PASS, 29       PASS, 30
                                  checks         checks
setup slack, slow (ns)            +0.187         +0.187
hold slack, fast (ns)             +0.054         +0.054
synthesized cells                 81,957         81,957
placed cells                      96,249         96,249
utilization (%)                   60.93          60.93
power on the workload (mW)        132.6          132.6
IR drop, VDD (%)                  0.33           0.33
DRC markers                       0              0
================================  =============  =============

R5 has one check more than R4, the ``record`` check, which compares the
figures with ``runs/signoff.csv`` and passes. The project's own checks all
pass on R5's database: the three layout rules (0 of 1,485 tree nets off
Metal4 and Metal5, 0 of 20,141 padded cells without a free site), rail taps,
utilization, current density (Metal1 at 24.3% of its limit), the clock report
(16 macro clock pins within the lead), scan shift through all 16 chains, the
four-state reset check, and the views written and read back.

Not run: the kit's extra DRC rules, which ran once on R4's GDS (record of
release 1.0). Density rules were not checked.
