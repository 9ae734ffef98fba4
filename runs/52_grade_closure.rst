Runs 52 to 56: the 1.2 GHz grade built through its make targets and signed off, and the 1.1 GHz part checked
============================================================================================================

Run 52 took the grade's top through every stage of its make targets on the grade tile's own views and layout; run 53
ran the sign-off command on both grade configurations with ``--record`` and the project's checks on the grade; run 54
rebuilt the 1.1 GHz part from the same tree, to see that the shared constraints and flow scripts, now parameterized
for the grade, still build release 1.4's databases; run 55 read run 41's databases with the 1.1 GHz sign-off
configurations as they now stand. Every timing and power figure rests on the SRAMs' typical-only
views and, at the top, on the tile's timing model, and is an estimate.

Run 52: the grade's top on the grade's tile
-------------------------------------------

``make grade-top-place grade-top-cts grade-top-grt grade-top-route grade-top-eco grade-top-eco-slews
grade-top-eco-swaps grade-top-eco-hold grade-top-final grade-top-views TOP_CORES=8``, one target a make, from an
empty build/tse_top_1200 (02:22 to 03:51), on the grade tile in build/tse_tile_1200, which is run 45's tile and what
``make grade-tile-place grade-tile-final`` build, with its views from ``make grade-tile-views``. The trial top of run
47 had read release 1.4's tile views; this one reads the grade's, whose slow view gives the tile an insertion delay
of 181.8 ps against 186.2 ps.

At the clock tree step the flow's repair reported the worst path into ``u_tile0/scan_in[0]``, -84.9 ps before and
-18.6 ps after it, and the stage ended at -14.9 ps on that path. The cause is the flow's own merged mode, which is
neither ``func`` nor ``shift``: it gives the scan inputs 40% of the functional core period (333.2 ps at 0.833 ns,
363.6 ps at 0.909 ns), and the path from ``scan_in[0]`` through its port buffer to tile 0's pin has 92 ps of slew at
the pin, where the tile model's setup is 168.1 ps. The sign-off times that path in ``shift`` at 10 ns and bounds it
by ``set_max_delay`` in ``func`` (run 53: the worst setup of the whole top is +324.9 ps in ``shift`` and +12.2 ps
in ``func``, on the requantizer), so the flow's -14.9 ps asks for nothing that the sign-off checks. The next worst
in the merged mode at that step was the requantizer at +13.7 ps.

Detailed routing ended with 0 violations. The slew stage found no net over 320 ps. The swap stage moved the tile clock
pins from -7.4 to -6.7 ps at SS and +3.1 to +3.4 ps at FF as routed to the figures below, and took 26 setup paths
under its 12 ps margin at SS with 7 swaps; the hold ECO found no endpoint under its 5 ps margin (worst hold at FF
+8.7 ps) and wrote nothing. The final report (mode ``func``):

.. code-block:: text

   cells 35805
   slvt_pct 21.0
   setup_wns_slow_ps 12.2
   hold_wns_fast_ps 8.7
   clock_core_clk_slow_ps latency 356.2 to 409.2, mean 383.8, 4729 registers
   macro_tap_slow_ps u_out_bank/u_even/u_macro 327.6, 60.2 ahead of its 159 registers
   macro_tap_slow_ps u_out_bank/u_odd/u_macro 327.6, 62.7 ahead of its 159 registers
   macro_tap_slow_ps u_weight_bank/u_high/u_macro 326.6, 61.9 ahead of its 295 registers
   macro_tap_slow_ps u_weight_bank/u_low/u_macro 331.0, 61.9 ahead of its 295 registers

The databases' MD5 sums, for the grade's release run to compare with: the grade tile's 3_place.odb 68a837b5...,
6_final.odb 95127bd8...; the grade top's 6_final.odb b51965a4.... The top's LEF from ``make grade-top-views`` is byte
for byte release 1.4's (run 41). The grade tile's LEF differs
from release 1.4's only in the lower edge of its implant obstructions (0.607 against 0.481 um). The routed picture is
runs/grade1200/tse_top_route.png, and the tile's runs/grade1200/tse_tile_route.png (run 45).

Run 53: the sign-off and the project checks of the grade
--------------------------------------------------------

``make grade-tile-signoff SIGNOFF_ARGS="--record -j 4"`` and then ``make grade-top-signoff SIGNOFF_ARGS="--record -j
8"`` (the top's sign-off reads the tile's), then ``make grade-checks``, ``make grade-checks-cases``, ``make
grade-ir-maps IR_RUN='run 53, 1.2 GHz grade'``, ``make grade-pictures`` and ``make grade-bist-doc``. Their verdicts:

.. code-block:: text

   SIGNOFF PASS tse_tile_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_pixel_cycles=288 bench_mac_rows=8 synth_cells=33938 die_area_um2=59594 core_area_um2=59594
     cell_area_um2=5256.4 wire_length_um=3.3653e+05 power_mw=226.14 period_ns=0.833 setup_slack_ns=0.012221
     hold_slack_ns=0.008721 timed_endpoints=28656 exceptions=14 excepted_endpoints=1752 max_delays_ns=0.8
     pixel_cycles_at_8_rows=288
   grade checks passed

``record`` is not applicable under ``--record``, which wrote the rows of tse_tile_1200 and tse_top_1200 into
runs/signoff.csv; a sign-off without it compares the figures with those rows.

.. list-table::
   :header-rows: 1

   * - figure
     - tse_tile_1200
     - tse_top_1200
   * - setup at SS, ``func`` (sign-off)
     - +20.2 ps, ``weight[5][7]`` to ``product[5][14]`` of column 1
     - +12.2 ps, the requantizer's ``scale[0]`` to lane 1's ``low0[15]``
   * - hold at FF, both modes (sign-off)
     - +3.7 ps, ``wgt_data[29]`` to ``weight_word[29]``
     - +8.7 ps, the requantizer's ``shift0[5]`` to ``shift1[5]``
   * - flat timing, both levels' netlists and parasitics
     - -
     - setup at SS +12.2 ps (``func``), +324.9 ps (``shift``); hold at FF +8.7 ps in both; tile inputs at FF +42.2,
       +43.9, +44.2 and +46.9 ps for tiles 0 to 3
   * - workload power at TT
     - 43.92 mW
     - 226.14 mW with its tiles
   * - static IR drop, VDD and VSS
     - 0.453%, 0.457% (limit 0.6%)
     - 1.091%, 1.298% (limit 1.8%)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.49%, 99.45%
   * - mutants, all and control
     - 96.7%, 95.0% (survivors 7 and 103)
     - 93.3%, 95.0% (survivors 11, 30 and 108)
   * - bench, gatesim
     - 15 of 15, 24 of 24
     - 17 of 17, 24 of 24
   * - utilization (spares included), SLVT
     - 56.8% against 56.0 +- 1.5%, 21.7%
     - 21.0%
   * - tile clock pins against target
     - -
     - SS -2.4 to -1.7 ps, FF +2.5 to +2.8 ps
   * - channel, spares
     - spares 540 in 10 islands
     - channel 6.024 um; spares 882 in 21 islands
   * - scan shift
     - 4 chains of 521 and 522
     - 8 chains: 2,084, 2,088, 2,088, 2,088, 2,364, 2,365, 1,358, 64
   * - BIST through the TAP on the final netlists
     - -
     - 61 runs, 60 planted faults each flagged alone (doc/bist_results.rst)

The rtl check rests on random cycles for 51 of 7,003 compare points in the tile and 8 of 22,037 at the top, as in
the 1.1 GHz part. The four-state reset simulation passed on the grade's RTL. ``make grade-checks-cases`` saw the
spare check fail on the grade tile without island 0, the tile clock pin check fail on a copy of run 52's swap log
with tile 1 10.4 ps late at FF and on one without the line, and scan shift fail on the grade tile's netlist with a
moved scan input and with a scan enable tied low.

Each grade limits file against the locked file of its level (``make grade-limits-check``):

.. code-block:: text

   signoff/tse_tile_1200.limits.toml against signoff/tse_tile.limits.toml: 2 entries differ
     power.macro_mw.fakeram_256x64: 4.0 -> 4.36  (as the plan gives it)
     timing.clock[0].period_ns: 0.909 -> 0.833  (as the plan gives it)
   signoff/tse_top_1200.limits.toml against signoff/tse_top.limits.toml: 4 entries differ
     power.macro_mw.fakeram_256x128: 7.0 -> 7.64  (as the plan gives it)
     power.macro_mw.fakeram_256x64: 4.0 -> 4.36  (as the plan gives it)
     timing.clock[0].period_ns: 0.909 -> 0.833  (as the plan gives it)
     timing.max_delay_ns: 0.9 -> 0.8  (as the plan gives it)

The project's scan shift check had read only the SDC that it was given and stubbed every ``source``, so on the
grade's SDC, which sources the 1.1 GHz SDC, it found no clock and failed. It now reads a sourced file whose name
ends in ``.sdc`` and still stubs the sign-off's helper; on the 1.1 GHz SDCs it reads the same clocks as before.

``make grade-checks-cases`` first passed the scan shift check on its moved scan input: the case generator counted
spare flip-flops, so the 100th scan flip-flop in file order was ``spare_1_flop_4``, whose scan input is tied, and
the copy was the same circuit. Release 1.4's tile netlist gives the same, so ``make scan-shift-faults`` had not seen
the check fail since release 1.2 added spares, and CI did not run it. The generator now skips spares and refuses a
change that changes nothing; on the grade's tile, release 1.4's and run 54's placed tile the moved scan input breaks
a chain (``chain scan_in[0] breaks after 419 flip-flops`` on the grade's) and the tied scan enable gives wrong bits,
and CI runs the case on the placed tile (design review S3).

The IR maps are runs/grade1200/tse_tile_ir_vdd.png, tse_tile_ir_vss.png, tse_top_ir_vdd.png and tse_top_ir_vss.png.

Run 54: the 1.1 GHz tile from the same tree
-------------------------------------------

``make tile-place tile-final tile-views TILE_CORES=4`` into a build folder of its own, on the tree of run 52 with
this session's changes to the checks (none reads or writes a database): 3_place.odb (MD5 95158395...) and
6_final.odb (696105b8...) are byte for byte run 41's, and so are the three Liberty views. Then ``make top-place
top-cts top-grt top-route top-eco top-eco-slews top-eco-swaps top-eco-hold top-final TOP_CORES=8`` on those views
into a build folder of its own (04:18 to 06:14): the routed 5_2_route.odb, the ECO's 5_4_eco.odb and the final
6_final.odb (9b3264ac...) are byte for byte run 41's, the slew stage again splitting the same 3 nets. Revision 1 was
not rebuilt; its inputs are this database and the unchanged eco/rev1 scripts.

Run 55: the 1.1 GHz configurations on run 41's databases
--------------------------------------------------------

The 1.1 GHz configurations now take their feed points and modes from the shared signoff/tse_tile.common.toml and
signoff/tse_top.common.toml, and the top's mode SDC from a variable. ``signoff run`` on each of signoff/tse_tile.toml,
signoff/tse_top.toml and signoff/tse_top_rev1.toml, from a checkout of commit 96db072 whose build folder is run 41's,
``--only corners,parasitics,slack,clocks,electrical,constrained,exceptions,sdc,power,ir`` (and ``frozen`` on revision
1) with ``--out`` of their own, gives every item word for word as run 41's reports: 120 of 120 at the tile, 141 of
141 at the top and 166 of 166 on revision 1.

.. code-block:: text

   figures: power_mw=40.174 period_ns=0.909 setup_slack_ns=0.03553 hold_slack_ns=0.006047 timed_endpoints=9140 exceptions=4 excepted_endpoints=0
   figures: power_mw=207.03 period_ns=0.909 setup_slack_ns=0.019469 hold_slack_ns=0.008471 timed_endpoints=28620 exceptions=14 excepted_endpoints=1752 max_delays_ns=0.9
   figures: power_mw=207.05 period_ns=0.909 setup_slack_ns=0.019716 hold_slack_ns=0.008471 timed_endpoints=28652 exceptions=14 excepted_endpoints=1752 max_delays_ns=0.9

Run 56: the grade's release bars
--------------------------------

``signoff run signoff/tse_tile_1200.toml --release -j 6`` on commit 63cbc1e and ``signoff run
signoff/tse_top_1200.toml --release -j 12`` on commit 9bc0b14, each with ``--out`` of its own, on run 53's
databases, to see the release bars before the release run. Each record was compared with the rows that run 53 wrote:

.. code-block:: text

   SIGNOFF PASS tse_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tse_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are not the release: release 1.5's ``--release`` runs come after its release run, on the commit that holds
its figures.
