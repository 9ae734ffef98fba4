Runs 57 to 64: three faults of the top's RTL mended, and the top laid out again at both grades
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

Lines 99.50%, branches 99.47%, mutants 93.3% of all (28 of 30, one more proved equivalent) and 100% of control (20
of 20). The sign-off draws its mutants from the design, so the changed RTL gives a new draw: survivors 11 and 30 are
again design review rows M1 and M2, and the mutant of row M3 (tile 3's engine done early) is not in this draw, whose
number 108 is a caught control mutant of tile 0's March engine. The 12 entries took 6.2 s of simulation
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

Run 58: both grades' tiles on a new machine
-------------------------------------------

``make tile-place tile-final tile-views TILE_CORES=4`` and, beside it, ``make grade-tree`` then ``make
grade-tile-place grade-tile-final grade-tile-views TILE_CORES=4``, each pinned to four cores, from an empty build
folder (15:01 to 16:55). The tile's RTL and scripts did not change, and both came out byte for byte as before:

.. code-block:: text

   95158395778aa39fa8985c82abf754f6  tse_tile/results/3_place.odb        (run 41)
   696105b8a40f2841cd2dfc60ca074f16  tse_tile/results/6_final.odb        (run 41)
   68a837b5140eaacf88ff3fa6c1573ea5  tse_tile_1200/results/3_place.odb   (run 45)
   95127bd8b5b4db0de5081ddd8a792f5e  tse_tile_1200/results/6_final.odb   (runs 45 and 52)

Runs 59 and 60: the top at both grades
--------------------------------------

``make top-place top-cts top-grt top-route top-eco top-eco-slews top-eco-swaps top-eco-hold top-final top-views
TOP_CORES=8`` on cores 0 to 7, and ``make grade-tree`` then the grade's counterparts with ``TOP_CORES=7`` on cores 8
to 14, from 16:55, on the tiles of run 58. Placement and the clock tree step went as in runs 41 and 52. After the
tree the 1.1 GHz top's flow read +8.28 ps of setup and +11.21 ps of hold in its merged mode; the grade's repair
left ``u_tile0/scan_in[0]`` at -31.4 ps in the merged mode, which times the scan inputs at 40% of the functional
period, against -14.9 ps in run 52 (design review S2: neither sign-off mode times the path so). Global routing ended
with no overflow at either grade (the top's 20.1% and the grade's 20.0% of the routing resources used).

Both detailed routes ran slowly beside the tiles' sign-off and the function checks, at 18 to 19 GB each. The grade's
was stopped at 19:03 in its first optimization iteration (3,546 violations at 80% of it), to give the cores and memory
to a CI run; the grade's top restarts from its saved 5_1_grt.odb with ``make grade-top-route`` and the stages after
it.

The 1.1 GHz top (run 59) finished at 19:36: detailed routing ended with 0 violations after 1 h 18 min, the slew
stage found no net over the limit, the swap stage made no setup or hold swap (worst setup at SS +18.8 ps, worst hold
at FF +9.9 ps, no endpoint under its margins) and set the tile clock H's and the low weight macro tap's flavours, and
the hold ECO had nothing to do. The final report (mode ``func``) and the swap stage:

.. code-block:: text

   cells 35817
   slvt_pct 21.4
   hold_wns_fast_ps 9.9
   clock_core_clk_slow_ps latency 381.9 to 442.2, mean 405.5, 4733 registers
   macro_tap_slow_ps u_out_bank/u_even/u_macro 334.3, 59.1 ahead of its 159 registers
   macro_tap_slow_ps u_out_bank/u_odd/u_macro 332.9, 64.7 ahead of its 159 registers
   macro_tap_slow_ps u_weight_bank/u_high/u_macro 335.7, 60.7 ahead of its 295 registers
   macro_tap_slow_ps u_weight_bank/u_low/u_macro 339.7, 62.6 ahead of its 295 registers
   [INFO FLW-0943] tile clock pins against target, after the swaps (ps): u_tile0 slow -1.7, u_tile0 fast +4.7,
     u_tile1 slow -2.5, u_tile1 fast +4.6, u_tile2 slow -4.6, u_tile2 fast +1.6, u_tile3 slow -3.2, u_tile3 fast +3.9
   [INFO FLW-0946] ECO: 0 hold swaps; worst hold at FF 9.9 ps, 0 endpoints left under 5 ps; worst setup at SS 18.8 ps

The routed picture is runs/tse_top_route.png. The top's 6_final.odb has MD5 2fd8e247....


Run 61: the sign-off
--------------------

``make tile-signoff SIGNOFF_ARGS="--record -j 3"`` and then ``make grade-tile-signoff SIGNOFF_ARGS="--record -j 3"``
on the tiles of run 58: SIGNOFF PASS at ``tse_tile`` and ``tse_tile_1200``, 28 checks each, with every figure that
runs/signoff.csv records equal to runs 41 and 53 (the file did not change): setup +36 and +20 ps at SS, hold +6 and
+4 ps at FF, IR 0.43% and 0.46%, workload power 40.2 and 43.9 mW.

``make top-signoff SIGNOFF_ARGS="--record -j 7"`` on run 59's top, after the tile's (19:37 to 20:17):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  ir           2 of 2 items passed, 1047 s
   PASS  rtl          7 of 7 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1830 s
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +43.1 ps at SS (``u_requant/scale[8]`` to ``u_requant/g_lane[0].high3[14]``), hold +9.9 ps at FF in both
modes, IR 1.00% VDD and 1.19% VSS, workload power with the tiles 207.1 mW, 30,814 logic cells of the top's own and
121,526 over all levels. The crossings check passes the BIST status entries as they now stand. runs/signoff.csv took
the top's new figures against release 1.4's (setup 19.5 to 43.1 ps, hold 8.5 to 9.9 ps, power 207.03 to 207.10 mW,
wire 335,493 to 335,866 um).

``make project-checks`` on the same databases: utilization, channel (6.024 um), SLVT (tile 20.1%, top 21.4%), flat
timing (setup +35.5 ps, where the tiles' own paths bind, hold +9.9 ps, tile inputs +42.4 ps at worst at FF), the
spare check (540 in the tile, 882 at the top, every register within 28.7 um of an island), the tile clock pins, scan
shift through every chain of both levels and four-state all passed, and so did the BIST through the TAP on the final
netlists: ``BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged alone``, every run's cycles to done as
in release 1.4 (doc/bist_results.rst takes the new netlists' table; the grade's part is still run 53's).

Run 62: the grade's top from run 60's global routing
----------------------------------------------------

``make grade-top-route grade-top-eco grade-top-eco-slews grade-top-eco-swaps grade-top-eco-hold grade-top-final
grade-top-views TOP_CORES=7`` on cores 0 to 6, from run 60's saved 5_1_grt.odb in the same build folder (21:42 to
23:32), with a CI run of commit 9a1f03e on cores 8 to 14 beside it (29 of 29 steps passed). Detailed routing went as
run 60's had up to its stop (3,546 violations at 80% of the first optimization iteration) and ended with 0
violations after four optimization iterations, in 1 h 18 min at a peak of 19.7 GB. The port stage added nothing,
and the slew stage found no net over 320 ps on the extracted wires. The swap stage set the tile clock H's and the
low weight macro tap's flavours (26 cells), then swapped 13 cells for setup in two rounds, 71 paths under its 12 ps
margin before and one after, and none for hold. The hold ECO placed one buffer, ahead of
``u_out_bank/tx_data[75]``'s scan input (2.2 ps of hold), and routed it with 0 violations:

.. code-block:: text

   [INFO FLW-0943] tile clock pins against target, after the swaps (ps): u_tile0 slow -0.8, u_tile0 fast -0.5,
     u_tile1 slow +1.1, u_tile1 fast +1.9, u_tile2 slow -1.9, u_tile2 fast -1.7, u_tile3 slow +0.7, u_tile3 fast +1.6
   [INFO FLW-0945] ECO: 13 setup swaps; worst setup at SS 4.0 ps, 1 endpoints left under the margin
   [INFO FLW-0940] ECO: 1 hold buffers placed, every other cell where it was
   cells 35798
   slvt_pct 21.5
   setup_wns_slow_ps 4.0
   hold_wns_fast_ps 7.2
   clock_core_clk_slow_ps latency 378.2 to 416.5, mean 399.3, 4734 registers

The top's 6_final.odb has MD5 311763c0.... Its LEF from ``make grade-top-views`` is byte for byte run 59's (MD5
10626c9b...). The routed picture is runs/grade1200/tse_top_route.png.

Run 63: the grade top's sign-off fails in gate-level simulation
---------------------------------------------------------------

``make grade-top-signoff SIGNOFF_ARGS="--record -j 7"`` on cores 0 to 6 and ``make grade-checks`` on cores 7 to 14
(23:32 to 00:15). Every check but one passed:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1013 s
           fail final/test=reset_idle_packet,packet_order,cases=: fails from seed1: BENCH FAIL reset_idle_packet:
           watchdog after 40000 ns: input entry 150, output entry 1, paused 0 (at 40100.000 ns, core cycle 48082)
   SIGNOFF FAIL tse_top_1200 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt,
     faults, record

The same entry passed on the synthesized netlist at all four starts and on the routed one from all ones and seeds 2
and 3. Outside the repository, the sign-off's own simulation builds were run again at more seeds: the routed grade top
failed at 5 of 24 (seeds 1, 7, 14, 19 and 20), the synthesized one at 1 of 24, run 59's routed 1.1 GHz top at 1 of
24 and the RTL with random initial values at 2 of 64, always at the same place. A trace of the RTL at seed 51 showed
the cause: the test started its feeder before the power-up reset, so its first header was presented while
``axis_rst_n`` was low; the stream side's ready register came up 1, the bench counted a handshake in the first cycle
of ``axis_clk``, and the stream side, in reset from that edge, dropped the beat. The configuration's first word
(layer 0's ``SHAPE``) was lost, the layer's ``RUN`` was refused with ``err_desc``, and the bench waited for its output.
The interface holds ``s_axis_tready`` low only from the third cycle after ``axis_rst_n`` falls, and AXI4-Stream asks a
source to hold valid low while the reset is asserted, so the fault is the bench's (design review U5). Commit 0906cd4
presents the first header from the first edge of ``axis_clk`` after ``axis_rst_n`` rises, still 40 cycles before the
core's release; 200 RTL seeds and 48 seeds on each routed top then passed.

``make grade-checks`` passed on the new grade top: tile utilization 56.8%, SLVT (tile 21.7%, top 21.5%), flat timing
(setup +4.0 ps at SS, hold +8.9 ps at FF, tile inputs +32.3 ps at worst at FF), the spare check (882 at the top),
the tile clock pins (SS -1.9 to +1.1 ps, FF -1.7 to +1.9 ps), scan shift through every chain of both levels, BIST
through the TAP on the final netlists (``BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged
alone``) and four-state. doc/bist_results.rst takes the grade's new table, whose cycles did not change.

Run 64: both tops signed off on the corrected bench
---------------------------------------------------

``make grade-top-signoff SIGNOFF_ARGS="--record -j 7"`` on cores 0 to 6 and ``make top-signoff
SIGNOFF_ARGS="--record -j 7"`` on cores 7 to 13, on commit 0906cd4 (00:24 to 01:05), after the tiles' sign-off of run
61, and ``make grade-checks-cases`` beside them:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 858 s
   PASS  mutants      2 of 2 items passed, 1891 s
   PASS  drc          3 of 3 items passed, 2391 s
   SIGNOFF PASS tse_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ...
   PASS  gatesim      24 of 24 items passed, 1115 s
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The grade's top: setup +4.0 ps at SS (``u_requant/scale[11]`` to ``u_requant/g_lane[0].high3[14]``), hold +8.9 ps
at FF, IR 1.09% VDD and 1.30% VSS, workload power with the tiles 226.2 mW, 30,816 logic cells of the top's own and
121,528 over all levels, lines 99.50%, branches 99.47%, mutants 93.3% of all and 100% of control with survivors 11
and 30 (design review M1, M2). The 1.1 GHz top gave every figure of run 61 again (setup +43.1 ps, hold +9.9 ps, IR
1.00% and 1.19%, 207.1 mW), so its rows of runs/signoff.csv did not change; the grade's rows took run 64's figures
against run 53's (setup 12.2 to 4.0 ps, hold 8.7 to 8.9 ps, power 226.14 to 226.19 mW). ``make grade-checks-cases``
saw the spare check, the tile clock pin check and scan shift fail on their bad inputs. ``make grade-ir-maps`` drew
the grade top's IR maps from this run; the grade tile's are run 53's, whose figures run 61 gave again.
