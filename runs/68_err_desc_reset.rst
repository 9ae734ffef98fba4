Runs 68 to 71: a core reset with unreported error flags, and the tree signed off again from an empty build folder
===============================================================================================================

With the sequencer's ``err_desc`` kept through the core reset (its reset assignment in rtl/tse_sequencer.sv
removed), every bench entry passed: no entry asserted a core reset while ``err_desc`` was set and not yet reported,
so no status beat after a reset could show the flag that the reset must clear (design review U8). No RTL changed.
Every timing and power figure below rests on the SRAMs' typical-only views and, at the top, on the tile's timing
model, and is an estimate.

Run 68: the bench test
----------------------

``reset_idle_packet`` now ends with one more round: a ``RUN`` of layer 1, whose descriptor holds its reset values
since the last reset and is illegal, a packet of type 3 and a write to the unlisted address 0x5A, with no status beat
between them, then a core reset 60 cycles of ``axis_clk`` after the last beat was taken, and a packet with a full
descriptor and a ``STATUS`` write whose status beat must report no error. The generator refuses the round unless the
model holds ``err_desc``, ``err_type`` and ``err_addr`` set before the reset. Only ``reset_idle_packet``'s inputs and
expected outputs changed; every earlier round of the entry is as before.

The fault, as a patch (tests/cases/top_fault_err_desc.patch) on a copy of the file, built on Verilator as the
sign-off builds the bench (outside the repository for the probes, by ``make bench-fault-cases`` for the record):

.. code-block:: text

   BENCH FAIL reset_idle_packet: status entry 110 differs outside the issue span: expected tuser 1 tlast 1 data
     00000108000000000000000000000000, seen tuser 1 tlast 1 data 00000108000000000000000000000001 (at 6890.625 ns,
     core cycle 7572)
   BENCH FAULT CHECK PASS: +test=reset_idle_packet fails on tests/cases/top_fault_err_desc.patch at 0.909 ns
     (designs/tse_top.json)
   BENCH FAULT CHECK PASS: +test=reset_idle_packet fails on tests/cases/top_fault_err_desc.patch at 0.833 ns
     (build/grade1200/tse_top_1200.json)

On the cases before the round, ``make bench-fault-cases`` failed (``+test=reset_idle_packet passes on the patched
copy``). With the new cases the entry ``+test=reset_idle_packet,packet_order`` failed with the fault and passed
without it at 0.909 and 0.833 ns from eight Verilator seeds each. Entry 110 is the status beat of the first packet
after the round's reset.

Probes outside the repository, each with one reset assignment removed and all twelve sign-off entries of the
1.1 GHz design file run at 0.909 ns:

.. list-table::
   :header-rows: 1

   * - reset assignment removed
     - cases before the round
     - cases with the round
   * - ``err_desc`` (rtl/tse_sequencer.sv)
     - every entry passes
     - ``reset_idle_packet`` fails
   * - ``err_type`` (rtl/tse_pkt_decode.sv)
     - ``both_resets`` fails
     - ``reset_idle_packet`` fails
   * - ``err_addr`` (rtl/tse_pkt_decode.sv)
     - ``both_resets`` fails
     - ``reset_idle_packet`` fails
   * - ``err_order`` (rtl/tse_pkt_decode.sv)
     - every entry passes
     - every entry passes

``err_order``'s lost reset has no test (README, "What is open"). The sign-off's function checks on commit 1a4155a
(``--only lock,design,bench,coverage,mutants``): bench 17 of 17 at both tops, lines 99.50% and branches 99.47%,
mutants 93.3% of all and 100% of control with survivors 11 and 30 at both grades, as in run 67, since the sign-off's
draw holds none of these four mutants. ``make tile-monitor`` passed 22 of 22 entries with the new cases.

Runs 69 and 70: both levels laid out again from an empty build folder
---------------------------------------------------------------------

On a new machine with an empty build folder, ``make tile-place tile-final tile-views TILE_CORES=4`` then ``make
top-place top-cts top-grt top-route top-eco top-eco-slews top-eco-swaps top-eco-hold top-final top-views
TOP_CORES=8`` on cores 0 to 7 (run 69), and beside it ``make grade-tree``, the grade tile's counterparts with
``TILE_CORES=4`` and the grade top's with ``TOP_CORES=7`` on cores 8 to 14 (run 70), from 23:26, on the RTL that
runs 65 and 66 built. The tiles' 6_final.odb files are byte for byte run 41's (696105b8...) and runs 45 and 52's
(95127bd8...). Detailed routing ended with 0 violations at both grades (31 and 36 minutes). The 1.1 GHz top
finished at 01:44 and the grade's at 02:10.

Every line of both tops' final reports (``final_func.txt``) is run 65's and run 66's: setup at SS +56.1 and +17.3
ps, hold at FF +10.7 and +8.2 ps, 35,717 and 35,801 cells, the same tile clock pins and ECO lines. The grade top's
6_final.odb is byte for byte run 66's (53347268...) and both tops' LEFs are run 59's (10626c9b...). The 1.1 GHz top's
6_final.odb has MD5 9f0edfb1... against run 65's 3e775959...; every figure that the flow and the sign-off report
from it is the same, run 65's database is not on this machine to compare with, and the cause was not found. The
routed picture drawn again differs from the committed one only in 35 bytes of the file's header, so it was not
committed again.

Run 71: the sign-off at every configuration
-------------------------------------------

On commit 1a4155a with ``SIGNOFF_ARGS="--record -j 4"`` for ``make tile-signoff`` and ``make grade-tile-signoff``
side by side (00:33 to 00:48, while the tops ran), then ``--record -j 7`` for ``make top-signoff`` on cores 0 to 7
(01:54 to 02:16) and ``make grade-top-signoff`` on cores 8 to 14 (02:21 to 02:44), with ``make project-checks``
on cores 0 to 7 beside the latter and ``make grade-checks`` after it.

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_tile_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 1240 s
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tse_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` left runs/signoff.csv as run 67 wrote it: every recorded figure of the four configurations is the same
(1.1 GHz top: setup +56.1 ps, hold +8.4 ps at FF in ``shift``, IR 1.19% on the worse rail, 207.0 mW, 30,824 logic
cells and 121,536 over all levels; grade top: +17.3 ps, +9.0 ps, 1.30%, 226.1 mW, 30,826 and 121,538). The gate-level
simulation ran the extended ``reset_idle_packet`` on both netlists of each top from three random starts and from all
ones. ``make project-checks`` passed with run 67's figures (tile inputs +41.8 ps at worst at FF, spares, tile clock
pins, scan shift through every chain of both levels, four-state, and ``BIST NETLIST PASS tse_top: 61 runs, 60
planted faults each flagged alone``).
``make grade-checks`` passed with run 67's figures (utilization 56.8%, flat timing setup +17.3 ps and hold +9.0 ps,
tile inputs +35.6 ps at worst at FF, spares, tile clock pins, scan shift, BIST through the TAP, four-state).

Not run again: the checks' failing cases (``make check-cases``, ``make grade-checks-cases``), whose scripts and
inputs did not change. The bench's Verilator build moved into scripts/bench_build.py, which ``make tile-monitor``,
``make tile-monitor-cases`` and ``make bench-fault-cases`` use; the three were run on the commit that moved it.

A CI rehearsal of commit 1a4155a (``.ci/run`` on a clean clone with an empty home folder, pinned to eight cores beside
the sign-off, 02:41 to 04:00) passed 31 of 31 steps, the two bench fault steps among them.
