==========================
Multangular-SLDC Interface
==========================

-----------
1  Design
-----------

The block ``sldc`` is the read path of the tape drive controller between the
read formatter and the buffer manager. Compressed data sets arrive on the north
edge as a 64-bit valid/ready stream, interleaved in lane-tagged bursts. Each of
the LANES = 4 lanes decodes its own data sets, verifies them by re-encoding and
delivers one byte per ``clk`` cycle, and two in a cycle that retires a pair of
literals. Decoded bytes leave on the south
edge as a 64-bit valid/ready stream tagged by lane, and a result for every
record, file mark and data set goes to the record manager at the west end. A
register ring on its own clock holds the lane enables, the retry policy, the
memory test control and the error counters.

Every output is driven from a flop placed at its pin, and every input of the
input stream is registered at its pin before use. ``out_ready`` drives the load
enable of the output register directly and reaches the logic behind it only
through a register. The token format, the lane pipeline and the floorplan are
described in the Multangular-SLDC Specification.

-----------
2  Ports
-----------

A budget is the part of the clock period used outside the block, counted from
the mean arrival of the clock at the port registers. An input arrives at most
the budget after the clock edge, and an output must be stable the budget before
the next edge. The minimum is 0 ns in both directions. Inputs are driven by an
``sg13g2_buf_4`` and every output carries 25 fF.

2.1  North edge
~~~~~~~~~~~~~~~

The input stream and the core clock enter through the centre channel of the
north edge, with the ports below.

============  ====  =====  =====  ======  ===========================================
Port          Dir   Width  Clock  Budget  Function
============  ====  =====  =====  ======  ===========================================
clk           in    1                     core clock, 133.3 MHz (7.5 ns)
in_valid      in    1      clk    3.0 ns  a beat is offered
in_ready      out   1      clk    3.0 ns  the block takes a beat offered in this cycle
in_data       in    64     clk    3.0 ns  beat, byte 0 in ``in_data[7:0]``
in_lane       in    3      clk    3.0 ns  lane of the beat
in_dset       in    1      clk    3.0 ns  first beat of a data set (access point)
in_last       in    1      clk    3.0 ns  final beat of a data set
in_room       out   LANES  clk    3.0 ns  bit i is 1 while lane i can take a burst
============  ====  =====  =====  ======  ===========================================

2.2  South edge
~~~~~~~~~~~~~~~

The output stream leaves through the centre channel of the south edge, with the
ports below.

============  ====  =====  =====  ======  ===========================================
Port          Dir   Width  Clock  Budget  Function
============  ====  =====  =====  ======  ===========================================
out_valid     out   1      clk    3.4 ns  a beat is offered
out_ready     in    1      clk    3.4 ns  the buffer manager takes the beat
out_data      out   64     clk    3.4 ns  decoded bytes, byte 0 in ``out_data[7:0]``
out_lane      out   3      clk    3.4 ns  lane of the beat
out_keep      out   8      clk    3.4 ns  bit i is 1 when byte i carries data
out_last      out   1      clk    3.4 ns  the beat ends a record
============  ====  =====  =====  ======  ===========================================

2.3  West end
~~~~~~~~~~~~~

The status port, both resets, the ring inputs and the test ports are placed on
the west end, as listed below.

============  ====  =====  ========  ======  =======================================
Port          Dir   Width  Clock     Budget  Function
============  ====  =====  ========  ======  =======================================
stat_valid    out   1      clk       3.8 ns  one result is driven
stat_lane     out   3      clk       3.8 ns  lane of the result
stat_kind     out   2      clk       3.8 ns  result kind (section 5.1)
stat_ok       out   1      clk       3.8 ns  no error
stat_crc_err  out   1      clk       3.8 ns  CRC-32 check failed
stat_cmp_err  out   1      clk       3.8 ns  re-encode or history mismatch
stat_fmt_err  out   1      clk       3.8 ns  format error
stat_retry    out   1      clk       3.8 ns  retry request under the lane policy
rst_n         in    1      async             core reset, active low
ring_clk      in    1                        ring clock, 25 MHz (40 ns), asynchronous to ``clk``
ring_rst_n    in    1      async             ring reset, active low
ring_in       in    1      ring_clk  18 ns   serial data into the ring
ring_shift    in    1      ring_clk  18 ns   shift the ring by one bit
ring_capture  in    1      ring_clk  18 ns   load the ring from the block
ring_update   in    1      ring_clk  18 ns   apply the configuration in the ring
scan_en       in    1      both      50 %    scan shift enable, clock gate test enable
test_mode     in    1      static            resets from the pins
scan_in       in    16     both      50 %    scan chain inputs
scan_out      out   16     both      50 %    scan chain outputs
============  ====  =====  ========  ======  =======================================

The scan budgets are half the period of the clock in use (20 ns in shift mode).
``test_mode`` is held constant in each mode.

The ring timing of sections 6.1 and 6.4 holds while the ``ring_clk`` period is
at least four ``clk`` periods plus 10 ns. That is 40 ns at the nominal ``clk``
period, so ``ring_clk`` may not run faster than 25 MHz with ``clk`` at
133.3 MHz. The figure comes from the load of a capture at edge C + 3
(section 6.1), which must fit the request, four ``clk`` periods and the
acknowledge into one ``ring_clk`` period, with 4.5 ns for each of the two wires
and 1 ns for clock skew.

2.4  East end
~~~~~~~~~~~~~

The east end carries one port, listed below.

============  ====  =====  ========  ======  =======================================
Port          Dir   Width  Clock     Budget  Function
============  ====  =====  ========  ======  =======================================
ring_out      out   1      ring_clk  18 ns   serial data from the ring
============  ====  =====  ========  ======  =======================================

-----------------
3  Input stream
-----------------

3.1  Transfers
~~~~~~~~~~~~~~

A beat is transferred in every cycle in which ``in_valid`` and ``in_ready`` are
both 1. The block ignores ``in_data``, ``in_lane``, ``in_dset`` and ``in_last``
in every other cycle, so the formatter need not hold a beat that was not taken.
``in_ready`` is 1 at all times except while the core is in reset and until the
configuration reloaded from the ring has been applied after a core reset
(section 7.1). It does not depend on the room in any lane.

3.2  Room and bursts
~~~~~~~~~~~~~~~~~~~~

The formatter may start a burst of 1 to 4 beats for lane i only in a cycle in
which ``in_room[i]`` is 1. ``in_room[i]`` is 1 in cycle t when lane i can take
4 more beats beyond every beat accepted before cycle t, so a burst that starts
in cycle t always fits. Every beat of a burst carries the same ``in_lane``, and
``in_valid`` may drop between its beats. Beats of bursts to different lanes may
interleave, because the room of each lane is counted separately. A burst to
another lane may follow in the next cycle. The next burst to the same lane
starts after the last beat of the previous one, again in a cycle with
``in_room[i]`` = 1.

``in_room`` is 0 whenever ``in_ready`` is 0. It reflects the lane's buffer
whether the lane is enabled or not, and it is conservative, because freed words
reach it two cycles late. A disabled lane empties its buffer, so its ``in_room``
bit rises once it has drained.

Some beats are not stored, as listed in the table below. Every count is in the
``count_drop`` counter of the lane named by ``in_lane``.

===================================  =======  ==================================================
Beat                                 Counted  Outcome
===================================  =======  ==================================================
lane disabled                        yes      dropped, no result
lane with no data set open           yes      discarded, an ``in_last`` beat ends the run with an
                                              abort result (section 3.3)
lane without a free word             yes      dropped, and the lane discards and counts the rest
                                              of the data set, which ends with an abort
``in_lane`` at LANES or above        no       dropped
after its End Marker or abort        no       taken in and skipped up to the data set's
                                              ``in_last`` beat, each word freed at once
===================================  =======  ==================================================

A beat sent without room breaks the burst rule. The records of that data set
that end before the dropped beat are reported normally, and one abort then
covers the rest of the data set.

3.3  Data sets
~~~~~~~~~~~~~~

A data set is a run of beats for one lane from a beat with ``in_dset`` = 1 to a
beat with ``in_last`` = 1 (both are 1 on a data set of one beat). Its beats may
be interleaved with bursts to other lanes. The data set begins at bit 7 of byte
0 of its ``in_dset`` beat, holds whole records, and ends with an End Marker
token within its ``in_last`` beat. Bits after the End Marker are ignored. Each
``in_dset`` beat is an access point, so the lane's history starts empty and the
data set decodes on its own.

A lane has a data set open at its input from an accepted ``in_dset`` beat up to
and including its ``in_last`` beat. Each beat for an enabled lane is handled as
follows:

- ``in_dset`` = 1 with no data set open opens a data set.
- ``in_dset`` = 1 with a data set open first closes the old one. If the old
  data set's words hold no End Marker or abort, the lane reports an abort for
  it (section 5.2). The new data set then opens.
- ``in_dset`` = 0 with a data set open belongs to it, and ``in_last`` = 1
  closes it.
- ``in_dset`` = 0 with no data set open is discarded and counted. A discarded
  beat with ``in_last`` = 1 ends the run, and the lane reports one abort for it
  so that the record manager retries that data set.

A lane has no data set open after a core reset and when it becomes enabled, so
it discards the rest of any data set that was in progress.

3.4  Bit order
~~~~~~~~~~~~~~

The bits of a data set are taken most significant first from byte 0 of each
beat, in the order ``in_data[7]``, ``in_data[6]`` .. ``in_data[0]``,
``in_data[15]`` .. ``in_data[8]``, and so on to ``in_data[56]``. Bit 7 of byte
0 of the ``in_dset`` beat is bit 0 of the data set, and the 32-bit boundaries
that end a Flush pad are counted from it.

-----------------
4  Output stream
-----------------

4.1  Transfers and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is transferred in every cycle in which ``out_valid`` and ``out_ready``
are both 1. Once ``out_valid`` is 1, it and the other ``out_*`` outputs hold
their values until the beat is transferred. ``out_valid`` does not wait for
``out_ready``, and ``out_ready`` may change in any cycle. The other outputs
carry no meaning while ``out_valid`` is 0.

Lanes with a beat ready are served round robin, one whole beat at a time. The
beats of one lane stay in order, and the order between lanes is free. A lane
whose beats are not taken stops decoding once its 4-beat output buffer is full,
and nothing is lost.

4.2  Packing
~~~~~~~~~~~~

A beat carries bytes of one record of one lane, in decode order, from byte 0
up. ``out_keep`` has ones from bit 0 up to the last byte carried, and bytes
above it carry no meaning. A beat is sent when 8 bytes are packed or when the
record ends. ``out_last`` is 1 on the beat that ends a record, which carries 0
to 8 bytes. Every decoded byte is delivered, the 4 CRC bytes of each record
included, also in records that fail verification. After an abort the lane
delivers nothing more of that data set.

The beats for records of 13 and 16 bytes, each closed by an End of Record that
directly follows its last byte, are shown below.

=======  ====  ========  ========
Record   Beat  out_keep  out_last
=======  ====  ========  ========
13 B     1     0xFF      0
13 B     2     0x1F      1
16 B     1     0xFF      0
16 B     2     0xFF      1
=======  ====  ========  ========

A record is open from the first of its bytes that leaves the decoder until its
End of Record. A record ends at one of the events in the table below. When no
byte of the record is waiting in the packer at that moment, the lane sends a
beat with ``out_keep`` = 0 and ``out_last`` = 1.

===================================================  ============  =====================
Event                                                Result kind   Beat with out_last
===================================================  ============  =====================
End of Record                                        0             always
abort with a record open                             3             yes
File Mark or End Marker with a record open           3             yes
abort, File Mark or End Marker with no record open   3, 1 or 2     none
===================================================  ============  =====================

A token that ends a record and directly follows its last byte retires with
that byte, so the beat carrying the byte has ``out_last``. A copy that names an
unwritten byte is the exception, because it does not retire with the byte
before it. An empty last beat is therefore sent for a record without bytes, and
for a record whose bytes filled whole beats when the token that ends it does
not retire with its last byte (an End of Record behind a Flush, or a copy that
names an unwritten byte).

--------------
5  Status port
--------------

5.1  Results
~~~~~~~~~~~~

The status port drives at most one result per cycle, with ``stat_valid`` = 1
for exactly one cycle per result. It has no ready, and the record manager takes
every result. The other ``stat_*`` outputs carry no meaning while
``stat_valid`` is 0. The result kinds and their flags are listed below.

=========  ===============  ===================================  ==========  ========  ========
stat_kind  Name             Reported on                          crc_err     cmp_err   fmt_err
=========  ===============  ===================================  ==========  ========  ========
0          record           End of Record                        CRC fails   mismatch  0
1          file mark        File Mark with no record open        0           mismatch  0
2          end of data set  End Marker with no record open       0           mismatch  0
3          abort            format error, or File Mark or End    0           mismatch  1
                            Marker with a record open
=========  ===============  ===================================  ==========  ========  ========

``stat_ok`` is 1 when ``stat_crc_err``, ``stat_cmp_err`` and ``stat_fmt_err``
are all 0. The CRC check is the residue check of the Multangular-SLDC
Specification, section 3. A mismatch is a difference between a re-encoded token
and the tape bits, a difference between a copied byte and the verifier's own
history byte, or a nonzero pad bit after a Flush. A mismatch is charged to the
next result of the lane.

5.2  Data set closing and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every data set that a lane takes in gives exactly one closing result, of kind 2
or 3, after the results of its records and file marks, and nothing after it,
even when a later beat of the data set is dropped. An abort covers the open
record and the rest of the data set. An abort is reported for any of these
causes:

- a control code from 7 to 14,
- a first token of the data set other than Reset 1 or Reset 2,
- a copy naming a history byte not written since the last Reset,
- ``in_last`` before the End Marker,
- an ``in_dset`` beat while the data set's words hold no End Marker or abort,
- a File Mark or End Marker with a record open,
- a discarded run that ends with ``in_last`` (section 3.3).

5.3  Retry policy
~~~~~~~~~~~~~~~~~

Each lane has a 2-bit retry policy, set through the ring. ``stat_retry`` is
formed from it as below.

======  ==========================================
Policy  stat_retry
======  ==========================================
0       crc_err or cmp_err or fmt_err (default)
1       crc_err or fmt_err
2       fmt_err
3       0
======  ==========================================

``stat_retry`` is formed from the policy that the lane holds when the result is
driven. A lane takes a new policy at its input (section 6.4), ahead of the data
still inside it, so the results of a data set that is inside the lane when the
policy changes can follow either policy. Every result of a data set whose
``in_dset`` beat is accepted after the lane has adopted the change follows the
new policy.

5.4  Order and verify latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Results of one lane are driven in the order of its data. When several lanes
have results waiting they are served round robin, one per cycle, so a result at
the head of its lane's queue is driven within LANES cycles. The order between
lanes is free.

A result is driven at most 8 cycles after the cycle t0 in which the token that
produces it retires from the lane's copy engine, when no other lane's result is
waiting. For a record, t0 is the cycle in which its last byte leaves the copy
engine, because End of Record retires with that byte. The target is t0 + 5.
When the token riding behind End of Record gives a result too, that result is
enqueued a cycle later and driven at t0 + 6 at the earliest.

The status and output streams are independent, and a result can be driven
before or after the transfer of its record's ``out_last`` beat. At the ports,
that beat is offered at t0 + 4 at the earliest, so without contention a record
result is driven no later than 4 cycles after the cycle in which its
``out_last`` beat is first offered (3 at most in the bench runs).

The RTL has no assertion on this bound. The testbench measures the latency at
the ports for every record, taking t0 as the cycle in which the record's
``out_last`` beat is first offered, less 4. A run fails when a record result is
driven more than 8 cycles after t0 with no result of another lane driven since
t0, and each such result allows one cycle more. The worst latency measured
without contention is 5 cycles, reported as the bench figure
``verify_latency_cycles``.

-----------------
6  Register ring
-----------------

6.1  Operation
~~~~~~~~~~~~~~

The ring is a shift register of 86 bits per lane on ``ring_clk``, followed by
the ``ring_out`` flop (345 flops at LANES = 4). It runs from ``ring_in``
through lane 0 to lane LANES - 1 and ends at ``ring_out``. Its controls are
sampled on the rising edge of ``ring_clk`` and act as listed below.

============  ====================================================================
Control       Effect at the edge that accepts it
============  ====================================================================
ring_shift    every bit moves one place toward ``ring_out``, ``ring_in`` enters
              position 0, and the last position enters the ``ring_out`` flop
ring_capture  the shift register loads the ring configuration, the memory test
              flags and a counter snapshot at the third edge after it
ring_update   enable, retry_policy and mbist_run of every lane load from the
              shift register into the ring configuration
============  ====================================================================

The controls obey these rules:

- When more than one control is 1 at an edge, at most one acts, in the order
  capture, update, shift.
- A capture accepted at edge C loads the shift register at edge C + 3, or at
  C + 1 while the core is in reset. Shifts and captures up to and including
  that edge are ignored, so the host shifts from edge C + 4 on. The window of a
  capture runs from edge C to the edge that loads the shift register.
- A capture that is ignored inside a window still blocks an update and a shift
  at the same edge, and none of the three acts.
- After ``ring_rst_n`` rises, controls at the first and second ``ring_clk``
  edges are ignored, and the third edge is the first at which a control acts.
- A control acts at every edge at which it is 1 and accepted, so a control held
  for several cycles acts several times.
- ``ring_out`` changes only after an accepted shift. A capture does not load it.

After the n-th shift that follows a capture, ``ring_out`` holds the captured
bit at position 86 x LANES - n (position 343 after the first shift at LANES =
4). A full read takes 344 shifts, and the bits shifted in at the same time
replace the ring contents, the bit for position 343 first. An update then
applies the new configuration of every lane.

6.2  Bit map
~~~~~~~~~~~~

Lane i occupies positions 86 i to 86 i + 85, counted from ``ring_in``. Within a
field the most significant bit is nearest ``ring_in``, so bit 0 of a field
leaves on ``ring_out`` first. The fields of one lane are listed below by their
offset in the lane segment.

======  ============  ====  ======  =======  ===========================================
Offset  Field         Bits  Update  Default  Capture loads
======  ============  ====  ======  =======  ===========================================
0       enable        1     yes     1        ring configuration
1-2     retry_policy  2     yes     0        ring configuration
3       mbist_run     1     yes     0        ring configuration
4       mbist_done    1     no      0        memory test finished
5       mbist_fail    1     no      0        memory test found a fault
6-21    count_ok      16    no      0        snapshot
22-37   count_crc     16    no      0        snapshot
38-53   count_cmp     16    no      0        snapshot
54-69   count_fmt     16    no      0        snapshot
70-85   count_drop    16    no      0        snapshot
======  ============  ====  ======  =======  ===========================================

The default is the value that the ring configuration takes on a ring reset and
the core copy on a core reset. The counters and memory test flags clear to 0 on
a core reset. A ring reset clears the shift register and the ``ring_out`` flop
to 0, so an update before any shift disables every lane. A capture loads the
ring's own configuration, which holds the last update or the defaults, not the
value that each lane has adopted.

6.3  Counters
~~~~~~~~~~~~~

Each lane has five counters on the ungated clock, listed below for releases
1.1, 1.3 and 1.4. Release 1.0 also counts a file mark result (kind 1) with ``stat_ok`` = 1
in count_ok.

==========  ==================================================
Counter     Counts one for each
==========  ==================================================
count_ok    result of kind 0 with ``stat_ok`` = 1
count_crc   result with ``stat_crc_err`` = 1
count_cmp   result with ``stat_cmp_err`` = 1
count_fmt   result with ``stat_fmt_err`` = 1
count_drop  beat dropped or discarded with a count (section 3.2)
==========  ==================================================

The counters are 16 bits wide and stay at 0xFFFF once they reach it. A result
is counted by its lane no later than the cycle in which it is driven, and a
beat within 3 ``clk`` cycles after it is accepted. A capture takes a snapshot
of every counter of every lane in one ``clk`` cycle inside its window and
clears them in that cycle. An event in the snapshot's own cycle is counted
into the next snapshot, so every event is counted exactly once. When no beat is
accepted and no result is driven or waiting from 8 ``clk`` cycles before the
capture edge to the end of its window, the snapshot counts exactly the events
seen at the ports since the previous snapshot. A core reset clears the counters
and a ring reset leaves them as they are.

6.4  Configuration adoption
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds the configuration and the core keeps a copy. The ring sends its
configuration to the core at every update, at the third ``ring_clk`` edge after
``ring_rst_n`` rises, and in answer to the reload that the core requests after
a core reset. The core takes the new values at the third ``clk`` rising edge
after the ``ring_clk`` edge that sent them, or at the fourth when the first
``clk`` edge falls too close to it. Beats accepted from the fourth edge on are handled under
the new values, subject to the adoption rules below, and beats accepted between
the two edges under either.

A lane adopts a new enable and retry policy in the first cycle in which it has
no data set open at its input, or at the next ``in_dset`` beat for it,
whichever comes first. That ``in_dset`` beat is handled under the new values,
so when they disable the lane the beat is dropped and the old data set is
closed as in section 3.3. A lane that is disabled with a data set open
otherwise finishes the data set, delivers its bytes and reports its results. A
disabled lane holds no data set open, so an enable is adopted at once and the
lane then discards beats up to an ``in_dset`` beat (section 3.3).

6.5  Memory test
~~~~~~~~~~~~~~~~

A lane runs March C- on both of its history memories while mbist_run is 1,
enable is 0 and the lane is empty. The test runs once each time the lane sees
mbist_run set, including the reload after a core reset, and takes 5,126 ``clk``
cycles. mbist_done is 1 when the test has finished and mbist_fail is 1 when any
read returned a wrong word. Both flags hold until mbist_run is cleared, which
clears them. Setting enable stops an unfinished test and leaves mbist_done at
0. A stopped test starts again from the beginning when enable returns to 0
with mbist_run still 1. The test leaves the history contents undefined, which
does no harm because every data set starts with an empty history. The host
polls mbist_done by capture.

-----------
7  Resets
-----------

7.1  Core reset
~~~~~~~~~~~~~~~

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer on ``clk``. A core reset alone empties every lane, the output
arbiter and the status queues. It clears the counters and the memory test
flags, and abandons every data set, beat and result in progress. The ring keeps
its configuration and its shift register.

``in_ready``, ``in_room``, ``out_valid`` and ``stat_valid`` are 0 from the
assertion of ``rst_n``. After the release the core asks the ring for a reload,
and ``in_ready`` and ``in_room`` rise together in the first cycle after the
reloaded configuration is applied. With ``ring_rst_n`` high this is at most 5
``ring_clk`` periods plus 10 ``clk`` periods after ``rst_n`` rises (275 ns at
the nominal clocks), and it measured 17 to 22 ``clk`` cycles in the release
1.3 testbench runs.
While the ring is in reset the core waits for the ring's own send. A beat
offered in the first cycle with ``in_ready`` = 1 is accepted, and ``out_valid``
and ``stat_valid`` rise only with the first beat and result that follow from
it. Every lane then has no data set open, so it discards beats up to an
``in_dset`` beat.

7.2  Ring reset
~~~~~~~~~~~~~~~

``ring_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer on ``ring_clk``. A ring reset alone returns the ring configuration
to the defaults, clears the shift register and ``ring_out`` to 0 and abandons a
capture in progress. The core carries on as before until the ring sends the
defaults at the third ``ring_clk`` edge after ``ring_rst_n`` rises, and each
lane then adopts them by the rules of section 6.4. The counters keep counting.
A snapshot that an abandoned capture had already taken is lost with the counts
in it.

----------------
8  Test ports
----------------

The block has two modes, set by the test ports as below.

==========  =======  =========  ===========================================
Mode        scan_en  test_mode  Clocks
==========  =======  =========  ===========================================
func        0        0          ``clk`` 133.3 MHz, ``ring_clk`` 25 MHz
shift       1        1          both at 25 MHz from the tester, rising
                                edges within 10 ns of each other
==========  =======  =========  ===========================================

Scan capture cycles are taken with ``test_mode`` = 1 and ``scan_en`` = 0 at
25 MHz. With ``test_mode`` = 1, ``rst_n`` and ``ring_rst_n`` drive the resets
of the flops directly, without the synchronizers, and both are held high while
shifting. ``scan_en`` also holds every clock gate open. Scan is inserted in
layout on 16 chains whose lengths are within 5% of each other. ``scan_in[k]``
feeds chain k and ``scan_out[k]`` is its last flop. The chain order is listed
flop by flop, from ``scan_in[k]`` to ``scan_out[k]``, in the chain file that
is delivered with the views. In the RTL ``scan_in`` is unused
and ``scan_out`` is tied to 0. In functional mode ``scan_out`` carries no
meaning.

--------------------------
9  Requests that meet
--------------------------

The outcome wherever two requests meet on one address or resource is listed
below.

==========================================  ======================================================================
Case                                        Outcome
==========================================  ======================================================================
history read of a word being written        never reaches the macro. Reads of the last 12 bytes come from flops
                                            and a word is written only once complete, so every distance from 1 to
                                            1,024 returns the right byte. An assertion in the history wrapper
                                            fails if both macro ports address one word
results of several lanes in one cycle       round robin, one per cycle, none lost, order within a lane kept, order
                                            between lanes free
beats of several lanes ready                round robin by whole beats, order between lanes free
a result and its record's out_last beat     either may come first
ring update during traffic                  the ring configuration changes at the update edge and each lane adopts
                                            it at a data-set boundary (section 6.4), so an open data set ends
                                            under the old values
update while an earlier send is in flight   the core ends with the values of the later send
update while the core is in reset           the ring configuration changes, and the core loads it with its reload
update during a capture                     loads the configuration from the shift register as it stands at that
                                            edge
update at the load edge of a capture        the update takes the shift register as it stood before the load, and
                                            the load takes the configuration as it stood before the update
capture, update and shift at one edge       only the capture acts
capture in a window with update or shift    none of them acts, because the ignored capture still blocks the update
                                            and the shift
update and shift at one edge                only the update acts
update at the third edge after ring reset   the ring configuration takes the update, and the single send at that
                                            edge carries its values in place of the defaults
counter capture during a count              the event goes into exactly one snapshot, the next one if it falls in
                                            the snapshot's cycle
capture while the core is in reset          loads at the next edge, and counters and memory test flags read 0
core reset during a capture                 counters read as 0 or as the snapshot taken before the reset
ring reset during a capture                 the capture is abandoned and a snapshot already taken is lost
beat to a lane without room                 dropped and counted, and the lane discards the rest of the data set,
                                            which ends with an abort
beat for a disabled lane                    dropped and counted, no result
``in_dset`` to a lane with a data set open  abort for the old data set if its words hold no End Marker or abort,
                                            then the new data set opens
==========================================  ======================================================================
