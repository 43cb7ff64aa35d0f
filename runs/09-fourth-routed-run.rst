=====================================================
R4: Repairs on the routed database, SIGNOFF PASS
=====================================================

Run R4 continues R3 from its antenna-repaired database with the flow of
commit ``b9a8fc6``: the electrical repair on extracted wires, the second
clock pass, the fill and final steps, then ``make signoff RECORD=--record``,
which runs ``signoff run signoff/sldc.toml --record`` and every one of the
project's own checks and views. Placement, the clock tree, global and
detailed routing and the antenna repair are those of R3, whose stage keys
did not change. The RTL is that of run B4 (frozen). At ``NUM_CORES = 8``
the two repairs took 18 minutes, and the final steps, sign-off, own checks
and views 29 minutes.

Changes from R3
---------------

* Electrical repair. The antenna-repaired database is extracted with the
  kit's rules in a session of its own, and a second session reads that SPEF,
  repairs slew and capacitance with 15% margin, locks every unchanged cell
  around legalization, and routes only the changed nets, with every other
  net's guides set aside. It added or resized 2 cells and routed 4 nets
  again.
* Second clock pass. A session after the repair finds the tree nets with
  Metal2 or Metal3 beyond 1 um of their pins (16 of 1,485), destroys their
  wires and routes them alone on Metal4 and Metal5. It took 10 minutes.

Failed attempts
---------------

Two versions of the electrical repair failed before this one, and each
failure decided the next version.

=============================================  ================================================  ==========================================
Version                                        Result                                            Decision
=============================================  ================================================  ==========================================
incremental global routing around the repair   22 DRT-1010 errors ("unsupported non-orthogonal   no incremental global routing; the changed
in the extracting session                      wire") on untouched nets, then the router         nets get their own guides
                                               stopped in its first iteration
own guides, in the extracting session          DRT-1010 stops the router before it starts        extraction in a session of its own, and
                                                                                                 the repair reads the SPEF
own guides, SPEF from a separate session       2 cells, 4 nets routed, 0 violations              adopted
=============================================  ================================================  ==========================================

Results
-------

Sign-off's verdict is ``SIGNOFF PASS``, with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable. The table compares R3 and
R4.

=====================================  ==================  ==================
Figure                                 R3                  R4
=====================================  ==================  ==================
sign-off verdict                       FAIL (slew, and     PASS
                                       pending rows)
setup slack, slow (ns)                 +0.187              +0.187
hold slack, worst corner (ns)          +0.054              +0.054
port skew at slow, typical, fast (ns)  0.32                0.32, 0.21, 0.17
electrical misses                      one macro input     none
                                       slew, 2% over
clock nets off Metal4 and Metal5       15 of 1,485         0 of 1,485
DRC markers (kit's deck)               0                   0
LVS                                    pass                pass
static IR drop, VDD and VSS            0.33%, 0.32%        0.33%, 0.32%
power, workload at typical (mW)        132.6               132.6
standard cells placed                  96,247              96,249
utilization without fill               60.93%              60.93%
wire length (m)                        5.05                5.05
=====================================  ==================  ==================

The five worst setup paths at slow and hold paths at fast are those of R3,
since the repairs touched no path near them::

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

Setup is limited by the fanout of the tape buffer's select registers across
the lane and by the parser's window, hold at fast by short paths between
neighbouring units.

The project's own checks on the final database:

==========================  ======================================================
Check                       Result
==========================  ======================================================
clock layers                1,485 of 4,108 clock nets above the last level, 0
                            off Metal4 and Metal5, pass
padding                     0 of 20,141 padded cells without a free site, pass
reserved Metal5 tracks      603 obstructed, no shape on or beside them, pass
rail taps                   8,528 taps at 8,528 crossings, pass
current density             worst Metal1 rail at 24.3% of its limit, pass
utilization                 60.93% without fill, bound 70%, pass
clock report, slow          clk 2.584 to 3.476 ns, mean 3.067 ns; macro lead
                            0.95 to 1.07 ns, pass
clock report, fast          clk 1.136 to 1.511 ns, mean 1.327 ns; macro lead
                            0.44 to 0.50 ns (reported only)
scan shift                  all 16 chains shift on the final netlist, pass
four-state reset            no control output unknown after reset, pass
views                       every view written and read back, pass
==========================  ======================================================

Metal4 and Metal5 in the centre channel carry 14.6% and 10.8% of their
tracks (R2: 14.5% and 11.1%), and the global router reported no overflow.

Not run in R4: the kit's extra DRC rules (run once on R4's GDS, see the
release record) and the density rules. The block carries no metal fill.
