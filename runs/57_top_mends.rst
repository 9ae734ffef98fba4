Runs 57 to 61: three faults of the top's RTL mended, and the top laid out again at both grades
================================================================================================

Three faults of the top's RTL were seen at the top's ports, the same in revision 0, revision 1 and the 1.2 GHz grade
(design review U1 to U3). A status beat lost an error that rose in its own sampling cycle, because the error flags
cleared one cycle after the beat was loaded. A stream reset that flushed a packet which the running strip still
needed left that strip waiting for ever and held every status beat behind its open result packet, so only a core
reset brought the block back. A capture of ``MBIST_STATUS`` could show done with every fail flag 0, because
Capture-DR took the synchronized done one edge before the fail flags were loaded.

The tree took revision 1's RTL, bench, model and cases (eco/rev1/rev1.patch applied, commit a88deb6), and the mends
went into that RTL and the grade's ``tse_top``, so the top is now laid out in full from revision 1's RTL at both
grades. Every timing and power figure below rests on the SRAMs' typical-only views and, at the top, on the tile's
timing model, and is an estimate.

Run 57: the function checks before and after the mends
------------------------------------------------------

Three bench tests were written from the fault reports and the interface: ``error_report`` (a ``STATUS`` write
followed in the same packet by a write to 0x5A, or by a type-3 packet, and a notify sweep with the error moved two
core cycles a round), ``stream_recovery`` (the report's strip of three output groups, a stream reset about 150 core
cycles after the last accepted beat while the third weight packet waits, then ``STATUS`` until bit 12 reads 0 and
the strip sent again in full, and a second case with a queued strip waiting for its buffer) and ``bist_capture``
(``MBIST_STATUS`` captured every 27 TCK cycles through 27 runs, each started one TCK cycle later, with a planted
fault, then core resets after a run and during one). The model now ends the running and queued strips at a stream
reset and clears the valid flags and half pointer, so ``stream_reset`` and ``notify_stream_reset`` changed to check
the ended strips and send them again.

``signoff run signoff/tse_top.toml --only lock,design,bench`` on the RTL before the mends (commit a88deb6) with the
new bench and cases failed each new test, and the two changed ones:

.. code-block:: text

   FAIL  bench        14 of 17 items passed, 141 s
   BENCH FAIL error_report: status entry 1 differs outside the issue span: expected tuser 1 tlast 1 data
     00000108000000000000000000000004, seen tuser 1 tlast 1 data 00000108000000000000000000000000
   BENCH FAIL stream_recovery: STATUS write 1 after the stream reset gave no status beat within 1000 core cycles
   BENCH FAIL notify_stream_reset: STATUS write 1 after the stream reset gave no status beat within 1000 core cycles
   BENCH FAIL bist_capture: capture 8 of run 7 shows done with fail flags 00000, expected 04444
   BENCH FAIL stream_reset: status entry 33 differs outside the issue span: expected ... 00000000, seen ... 00000c00

In the last line the weight half flags were still set after the stream reset. Of the 27 capture runs the fault showed
in run 7 alone, so the sweep is what finds it.

The same command with coverage and mutants on the mended RTL (commit 8abe341, ``-j 6``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 356 s
           note: survivor 11 (all): rtl/tse_axis_tx.sv:171: bit 0 of a constant inverted in 'if (axis_rst) begin' ...
           note: survivor 30 (all): rtl/tse_march.sv:103: u_tile1.u_mbist.u_march.bist_addr[5] inverted ...

Lines 99.50%, branches 99.47%, mutants 93.3% of all and 100% of control. Of the three surviving top mutants of
release 1.4, 108 (tile 3's engine done early, masked by the top's done) no longer survives. The new bench entry
``bist_fault,bist_capture`` captures busy and done at every run's end. The 12 entries took 6.2 s of simulation
against 3.4 s before, ``conv1x1`` and ``shift`` sharing one entry so that the new tests fit the sign-off's 12.

Outside the repository, each RTL mend was also run in directed simulations: the stream reset in 412 runs with
assertions on, swept cycle by cycle over a strip waiting for its weight half, a pair in progress, the strip's packet
open, a completed packet with the ended strip's words behind it, a queued strip waiting for its buffer, a strip in
its load cycle, the last issue, both resets together, a second stream reset while words are dropped and a BIST
request after it, each recovering by the interface's procedure with the resent strip's packet equal to a reference
run; the status beat at 16 clock offsets (the error lost at all 16 before, none after); and ``MBIST_STATUS`` through
the report's 27 runs and 27 core resets from 0 to 55 core cycles after done at seven TCK phases. A zero-delay
simulation cannot show busy and done arriving apart, so that case rests on the RTL: a run's end now changes done
alone of the crossing bits.
