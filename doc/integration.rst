====================================
Multangular-SLDC Integration Notes
====================================

-----------
1  Design
-----------

The block ``sldc`` is the four-lane SLDC decompress-and-verify read path of the
tape drive controller, hardened as one flat hard macro in IHP SG13G2. It lies
as a 4:1 rectangle between the read formatter on its north edge and the buffer
manager on its south edge, with the record manager at its west end. Its
signals use Metal1 to Metal5 and its power grid Metal5 and TopMetal1. The chip
may route over the block only on the reserved Metal5 tracks and on TopMetal2.
The ports and their behaviour are specified in the Multangular-SLDC Interface,
and the floorplan and clocking in the Multangular-SLDC Specification.

Three releases exist. Release 1.0 is run R4 (rebuilt as R5 from an empty
build folder, database for database equal). Release 1.1 is functional ECO 1 on
that database, run E3 (equal to run E2), which changes only the ``count_ok``
counter (section 14). Pins, outline, clock tree, supply and scan are the same
in both, and every figure below holds for both releases unless section 14
gives another one. Release 1.3, run R8, mends the register ring's crossings
and is laid out afresh by the same flow and scripts (section 15). Release
1.4, run R12, is release 1.3's RTL laid out afresh with a diode at every
input of the history macros and of the block (section 16). The pins,
outline and supply grid of 1.3 and 1.4 are those of 1.0, and sections 15
and 16 give the figures that differ. Release 1.3's
GDS breaks the kit's antenna limit at four history macro inputs, which
release 1.4 mends.

The figures in these notes are those of run R4, the release candidate. They
are read from its final database (``6_final.odb``), its sign-off report, the
project's clock report and the views written from that database, and each
table names its run. The block is signed off in run R4, where sign-off passed
all 29 of its checks (SIGNOFF PASS). Among them, the port skew (section 4.2),
the capacitance on every driven pin and the buffering of every port (section
10) are within their limits.

----------------
2  Outline
----------------

The outline of run R4 is listed below, in um from the lower left corner of
the block. The flow sets it as ``DIE_AREA`` and ``CORE_AREA``.

=====================  ============================================
Figure                 Value
=====================  ============================================
die                    4052.16 x 1013.04 um
core                   (6.72, 7.56) to (4045.44, 1005.48) um
Metal1 to Metal4       tracks at 0.48 um in x and 0.42 um in y from (0, 0)
Metal5                 tracks at 0.42 um in y from y = 0, 2,412 pitches high
orientation            R0, north edge to the read formatter
=====================  ============================================

The block must be placed with its lower left corner at a multiple of 0.48 um
in x and of 0.42 um in y from the chip's Metal2 and Metal5 track origins.
The pins and the reserved tracks then lie on the chip's tracks. The abstract
states no symmetry.

-----------
3  Pins
-----------

3.1  Positions
~~~~~~~~~~~~~~

Every signal pin is one shape 0.20 um wide that reaches 0.72 um into the block
from its edge. The north pins lie on the edge at y = 1013.04 um and the south
pins on y = 0, both on Metal2. The west pins lie on x = 0 and the east pin on
x = 4052.16 um, both on Metal3. The pins of an edge form one group in the
order of the table below, with centres 0.96 um apart on the long edges and
0.84 um apart at the west end, and bit 0 of a bus has the lowest coordinate.
The table gives the pin centres of run R4, in x on the long edges and in y at
the ends.

=====  ==================  ===  ====  ========================
Edge   Ports               Dir  Pins  Centres (um)
=====  ==================  ===  ====  ========================
north  ``clk``             in   1     x = 2033.76
north  ``in_data[63:0]``   in   64    x = 2034.72 to 2095.20
north  ``in_dset``         in   1     x = 2096.16
north  ``in_lane[2:0]``    in   3     x = 2097.12 to 2099.04
north  ``in_last``         in   1     x = 2100.00
north  ``in_ready``        out  1     x = 2100.96
north  ``in_room[3:0]``    out  4     x = 2101.92 to 2104.80
north  ``in_valid``        in   1     x = 2105.76
south  ``out_data[63:0]``  out  64    x = 1948.32 to 2008.80
south  ``out_keep[7:0]``   out  8     x = 2009.76 to 2016.48
south  ``out_lane[2:0]``   out  3     x = 2017.44 to 2019.36
south  ``out_last``        out  1     x = 2020.32
south  ``out_ready``       in   1     x = 2021.28
south  ``out_valid``       out  1     x = 2022.24
west   ``stat_cmp_err``    out  1     y = 438.06
west   ``stat_crc_err``    out  1     y = 438.90
west   ``stat_fmt_err``    out  1     y = 439.74
west   ``stat_kind[1:0]``  out  2     y = 440.58 to 441.42
west   ``stat_lane[2:0]``  out  3     y = 442.26 to 443.94
west   ``stat_ok``         out  1     y = 444.78
west   ``stat_retry``      out  1     y = 445.62
west   ``stat_valid``      out  1     y = 446.46
west   ``rst_n``           in   1     y = 447.30
west   ``ring_clk``        in   1     y = 448.14
west   ``ring_rst_n``      in   1     y = 448.98
west   ``ring_in``         in   1     y = 449.82
west   ``ring_shift``      in   1     y = 450.66
west   ``ring_capture``    in   1     y = 451.50
west   ``ring_update``     in   1     y = 452.34
west   ``scan_en``         in   1     y = 453.18
west   ``test_mode``       in   1     y = 454.02
west   ``scan_in[15:0]``   in   16    y = 454.86 to 467.46
west   ``scan_out[15:0]``  out  16    y = 468.30 to 480.90
east   ``ring_out``        out  1     y = 506.10
=====  ==================  ===  ====  ========================

The edges carry 76 pins on the north, 78 on the south, 52 at the west end and
1 at the east end, 207 signal pins in all. The supply pins are the TopMetal1
straps of section 7.

3.2  Constant outputs
~~~~~~~~~~~~~~~~~~~~~

The lane tags are three bits wide for up to five lanes. At LANES = 4,
``out_lane[2]`` and ``stat_lane[2]`` are always 0. In run R4 each is driven by
an ``sg13g2_tielo`` cell within 15 um of its pin. The Liberty models give
them no timing arcs, and the sign-off configuration lists them as constant
outputs. The chip may leave them unconnected.

-------------
4  Clocks
-------------

4.1  Clocks and modes
~~~~~~~~~~~~~~~~~~~~~

The block has the two clocks listed below. In func mode they are
asynchronous, and every crossing between them is bounded by a maximum delay of
one ``clk`` period, with no hold check. The request and the acknowledge of a
capture have 4.5 ns each in release 1.3, so that the capture loads at the
third ``ring_clk`` edge (Interface, sections 2.3 and 6.1). In shift mode the
tester drives both clocks at one period, and their rising edges must lie
within 10 ns of each other at the pins. The only paths between them are then
the two lockup latch hand-offs of scan chain 8 (section 11), and the shift
constraints time their setup and hold with that offset as uncertainty.

============  ============  ===========  ============  =======================
Clock         Port          Period func  Period shift  Domain
============  ============  ===========  ============  =======================
``clk``       ``clk``       7.5 ns       40 ns         everything but the ring
``ring_clk``  ``ring_clk``  40 ns        40 ns         register ring
============  ============  ===========  ============  =======================

The modes are set by the two test inputs, as below. Both modes use 0.225 ns
of setup uncertainty and 0.05 ns of hold uncertainty, with early and late
derates of 0.95 and 1.05 on cells and nets.

=========  ===========  =============  ============================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ============================================
func       0            0              operation, resets through synchronizers
shift      1            1              scan shift on 16 chains, resets from pins
=========  ===========  =============  ============================================

4.2  Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock arrivals at the register clock pins of run R4 are listed below,
from the project's clock report (``scripts/clock_report.tcl``) on the final
database with sign-off's extracted parasitics. They are late arrivals of the
rising edge in ns, with the constraints' 5% late derate and with the clock
port driven by an ``sg13g2_buf_4`` and loaded with 25 fF. The history macros
are left out of these rows.

============  ======  ======  ======  ======  ======  ======
Clock         Corner  Sinks   Min     Mean    Max     Skew
============  ======  ======  ======  ======  ======  ======
``clk``       slow    12,199  2.584   3.067   3.476   0.892
``clk``       fast    12,199  1.136   1.327   1.511   0.375
``ring_clk``  slow    374     1.772   1.918   2.087   0.315
``ring_clk``  fast    374     0.779   0.864   0.946   0.166
============  ======  ======  ======  ======  ======  ======

The history macros are clocked ahead of their lane's registers on purpose
(Specification, section 5.4). In run R4 their clock pins arrive at 1.926 to
2.204 ns at slow and 0.817 to 0.890 ns at fast, a lead of 0.954 to 1.074 ns
and 0.440 to 0.502 ns on the mean of their lane's registers.

The port budgets of section 5 count from the mean clock arrival at the port
registers. Sign-off measures that mean and the spread of the port registers
about it, as listed below for run R4 in func mode, in ns.

============  ======  ==============  ============  =========  =====
Clock         Corner  Port registers  Mean arrival  Port skew  Limit
============  ======  ==============  ============  =========  =====
``clk``       slow    194             2.921         0.322      0.5
``clk``       fast    194             1.263         0.166      0.5
``ring_clk``  slow    21              1.826         0.113      1.2
``ring_clk``  fast    21              0.823         0.079      1.2
============  ======  ==============  ============  =========  =====

Every port skew of run R4 is within its limit. The largest is that of
``clk`` at slow, where the earliest port register
(``lane_slot[0].lane_unit/counters/count[74]$_DFFE_PN0P_``) is clocked at
2.598 ns, 0.322 ns ahead of the mean. The chip's clock tree must balance the
block as a sink with the mean arrival above, or budget the difference against
the port budgets.

The clock trees are routed on Metal4 and Metal5 above their last level. In
run R4 the rule check (``scripts/check_rules.tcl``) found none of the 1,485
clock nets above the last level off those two layers.

----------------
5  Port budgets
----------------

The port budgets of both modes are listed below in ns, from
``constraints/sldc_func.sdc`` and ``constraints/sldc_shift.sdc``. A budget is
the part of the period used outside the block. An input arrives at most the
budget after the clock edge, and an output must be stable the budget before
the next edge, both counted at the mean clock arrival of the port registers.
The minimum is 0 ns in every row. Inputs are driven by an ``sg13g2_buf_4``,
and every port carries 25 fF.

=======================  =======================================  ============  =======  ========  ========  =========
Interface                Ports                                    Clock         func in  func out  shift in  shift out
=======================  =======================================  ============  =======  ========  ========  =========
read formatter, north    ``in_valid``, ``in_data``, ``in_lane``,  ``clk``       3.0      3.0       3.0       3.0
                         ``in_dset``, ``in_last`` in,
                         ``in_ready``, ``in_room`` out
buffer manager, south    ``out_ready`` in, ``out_valid``,         ``clk``       3.4      3.4       3.4       3.4
                         ``out_data``, ``out_lane``,
                         ``out_keep``, ``out_last`` out
record manager, west     ``stat_*`` out                           ``clk``                3.8                 3.8
scan, west               ``scan_in`` in, ``scan_out`` out         ``clk``       3.75     3.75      20.0      20.0
register ring            ``ring_in``, ``ring_shift``,             ``ring_clk``  18.0     18.0      18.0      18.0
                         ``ring_capture``, ``ring_update`` in,
                         ``ring_out`` out
=======================  =======================================  ============  =======  ========  ========  =========

The scan ports take half the period of the mode. ``rst_n`` and ``ring_rst_n``
have no budget. They are asynchronous, with a maximum delay from the pin of
one period of their clock in func mode (7.5 ns and 40 ns) and 40 ns in
shift mode, and no hold check. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode and are not timed as data.

The source constraints place each port delay on the register whose clock
arrives nearest the mean, which they find with ``at_mean_arrival`` from the
sign-off tool's SDC procedures (``sdc.tcl``), and a session that reads them
must be able to source that file. The delivered constraints of section
13 carry the result instead, as a ``-reference_pin`` on that register's clock
pin, and need no helper. In run R4 the reference registers are
``lane_slot[2].lane_unit/tape_buffer/g_word[6].data[22]$_DFF_PN0_`` for
``clk`` and ``ring/segment[2].lane_segment/lane_config[3]$_DFFE_PN1P_`` for
``ring_clk``, in both modes.

-------------
6  Resets
-------------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
two-flop synchronizers on their clocks. In func mode the chip therefore needs
no timing relation between a reset and a clock. Each can be asserted alone, and
the ports then behave as listed below (Interface, section 7).

=============================  ============================================  ============================================
Ports                          ``rst_n`` low alone                           ``ring_rst_n`` low alone
=============================  ============================================  ============================================
``in_ready``, ``in_room``      0 from the assertion, rise together once      as before
                               the configuration reloaded from the ring
                               is applied
``out_valid``, ``stat_valid``  0 from the assertion, rise only with beats    as before
                               and results that follow the release
other ``out_*``, ``stat_*``    no meaning while their valid is 0             as before
``ring_in``, controls          act as before, and a capture loads at the     ignored during the reset and at the first
                               next edge with the counters and memory test   two ``ring_clk`` edges after it, acted on
                               flags at 0                                    from the third
``ring_out``                   as before                                     0 from the assertion to the first accepted
                                                                             shift
=============================  ============================================  ============================================

A core reset alone abandons every data set, beat and result in progress and
clears the counters and the memory test flags. The ring keeps its
configuration. After the release the core asks the ring for a reload, and
``in_ready`` rises within the bound of the Interface, section 7.1. Every lane
then discards beats up to an ``in_dset`` beat.

A ring reset alone returns the ring configuration to the defaults (every lane
enabled, retry on any mismatch, no memory test) and clears the shift register.
The ring sends the defaults to the core at the third ``ring_clk`` edge after
``ring_rst_n`` rises, and each lane adopts them at its next data-set boundary,
so traffic carries on and the counters keep counting. The two resets may be
released in either order.

With ``test_mode`` at 1 both resets drive the flops directly, past the
synchronizers, and the tester holds both high while it shifts.

-------------
7  Supply
-------------

7.1  TopMetal1 straps
~~~~~~~~~~~~~~~~~~~~~

The supply pins of the block are the TopMetal1 straps of run R4 listed below.
They run north to south over the full height of the block (y = 0 to
1013.04 um), macros included, and VDD and VSS alternate 50.4 um apart.

=====  =========  ======  ========  ==============  ===============  ========
Net    Layer      Straps  Width     First centre    Last centre      Pitch
=====  =========  ======  ========  ==============  ===============  ========
VDD    TopMetal1  40      3.86 um   x = 31.92 um    x = 3963.12 um   100.8 um
VSS    TopMetal1  40      3.86 um   x = 82.32 um    x = 4013.52 um   100.8 um
=====  =========  ======  ========  ==============  ===============  ========

A strap holds two columns of TopVia2 with their enclosure (2 x 0.90 + 1.06 +
2 x 0.50 = 3.86 um). The block draws nothing on TopVia2 or TopMetal2. The
chip joins the straps from its horizontal TopMetal2 straps with TopVia2 arrays
where they cross.

7.2  Assumed TopMetal2 crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR drop of the block is judged with its supply sources where the
chip's TopMetal2 straps are assumed to cross the block's straps. The assumed
straps run east to west and are listed below, with y counted from the block's
lower edge (``signoff/sldc.toml``, ``[power]``).

=====  ==================================  ========  =========  ================
Net    TopMetal2 strap centres             Straps    Crossings  Farthest point
=====  ==================================  ========  =========  ================
VDD    y = 50, 250, 450, 650, 850 um       5         200        163.04 um
VSS    y = 150, 350, 550, 750, 950 um      5         200        150.00 um
=====  ==================================  ========  =========  ================

Because each TopMetal1 strap is one shape over the full height, an assumed
TopMetal2 strap crosses all 40 straps of its net. The last column is the
longest run along a strap to the nearest crossing of its net, at the north end
for VDD and at the south end for VSS. A chip with other TopMetal2 positions
must have the drop of the block judged again with its own crossings.

7.3  IR drop
~~~~~~~~~~~~

The static IR drop that sign-off measured in run R4 is listed below. It was
computed at the typical corner (1.2 V) in func mode, with the activity of the
sustained workload from 1 us to 91 us of its run and ideal supplies at the
200 assumed crossings of each net. The block drew 132.6 mW in the same run.

====  =======  ==============  ===========  ====================
Rail  Drop     Share of 1.2 V  Limit        Worst point
====  =======  ==============  ===========  ====================
VDD   3.99 mV  0.332%          3% (36 mV)   (2917.22, 49.475) um
VSS   3.81 mV  0.318%          3% (36 mV)   (1268.88, 203.73) um
====  =======  ==============  ===========  ====================

The drops of the chip and the block add. The block's share of the chip's
budget is 3% per rail, counted from the crossings to the cells, and run R4
uses 0.33% of it on VDD and 0.32% on VSS. The chip's drop up to each
crossing comes on top of the block's figure, and the sum must stay within the
chip's limit.

-------------------------------
8  Routing over the block
-------------------------------

8.1  Reserved Metal5 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Metal5 runs east to west, with track k at y = 0.42 k um from the block's
lower edge (``flow/tracks.tcl``). The tracks with k mod 4 = 2 are reserved
for the chip across the whole block, with the figures of run R4 below.

=========================  ====================================
Figure                     Value
=========================  ====================================
reserved tracks            k mod 4 = 2, y = 0.84 + 1.68 j um
first and last             y = 0.84 um and y = 1012.20 um
count                      603
wire on a track            0.20 um, the minimum width
open gap in the abstract   0.62 um (0.20 um wire, 0.21 um each side)
obstruction strips         604, 1.06 um between gaps, full width
design rule width          0.20 um on every strip
=========================  ====================================

The database holds a Metal5 obstruction of minimum width across the die on
each reserved track, which keeps the block's signal wires and supply straps
off it. The block keeps its Metal5 at the technology's spacing from a chip
wire on the track (0.21 um, or 0.24 um for wide metal). In run R4 the rule
check (``scripts/check_rules.tcl``) found none of the 58,074 Metal5 shapes of
the block on or beside a reserved track. Because the height is 2,412 tracks, a
whole number of groups of four, the reserved tracks keep the same phase from
either long edge.

8.2  What the chip may route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip may route over the block only on the reserved Metal5 tracks and on
TopMetal2, and it may place TopVia2 only on the TopMetal1 straps. It must put
nothing else over the block, which rules out Metal1 to Metal4, Metal5 off the
reserved tracks, TopMetal1 and every via below TopVia2. A chip wire on a
reserved track must be of minimum width (0.20 um) and centred on the track,
and it cannot change layer over the block.

The abstract obstructs Metal1 to Metal4 over the whole block and Metal5
everywhere but the gaps of the reserved tracks. It has no TopMetal1
obstruction, because the straps are the supply pins and must stay reachable
from the chip's TopVia2. The chip must therefore keep its TopMetal1 off the
block with a blockage of its own. In the layout of run R4 every TopMetal1
shape lies within a strap.

-----------------
9  Metal fill
-----------------

The block's layout carries no metal fill (``USE_FILL = 0`` in
``flow/config.mk``). The chip's fill must cover the block's area on all
layers. The layout of run R4 has no shape on the fill data type of any layer
and none on TopVia2 or TopMetal2. Sign-off's DRC of run R4 did not check
metal density.

---------------
10  Antenna
---------------

The abstract carries no antenna figures for the block's pins (no
``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` or ``ANTENNAMODEL``), so the chip's
router cannot judge a net that crosses the edge. The chip must run the kit's
antenna check on its GDS with the block's layout in place, where the wire
on both sides of the edge is seen. Sign-off's antenna check of run R4 found no
net over the rule, but it sees only the block's side of each port net.

The flow buffers the ports and, after global placement, moves every port
buffer to the free sites nearest its pin (``flow/global_place.tcl``). The
scan ports get their buffers as the chains are stitched (``flow/scan.tcl``),
so all 32 of them are buffered. Hold repair later put delay cells between
most input pins and their buffers. In run R4 every port buffer lies within
48.0 um of its pin, counted through those delay cells, and sign-off found no
port that meets logic without a buffer between. The clock ports drive the
root buffers of their clock trees, and ``test_mode`` drives the reset gating.
The table below gives, for run R4, the cell pins on each port net (the
driver of an output, every load of an input) and their distance from the pin
centre to the cell centre, measured along x and y.

=====================================  =====  ==============================================  ==================
Port group                             Count  Cell pins                                       Distance (um)
=====================================  =====  ==============================================  ==================
``in_*`` inputs                        70     ``sg13g2_dlygate4sd3_1`` A                      11.7 to 43.4
``clk``                                1      ``sg13g2_buf_16`` A                             170.1
``in_ready``, ``in_room``              5      ``sg13g2_buf_1`` X                              33.5 to 46.1
``out_ready``                          1      ``sg13g2_dlygate4sd3_1`` A                      16.1
``out_*`` outputs                      76     ``sg13g2_buf_1`` X                              9.1 to 29.6
``stat_*`` outputs                     10     ``sg13g2_buf_1`` X (9), ``sg13g2_buf_8`` X (1)  10.1 to 30.7
``rst_n``, ring inputs                 6      ``sg13g2_buf_1`` A                              8.4 to 22.5
``ring_clk``                           1      two ``sg13g2_buf_16`` A                         403.1 and 1415.4
``ring_out``                           1      ``sg13g2_buf_8`` X                              24.8
``scan_en``                            1      ``sg13g2_buf_2`` A                              14.8
``test_mode``                          1      ``sg13g2_nand2_2`` B, ``sg13g2_inv_2`` A        42.1 to 71.4
``scan_in``                            16     ``sg13g2_dlygate4sd3_1`` A (13),                10.0 to 27.4
                                              ``sg13g2_buf_1`` A (3)
``scan_out``                           16     ``sg13g2_buf_1`` X                              9.4 to 28.7
``out_lane[2]``, ``stat_lane[2]``      2      ``sg13g2_tielo`` L_LO                           11.0 and 14.7
=====================================  =====  ==============================================  ==================

The delay cells on the inputs were inserted by hold repair, one or two ahead
of each port buffer. In run R4 no port net carries an antenna diode.

-----------
11  Scan
-----------

Every flop of the block is a scan flop on one of 16 chains, stitched by
location after global placement (``flow/scan.tcl``). A chain runs east along
a horizontal band and back west, so both of its ends lie near the scan ports
at the west end. ``scan_in[k]`` feeds chain k and ``scan_out[k]`` is driven
from its last flop. The chain lengths of run R4 are listed below, traced in
its final database from each ``scan_in`` to its ``scan_out``.

=====================================  ============  ======
Chains                                 Flops each    Flops
=====================================  ============  ======
0, 5, 10                               785           2,355
1 to 4, 6 to 9, 11 to 15               786           10,218
all 16                                               12,573
=====================================  ============  ======

Chain 8 carries the 374 ``ring_clk`` flops between two lockup latches
(``sg13g2_dllrq_1``). In run R4, ``scan_lockup_8_1`` follows the first flop of
the chain and ``scan_lockup_8_2`` follows flop 375, so both ends of the chain
are on ``clk``. Each latch is transparent while the clock of the flop ahead of
it is low, and holds the shifted bit for the first half of the next cycle. No
other chain crosses between clocks, and no chain ends on the first stage of a
synchronizer. The longest chain shifts in 786 cycles, 31.44 us at 25 MHz.

The test inputs are set for scan as below (Interface, section 8).

=========  ===========  =============  ======================  ============================
Cycle      ``scan_en``  ``test_mode``  Clocks                  Resets
=========  ===========  =============  ======================  ============================
shift      1            1              both at 25 MHz          from the pins, held high
capture    0            1              both at 25 MHz          from the pins
=========  ===========  =============  ======================  ============================

Both clocks must pulse in every shift cycle, because chain 8 holds the
``ring_clk`` flops, and their rising edges must lie within 10 ns of each
other. The shift simulation of the final netlist of run R4 passed on every
chain with either clock a quarter period (10 ns) behind the other.
``scan_en`` also holds every clock gate open through its test input. The
views hold constraints for func and shift only, and none for capture
cycles. The chain order is delivered with the views as
``sldc_scan_chains.txt`` (section 13.1). In func mode ``scan_out`` carries
no meaning.

-------------------
12  Memory test
-------------------

Each lane tests both of its history macros with March C- (Specification,
section 5.5), started and read through the register ring. The test runs on a
lane while its ``mbist_run`` bit is 1, its ``enable`` bit is 0 and the lane
is empty, and it takes 5,126 ``clk`` cycles. Lane i occupies ring positions
86 i to 86 i + 85 counted from ``ring_in``, with ``enable`` at offset 0,
``mbist_run`` at 3, ``mbist_done`` at 4 and ``mbist_fail`` at 5 (Interface,
section 6.2). A test is run as follows:

1. Capture the ring and shift it out (344 shifts), shifting the same
   configuration back in with ``enable`` at 0 and ``mbist_run`` at 1 for each
   lane to be tested, then give ``ring_update``.
2. Send no more beats to those lanes. A beat for a disabled lane is dropped
   and counted, and the test starts once the lane has drained.
3. After at least 5,126 ``clk`` cycles (38.4 us at 7.5 ns), capture and read
   ``mbist_done`` and ``mbist_fail`` of each tested lane, and capture again
   until ``mbist_done`` is 1.
4. Update with ``mbist_run`` at 0 and ``enable`` at 1, which clears both flags
   and returns the lane to traffic.

The other lanes carry on with traffic during the test. Setting ``enable``
stops an unfinished test and leaves ``mbist_done`` at 0. The test leaves the
history contents undefined, which does no harm because every data set starts
with an empty history. A core reset clears the flags, and a lane whose
``mbist_run`` is still set runs the test again after the reload.

-------------
13  Views
-------------

13.1  Files
~~~~~~~~~~~

``make views`` writes the views of one routed database to ``build/views``.
They are listed below.

=========================  ======================================================================
File                       Content
=========================  ======================================================================
``sldc.gds``               layout, the flow's GDS of the same database, with no shape on TopVia2
                           or TopMetal2
``sldc.lef``               abstract with the signal pins, the TopMetal1 straps as supply pins,
                           and obstructions on Metal1 to Metal5 with the reserved tracks open
``sldc_slow.lib``          timing model of func mode at slow, 1.08 V and 125 C
``sldc_fast.lib``          timing model of func mode at fast, 1.32 V and -40 C (SRAM view at -55 C)
``sldc.v``                 netlist for timing and simulation
``sldc_slow.spef``         sign-off's extracted parasitics at slow (maximum RC)
``sldc_fast.spef``         sign-off's extracted parasitics at fast (minimum RC)
``sldc_func.sdc``          constraints of func mode, every value resolved
``sldc_shift.sdc``         constraints of shift mode, every value resolved
``sldc_scan_chains.txt``   flops and lockup latches of each scan chain in shift order, from
                           ``scan_in``
``arcs.txt``               the comparison of section 13.3
=========================  ======================================================================

The abstract comes from ``write_abstract_lef``, with its single Metal5
obstruction replaced by strips between the gaps of the reserved tracks. The
strips carry the minimum width as their design rule width, because a router
would otherwise ask a chip wire for the spacing of wide metal. The TopMetal1
obstruction is left out (section 8.2).

Each timing model is written in an OpenROAD session of its own, with only that
corner's libraries loaded, because with both corners loaded the fast model
takes the slow delays. The models come from the func constraints without
their driving cells and port loads, since ``write_timing_model`` would
otherwise count the clock port's driver into every arc. Clocks are
propagated, and the models carry the block's clock latency as clock tree
paths. ``write_timing_model`` sets the derates aside, and the chip's
derates apply to the arcs. ``scan_en``, ``test_mode`` and the two constant
outputs have no arcs, and shift mode must be timed on the netlist with its
parasitics and ``sldc_shift.sdc``.

The parasitics are sign-off's extraction at each corner, copied. Sign-off
extracts with the kit's rules, which hold one nominal process corner, and
scales the capacitance by 1.12 at slow and by 0.88 at fast.

The mode constraints are read on the database with the slow libraries and
parasitics, and written back with ``write_sdc``. Every port delay is then a
number against the reference register of section 5, and the files use
standard SDC commands alone. Each opens with a banner that names it and
``scripts/write_mode_sdc.tcl``.

The netlist has no supply ports and leaves out the fill, decap and other cells
without a signal pin. The block's LVS is closed at the block level, and the
chip takes the block from ``sldc.gds`` with ``VDD`` and ``VSS`` from the
abstract. In run R4 the netlist holds 96,257 instances, and sign-off's LVS
compared 273,591 instances, 96,832 nets and 209 ports without a fault.

13.2  Building and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` runs ``scripts/write_views.tcl`` on ``VIEW_ODB`` and
``VIEW_GDS`` (by default the flow's ``6_final.odb`` and ``6_final.gds``) and on
the parasitics in ``VIEW_SPEF_DIR`` (by default sign-off's). Every view is
written and read back in a session of one thread, at most four at once, with
the logs in ``build/views/logs``. ``scripts/read_back_views.tcl`` then reads
every view in a fresh session, and ``make check-views`` runs it alone. The
sessions and what they fail on are listed below.

=====================================  ==============================================================
Session                                Fails on
=====================================  ==============================================================
``check_views.tcl``                    a pin missing, extra or changed against the database, a supply
                                       pin off TopMetal1, a TopMetal1 strap that is not a pin, a
                                       signal pin off its edge, a shape above TopMetal1, a lower
                                       layer not obstructed, a reserved track covered or another
                                       Metal5 track open, a model without a pin for a signal port or
                                       without arcs
``check_gds_view.tcl``                 a top cell other than ``sldc``, an extent other than the die,
                                       any shape on TopVia2 or TopMetal2 by the kit's layer map
``check_timing_views.tcl`` per mode    an instance without a Liberty cell, a missing banner, a
                                       command outside standard SDC, a loaded driver without
                                       parasitics, a port figure more than 1 ps from that of the
                                       session that wrote the constraints
``check_timing_views.tcl`` per corner  an arc of section 13.3 beyond its bound
=====================================  ==============================================================

The run fails when a session fails or a view is missing.
``make check-views-fault`` seeds faults in copies of the views and expects
each check to fail. The views of run R4 were written from its final database
with sign-off's extracted parasitics, and every read-back passed.

13.3  Liberty against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back compares a set of boundary arcs of each model with the
netlist's own timing in OpenSTA, with the same parasitics, without derates,
uncertainty or driving cells, and with 25 fF on the outputs. A few rows of run
R4 are listed below (``arcs.txt``), with the model's figure in ns and the
model less the netlist in ps.

================================  ==========  =========  ==========  =========  =====
Arc                               Slow model  Slow diff  Fast model  Fast diff  Bound
================================  ==========  =========  ==========  =========  =====
``in_data[0]`` setup, rise        -1.9054     0.0        -0.8933     0.0        1.0
``in_valid`` setup, rise          0.3932      0.0        -0.0267     0.0        1.0
``in_data[0]`` hold, rise         1.9840      0.0        0.9226      0.0        1.0
``ring_in`` setup, rise           -0.2045     0.0        -0.2750     0.0        1.0
``out_data[0]`` output, rise      3.7642      -0.2       1.6475      -0.1       1.6
``stat_valid`` output, rise       4.3638      -0.4       1.8539      -0.4       2.1
``ring_out`` output, rise         4.0827      -0.8       1.6945      -0.9       2.2
``clk`` insertion max, rise       3.1758      0.0        1.3922      0.0        1.0
``clk`` insertion min, rise       1.6996      0.0        0.7316      0.0        1.0
``ring_clk`` insertion max, rise  1.6327      0.0        0.7990      0.0        1.0
================================  ==========  =========  ==========  =========  =====

Checks and insertion delays agree within 0.1 ps, the rounding of the tables.
An output of the model is faster by up to 0.8 ps at slow and 0.9 ps at fast
(``ring_out``), because the model leaves out the charge of the
load through the block's wire from the driver to the pin. The bound of
an output adds that wire's Elmore delay on 25 fF to 1 ps. All 52 rows of run
R4 lie within their bounds.

The models' insertion delays are lower than the clock report's figures of
section 4.2 (3.176 against 3.476 ns for ``clk`` at slow in run R4), because
the models are timed without the late derate and without a driver or load at
the clock port. The netlist gives 3.311 ns with an ``sg13g2_buf_4`` and 25 fF
at the port, and the 5% derate makes that 3.476 ns. The chip's timer adds its
clock driver and wire ahead of the model's clock pin.

---------------------
14  Release 1.1
---------------------

Release 1.1 is release 1.0 with functional ECO 1. ``count_ok`` counts a
result of kind 0 with ``stat_ok`` = 1, where release 1.0 also counts a file
mark result with ``stat_ok`` = 1 (Multangular-SLDC Interface, section 6.3).
No other port behaviour changes. The ECO rewired the next state of the 16
``count_ok`` registers and the counter group's clock gate enable in each lane
and replaced 289 gates of 1.0 by 317 new ones, all within the lanes' counter
areas except five fanout buffers. Ports, pin shapes and order, outline,
clock tree, scan chains, supply grid and the place of every other cell are
those of release 1.0, which sign-off's frozen check confirms against 1.0's
final database.

The figures that moved are listed below. Every other figure of these notes
is unchanged.

==============================  ==============  ==============
Figure                          1.0 (R4)        1.1 (E3)
==============================  ==============  ==============
setup slack, slow (ns)          +0.187          +0.187
hold slack, fast (ns)           +0.054          +0.054
largest port skew, slow (ns)    0.322           0.332
placed cells                    96,249          96,278
power on the workload (mW)      132.59          132.60
==============================  ==============  ==============

The views of release 1.1 are written from run E3's final database and its
sign-off parasitics, with the same file names as 1.0's (section 13.1), by
``make views`` at commit ``6943886``. A chip that takes release
1.1 uses only the 1.1 views, since the netlist, SPEF and timing models differ
from 1.0's in the counter cells.

---------------------
15  Release 1.3
---------------------

Release 1.3 is release 1.1's RTL with the ring crossing mend, laid out
afresh by the flow as run R8. Its port behaviour differs from 1.1's at the
register ring only (Multangular-SLDC Interface, sections 6 and 7):

- A ring reset no longer makes the core apply the defaults or take a
  snapshot at its assertion. The core carries on until the ring's send at
  the third ``ring_clk`` edge after the release, and the counters keep
  counting through it.
- A core reset of any width leaves a capture in flight to load at C + 3 at
  the latest. After a core reset the core always waits for the ring's
  answer to its reload request, so ``in_ready`` rises 17 to 22 ``clk``
  cycles after ``rst_n`` in the testbench, within the bound of the
  Interface, section 7.1.
- The ``ring_rst_n`` pin also feeds a reset synchronizer on ``clk``. In func
  mode it needs no timing relation to either clock.

The constraints bound the capture request and acknowledge to 4.5 ns each,
so that the ring's period must be at least four ``clk`` periods plus 10 ns
(section 4.1), and time the two shift clocks as related, with their rising
edges within 10 ns of each other. In run R8 the round trip uses 2.106 ns of
its 10 ns at slow.

Pins, outline and supply grid are laid by the same scripts and settings as
in release 1.0. Every pin centre of R8's final database equals the table
of section 3.1, and the outline is the flow's fixed one. The clock tree, scan
chains and every cell's place are new. The figures that moved are listed
below for run R8, from its sign-off and the clock report.

==============================  ==============  ==============
Figure                          1.1 (E3)        1.3 (R8)
==============================  ==============  ==============
setup slack, slow (ns)          +0.187          +0.083
hold slack, fast (ns)           +0.054          +0.051
largest port skew, slow (ns)    0.332           0.363
mean ``clk`` arrival, slow      2.921           2.924
macro clock lead, slow (ns)     0.95 to 1.07    0.92 to 1.04
placed cells                    96,278          95,820
power on the workload (mW)      132.60          132.28
==============================  ==============  ==============

The scan chains keep 16 chains of 785 to 786 flops, chain 8 holding the
374 ``ring_clk`` flops between its two lockup latches, but their order is
that of R8's placement. A chip that takes release 1.3 uses its own views,
which ``make views`` writes from R8's final database and sign-off
parasitics to ``build/views``, and generates its test patterns again from
the delivered chain list. The delivered constraints name their own
reference registers for the port budgets.

---------------------
16  Release 1.4
---------------------

Release 1.4 is release 1.3's RTL, testbench and constraints, unchanged,
laid out afresh by the flow as run R12 with a diode (``sg13g2_antennanp``)
of its own at every input of the history macros and of the block
(Multangular-SLDC Specification, section 9). Its port behaviour is 1.3's.
For the chip:

- Every input port has a diode on its net within 50 um of its pin, and
  every cell input that the port drives has one beside it, so that the
  chip's wire on the pin is joined to a diode on the block's side
  whatever the chip routes. The farthest in R12 stands 40.82 um from its
  port pin. The abstract still carries no antenna figures (section 10).
- On R12's GDS, with the history macros' own metal and gates, the kit's
  antenna deck reports no marker in a form that counts a diode or driver
  only from the metal that joins it.
- Each history macro takes its clock from a root buffer of its own behind
  the lane's lead buffer (Specification, section 8.6), and leads its lane's
  registers by 1.033 to 1.194 ns at slow. Each group of up to four history macro
  pins on a signal net that would pass the fanout limit with its diodes
  hangs on a buffer of its own.

Pins, outline and supply grid are laid by the same scripts and settings as
in release 1.0. The clock tree, scan chains and every cell's place are new.
The figures that moved are listed below for run R12, from its sign-off and
the clock report.

==============================  ==============  ==============
Figure                          1.3 (R8)        1.4 (R12)
==============================  ==============  ==============
setup slack, slow (ns)          +0.083          +0.163
hold slack, fast (ns)           +0.051          +0.050
largest port skew, slow (ns)    0.363           0.394
mean ``clk`` arrival, slow      2.924           2.879
macro clock lead, slow (ns)     0.92 to 1.04    1.03 to 1.19
placed cells                    95,820          98,439
power on the workload (mW)      132.28          132.35
==============================  ==============  ==============

The scan chains keep 16 chains, chain 8 holding the 374 ``ring_clk`` flops
between its two lockup latches, in the order of R12's placement. A chip
that takes release 1.4 uses its own views, which ``make views`` writes
from R12's final database and sign-off parasitics to ``build/views``, and
generates its test patterns again from the delivered chain list.
