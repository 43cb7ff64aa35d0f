==============================================
Release 1.3: ring crossings, runs R6 to R8
==============================================

Releases 1.0 and 1.1 break three rules of the Interface at the register
ring's handshakes with the core, and their constraints leave two timing
relations unchecked (design review, rows 31 to 35). Release 1.3 mends the
RTL with ``eco/ring_crossing_rtl.patch``, adds three bench runs with
``eco/ring_crossing_tb.patch``, constrains the capture round trip and the
shift clocks, and is laid out afresh by the flow, sign-off level
``sldc_eco2``. This record covers bench run B5 and the layout runs R6 to
R8. Release 1.3 is run R8.

1  Cause and mend
-----------------

The core kept its copies of the ring's two toggles (configuration send
and snapshot request) in the core reset domain, while a ring reset cleared
the toggles themselves. After an odd number of sends or captures, a ring
reset therefore looked like a send of the defaults, applied at its
assertion, or like a capture, whose snapshot cleared the counters and was
never read. A core reset cleared the copies and the acknowledge, so a
capture taken just before a short core reset was acknowledged some 52 ns
after its edge, and the ring, which had missed the 30 ns low pulse of
``core_alive``, loaded at C + 4.

In release 1.3 the copies restart with the ring. A third
``sldc_reset_sync`` (``ring_core_reset``) releases ``ring_rst_n`` on ``clk``.
While it is low, the first synchronizer stages, the last values seen and
the acknowledge clear on ``clk`` edges, and neither a configuration nor a
snapshot is taken. A core reset leaves them alone. The clear acts on edges
only, so no copy changes between edges, and the synchronizer stages stay
a plain two-flop chain for scan (``sldc_sync`` with ``EDGE_CLEAR``).

2  Bench run B5
---------------

The three new runs are written from the Interface. The bench runs them
after the ring run as
``ring_crossings``, so that it keeps twelve runs. On release 1.1's RTL with
the new bench, each run fails::

   FAIL  bench        0 of 4 items passed, 23 s
     fail run/test=ring_crossings: BENCH FAIL (113 errors in run ring_crossings)
     fail run/test=ring_reset_send: BENCH FAIL (10 errors in run ring_reset_send), after:
       ERROR 14943.750 ns, cycle 1993: lane 0 unexpected result kind 1 crc 0 cmp 0 fmt 0
     fail run/test=ring_reset_counts: BENCH FAIL (2 errors in run ring_reset_counts), after:
       ERROR 30213.700 ns, cycle 4028: first capture after ring reset: lane 3 count_fmt read 0, expected 5
     fail run/test=short_core_reset: BENCH FAIL (109 errors in run short_core_reset), after:
       ERROR 29773.700 ns, cycle 3970: ring lane 0 reads enable 0 policy 0 mbist_run 0, expected 1 0 0

``short_core_reset`` misread 17 of its 48 trials there (15 of 36 one-cycle
resets, 2 of 6 two-cycle resets, none of 6 three-cycle resets). On release
1.3's RTL the whole bench passes (16 of 16 items), and so do coverage
(99.4% of lines, 99.2% of branches) and the mutants (93.3% and 85.0%
caught). The survivors are the same as release 1.1's (16, 23, 104, 106 and
109).

The first two runs fail on release 1.1 only with an odd number of sends
or captures before the ring reset, which is how they are written. The
second pass of ``ring_reset_send`` (two updates) and a ring reset after an
even number of captures pass on either RTL. In ``short_core_reset`` every
reset comes before the snapshot, so the branch "counters read as the
snapshot taken before the reset" of Interface section 9 is not exercised.

The reload time after a core reset was measured on release 1.3's bench
with a probe outside the repository: 17 to 22 ``clk`` cycles from the
release of ``rst_n`` to ``in_ready``, against 6 to 17 on release 1.1,
because the core now always waits for the ring's answer to its reload
request.

3  Constraints
--------------

The capture request and acknowledge wires are bounded to 4.5 ns each.
Together with 1 ns for the skew of each clock between its two flops they
fit the 10 ns that a 40 ns ``ring_clk`` period leaves after four ``clk``
periods. The clock report (``scripts/clock_report.tcl``) prints the round
trip from the timed paths and fails on an overrun. On R6's extraction
``tests/round_trip_fault.sh`` passed the block's constraints and failed a
copy with a 31 ns ``ring_clk``::

   Capture round trip: wires 1.686 ns, ring_clk skew +0.147, clk skew +0.280, 2.114 of 10.000 ns, margin 7.886 ns
   Capture round trip: wires 1.686 ns, ring_clk skew +0.147, clk skew +0.280, 2.114 of 1.000 ns, margin -1.114 ns
   round_trip_fault: the overrun at a 31 ns ring_clk was reported

In shift mode both clocks now share the 40 ns period, with 10 ns of
offset as inter-clock uncertainty for setup and hold. The crossings into D
pins, which ``scan_en`` leaves unread, keep a one-cycle bound with no hold
check. On the placed database the only cross-clock paths left are the two
lockup latch hand-offs of chain 8, at +9.10 ns of setup and +10.42 ns of
hold with ideal clocks. The first form cut the D-pin crossings by false
path, and CI's early run failed its constrained check on them (349
crossings with no bound); they now keep the bound.

4  Run R6
---------

R6 built release 1.3 with the flow of commit ``86fe86f`` from an empty
flow folder in 79 minutes at 8 threads: no global routing overflow, no
detailed routing violation, 11 antenna nets repaired, 1 cell resized by
the electrical repair and 11 tree nets routed again by the clock repair.
``signoff run signoff/sldc_eco2.toml`` gave ``SIGNOFF FAIL`` with 28 checks
passing::

   FAIL  slack        38 of 39 items passed, 392 s
     fail setup/func/slow_1p08V_125C: -0.077322 ns (at least 0), lane_slot[1].lane_unit/parser/fill[3]$_DFFE_PN0P_/Q
       to lane_slot[1].lane_unit/parser/last_gate/gate_cell/GATE; 1 of 26086 endpoints miss, by 0.07732 ns in all

The failing endpoint is the clock gate enable of lane 1's parser, behind
five ``sg13g2_buf_1`` that placement had put on a fanout net (0.26 to
0.37 ns each). The timing repair at global routing had left it at
+0.003 ns on estimated wires, and the extraction read it 0.08 ns worse.
The next endpoint had +0.175 ns. The flow's setup margin was therefore
raised from 0 to 0.15 ns (``SETUP_SLACK_MARGIN``), and run R7 rebuilt from
the clock tree. The project's own checks passed on R6 (layout rules, rail
taps, utilization 60.73%, scan shift, reset check, current density, and the
clock report with the round trip above).

5  Runs R7 and R8
------------------

R7 rebuilt R6 from the clock tree with the 0.15 ns setup margin (commit
``e9042cc``). The repair at global routing now ended at +0.153 ns on
estimated wires, but sign-off failed on the same endpoint, by more::

   FAIL  slack        38 of 39 items passed, 409 s
     fail setup/func/slow_1p08V_125C: -0.088774 ns (at least 0), lane_slot[1].lane_unit/parser/fill[3]$_DFFE_PN0P_/Q
       to lane_slot[1].lane_unit/parser/last_gate/gate_cell/GATE; 1 of 26086 endpoints miss, by 0.08877 ns in all

A scratch session on R7's global routing database, with the same
constraints and estimated wires, read that enable at -0.03 ns and the worst
setup at -0.12 ns, where the flow's own session had read +0.153 ns. The
difference between the two sessions was not traced. The margin therefore
does not reach this path, and its cells were never sized.

The fix is a timing stage on the routed database, before the final steps
(commit ``943e4d5``). It runs release 1.2's scripts: an extraction scaled
to sign-off's corner factors (1.12 at slow, 0.88 at fast), setup repair by
sizing and pin swaps with 0.08 ns of margin, hold repair with 0.05 ns, the
changed nets routed again, and up to three rounds of routing repair. On R7's
database it read exactly sign-off's figures and mended the path::

   [INFO FLW-0970] Before the timing repair:
   worst slack max -0.089
   worst slack min 0.043
   [INFO FLW-0970] After the timing repair (changed nets estimated):
   worst slack max 0.112
   worst slack min 0.051
   [INFO FLW-0971] Timing repair: 4 cells added or resized.
   [INFO FLW-0972] Timing repair: 9 nets routed again, 0 of them left without wires by the global router.
   [INFO FLW-0962] Round 1: 6 markers, 62 nets within 5 um routed again on keep guides
   [INFO FLW-0965] Round 1: 0 routing violations left

Run R8 is R7 with that stage and the final steps. ``signoff run
signoff/sldc_eco2.toml --record`` gave ``SIGNOFF PASS`` with 29 checks in
20 minutes and renewed the ``sldc_eco2`` rows of ``runs/signoff.csv``. The
release run followed in a run of its own (section 6).

=====================================  ==============  ==============  ==============
Figure                                 R6              R7              R8
=====================================  ==============  ==============  ==============
setup slack, func, slow (ns)           -0.077          -0.089          +0.083
hold slack, func, fast (ns)            +0.044          +0.043          +0.051
setup slack, shift, slow (ns)          +7.597          +7.600          +7.600
hold slack, shift, fast (ns)           +0.044          +0.043          +0.051
port skew, slow (ns)                   0.341           0.363           0.363
placed cells                           95,802          95,817          95,820
utilization without fill               60.73%          60.74%          60.74%
power on the workload (mW)             132.26          132.28          132.28
clock network power (mW)               53.34           53.36           53.36
static IR drop, VDD                    0.32%           0.32%           0.32%
capture round trip, slow (ns)          2.114 of 10     n/a             2.106 of 10
sign-off checks passed                 28 of 29        28 of 29        29 of 29
=====================================  ==============  ==============  ==============

The project's own checks on R8: the layout rules (0 of 1,472 tree nets off
Metal4 and Metal5, 0 of 20,128 padded cells without a free site, 603
reserved tracks clear), rail taps (8,528 of 8,528), utilization 60.74%
(bound 70%), current density, scan shift on all 16 chains, the four-state
reset check, and the clock report: mean ``clk`` arrival 2.924 ns at slow
and 1.278 ns at fast (+0.003 and +0.015 ns from release 1.1's), macro clock
lead 0.920 to 1.041 ns, and the capture round trip::

   Capture request      wire 0.976 ns of 4.500, launch clock 1.862, capture clock 2.722 ns
   Capture acknowledge  wire 0.707 ns of 4.500, launch clock 3.001, capture clock 1.718 ns
   Capture round trip: wires 1.683 ns, ring_clk skew +0.144, clk skew +0.279, 2.106 of 10.000 ns, margin 7.894 ns

6  Release run, views and extra DRC
------------------------------------

With ``signoff/pending`` empty, the release bars were run on R8 in a run of
their own, since sign-off refuses ``--record`` and ``--release`` together::

   signoff run signoff/sldc_eco2.toml --release --out build/signoff/release-eco2

It ends::

   PASS  ir           2 of 2 items passed, 1330 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sldc_eco2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 22 minutes. ``make views`` then wrote R8's views and ``make
check-views`` read every one back (both timing models linked to 95,828
instances, 26 arcs of each model within their bounds). Every pin centre of
R8's final database equals the table of the Integration Notes, section 3.1
(34 rows compared).

The kit's extra DRC rules then ran on R8's GDS in a DRC-only run
(``make drc-extra DRC_LEVEL=sldc_eco2``, 72 minutes) and found no marker::

   PASS  drc          3 of 3 items passed, 4298 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

7  Not done
-----------

- No ``make signoff`` of a clean checkout ran at commit ``943e4d5``. R8's
  stages up to placement are R6's, from an empty flow folder with the same
  inputs.
- The difference between the flow's timing at global routing and a
  separate session on the same database (section 5) was not traced. The
  timing stage on extracted wires covers it in R8, by measure and not by
  cause.
- The mutants and coverage ran on release 1.3's RTL inside sign-off, but
  the memory-test fault run stays on the 1.0 RTL.
- The reload time of 17 to 22 cycles was measured with a probe outside the
  repository and is not checked by the bench.
- Release 1.2's flow still reads release 1.1's RTL and was not run.
