Runs 65 to 67: a stream reset's stray result word mended, and the top laid out again at both grades
====================================================================================================

A stream reset whose synchronized edge reached the core in the cycle in which the running strip's first result word
was written into the empty output queue let that word out (design review U6). The word was read one cycle later,
before the purge of the ended strip reached it, and sat in the read pipeline's last stage in the cycle in which
``drop_start`` rose. The output register's load term (``fetch2 & ~dropping & ~cut``) did not look at ``drop_start``,
so the word was loaded, and after the release it went out as a result beat of a packet that never closed. The status
beat that answered the next ``STATUS`` write came inside that packet. A completed strip's last word held in the output
register under back-pressure opened the same window for the ended strip's next word, because ``cut`` emptied the
register and the next read belonged to the ended strip.

Commit 9052e6b adds ``~drop_start`` to that load term in rtl/tse_out_bank.sv, which both grades build, so the output
register takes no word from the read pipeline in the cycle in which the drop begins. A word read earlier is still
cleared by ``stale``. The tile's RTL did not change. Every timing and power figure below rests on the SRAMs'
typical-only views and, at the top, on the tile's timing model, and is an estimate.

The bench test
--------------

``stream_reset_word`` sends the strip of 16 by 4 pixels (1x1, G = 4, GO = 2) with its four buffer packets and two
weight packets, and asserts ``axis_rst_n`` for 16 cycles of each clock at a falling edge of ``core_clk`` a set number
of core cycles after the last weight beat was taken. Fourteen rounds take each lead from 23 to 29 cycles once in an
even and once in an odd core cycle, because the first result word is always written in cycles of one parity. A last
round holds ``m_axis_tready`` low until a completed strip of 10 beats fills the output path with its last word in the
output register and an ended strip's words behind it. After each reset the host writes ``STATUS`` until bit 12 reads
0, and any result beat before that status beat fails the test; the strip is then sent again and its 128 result beats
must match the model. Every bench entry now also fails when a status beat arrives inside an open result packet.

On the RTL before the mend (the commit's parent, its out bank in a private build) the entry failed at both grades:

.. code-block:: text

   BENCH FAIL stream_reset_word: status entry 1039 differs outside the issue span: expected tuser 1 tlast 1 data
     00000108000000000000000000000000, seen tuser 0 tlast 0 data 2c0f27f5f2cb2223273010e41cfde723 (at 1756.875 ns,
     core cycle 1931)
   BENCH FAIL stream_reset_word: status entry 649 differs outside the issue span: expected tuser 1 tlast 1 data
     00000108000000000000000000000000, seen tuser 0 tlast 0 data 0017e7e1954405051f11eae2f5dbd8d4 (at 1370.625 ns,
     core cycle 1643)

The first line is 1.1 GHz, the second 1.2 GHz. With failures made non-fatal, two or three rounds of each run leaked,
those whose reset reached the core in the cycle of the first word's write (an assertion 26 or 27 cycles after the
last weight beat), and the back-pressure round failed alone on every run. Eight seeds at each of five core periods
per grade (0.90 to 0.93 ns and 0.82 to 0.85 ns) failed every time before the mend and passed every time after it.
``signoff run --only lock,design,bench`` passed all 12 entries at both grades on the mended RTL; the entry takes
about 5 us of simulated time and its shared entry 18 us, under the bench's 30 us watchdog. The entry was not run on a routed netlist from before the mend, so that it finds
the window at gate level as well rests on the zero-delay netlists keeping the RTL's core-cycle timing.

Runs 65 and 66: the top at both grades
--------------------------------------

``make top-place top-cts top-grt top-route top-eco top-eco-slews top-eco-swaps top-eco-hold top-final top-views
TOP_CORES=8`` on cores 0 to 7 and, after ``make grade-tree``, the grade's counterparts with ``TOP_CORES=7`` on cores 8
to 14, from 04:41 on the tiles of run 58, with the earlier tops' build folders set aside. Synthesis changed only the
output bank (1,630 cells against 1,628). Global routing ended with no overflow at either grade (20.10% and 20.08% of
the routing resources).

The 1.1 GHz top (run 65) finished at 07:20. Detailed routing ended with 0 violations in 1 h 14 min at a peak of 19.8
GB, the slew stage found no net over the limit, the swap stage set 14 clock tap flavours and made no setup or hold
swap, and the hold ECO found no endpoint under its 5 ps margin:

.. code-block:: text

   [INFO FLW-0943] tile clock pins against target, after the swaps (ps): u_tile0 slow -4.9, u_tile0 fast +4.8,
     u_tile1 slow +0.5, u_tile1 fast +5.5, u_tile2 slow -5.3, u_tile2 fast +4.3, u_tile3 slow +0.4, u_tile3 fast +5.3
   [INFO FLW-0946] ECO: 0 hold swaps; worst hold at FF 9.8 ps, 0 endpoints left under 5 ps; worst setup at SS 14.3 ps
   cells 35717
   slvt_pct 21.6
   setup_wns_slow_ps 56.1
   hold_wns_fast_ps 10.7
   clock_core_clk_slow_ps latency 362.7 to 398.8, mean 384.6, 4733 registers

The grade's top (run 66) finished at 08:33. Detailed routing ended with 0 violations in 1 h 37 min. The slew stage
found one net over 320 ps on the extracted wires (``u_pkt_decode/net4230``, 111 loads, 324.4 ps at worst), gave 56 of
its loads to a buffer and routed the 10 nets that it touched again, 0 violations after the second optimization
iteration. The swap stage set 9 clock tap flavours and made no setup or hold swap, and the hold ECO found nothing to
do:

.. code-block:: text

   [INFO FLW-0943] tile clock pins against target, after the swaps (ps): u_tile0 slow +3.1, u_tile0 fast -0.3,
     u_tile1 slow -0.2, u_tile1 fast -2.4, u_tile2 slow +2.2, u_tile2 fast -1.2, u_tile3 slow -0.8, u_tile3 fast -3.0
   [INFO FLW-0946] ECO: 0 hold swaps; worst hold at FF 8.7 ps, 0 endpoints left under 5 ps; worst setup at SS 16.3 ps
   cells 35801
   slvt_pct 21.6
   setup_wns_slow_ps 17.3
   hold_wns_fast_ps 8.2
   clock_core_clk_slow_ps latency 377.1 to 416.0, mean 398.2, 4734 registers

Both tops' LEFs are byte for byte run 59's (MD5 10626c9b...). The 6_final.odb files have MD5 3e775959... (1.1 GHz)
and 53347268... (grade). The routed pictures are runs/tse_top_route.png and runs/grade1200/tse_top_route.png.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz, run 59
     - 1.1 GHz, run 65
     - grade, run 62
     - grade, run 66
   * - setup at SS, flow's final report (ps)
     - +18.8
     - +56.1
     - +4.0
     - +17.3
   * - hold at FF, flow's final report (ps)
     - +9.9
     - +10.7
     - +7.2
     - +8.2
   * - cells, spares included
     - 35,817
     - 35,717
     - 35,798
     - 35,801
   * - ECO cells (flavours, setup swaps, hold buffers, slew buffers)
     - 0 swaps
     - 14, 0, 0, 0
     - 26, 13, 1, 0
     - 9, 0, 0, 1
   * - ``core_clk`` latency at SS (ps)
     - 381.9 to 442.2
     - 362.7 to 398.8
     - 378.2 to 416.5
     - 377.1 to 416.0

Run 67: the sign-off at every configuration
-------------------------------------------

The tiles' sign-off reads the top's RTL and bench, so all four configurations ran on commit 9052e6b with
``SIGNOFF_ARGS="-j 7 --record"``: ``make tile-signoff`` and ``make grade-tile-signoff`` side by side (07:38 to
07:55), then ``make top-signoff`` (07:56 to 08:41) and ``make grade-top-signoff`` with ``-j 6`` (08:34 to 09:21),
with ``make project-checks`` and ``make grade-checks`` beside them.

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_tile_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 1871 s
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  gatesim      24 of 24 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 2450 s
   SIGNOFF PASS tse_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both tiles gave every figure of run 61 again. The 1.1 GHz top: setup +56.1 ps at SS, hold +8.4 ps at FF in
``shift`` (+9.4 ps in ``func``), IR 1.00% VDD and 1.19% VSS, workload power with the tiles 207.0 mW, 30,824 logic
cells of the top's own and 121,536 over all levels, lines 99.50%, branches 99.47%, mutants 93.3% of all and 100% of
control with survivors 11 and 30 (design review M1, M2). The grade's top: setup +17.3 ps at SS, hold +9.0 ps at FF, IR 1.13% VDD and 1.30% VSS, 226.1 mW, 30,826
logic cells of the top's own and 121,538 over all levels, coverage and mutants as at 1.1 GHz. Against runs 61 and 64
the grade top's setup rose from +4.0 to +17.3 ps and the 1.1 GHz top's from +43.1 to +56.1 ps, where runs/signoff.csv
took the new figures. The gate-level simulation ran
``stream_reset_word`` on both netlists of each top from three random starts and from all ones.

``make project-checks`` passed: utilization 55.8%, channel 6.024 um, SLVT (tile 20.1%, top 21.6%), flat timing
(setup +35.5 ps, where the tiles' own paths bind, hold +9.4 ps, tile inputs +41.8 ps at worst at FF), spares (540 in
the tile, 882 at the top), tile clock pins (SS -5.3 to +0.5 ps, FF +4.3 to +5.5 ps), scan shift through every chain
of both levels, four-state, and the BIST through the TAP on the final netlists (``BIST NETLIST PASS tse_top: 61
runs, 60 planted faults each flagged alone``, every run's cycles to done as before). ``make grade-checks`` passed on the grade: utilization 56.8%, SLVT (tile 21.7%, top 21.6%),
flat timing (setup +17.3 ps, hold +9.0 ps, tile inputs +35.6 ps at worst at FF), spares, tile clock pins (SS -0.8 to
+3.1 ps, FF -3.0 to -0.3 ps), scan shift, BIST through the TAP and four-state. ``make ir-maps`` and ``make
grade-ir-maps`` drew both tops' IR maps from this run, and doc/bist_results.rst took both tops' netlist tables; the
tiles' maps and pictures did not change.

Not run again: the checks' failing cases (``make check-cases``, ``make grade-checks-cases``), whose scripts and
inputs did not change, and the CI steps outside the sign-off, of which ``make four-state``, ``make trst-rule-fault``,
``make tile-monitor``, ``make tile-monitor-cases`` and ``make grade-four-state`` were run on the mended tree and
passed.

A CI rehearsal of commit 9052e6b (``.ci/run`` on a clean clone with an empty home folder, pinned to nine cores beside
the sign-off) passed 29 of 29 steps.
