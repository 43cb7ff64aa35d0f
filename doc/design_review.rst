===============================
Multangular-SLDC Design Review
===============================

-------------
1  Findings
-------------

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second review of the revised plan
found the cases in rows 12 to 17. Every finding was fixed in the plan, and the
fixes are part of the Multangular-SLDC Specification and Interface. The
table below gives one row per finding. A bench run is named by its ``+test``
plusarg, and a flow check by its stage.

===  ==================================================  ==========  ================================================  ========================================
No.  Failing case                                        Severity    Fix                                               Covered by
===  ==================================================  ==========  ================================================  ========================================
1    At copy distance 5, byte 9 reads word 1 of the      serious     Forwarding from the words still in the write      ``distances`` (1 to 12 at every
     history on the edge at which byte 5 is written                  pipeline with B_REN dropped on a match, and an    alignment, both histories) with the
     into it, and distances 6 and 7 collide the same                 assertion in the history wrapper that fails when  assertion live, on RTL and both netlists
     way at some alignments. The kit's model returns                 both ports address one word. Row 12 replaces the
     the old word, so simulation passes and silicon                  forwarding by word address.
     fails.
2    With one token per cycle a scheme 2 literal run     serious     The parser retires two tokens per cycle when      ``workload`` (at least 4.0 bytes per
     builds no backlog, so Reset 2, Flush and pad at                 both fit in 24 bits, the token queue holds 6 and  cycle, 4.8966 measured), placed timing
     each data-set boundary idle the copy engine. With               takes two per cycle, byte-less tokens retire      of the parser loop at slow
     4 KB data sets a lane gives 4,096 / 4,098 and the               with a byte, and two literals retire in one
     block 3.998 bytes per cycle.                                    cycle (Specification, section 4.3).
3    Status queue space was checked at the read issue    serious     A result-producing token issues only while its    ``filemarks`` (at least ten File Marks
     (t0 - 3) while results enqueue at t0 + 3. Seven                 lane holds one of 4 status credits, returned as   in a row on every lane, every result and
     File Marks on all four lanes at once put 5 results              results are driven.                               counter checked)
     into a queue of 4, and one is lost.
4    After two ring updates the update toggle is back    serious     Each side starts a transfer when its own reset    ``ring_reset`` after an even number of
     at 0, so after a ring reset the core sees no edge               releases. The ring sends its configuration in     updates, ``core_reset`` with a lane
     and keeps lane 2 disabled. A core reset alone                   its first cycle out of reset, and the core        disabled, both in mid-traffic
     leaves the core at the defaults while the ring                  requests a reload.
     holds lane 2 disabled.
5    A beat for disabled lane 3 is dropped but its       serious     Enable state, boundary logic, counters and both   ``disable`` (mid-record with out_ready
     counter has no clock, a capture waits forever for               handshakes stay on the ungated clock, dropped     low, beats to a disabled lane, capture
     lane 3, a lane waiting for a data-set boundary                  beats are counted, the datapath gate closes only  with a lane disabled), ``ring_reset``
     after a ring reset never turns on, and a lane                   on an empty lane, and an enable acts at once on   with a lane disabled
     disabled with out_ready low freezes with beats and              an idle lane.
     a result inside.
6    A row is 9 Metal5 tracks high, so the Metal1 rails  serious     The core origin lies on the 0.42 um grid, every   power grid stage (check_power_grid and
     step through the four phases of the reservation.                rail is tapped by a via stack landing in a free   the rail-tap check), signoff grid and ir
     One rail in four lies under a reserved track and                window with a Metal4 jog where needed, and the    checks
     two more leave no room for a 0.62 um TopVia1                    flow fails on a rail without a tap under each
     landing, so straight via stacks leave rows                      TopMetal1 strap.
     unpowered.
7    The platform lays Metal5 tracks at 0.48 um against  serious     The floorplan script lays Metal5 tracks at 0.42   reserved-track rule check on the routed
     a reservation every 1.68 um. In each 3.36 um, 3 of              um from the die origin, and the abstract LEF and  database, CI floorplan check of routing
     7 router tracks are lost, and a chip on the same                integration notes state that grid.                layers and tracks
     grid can use only one track in seven.
8    Five slots put a macro pair across the middle of    serious at  Pins enter through the channel nearest the        CI floorplan check of pin sides and
     the length, so clk and both buses cannot cross      LANES = 5   centre, and the broadcast, arbiter and clock      channels, placed timing of the broadcast
     there, and the far lane moves to about 2,800 um                 reach are derived for the lane count chosen. At   and arbiter paths
     from the pins.                                                  LANES = 4 that is the channel between slots 1
                                                                     and 2.
9    The units sum to about 43,000 cells against about   serious     LANES stays at 4, the first synthesis measures    run P1, 71,884 logic cells        
     31,000 placed. Three lanes miss the throughput and  for the     the size, the planned size is corrected to the    against 31,000
     five lie farther from the size, so the lane count   size        measured one without padding or cutting, and the
     cannot close the gap.                               target      outline follows from the measured area at RTL
                                                                     freeze.
10   With a macro clock lead of 0.5 ns the hold slack    minor       The macros are clocked 0.9 to 1.3 ns ahead of     clock tree stage hold report on macro
     on A_BM is -0.37 ns at slow and about -0.14 ns at               the lane registers at slow (about 0.4 ns at       pins at slow and fast, insertion-delay
     fast, and repair would put a delay cell on up to                fast), which keeps about 4.5 ns of setup margin   script
     1,800 macro pins.                                               on the paths into the macros.
11   ring_rst_n releases through two flops and the ring  minor       Ring controls act from the third ring_clk edge    ``ring_reset`` with a ring access at
     has no ready, so a ring_shift in the first cycle                after ring_rst_n rises, as the Interface states.  exactly the first allowed edge
     after the release loses two bits.
12   Forwarding by word address matched a copy at        serious     Each word is written to the macro once, when all  ``distances`` sweeping 1,012 to 1,024 at
     distance 1,021 to 1,024 against the word being                  four bytes are new, and the last 12 bytes are     every alignment on both histories
     written at the same word address, and returned new              forwarded from flops by distance, so the macro
     bytes in place of the oldest ones.                              keeps the old bytes until the word is complete.
13   A bit error turns a record's End of Record into a   serious     in_last marks the end of each data set, one       ``errors``
     copy. The lane parses on through the next record                abort covers the open record and the rest of the
     and, with no mark of the data set's end, into the               data set, and the lane then discards input until
     next data set, so two records merge and every                   the next in_dset. The verifier frees a closed
     later result is reported against the wrong record.              data set's words as the parser takes them.
14   When End of Record is still in the tape buffer as   serious     A token's last byte waits until the token behind  ``backpressure``, ``tokens`` latency
     the record's last byte issues, that byte leaves in              it is queued, so an End of Record there retires   check after a late End of Record
     a beat without out_last, and the result arrives                 with the byte, status credit included.
     more than 8 cycles after the last byte.
15   After a core reset or a late enable in the middle   serious     The lane discards beats until an in_dset beat,    ``core_reset``, ``disable``
     of a data set, the lane parses the remaining beats              and a discarded run that ends with in_last is
     from an arbitrary bit with an empty history and                 reported as one abort with fmt_err, so the data
     reports results for records it never saw whole.                 set is retried.
16   A lane disabled just after a record's last byte     serious     The gate also waits for the copy engine and       ``disable`` (lone End Marker
     left the copy engine had an empty tape buffer,                  verifier pipelines to empty and for all 4 status  after disable)
     token queue, packer FIFO and status queue, so its               credits to return.
     clock stopped with the result still in the
     verifier and the result never arrived.
17   With lane 2 disabled in the ring, a core reset      serious     in_ready and in_room stay low after a core reset  ``core_reset``
     alone sets the core copy to the defaults, and a                 until the reloaded configuration has been
     data set sent to lane 2 before the reload arrives               applied.
     is decoded and reported.
===  ==================================================  ==========  ================================================  ========================================

------------------------------
2  Findings on release 1.0
------------------------------

Release 1.0 was reviewed after its sign-off, together with the change that
became functional ECO 1. The findings below concern the mutant survivors of
release 1.0 and its records. Rows 18 to 21 are covered in release 1.1, whose
RTL and bench are release 1.0's with the patches in ``eco/``.

===  ==================================================  ==========  ================================================  ========================================
No.  Failing case                                        Severity    Fix                                               Covered by
===  ==================================================  ==========  ================================================  ========================================
18   Mutant 107 holds a lane's datapath clock gate       minor       The specification (section 6.5) states when the   assertions in ``sldc_lane`` (1.1),
     open (``wr_valid`` stuck at 1 in ``clock_on``).                 datapath clock runs and that it stops only on a   which fail in 6 of the 12 bench runs
     Only power changes, but the block is specified as               disabled, idle lane. Two assertions in the lane   with the fault written into the RTL.
     clock-gated throughout.                                         check both directions at the gate output in       Sign-off's mutant runs remove
                                                                     every bench run. No port shows the fault, so      assertions, so the mutant (106 in the
                                                                     the port-level bench cannot catch it.             1.1 draw) still survives there.
19   Mutants 16, 23 and 105 survive: a tape buffer       minor       No test. Mutant 16 writes the same word half a    runs/11-eco1.rst, survivor list of the
     word gate clocked on the inverted edge, and two                 cycle early, and no reader uses a word before     1.1 draw (16, 23, 104)
     registers without a reset.                                      the cycle after its write.
                                                                     ``stage1_lead_reset`` (23) is written while the
                                                                     lane is still held in reset by the synchronizer.
                                                                     ``bus_dset`` (105) is read only together with
                                                                     ``bus_select``, which is reset, and both load on
                                                                     every edge.
20   The README named commit ``b9a8fc6`` for release     minor       The README names ``370c8c2`` (tag ``v1.0``),      rebuild R5 from an empty ``build/``
     1.0, where ``signoff/pending`` still held a row.                whose checkout has the same flow and nothing
                                                                     pending.
21   No rebuild from an empty ``build/`` followed the    minor       ``make signoff`` was run from an empty            rebuild R5 (runs/12-rebuild-1.0.rst)
     last flow change of release 1.0.                                ``build/``, and its figures are compared with
                                                                     R4's.
===  ==================================================  ==========  ================================================  ========================================

---------------------------------------
3  Findings on the plan of release 1.2
---------------------------------------

The plan for release 1.2, the block of release 1.1 implemented again for
lower clock power (Specification, section 11), was reviewed by reading it for
ways in which it would fail, give a figure that is not valid, or break what
releases 1.0 and 1.1 guarantee. Rows 22 to 27 are its findings. The runs that
cover them are recorded in runs/15-release-1.2.rst (trees T1 to T9, run L1),
runs/16-release-1.2.rst (runs C1 and L2), runs/17-release-1.2.rst (runs L3
and L4) and runs/18-release-1.2.rst (tree T13, runs C3, L5 and C4).

===  ==================================================  ==========  ================================================  ========================================
No.  Failing case                                        Severity    Fix                                               Covered by
===  ==================================================  ==========  ================================================  ========================================
22   The macros are clocked through the gate, a lead     serious     Each lane's macro path (the lead cell and the     the tree judge (``scripts/judge_tree.tcl``)
     cell and a root buffer, and the registers through               macro root) is chosen as a pair after the new     at slow and fast on every tree before
     the gate, a buffer and the builder's tree, so the               tree is built (``flow/lp/balance.tcl``), and a    routing, the clock report on the routed
     lead is the tree's depth less a fixed path. A                   tree is routed only with the lead and macro hold  database at both corners, and sign-off's
     tree 0.1 ns quicker takes the lead of 1.1 (0.954                met at slow and fast.                             hold at both corners
     to 1.074 ns at slow) below the 0.9 ns floor, and
     macro hold fails.
23   Each tap's delay cells were sized against 1.0's     serious     The tap buffer, both delay cells and the tap's    per-tap arrivals of free-running and
     gated tree. If they stay and the gated tree gets                gate buffer are chosen after the new tree is      gated sinks in the tree judge and the
     quicker by D, every path from gated to                          built, so that gated and free-running arrivals    clock report at both corners, and
     free-running registers loses D of hold; 1.1's                   match at each tap (``flow/lp/balance.tcl``).      sign-off's setup and hold
     worst hold path (+0.054 ns at fast) is one.
24   The chip balances its clock to the block's mean     serious     The mean ``clk`` arrival stays within 0.1 ns of   goals on sign-off's arrival figures in
     arrival at the port registers (2.921 ns at slow,                1.1's at slow and fast, the Liberty port arcs of  ``signoff/sldc_lp.toml``, the clock
     1.263 ns at fast in 1.1). Sign-off measures the                 both releases are compared, 1.2 delivers its own  report's arrival check, and
     budgets from the new mean, so a 1.2 that is 0.3                 scan chain list, and the integration notes say    ``scripts/compare_port_arcs.py`` in the
     ns earlier passes alone while the chip loses 0.3                that the chip's patterns are generated again.     run record
     ns on the ports.
25   Tree changes in the shared clock script or          serious     1.2 is the flow variant ``lp`` with its own       the stage keys of 1.0 and 1.1 (no 1.0 or
     configuration would rebuild 1.0 from its clock                  settings and scripts in ``flow/lp``; no input of  1.1 stage input changed), sign-off's
     tree, so 1.0's database would no longer equal                   a 1.0 or 1.1 stage changed.                       record check on ``sldc`` and
     R4's and sign-off's record check would fail on                                                                    ``sldc_eco1``, and the ``make signoff``
     ``sldc`` and ``sldc_eco1``.                                                                                       from an empty ``build/``
26   A power RTL patch would have no proof against       serious     Release 1.2 changes no RTL. Its ``files.synth``   sign-off's equiv and rtl checks on
     1.1: equivalence compares only with the level's                 is 1.1's RTL synthesized with 1.0's settings.     ``sldc_lp`` and the lock check
     own netlist.
27   The power targets are tight: the clock pins alone   minor       1.1's clock power is broken down by cell kind     the breakdown tables of 1.1 and 1.2 in
     cost about 6.9 mW, and dummy loads and thin leaf                first (``scripts/clock_power.py``), and the       the run record, and sign-off's power
     nets are worth about 5 to 12 mW of the 13.5 mW                  breakdown decides the order of the levers. A      figures
     cut.                                                            target missed by three different trees would be
                                                                     listed with its best figure.
===  ==================================================  ==========  ================================================  ========================================

--------------------------------
4  Findings on release 1.1
--------------------------------

Release 1.1 was reviewed after its sign-off. Rows 28 to 30 are its findings.

===  ==================================================  ==========  ================================================  ========================================
No.  Failing case                                        Severity    Fix                                               Covered by
===  ==================================================  ==========  ================================================  ========================================
28   The kit's extra DRC rules never ran on the 1.1      minor       ``make drc-extra`` runs them in a DRC-only run    ``make drc-extra DRC_LEVEL=sldc_eco1``
     GDS.                                                            of a copy of the level whose shared settings      and ``DRC_LEVEL=sldc_lp``, recorded in
                                                                     turn them on, once on each signed-off GDS.        runs/15-release-1.2.rst
29   The reason for mutant survivor 109 was read from    minor       The mutant is written into a copy of the 1.1      run M1 (runs/14-mutant-109.rst)
     the RTL and not simulated.                                      RTL and the bench runs on it
                                                                     (``scripts/run_mutant.sh``).
30   No single ``make signoff`` has built both           minor       ``make signoff`` builds and signs off the         one ``make signoff`` from a clean
     releases from an empty ``build/``.                              current release and runs every own check on its   checkout with an empty ``build/``
                                                                     database.
===  ==================================================  ==========  ================================================  ========================================

Row 28 ran on the 1.1 GDS (run E4), on the 1.3 GDS (run R8) and on the 1.4
GDS (run R12), with no marker. Its run on a 1.2 GDS is open. Runs C1 to C4
(runs/16-release-1.2.rst to runs/18-release-1.2.rst) were each stopped
before a 1.2 sign-off. Since release 1.3, ``make signoff`` builds only the
current release. Row 30 ran for release 1.3 as run C5
(runs/20-rebuild-1.3.rst): from a clean checkout with an empty ``build/``,
it rebuilt release 1.3's databases equal to run R8's and passed sign-off
and every own check. For release 1.4 it ran as run R11
(runs/22-release-1.4.rst), which passed sign-off and failed the clock
layer rule on three tree nets; the layout of record, run R12, is R11's
folder run on from the timing stage with the second clock pass, and no
clean checkout has built that flow.

--------------------------------------------
5  Findings on the register ring crossings
--------------------------------------------

Releases 1.0 and 1.1 were found to break the Interface at the ring's
handshakes with the core, and their constraints left two timing relations
unchecked. Rows 31 to 35 are these findings, fixed in release 1.3. The three
bench runs of rows 31 to 33 fail on release 1.1's RTL and pass on release
1.3's (runs/19-release-1.3.rst).

===  ==================================================  ==========  ================================================  ========================================
No.  Failing case                                        Severity    Fix                                               Covered by
===  ==================================================  ==========  ================================================  ========================================
31   A ring reset after an odd number of sends clears    serious     The core's copies of the ring's toggles restart   ``ring_reset_send`` (one and two updates
     the update toggle, which the core takes as a                    with the ring, through a third reset              before a ring reset held low, beats to
     send, so it applies the defaults at the                         synchronizer that releases ``ring_rst_n`` on      the disabled lane dropped and counted)
     assertion and a disabled lane takes data sets                   ``clk``. While it is low the copies clear on
     while the ring is in reset.                                     ``clk`` edges and no configuration is applied.
32   A ring reset after an odd number of captures        serious     The same copies of the request toggle clear with  ``ring_reset_counts`` (five drops and
     clears the snapshot request, which the core                     the ring, and no snapshot is taken while the      five aborts counted across a ring reset)
     takes as a capture, so it takes a snapshot that                 ring reset is low.
     no capture reads and the counts are lost.
33   A core reset shorter than a ``ring_clk`` period     serious     A core reset leaves the request copies and the    ``short_core_reset`` (48 trials of one
     just after a capture edge clears the                            acknowledge alone, so the acknowledge returns     to three ``clk`` cycles at random
     acknowledge, which then returns too late, and                   within the round trip, and ``core_alive`` only    phases, read from C + 4)
     its short ``core_alive`` pulse can be missed, so                lets the ring load earlier.
     the ring loads at C + 4 and every bit reads one
     shift late.
34   The capture round trip was bounded only by one      serious     The request and acknowledge wires are bounded to  sign-off's setup check in func mode, the
     ``clk`` period on each wire, so a layout with                   4.5 ns each, which with 1 ns of skew fits the     round trip margin of the clock report,
     about 7 ns on each passes sign-off and loads at                 10 ns that a ``ring_clk`` period leaves after     seen failing at a 31 ns ``ring_clk``
     C + 4 with no reset at all.                                     four ``clk`` periods.                             (``tests/round_trip_fault.sh``)
35   Shift mode called the two clocks unrelated, so      minor       Shift mode times both clocks on one period with   sign-off's setup and hold checks in
     hold across chain 8's lockup latch hand-offs was                10 ns of offset as inter-clock uncertainty, and   shift mode, and the allowed offset in the
     never timed and the allowed offset between the                  cuts only the crossings into D pins, which        Integration Notes, sections 4.1 and 11
     shift clocks was not stated.                                    ``scan_en`` leaves unread.
===  ==================================================  ==========  ================================================  ========================================
