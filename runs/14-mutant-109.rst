==========================================
M1: mutant 109 of the release 1.1 draw
==========================================

Mutant 109 of sign-off's mutant draw on level ``sldc_eco1`` holds
``result_block`` at 1 in the ``status_two`` term of lane 3's copy engine. It
survives sign-off's mutant runs. Its effect had been read from the RTL and
not simulated; this run simulates it.

Run
---

``tests/mutants/copy_engine_result_block.patch`` writes the mutant into a copy
of the release 1.1 RTL (``make eco1-sources``): a lane parameter reaches the
copy engine from the lane loop, so that only lane 3 carries the held term, as
in the mutated netlist. ``scripts/run_mutant.sh`` builds the unmutated and the
mutated RTL with the 1.1 bench and runs the twelve bench runs of
``eco/design.json`` on both, once with the RTL assertions and once without
them (``--no-assert``, as sign-off's mutant runs read the RTL). Each run
records every beat and result at the ports with its cycle, and the script
compares the two traces. Commands::

    scripts/run_mutant.sh -j 2 tests/mutants/copy_engine_result_block.patch build/mutant109
    scripts/run_mutant.sh -j 2 --no-assert tests/mutants/copy_engine_result_block.patch build/mutant109-noassert

Both end ``run_mutant: SURVIVES all 12 runs``: every run passes on both RTLs,
with and without the assertions. The script was seen to fail on a bad input:
``tests/mutants/copy_engine_length_fault.patch``, a deliberate bug that makes
lane 3 copy one byte more than each copy token says, ends ``run_mutant: CAUGHT
in 11 of 12 runs`` with exit status 1 (the memory-test run carries no copy).

What the ports show
-------------------

Read from the report of the run with assertions; the run without them gives
the same lines.

* Every run delivers the same beats and the same results, with the same
  content, and in each lane in the same order.
* Under the same stimulus, a few results and beats leave later or earlier.
  In ``filemarks`` 14 of lane 3's 112 results leave 1 to 4 cycles later, and
  19 results of the other lanes 1 cycle later, since the lanes share the
  status port. In ``errors`` 6 of lane 3's 363 beats leave 1 or 2 cycles
  later. In ``ring_reset`` 11 of lane 3's beats leave a cycle later.
* ``in_ready`` and ``in_room`` change in some cycles. In the runs whose
  stimulus waits on them (``backpressure``, ``distances``, ``tokens``,
  ``errors``) the stimulus then takes another course from that cycle on, so
  later beats move by up to hundreds of cycles, with the same content.
* ``workload``, ``mbist``, ``ring`` and the long-data-set ``backpressure``
  run show no difference at the ports except one cycle of ``in_room``.

The mutant delays lane 3's status two-way handshake by up to a few cycles
behind an End of Record. The Interface bounds when results and beats leave
but fixes no exact cycle, and the bench checks content, order and those
bounds, so no run can fail on it. It stays listed as a survivor, now
simulated. The bench is locked for release 1.2, so no test was added.
