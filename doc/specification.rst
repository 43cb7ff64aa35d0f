==============================
Multangular-SLDC Specification
==============================

-----------
1  Design
-----------

Multangular-SLDC is the decompress-and-verify read path of an LTO tape drive
controller, built in IHP SG13G2 at 133.3 MHz. Compressed data sets come from
the read formatter on a 64-bit valid/ready stream, interleaved in lane-tagged
bursts. A distributor steers each burst to one of LANES = 4 identical lanes.
Each lane parses the token stream, replays copies from its own 1,024-byte
history and delivers one byte per cycle, and two in a cycle that retires a pair
of literals. A verifier in the same lane keeps a second, independent history,
re-encodes the decoded bytes on the decoder's parse, compares the result bit
for bit with the tape stream and checks the record CRC-32. An output arbiter
packs the bytes into a 64-bit stream for the buffer manager, a status port
reports every record's result to the record manager, and a register ring on its
own 25 MHz clock holds the lane enables, the retry policy, the memory test
control and the error counters.

The block is one flat level, top module ``sldc``. The ports, their timing and
every rule seen at them are given in the Multangular-SLDC Interface. The main
figures of the design are derived below.

=======================  ============  ==================================================
Figure                   Value         Derivation
=======================  ============  ==================================================
core clock               133.3 MHz     the DRAM buffer's 533 MHz divided by 4 (7.5 ns)
lane rate                1 byte/cycle  one copied byte or two literals per cycle
block throughput         533 MB/s      goal, 4 lanes x 1 byte x 133.3 MHz (section 4.6)
input load               36 bits       4 lanes x 9 bits per byte at most, of 64 per beat
output load              4 bytes       per cycle, of 8 per beat
history                  1,024 bytes   10-bit address, 256 words x 32 bits, one macro
memories                 8 macros      a decoder and a verifier history per lane
ring                     345 bits      86 per lane and the ``ring_out`` flop
=======================  ============  ==================================================

Three lanes would deliver only 3 bytes per cycle, which is why LANES is 4. The
input figure counts the costliest byte, a scheme 1 literal or an escaped 0xFF
in scheme 2, so the input stream never limits the lanes.

-----------------
2  Token format
-----------------

The decoder accepts the project's reading of ECMA-321, Streaming Lossless Data
Compression Algorithm, sections 7 and 8. Tokens are read most significant bit
first, and every field inside a token is also sent most significant bit first.
Scheme 1 carries literals and copy pointers, and scheme 2 passes bytes through
with an escape for 0xFF. The tokens are listed below.

==============  ======  ===========================================  ========
Token           Scheme  Code                                         Bits
==============  ======  ===========================================  ========
literal         1       ``0`` and the byte                           9
copy pointer    1       ``1``, match count field, 10-bit address     13 to 23
literal         2       the byte, and 0xFF sent as 0xFF then ``0``   8 or 9
control symbol  1, 2    nine ``1`` bits and a 4-bit code             13
==============  ======  ===========================================  ========

The match count field gives the number of bytes of a copy, from 2 to 271, as
listed below.

============  ============  ============
Field         Count         Field bits
============  ============  ============
``00``        2             2
``01``        3             2
``10xx``      4 to 7        4
``110xxx``    8 to 15       6
``1110xxxx``  16 to 31      8
``1111`` + v  32 + v        12
============  ============  ============

The value v takes 0 to 239. Values 240 to 255 begin with ``1111``, so the copy
bit, the ``1111`` prefix and the first four bits of the value form the nine
``1`` bits of a control symbol. In scheme 2 the same 13 bits are 0xFF, ``1``
and the code. The control codes are listed below.

====  ==============  ===================================================
Code  Symbol          Action
====  ==============  ===================================================
0     Flush           zero pad of 0 to 31 bits to the next 32-bit boundary
                      of the data set, none when the Flush ends on one
1     Scheme 1        select scheme 1
2     Scheme 2        select scheme 2
3     File Mark       file mark result
4     End of Record   record result, CRC check
5     Reset 1         empty the history, select scheme 1
6     Reset 2         empty the history, select scheme 2
7-14  undefined       format error, abort
15    End Marker      end of the token stream, end of data set result
====  ==============  ===================================================

The pad after a Flush must be zero, and a pad bit of 1 is a compare error.
Every decoded byte, literal or copied, is written to the history at the next
address, wrapping at 1,024. A copy of count n from address a yields the bytes
at a, a + 1 .. a + n - 1 (modulo 1,024) one by one, each read before the byte
of that cycle is written, so an overlapping copy repeats its own output. The
distance of a copy is how far its address lies behind the write address, from 1
to 1,024. A distance of 1,024 names the oldest byte, the one that the copy's
first byte will overwrite. A copy whose address has not been written since the
last Reset is a format error. This is the case when fewer than a + 1 bytes have
been written and the history has not yet filled.

----------------------------------------------------
3  Data sets, access points, records and CRC-32
----------------------------------------------------

The tape format resets compression history at an access point in every data
set, so data sets decode independently. Each data set begins on its own beat
(``in_dset``), which is the access point, and opens with Reset 1 or Reset 2.
The history then restarts empty at address 0. A data set holds whole records
and file marks and ends with End Marker inside its last beat (``in_last``).
Bits after the End Marker are padding. Reset 1 and Reset 2 may also appear
inside a data set and empty the history there.

A record is the run of bytes from the start of the data set, or from the
previous End of Record or File Mark, up to its own End of Record, and it ends
with its CRC-32. The CRC is that of IEEE 802.3 (polynomial 0xEDB88320 in
reflected form, preset to all ones, final inversion), appended least
significant byte first and compressed with the data. The verifier runs the CRC
over every decoded byte of the record, its 4 CRC bytes included, and at End of
Record checks that the register before inversion holds the residue 0xDEBB20E3.
All decoded bytes, the CRC bytes included, are delivered.

-------------------
4  Lane pipeline
-------------------

A lane is a fixed pipeline with no retry inside it. Words flow from the tape
buffer to the parser, tokens through the token queue to the copy engine, and
bytes from the copy engine to the output packer. The verifier reads the tape
buffer through its own port and follows the copy engine's issue stream one
cycle behind.

4.1  Distributor and tape buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor registers the input at the pins and drives a broadcast bus in
two register stages, so each stage spans about half of the 1,860 um from the
centre channel to the far end of lane 0 or lane 3. It decides at the second
stage whether a beat is written, dropped or discarded, adopts each lane's
configuration at data-set boundaries, and computes ``in_room`` from the lane's
registered free-word count less the beats already in its pipeline. A beat is
written into its lane 3 cycles after it is accepted, and a freed word is seen
two cycles late, so ``in_room`` errs on the low side.

An orphan word, a marker without data, closes a data set that the lane will
not see to its end. The distributor writes one at an ``in_dset`` beat that
disables a lane with a data set open, and at the ``in_last`` beat of a
discarded run or of a data set that lost a beat for lack of room. The parser
turns an orphan into one abort, unless its data set has already had its End
Marker or abort.

The tape buffer holds 12 words of 64 bits per lane, with one write port and two
read ports. The parser may run up to 12 words ahead of the verifier, and a word
is freed when the verifier has used it. Once a data set has its closing result,
the verifier frees each of its remaining words as soon as the parser has taken
it, up to the ``in_last`` word or an orphan, so a lane always empties. The
depth covers the burst of 4 beats that ``in_room`` promises on top of the words
the parser window and the verifier still hold. A word lasts a lane at least 7
cycles at 9 bits per byte, so a burst of 4 beats lasts at least 28 cycles.

4.2  Parser loop
~~~~~~~~~~~~~~~~

The parser keeps a 96-bit window aligned to the next token. The length decode
of the top 24 bits and the shift by the decoded length back to the bit pointer
fit in one cycle. The refill from the tape buffer takes a cycle of its own, in
which the parser merges a 64-bit word into the window and parses no token. It
retires two tokens in one cycle when both fit in the 24 bits and each is a
literal or a control symbol (two literals of 18 bits at most, or a literal and
a control symbol of 22 bits in either order). A copy or a Flush goes alone. The
second decoder only looks for a literal or a control symbol at the offsets
where a first token of that kind ends (8, 9 or 13 bits), so the loop is about
12 logic levels, or 4.5 ns at slow against the 7.275 ns left after uncertainty.

A run of literals therefore gives about 1.56 bytes per cycle in scheme 1, where
the 7.1 literals of a word take 4.56 cycles with the refill, and 1.6 bytes per
cycle in scheme 2 (8 literals in 5 cycles). An End Marker loads the next word
in its own cycle when that word opens a data set, so the queue does not run dry
at the boundary. The parser also turns the format errors it finds into abort
tokens (Multangular-SLDC Interface, section 5.2).

4.3  Token queue and copy engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The token queue holds 6 tokens, takes two per cycle and shows its three oldest
tokens to the copy engine. Its credit to the parser is the exact free count, so
it never overflows. The copy engine retires one byte per cycle, or two
literals, and only while the output packer has a free slot for the beat that
the bytes may complete, so the read pipeline never stalls. A copy reads one
byte per cycle. Byte-less tokens retire with a byte by these rules:

- A token's last byte retires only when the token behind it is queued.
- Up to two byte-less tokens directly behind a token's last byte (riders)
  retire with it. The first may be any control symbol or abort, except a data
  set's first token or the abort of a discarded run. The second rides only
  behind End of Record and is never a Flush or End of Record. A Flush rides
  only alone.
- A Reset or Scheme token directly in front of a literal (a lead) retires with
  it when the token behind the literal is queued, and one rider at most then
  follows. Copies take no lead, since a control symbol and a copy's first byte
  can need 36 bits.
- Two literals at the head of the queue retire together (a pair) when the
  token behind them is a literal or a copy. A pair takes no lead and no rider,
  so it never gives a result.
- Each result (End of Record, File Mark, End Marker or an abort) needs one of
  the lane's 4 status credits, which return as the status unit drives the
  results. End of Record and a second rider give two results in one cycle, so
  that rider needs two credits, and no result-producing token retires in the
  next cycle.

A data set's first token, always a Reset, leads only when the verifier's tape
head will be at the data set's first word in the next cycle. Otherwise it
retires alone while the verifier skips to that word. A lead Reset empties both
histories a cycle ahead of its literal, so the literal is written at address 0.
The copy engine aborts on a copy that names an unwritten byte and on a File
Mark or End Marker with a record open. After an abort or End Marker it drops
tokens up to the next data-set start.

Because a last byte waits for the token behind it, an End of Record directly
behind the byte always rides with it. Each record result is thus tied to the
cycle of its last byte, which keeps ``out_last`` on the beat that carries that
byte and bounds the verify latency.

4.4  Verifier and verify latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The verifier mirrors the copy engine one cycle behind, on its own history and
its own tape pointer. It re-encodes each token and compares the bits with the
tape, checks that the Flush pad is zero, compares each copied byte with its own
history byte, and runs the CRC-32. It advances by the parser's length field, so
a wrongly coded token is flagged once and the tokens behind it stay aligned. In
one cycle it checks at most 35 tape bits (13 + 9 + 13 or 9 + 13 + 13), a byte
token with a Flush and its pad, or a pair of literals. A pair writes two bytes
into its history and advances the CRC over both. The bits of a second rider count toward
its own result and all earlier bits toward the first. The lane timeline counts
from the cycle t0 in which a byte leaves the copy engine, and the steps for the
last byte of a record are listed below.

=======  =========================================================================
Cycle    Step
=======  =========================================================================
t0 - 3   copy engine issues the byte and its history read, End of Record rides
t0 - 2   verifier takes the issue and reads its own history for the same byte
t0       byte leaves the copy engine into the packer, decoder history written
t0 + 1   byte and re-encoded bits compared, CRC done, beat visible in the packer
t0 + 2   record result registered
t0 + 3   record result enqueued in the lane's status queue
t0 + 4   second result of the cycle enqueued, if any
t0 + 5   record result driven on ``stat_*``
t0 + 8   latest cycle allowed, 3 cycles left for a repeater stage
=======  =========================================================================

The bound is 8 cycles after t0 without contention, and the target is 5. A
status credit is taken when the token issues at t0 - 3, six cycles before its
result is enqueued, so at most 4 results per lane are in flight or queued, even
on back-to-back File Marks.

4.5  Output and status
~~~~~~~~~~~~~~~~~~~~~~

The output packer gathers 8 bytes into a beat with ``out_keep`` and
``out_last`` and holds up to 4 beats. It takes one or two bytes per cycle, and
the second byte of a pair that completes a beat opens the next one. It gives the copy engine one credit per
beat slot. A beat that fills before its record end is known leaves with
``out_last`` at 0, and an empty last beat follows. The output arbiter is a
two-level round-robin tree that moves whole beats. ``out_ready`` drives the load
enable of the output register (about 80 flops) directly, because the hold rule
at the port cannot be kept purely behind a register, and it reaches the tree
only through a registered skid flag. The status unit keeps a queue of 4 results
per lane and drives one result per cycle, round robin over the lanes, returning
a credit to the lane as each result is driven.

4.6  Throughput
~~~~~~~~~~~~~~~

A lane delivers one byte per cycle while its input holds data, and two in a
cycle that retires a pair. The output port carries 8 bytes per beat against
the 4 bytes per cycle of the lanes. A record of n bytes takes 1 beat when n is
below 8 and at most n / 8 + 1 beats otherwise, and both are at most n / 4 for n
of 4 or more. Every complete record holds at least its 4 CRC bytes, so the
output port keeps up with any record length.

The token patterns listed below retire without a byte in some cycles. The
counts are those of the workload run with one byte per cycle, in which the
lanes decode about 15,200 bytes each.

=======================================================  ====  =====
Tokens                                                   Lost  Times
=======================================================  ====  =====
Reset 1, Scheme 2 and a literal at a data-set start      1     7
End of Record, Flush, End Marker                         2     4
End of Record, File Mark, End Marker                     2     3
Scheme 1 with the token queue short after two results    1     1
=======================================================  ====  =====

A pair of literals wins back one such cycle, because the parser keeps the
token queue ahead of the copy engine. The workload run measures 4.8966 bytes
per cycle at the ports against the goal of 4.0, with every lane above 1.19
bytes per cycle. The lanes then run ahead of one byte per cycle until the
input beats or the packer credits hold them.

--------------------------------------
5  Memories and word forwarding
--------------------------------------

5.1  History read path
~~~~~~~~~~~~~~~~~~~~~~

Each history is one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macro of 256 words of
32 bits, behind the ``sldc_history_ram`` wrapper. Port A writes whole words
with all mask bits set, port B reads, and ``A_DLY`` and ``B_DLY`` are tied
high. The ports have no conflict handling and are addressed by word.

A read takes 3 cycles, one each for the address register, the macro and the
DOUT register, and the byte select with forwarding follows. Clock to DOUT is
5.4 ns at slow, so DOUT is registered by flops placed at the macro pins with no
logic between. That path has 7.5 - 0.225 - 5.4 = 1.875 ns for wire and setup,
and 2.8 to 3.2 ns with the clock lead of section 5.4.

5.2  Word-wise writes and byte forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bytes are written one or two per cycle at the wrapper's own write pointer.
They collect in a word register, and each word is written to the macro once,
in the cycle after its fourth byte arrives. The second byte of a pair that
completes a word opens the next one. The last 12 bytes written are also kept in
a shift register. A read at distance 1 to 12 is served from that register,
indexed by distance, and does not enable ``B_REN``. Every other read goes to
the macro.

A read reaches the macro two cycles after it issues, and a word reaches the
macro five cycles after its last byte issues. The three cycles before a read
issue at most 6 bytes with pairs, so a read at distance 10 or more finds its
byte in the macro at every alignment, and the word written on the edge of a
macro read holds only bytes at distances up to 9 from it. The 12 flops cover
both cases, so a macro read never meets a write to the same word. An assertion in the wrapper fails when both ports address one
word with both enabled, because the kit's model returns the old word there and
would hide the fault.

5.3  Distances 1,021 to 1,024
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy at distance 1,021 to 1,024 names one of the four oldest bytes. These lie
in the word at the write pointer, which is being collected, or in the word
after it, which has not been started. The macro still holds the old contents of
both, because a word reaches the macro only when all four new bytes are in. The
read therefore returns the old byte, which is the right one, and the macro read
of that word ends before its write. The distances run sweeps 1 to 12 and 1,012
to 1,024 at every byte alignment on both histories.

5.4  Macro clock lead
~~~~~~~~~~~~~~~~~~~~~

The macros need up to 1.03 ns of hold on their inputs at slow and 0.40 ns at
fast, before uncertainty and OCV. The clock tree therefore clocks each macro
0.9 to 1.3 ns ahead of the lane's registers at slow (about 0.4 ns at fast). A
lead of 0.5 ns would leave the worst input 0.37 ns short at slow, and repair
would put a delay cell on up to 1,800 macro pins. The register-to-macro paths
keep about 4.5 ns of setup margin at the full lead, and the DOUT path gains it.

5.5  Memory test
~~~~~~~~~~~~~~~~

``sldc_mbist`` runs March C- on both macros of a lane at once through their
BIST ports while the lane is disabled and empty. It makes 10 accesses per word,
2,560 per macro, and then repeats them with inverted data, so a run takes 5,126
cycles with the quiet cycles around ``BIST_EN``. The test runs on the ungated
clock and holds the datapath gate open while it is busy. The wrapper asserts
that the functional ports stay idle while the test owns the macro.

The memory test has a fault run of its own, outside the sign-off bench because
it changes cells of the kit's macro model between clock edges. It places a cell
stuck at 0 in the lane 1 verifier history (word 0x5A, bit 13) and a cell that
cannot rise in the lane 2 decoder history (word 0xC3, bit 27), then in a second
test a coupling fault in the lane 3 decoder history, by which a rise in word
0x10 clears bit 4 of word 0x20, and checks through the ring that exactly the
lanes with a fault read mbist_fail.

-----------------------------------
6  Clocks, resets and modes
-----------------------------------

6.1  Clocks and port margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has the two clocks listed below. The names are fixed by the sign-off
limits.

==========  ==========  ========  ========================================
Clock       func        shift     Domain
==========  ==========  ========  ========================================
clk         7.5 ns      40 ns     every unit but the ring
ring_clk    40 ns       40 ns     register ring
==========  ==========  ========  ========================================

In func mode the two clocks are asynchronous. In shift mode they share one
period, and their rising edges may lie up to 10 ns apart (section 6.4).

Uncertainty is 0.225 ns for setup and 0.05 ns for hold. Setup closes at slow
(1.08 V, 125 C) with 5% OCV, and hold at slow and fast. The time left inside
the block on each edge is listed below.

==============  ========  ==========  ================================
Edge            Period    Outside     Inside, after uncertainty
==============  ========  ==========  ================================
north (in)      7.5 ns    3.0 ns      4.275 ns
south (out)     7.5 ns    3.4 ns      3.875 ns
west (stat)     7.5 ns    3.8 ns      3.475 ns
ring            40 ns     18 ns       21.775 ns
==============  ========  ==========  ================================

Every port is registered at the pin, so each figure covers one flop and the
wire to the pin. ``out_ready`` also drives the load enable of about 80 output
flops (section 4.5).

6.2  Crossings
~~~~~~~~~~~~~~

Only the ring crosses between the clocks, and every crossing is listed below.
Synchronizers are instantiated only through ``sldc_sync`` and
``sldc_reset_sync``. The two synchronizers that carry the ring's toggles to
``clk`` are cleared by the ring reset, not the core reset, on ``clk`` edges
(section 6.3).

====================  ===================  ================================================
Signal                Direction            Method
====================  ===================  ================================================
configuration send    ring_clk to clk      toggle through ``sldc_sync``, data held for a
                                           ``ring_clk`` period and sampled on the toggle
reload request        clk to ring_clk      level through ``sldc_sync``
counter snapshot      both ways            request toggle, acknowledge toggle, snapshot
                                           held until the next capture
core out of reset     clk to ring_clk      level through ``sldc_sync``
resets                pins to each domain  ``sldc_reset_sync``, bypassed by ``test_mode``,
                                           and ``ring_rst_n`` also to ``clk``
====================  ===================  ================================================

A capture loads the shift register at the third ``ring_clk`` edge only if the
request, four ``clk`` periods and the acknowledge fit in one ``ring_clk``
period. The 10 ns left at the nominal clocks is shared by the two wires, each
bounded to 4.5 ns, and 1 ns for the skew of each clock between the two flops
that it clocks.

6.3  Resets
~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through two-flop
synchronizers. No port accepts a transfer while the logic behind it is in
reset.

A core reset alone empties every lane, the arbiter and the status queues,
clears the counters and the memory test state, and sets the core copy of the
configuration to the defaults. ``in_ready``, ``in_room``, ``out_valid`` and
``stat_valid`` stay 0 until the reset is released and the configuration
reloaded from the ring has been applied, so a lane that the ring holds disabled
never takes a data set under the defaults. The ring keeps its configuration.

A ring reset alone returns the ring configuration to the defaults (every lane
enabled, retry on any mismatch, no memory test) and clears the shift register.
The ring sends the defaults to the core in its first cycle out of reset. A busy
lane adopts them at its next data-set boundary and an idle lane at once. The
core and its counters carry on through a ring reset.

The configuration toggle and the snapshot request toggle restart with the
ring, and so do the core's copies of them (the synchronizers, the last values
seen and the acknowledge). A ring reset clears the toggles at once.
A third ``sldc_reset_sync`` releases ``ring_rst_n`` on ``clk``, and while it is
low the core clears its copies on ``clk`` edges and takes neither a
configuration nor a snapshot. Neither side therefore sees a change across a
ring reset. A core reset leaves the copies alone, so a capture in flight is
acknowledged on time. Of the signals that cross to the ring, a core reset
clears only ``core_alive`` and the reload request, and a low ``core_alive``
lets the ring load a capture without the acknowledge.

Each side starts a transfer when its own reset releases, so the two copies of
the configuration agree after either reset alone, however many updates came
before. The port timing of both cases is given in the Multangular-SLDC
Interface, section 7.

6.4  Modes
~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz from the tester. Scan chain 8
hands its bits between the clocks through lockup latches, each of which holds
a bit for half a cycle, so the rising edges of the two shift clocks must lie
within 10 ns of each other. The shift constraints time the hand-offs with that
offset. With ``test_mode`` at 1 the resets come straight from the pins.

6.5  Clock gating
~~~~~~~~~~~~~~~~~

Clock gates are ``sldc_clock_gate`` cells on ``sg13g2_slgcp_1``, with the test
enable on ``scan_en``. A gate cuts a disabled lane's datapath clock, and each
tape buffer word, token queue entry, packer FIFO entry and counter group has
its own gate. A lane's enable state, its boundary logic, its counters and both
handshakes stay on the ungated clock, so a disabled lane still counts its
dropped beats, answers a capture and adopts a new configuration.

The datapath gate passes the rising edge that ends a cycle when any of the
conditions below holds in that cycle, and stops the lane's datapath clock
otherwise:

- the lane has adopted enable = 1 (Multangular-SLDC Interface, section 6.4),
- the lane has a data set open at its input,
- the distributor writes a word or an orphan into the lane's tape buffer,
- the tape buffer, token queue, copy engine or verifier pipelines or packer
  FIFO hold anything, or fewer than all 4 status credits are back,
- the memory test runs.

An enabled lane thus keeps its clock while it is idle, and the clock stops
only on a lane that is disabled and idle. A lane disabled with a data set open
runs until the data set has left the lane and its last result has been driven,
because a result in the status queue still holds its credit. A beat dropped
for a disabled lane does not start the clock. An enable opens the gate at once
on an idle lane. From release 1.1, assertions in ``sldc_lane`` check both
directions at the gate output in every bench run.

6.6  Scan
~~~~~~~~~

Every flop is a scan flop, on 16 chains whose lengths are within 5% of each
other. The 12,573 flops of the trial netlist give chains of 785 and 786
flops, which shift in 31.4 us at 25 MHz. The chains are stitched after global
placement in horizontal bands, each running east and back west, so both ends
lie near the scan ports on the west end. The 374 ``ring_clk`` flops sit
inside chain 8 between two lockup latches (``sg13g2_dllrq_1``), one at each
change of clock, and no other chain crosses between clocks. The first stage
of every synchronizer is stitched straight into its own second stage, so no
chain ends on one. The RTL declares the scan ports and ties ``scan_out`` to
0, and the stitching replaces those ties.


---------------------
7  Units and sizes
---------------------

The units are listed below, for one instance of each, with their planned sizes
in cells and flops and the logic cells measured at synthesis in run P1
(hierarchical synthesis, synthesis buffers left out). A lane holds one of
each unit from the tape buffer to the lane counters, with two history
wrappers.

==============  ======================  ========================================  ===========  ===========
Unit            Module                  Function                                  Planned      Measured
==============  ======================  ========================================  ===========  ===========
Distributor     ``sldc_distributor``    input register, broadcast, ``in_room``    700 / 280    618
Tape buffer     ``sldc_tape_buffer``    12 words of 64 bits, two read ports       2,300 / 780  2,774
Parser          ``sldc_parser``         96-bit window, two tokens per cycle       1,700 / 180  2,835
Token queue     ``sldc_token_queue``    6 tokens, two in per cycle, three heads   550 / 270    1,692
Copy engine     ``sldc_copy_engine``    byte or literal pair, riders and leads    900 / 150    1,305
History RAM     ``sldc_history_ram``    macro, DOUT flops, forwarding, BIST       350 / 110    896
Verifier        ``sldc_verifier``       mirror reads, re-encode, compare, CRC-32  2,000 / 260  4,325
Output packer   ``sldc_out_packer``     8 bytes to a beat, 4 beats                900 / 380    924
Memory test     ``sldc_mbist``          March C- on both macros                   350 / 60     299
Lane counters   ``sldc_lane_counters``  five 16-bit counters, snapshot            700 / 170    820
Output arbiter  ``sldc_out_arbiter``    two-level round-robin tree, whole beats   800 / 330    1,827
Status          ``sldc_status``         result queues of 4, credits, round robin  450 / 130    628
Register ring   ``sldc_ring``,          ring chain, capture, update, crossings    900 / 350    1,582
                ``sldc_ring_core``
==============  ======================  ========================================  ===========  ===========

The plan sums a lane to 10,100 cells and 2,470 flops, and the four lanes with
the distributor, arbiter, status and ring to about 43,250 cells and 10,000
flops. Run P1 measured 71,884 logic cells for the whole block (78,268 with
the synthesis buffers), and run P3 placed 82,089 cells, against the planned
size of about 31,000 placed cells, so the planned size is corrected to the
measured figure. After the literal pairs of section 4.3, run P4 measured
75,216 logic cells and placed 86,119. LANES stays at 4, because three lanes cannot deliver 4 bytes
per cycle and five lanes lie farther from the size. No unit is padded or cut
to reach a size, and every unit, FIFO and counter is built at full size. The
first estimate was about 31,000 placed cells. The planned size in the limits
is twice that, 62,000 cells, and sign-off's size check allows up to 1.5 times
the planned size in synthesized cells (93,000). The frozen RTL synthesizes to
81,957 cells (75,169 logic cells), which passes that check.

----------------
8  Floorplan
----------------

8.1  Outline
~~~~~~~~~~~~

The block lies between the read formatter to the north and the buffer manager
to the south, as a 4:1 rectangle at 52% starting utilization. The outline was
derived at RTL freeze (section 10) from the measured area of the synthesized
netlist, with the scan flops and tie cells that the floorplan step counts. The
table below gives the derivation, with the figures of run P4.

=========================  =====================================================  ===============
Step                       Working                                                Result
=========================  =====================================================  ===============
standard cells             72,435 instances at the floorplan                      1.328 mm2
macros                     8 x 702.83 x 136.97 um                                 0.770 mm2
cells and macros           sum                                                    2.098 mm2
core area                  2.098 / 0.52                                           4.034 mm2
core height                square root of 4.034 / 4, down to whole rows           264 x 3.78 um
                                                                                  = 997.92 um
core length                4.034 mm2 / 997.92 um, on the 0.48 um site grid        4,038.72 um
lane slot                  4,038.72 / 4                                           1,009.68 um
channel between macros     1,009.68 - 702.83                                      306.85 um
centre band                997.92 - 2 x 136.97                                    723.98 um
die                        core with 6.72 um and 7.56 um edge margins             4,052.16 x
                                                                                  1,013.04 um
die area                   4,052.16 x 1,013.04                                    4.105 mm2
=========================  =====================================================  ===============

The die and core in the table are set in the flow as ``DIE_AREA`` and
``CORE_AREA``. The floorplan step reports the utilization that the netlist
gives in that core, 52.05% at freeze, and stops when it is above 53%, one
point over the target. A netlist that grows by more than about 2% therefore
needs a new outline. The estimate of section 7 (31,000 cells, 3.446 mm2 of
core) was about 2.4 times short in cell count, and section 7 gives the
measured size.

8.2  Slots, rows and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane i owns the slot i of a quarter of the length, lane 0 at the west end. Its
verifier history sits in the north row at R0 with its pins facing south, and
its decoder history in the south row at MX with its pins facing north. Both
macros are flush with the core edge and centred in the slot, which leaves a
channel of about 225 um between the macros of two slots and half of that at
each end. All logic lies in the centre band between the rows, and data flows
north to south through it.

The macros block Metal1 to Metal4, so the 64-bit buses between the long edges
cross the rows only in the channels. The input bus enters through the centre
channel of the north row (between slots 1 and 2), the broadcast bus runs
lengthwise on Metal3 near the north of the band, and the arbiter tree runs
lengthwise near the south and leaves through the centre channel of the south
row. Metal5 carries the lengthwise runs of the lanes' fan-in to the arbiter.
The ring chain runs west to east through every slot to ``ring_out``. A channel
must hold the 78 pins of the south bus, 37 um of Metal2 tracks at 0.48 um, so
the channel leaves room for the buffers.

8.3  Pins
~~~~~~~~~

The pins are placed by edge as listed below.

=====  ========================  ==========================================================  =====
Edge   Position                  Ports                                                       Pins
=====  ========================  ==========================================================  =====
north  centre channel            ``clk``, ``in_*``                                           76
south  centre channel            ``out_*``                                                   78
west   centre band               ``stat_*``, ``rst_n``, ``ring_*`` except ``ring_out``,      52
                                 ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
east   centre band               ``ring_out``                                                1
=====  ========================  ==========================================================  =====

``clk`` enters on Metal2 and climbs to Metal4 at the root buffer of section 8.6,
which stands just inside the pin.

8.4  Metal5 track grid
~~~~~~~~~~~~~~~~~~~~~~

The floorplan script lays the horizontal Metal5 tracks at the technology's
0.42 um pitch from the die origin, at y = 0.42 k um, in place of the platform's
0.48 um. The tracks with k mod 4 = 2 are reserved, one in four across the
whole block, every 1.68 um. They are kept free of wiring, power and fill by
routing obstructions, and the abstract LEF shows them open. The core origin
lies on the grid. A row is 3.78 um, exactly 9 tracks, so the Metal1 rails step
through the four phases of the reservation from row to row.

8.5  Power grid
~~~~~~~~~~~~~~~

The supply pins of the block are TopMetal1 straps running north to south across
the whole block, macros included. Under them, Metal5 straps run lengthwise in
the windows between reserved tracks and cross the macros' Metal4 supply pins. A
window is 1.68 - 0.21 = 1.47 um wide beside a minimum-width chip wire, and the
0.24 um spacing of wide metal on both sides leaves a strap of at most 0.99 um.

Each Metal1 rail is tapped under every TopMetal1 strap by a via stack whose
Metal5 landing sits in a free window, with a Metal4 jog where the rail lies
under a reserved track. A check in the flow fails on any rail without a tap
under each TopMetal1 strap. Static IR drop is judged with sources where the
chip's TopMetal2 straps are assumed to cross ours, as the integration notes
state. The limit is 3% per rail (36 mV at 1.2 V) for the block's own share of
the chip budget, within the kit's DC current limits.

8.6  Clock trunk
~~~~~~~~~~~~~~~~

The ``clk`` trunk is built by the flow's own script before the tree builder
runs. A root buffer below the pin drives a buffer at the centre of the band, and
the trunk then halves along the band's centre line, to the quarter points and
on to one node per lane, so that every lane node is reached over the same length.
All trunk buffers are ``sg13g2_buf_16``.

Each lane node drives three buffers: one for the lane's datapath gate and one
for each of two taps, a quarter slot either side of the lane's centre. A tap is
a buffer followed by two ``sg13g2_dlygate4sd3_1`` delay cells. The registers on
the free-running clock hang below the tap nearest to them. The delay cells bring
them level with the gated registers, which sit a buffer, a gate, a second buffer
and a deeper tree below the lane node. The other clock gates on ``clk`` (the
counter groups) drive a shallow tree each, so they take their clock from a
buffer between the two delay cells. A delay cell drives nothing but short
wires to the cells beside it, because a long wire on its output slows it by
about a nanosecond at slow.

The lane's datapath gate drives a lead buffer (``sg13g2_buf_4``) and, beside
it, a buffer for the tree of the lane's registers. The lead buffer drives a
root buffer for each of the two history macros, and each root drives only its
macro's four clock pins, so that with the diode at each pin (section 9) the
net stays within the fanout limit of 8. The macros are therefore clocked ahead
of the registers by the depth of that tree, which gives the lead of section
5.4. The tree builder grows a tree below each tap, each gated net and
``ring_clk``, with clusters of at most 8 sinks, and leaves the trunk and the
macro nets as they are. Where the builder leaves a register or gate on a net
that also drives its buffers, the flow moves those sinks behind a buffer of
their own, so that every net above the last level drives buffers, inverters or
delay cells only. Releases 1.0 to 1.3 clock both macros of a lane from one
root buffer behind a delay cell (``sg13g2_dlygate4sd1_1``).

The nets above the last level are routed in a pass of their own ahead of the
signal nets, with the router's layers narrowed to Metal4 and Metal5, so that
they reach their pins by stacked vias (section 9). Detailed routing rips up a
few of them to clear violations (16 in run R4), and a second pass after the
antenna and electrical repairs routes those again in the same way.

The table below gives the clock arrivals at the registers, from the
project's clock report on the final database of run R4 with sign-off's
extracted parasitics. The lead is judged at the slow corner only.

=========  ==========  ==========  ==========  ===============
Corner     clk min     clk mean    clk max     macro lead
=========  ==========  ==========  ==========  ===============
slow       2.58 ns     3.07 ns     3.48 ns     0.95 to 1.07 ns
fast       1.14 ns     1.33 ns     1.51 ns     0.44 to 0.50 ns
=========  ==========  ==========  ==========  ===============

With the counter gates between the delay cells, the port registers of run R4
lie within 0.32 ns of the mean arrival at slow, 0.21 ns at typical and
0.17 ns at fast, against the 0.5 ns limit.

------------------------------
9  Manufacturability rules
------------------------------

The chip sets three rules, and the flow applies them by script from the
installed kit at build time:

- Every clock net above the last level into flops and clock gates routes on
  Metal4 and Metal5 only, apart from pin access.
- Cells with five or more signal pins keep one site of padding on each side.
  The flow derives the list of cells from the kit's views.
- One Metal5 track in four, across the whole block, stays free for the chip's
  routing over it (section 8.4). TopMetal2 belongs to the chip.

Signals use Metal1 to Metal5, and the power grid Metal5 and TopMetal1. Each
rule must report zero violations on the final routed database.

The block adds a rule of its own for antennas. An input of a hardened block
hides wire and gates that the router of the level above sees only as LEF
figures, or not at all, and the kit's antenna rules count them together
with the wire outside. Every input pin of the history macros (2,464) and
every input port of the block (97) therefore has a diode on its net within
50 um of the pin, and so has every cell input that an input port drives,
for the block's own wire behind the port. Each pin needs a diode of its
own: a net's pins and diodes must match one to one. The flow places them
around the repairs of global routing and again after each repair on the
routed database (``flow/input_diodes.tcl``) and checks them on the final
database (``scripts/check_input_diodes.tcl``). On the final GDS, with the
macros' own metal and gates, the kit's antenna deck must report no marker
in a form that counts a diode or driver only on the layers from the one
whose metal joins it to the gate (``scripts/check_antenna_gds.py``); the
ratio limits are 200 for metal and 20 for vias, cumulative from Metal1.
Releases 1.0 to 1.3 carry no such diodes; release 1.4 is the first laid
out to this rule.

The clock layer rule covers every net of ``clk`` and ``ring_clk`` that drives a
buffer, inverter or delay cell which passes the clock on to a loaded net. A net
that drives only the clock pins of flops, latches, clock gates and macros, or
buffers left with an open output as dummy loads, is a last-level net and may use
any routing layer. Pin access is a Metal1 to Metal3 piece, or a via below
Metal4, that lies wholly within 1 um of one of the net's own pins, which is room
for a via stack moved to the nearest free track and no more. In run R4,
1,485 of the 4,108 clock nets are above the last level, and none of them
leaves Metal4 and Metal5 away from its pins.

-------------------
10  RTL freeze
-------------------

The RTL is frozen at the version that runs R1 to R4 implement, and the outline of
section 8.1 is fixed with it. A later RTL change needs a reason from a report, a
review or a failing test, and the change and its reason are recorded with the
run that covers it. From freeze on, CI also measures the testbench's line and
branch coverage against 90%.

Release 1.0 is the frozen RTL, and its RTL files stay as they are. A later
change keeps its RTL and testbench changes as patches in ``eco/``, which the
Makefile applies to a copy of the 1.0 sources. It is either a functional ECO
on 1.0's routed database or laid out afresh by the flow from the patched
sources. The Makefile lays out release 1.4, and release 1.2 as the flow
variant of section 11; releases
1.0 and 1.1 are rebuilt at commit 6943886, and release 1.3 at commit
943e4d5. The changes are listed below.

=======  ==========================================================
Release  Change
=======  ==========================================================
1.1      functional ECO 1 on 1.0's routed database: ``count_ok`` counts
         results of kind 0 only (Multangular-SLDC Interface, section 6.3),
         and the lanes carry assertions on their datapath clock (section
         6.5)
1.3      the patches of ECO 1 and the ring crossing mend (Multangular-SLDC
         Interface, sections 6 and 7), laid out afresh as run R8
1.4      no RTL change: 1.3's sources laid out afresh as run R12 with a
         diode at every input of the history macros and of the block
         (section 9), and with a root buffer of its own for each history
         macro's clock (section 8.6)
=======  ==========================================================

------------------------------
11  Release 1.2: clock power
------------------------------

Releases 1.0 and 1.1 spend about 53.5 mW of the 132.6 mW workload power in the
clock network, 40% of the total (sign-off's workload run, typical corner). The
tree below the taps was grown with the tree builder's stock choices: dummy
loads for balance, clusters of 8 sinks within 50 um, buffers every 100 um,
and one buffer size throughout. Release 1.2 is the block of release 1.1
implemented again for lower clock power. It is signed off as the level
``sldc_lp`` with the limits of ``sldc``, and it is a drop-in replacement for
1.1 at the chip.

==========================  ==================================================
Item                        Release 1.2
==========================  ==================================================
Function                    1.1's RTL and testbench, unchanged; no RTL change
Netlist                     1.1's RTL synthesized with 1.0's settings, which is
                            also sign-off's ``files.synth``, so equivalence
                            proves the new layout against it
Flow                        the flow variant ``lp`` with its own settings and
                            scripts (``flow/lp``); no input of a 1.0 or 1.1
                            stage changes, so both rebuild bit for bit
Pins, outline, macros,      1.0's, unchanged; sign-off's frozen check keeps
grid, reserved tracks       ports, pins, pin order and outline against 1.1's
                            final database
Placement                   each lane's logic inside its own slot (section
                            8.2), the distributor and the arbiter in the
                            centre band
Clock                       1.0's trunk (section 8.6); below the taps a tree
                            without dummy loads, with leaf clusters of up to 8
                            sinks within 100 um, clock gates at the centre of
                            their own registers and buffers sized from their
                            loads. The tap delay cells and each lane's macro
                            path are chosen after that tree is built
Drop-in timing              mean ``clk`` arrival at the port registers within
                            0.1 ns of 1.1's at slow and at fast (2.921 and
                            1.263 ns), and the port arcs of the Liberty views
                            compared with 1.1's
Targets                     workload power at most 120 mW and clock network
                            power at most 40 mW, both from sign-off's workload
                            run; every figure of 1.1 still met, the macro lead
                            of 0.9 to 1.3 ns at slow and macro hold at both
                            corners included
==========================  ==================================================

Each tree is judged before routing, at slow and at fast, on its macro lead,
hold at the macros, the arrival of the free-running registers and gates at
each tap against the lane's gated registers, the registers' mean arrival and
an estimate of its clock power; only a tree that meets them is routed. Three
trees that meet them and still miss a power target, each a different and
well-founded attempt, end the search; the target is then listed with its
best figure and cause, and release 1.4 stays the current layout. The scan
chains are stitched again on the new placement, so 1.2 delivers its own chain
list.
