===================
Release 1.0 (R4)
===================

Release 1.0 is the final database and GDS of run R4, built by ``make
signoff RECORD=--record`` with the flow and sign-off configuration of commit
``b9a8fc6``. With ``signoff/pending`` empty, the release bars were run on
that database with::

   signoff run signoff/sldc.toml --release --out build/signoff/release

Commit ``b9a8fc6`` still listed a row in ``signoff/pending``, which the
records of R4 emptied. A checkout of commit ``370c8c2`` (tag ``v1.0``) has the
same flow and nothing pending, and run R5 rebuilt the release from it with an
empty ``build/`` (runs/12-rebuild-1.0.rst).

The run took 17 minutes and ends::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sldc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Main figures
------------

The release run's figures agree with those that R4 recorded in
``runs/signoff.csv``, which its record check compares within 2%.

=====================================  =====================================
Figure                                 Release run
=====================================  =====================================
setup slack, slow (ns)                 +0.187
hold slack, fast (ns)                  +0.054
port skew, clk, slow (ns)              0.32
clock slew at typical (ps)             91
static IR drop, VDD and VSS            0.33%, 0.32%
power, workload at typical (mW)        132.6
DRC markers, LVS                       0, pass
sustained workload (bytes per cycle)   4.8966
verify latency without contention      5 cycles
coverage, lines and branches           99.4%, 99.2%
mutants caught, all and control        93.3%, 90.0%
synthesized cells, size check          81,957 (75,169 logic), pass
die                                    4052.16 x 1013.04 um
=====================================  =====================================

The mutant run keeps the four survivors that ``04-mutants.rst`` lists: an
inverted clock gate input, two registers that are never reset and a stuck
term in a lane's clock enable. They stay listed as misses of the bench.

Own checks and views
--------------------

The project's own checks and the views ran in the same ``make signoff`` as
R4, on the released database, and every one passed (see
``09-fourth-routed-run.rst``). ``make views`` wrote the GDS without TopVia2
or TopMetal2, the abstract LEF with the 603 reserved tracks open, Liberty at
slow and fast (each in a session of its own, from SDC without driving cells
or loads), the netlist, SPEF at both corners, one resolved SDC per mode and
the scan chain list, and read each back in a fresh session. The Liberty
models agree with the block's own timing within 1 ps on every arc of the
comparison, as the integration notes give.

Extra DRC rules
---------------

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells. They ran once on R4's GDS, as a drc-only run with
``[decks] extra_rules = true`` in a copy of the configuration::

   signoff run signoff/sldc.toml --only drc --out build/signoff/drc-extra

It took 64 minutes and passed with no marker, the kit's macros checked as
black boxes::

   PASS  drc          3 of 3 items passed, 3825 s
           note: density was not checked

Not run
-------

Density rules were not checked, and the block carries no metal fill. The
chip-level antenna check of the nets that cross the block's edge needs the
chip's GDS. R4 reused the synthesized netlist and R3's placement, tree and
routing under unchanged stage keys. The rebuild from an empty ``build/``
came later, as run R5, and gave the same databases.
