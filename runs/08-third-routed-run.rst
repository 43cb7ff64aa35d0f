=====================================================
R3: Clock pass on Metal4 and Metal5, port skew fixed
=====================================================

Run R3 is ``make final`` from global placement on, with the flow of commit
``3769092``, followed by ``signoff run signoff/sldc.toml --record`` with the
configuration of that commit. The RTL is that of run B4 (frozen). At
``NUM_CORES = 8``, routing took 53 minutes: global routing and its repair 5,
decap, fill and the clock pass 8, detailed routing 26 and the antenna repair
12. Sign-off took 18 minutes without the kit's extra DRC rules.

Cause of the clock layer miss
-----------------------------

Two kinds of net made up the 858 misses of R2. Read on the R2 databases:

* 68 nets drove clock buffers and also a register or clock gate, which
  the tree builder hangs on an upper level (the worst, 523 um of Metal2 and
  Metal3, drives six ``clkbuf_leaf`` buffers and one ``sg13g2_sdfrbpq_1``).
  The global router found 4,026 clock nets and takes any net with a
  register clock pin for a last-level net, so it gave these nets guides on
  Metal2 and Metal3 over their whole length (no Metal5 guide at all). The
  trunk's lane nodes and tap buffers were of this kind as well, with gates
  beside buffers.
* 790 nets drove buffers only and had Metal4 and Metal5 guides, but the
  guides of every pin's gcell reach down to Metal1. The detailed router
  joins two loads a few microns apart on Metal3 and Metal2 inside those
  gcells (median 5.8 um, worst 60 um). Routing the 1,471 tree nets alone on
  the R2 database, with nothing else routed, left the same 790 nets off the
  clock layers, so this is the router's choice and not congestion.

Changes from R2
---------------

* Every net above the last level drives buffers only. The lane gates take a
  buffer of their own on the lane node, and the counter group gates a buffer
  between the tap's two delay cells. After the tree is built, sinks left on a
  net that also drives buffers move behind a buffer (74 nets in R3).
* Decap, fill and a clock pass run in a session of their own between global
  and detailed routing. The pass sets aside every other net's guides, so
  the detailed router routes only the tree nets, with the layers narrowed to
  Metal4 and Metal5. Pin access then climbs by stacked vias.
* The post-tree repair caps wires at 500 um, since extraction puts about
  three times the estimated capacitance on a long wire (0.52 against
  0.17 fF/um on the ``stat_lane[1]`` port net of R2).
* Every port buffer is moved next to its pin after global placement, and
  the scan ports get buffers after stitching. The outline is a fixed flow
  setting.

Experiments on the way
----------------------

Each was judged on the R2 placement before R3 started.

=============================================  ================================  =========================
Experiment                                     Result                            Decision
=============================================  ================================  =========================
tree nets routed alone, Metal2 to Metal5       790 nets off the clock layers,    pin gcells are the cause
                                               9.6 mm of Metal2, 13.9 mm Metal3
tree nets routed alone, Metal4 to Metal5       no Metal2 or Metal3 wire, 0       clock pass adopted
                                               violations, 4 minutes
counter gates after both delay cells           counters 0.83 ns late (estimate)  rejected
counter gates between the delay cells          port skew 0.43 ns (estimate)      adopted
clock pass and detailed routing in one         first 10% of iteration 0 in       own session for the pass
session                                        22 minutes, against 52 s
=============================================  ================================  =========================

Results
-------

Sign-off's verdict is ``SIGNOFF FAIL`` with 27 checks passed. Port skew,
capacitance and the port buffers now pass, and sign-off asks for their
pending rows to go. One slew miss is new::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst
        lane_slot[1].lane_unit/verifier/history/memory/A_DIN[7] 0.6093 ns (at most 0.5952)

The pin is driven by an ``sg13g2_buf_1`` 135 um away. Repair saw the wire
on estimated parasitics and left it alone. The table compares R2 and R3.

=====================================  ==================  ==================
Figure                                 R2                  R3
=====================================  ==================  ==================
setup slack, slow (ns)                 +0.136              +0.187
hold slack, worst corner (ns)          +0.050              +0.054
port skew at slow, clk (ns)            1.07 (11 over)      0.32
electrical misses                      one port buffer,    one macro input
                                       14 scan ports       slew, 2% over
clock nets off Metal4 and Metal5       858 of 1,471        15 of 1,485
DRC markers (kit's deck)               0                   0
LVS                                    pass                pass
static IR drop, VDD and VSS            0.45%, 0.30%        0.33%, 0.32%
power, workload at typical (mW)        130.8               132.6
standard cells placed                  95,431              96,247
utilization without fill               60.50%              60.93%
wire length (m)                        5.05                5.05
=====================================  ==================  ==================

The clock layer figure of R3 is the rule check on the detailed-routed
database. The 15 remaining nets are tree nets that detailed routing ripped
up to clear violations and routed again with Metal2 and Metal3 in reach
(up to 50 um of them). The centre channel, 20 um either side of the band's
centre line, carries no more on the clock layers than before. The table
gives the project's channel report (``scripts/channel_usage.tcl``) on the
routed databases. The global router reported no overflow on any layer in
either run.

=========  ====================  ====================
Layer      R2 usage              R3 usage
=========  ====================  ====================
Metal4     14.5%                 14.6%
Metal5     11.1%                 10.8%
=========  ====================  ====================

The five worst setup paths at slow and hold paths at fast, from sign-off's
reports (``scripts/worst_paths.py``)::

   +0.1865  lane_slot[1].../tape_buffer/verifier_select[0] -> .../copy_engine/check_token[21]
   +0.2070  lane_slot[1].../parser/window[92] -> .../parser/last_gate/gate_cell
   +0.2100  lane_slot[2].../tape_buffer/parser_select[6] -> .../parser/window[54]
   +0.2347  lane_slot[1].../tape_buffer/verifier_select[0] -> .../token_queue/read_select[0]
   +0.2355  lane_slot[1].../tape_buffer/verifier_select[0] -> .../copy_engine/check_length[3]

   +0.0538  lane_slot[1].../out_packer/g_entry[0].data[31] -> out_arbiter/pair_beat[119]
   +0.0674  lane_slot[1].../token_queue/entry[120] -> .../copy_engine/check_index[4]
   +0.0680  lane_slot[1].../token_queue/entry[204] -> .../verifier/held_length[5]
   +0.0712  lane_slot[1].../parser/last_word[32] -> .../tape_buffer/g_word[9].data[26]
   +0.0729  lane_slot[0].../token_queue/entry[83] -> .../tape_buffer/g_word[1].data[57]

Setup is limited by the tape buffer's select registers, whose fanout to the
copy engine and token queue crosses the lane, and by the parser's window.
Hold is limited at fast by short register-to-register paths between
neighbouring units, which hold repair left with about 50 ps.

Next
----

The slew miss and the 15 ripped-up tree nets call for two more stages on
the routed database: a repair of slew and capacitance on extracted wires,
and a second clock pass for the tree nets that routing moved. Run R4 adds
both. The project's own checks were not run on R3's final database, since
R4 follows from the same detailed routing.
