1.2 GHz grade: trials at 0.833 ns
=================================

Runs 44 to 50 are the grade's trials at 0.833 ns, before any RTL of the grade was written except for run 50. Run 44
is the first: synthesis and placement of both levels at 0.833 ns from revision 1's RTL as it
is, in the grade's tree (``make grade-tile-place``, ``make grade-top-place``), with scan flip-flops, clock gates, OCV
and uncertainty in, then the clock tree step of each. The top read release 1.4's tile views (run 41), since no grade
tile was routed. Both ran side by side at four and eight threads. The stage figures come from ``make
grade-tile-stages`` and ``make grade-top-stages`` (scripts/stage_paths.tcl), at SS in ``func``. Release 1.4's routed
databases of run 41 were timed the same way at both periods to give the starting point and the change from each stage
to the extracted result. Runs 45 and 46 route the tile, run 47 routes the top, runs 48 and 49 try two remedies at the
top's tree step, run 50 is the grade's bench on its RTL and run 51 the whole sign-off of run 45's tile.

Tile
----

.. list-table:: Worst setup slack at SS into each tile stage (ps)
   :header-rows: 1

   * - stage
     - run 41 placed, 0.909 ns
     - run 41 routed, 0.909 ns
     - run 41 routed, 0.833 ns
     - trial placed, 0.833 ns
     - trial after the tree, 0.833 ns
   * - E1, macro inputs
     - +367.0
     - +238.8
     - +162.8
     - +276.1
     - +186.9
   * - E2, SRAM read into the operands
     - +376.4
     - +430.6
     - +354.6
     - +270.9
     - +331.0
   * - E2, activation operands (source select)
     - +337.8
     - +271.8
     - +195.8
     - +190.8
     - +125.5
   * - E3, products
     - +24.6
     - +35.9
     - -40.1 (86 endpoints)
     - -59.3 (7)
     - +5.9
   * - E4, column sums
     - +63.3
     - +48.5
     - -27.5 (3)
     - +7.4
     - +4.6
   * - E5, accumulators
     - +80.1
     - +35.5
     - -40.5 (25)
     - +26.0
     - +9.0

The placed trial has 26,197 cells and 3,230.1 um2 of cells, 53.8% of the core less macros, against 25,747 and
3,194.4 um2 (53.2%) for run 41's placed tile. After the tree and its repair (249 cells resized, 212 of them to a
faster flavour, 764 hold delay cells) it holds 3,354 um2, 0.8 points over run 41's tree step, with 20.4% of its cells
SLVT. The headroom to the utilization check's 57.5% ceiling is about 1.7 points on the routed tile.

Each of E3, E4 and E5 ends in a ripple chain. On run 41's routed tile at 0.833 ns the worst E5 path runs from
``column_sum[0]`` through 14 ``MAJx2`` cells in a row to ``accumulator[30]``, and E3 ends in five. Yosys maps every
adder as a Kogge-Stone prefix tree, but abc's speed script recovers area on every cone shorter than a module's longest
path, which in the array is the multiplier, and so turns the adders behind it into ripple chains. The same
accumulator add synthesized on its own takes 11 cells and 410 ps against 20 cells and 696 ps inside the array (unit
synthesis at SS without wires). ``ABC_CLOCK_PERIOD_IN_PS`` does not change the netlist, since the script never uses
the delay target.

Three other remedies were placed from the same RTL in scratch trees that the repository does not hold, and the tile
was routed twice, with the flow's 10 ps setup repair margin (run 45) and with 25 ps (run 46):

.. list-table::
   :header-rows: 1

   * - remedy
     - placed WNS
     - E3 / E4 / E5 after the tree
     - E3 / E4 / E5 routed
     - utilization, SLVT
   * - none (runs 44 and 45)
     - -59.3 ps
     - +5.9 / +4.6 / +9.0 ps
     - +20.2 / +33.3 / +29.3 ps
     - 56.8%, 21.7% (routed)
   * - setup repair margin 25 ps (run 46)
     - -59.3 ps
     - +18.9 / +20.4 / +24.9 ps
     - +33.9 / +47.4 / +39.7 ps
     - 57.1%, 22.8% (routed)
   * - Yosys booth encoding of the multipliers
     - +46.2 ps
     - +6.2 / +29.5 / +91.0 ps
     - not routed
     - 51.0%, 26.2% (tree step)
   * - booth encoding, no SLVT in synthesis
     - -72.3 ps
     - not run
     - not routed
     - 50.4%, 0% (placed)
   * - column tree and accumulator add in modules of their own
     - +4.6 ps
     - not run
     - not routed
     - 57.2%, 23.6% (placed)

Utilization at the tree step and at placement counts every standard cell but taps and fill over the 6,009 um2 of core
less macros; the routed figures are the final report's, on the utilization check's definition. Booth encoding removes
9% of the tile's cells, which would leave the routed tile near 52%, below the check's band, and puts a quarter of its
cells on SLVT. Separate modules give every adder its own prefix tree and add 208 um2 (3.5 points) at placement, past
the ceiling once routed. The 25 ps margin gains 14 ps for 0.3 points of utilization and 1.1 points of SLVT.

Run 45 is the grade's tile as the grade's flow builds it, with no change: 0 routing violations, and the sign-off's
timing groups (``signoff run signoff/tse_tile_1200.toml --only corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``) pass on it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 50 s
   figures: period_ns=0.833 setup_slack_ns=0.020199 hold_slack_ns=0.003677 timed_endpoints=9140 exceptions=4 excepted_endpoints=0

The tree step's estimate read E3, E4 and E5 14, 29 and 20 ps worse than the extraction in run 45. In run 41 at
0.909 ns it read E3 and E4 22 and 32 ps worse and E5 13 ps better (+13.4, +16.3 and +48.5 ps at the tree step,
+35.9, +48.5 and +35.5 ps extracted). The taps of run 45 lead their registers by 49.7 to 64.8 ps at SS and 28.2 to
37.7 ps at FF, as in run 41. The picture is runs/tse_tile_1200_trial_route.png.

Top
---

.. list-table:: Worst setup slack at SS into each unit of the top (ps)
   :header-rows: 1

   * - unit
     - run 41 placed, 0.909 ns
     - run 41 after the tree, 0.909 ns
     - run 41 routed, 0.909 ns
     - run 41 routed, 0.833 ns
     - trial placed, 0.833 ns
     - trial after the tree, 0.833 ns
   * - requantizer
     - +94.6
     - +63.3
     - +19.5
     - -56.5 (44)
     - +62.6
     - +39.9
   * - sequencer
     - +117.8
     - +92.6
     - +59.2
     - -16.8 (3)
     - +76.7
     - +50.5
   * - issue broadcast into the tiles
     - +303.8
     - +211.8
     - +189.9
     - +113.9
     - +248.2
     - +149.7
   * - weight broadcast into the tiles
     - +387.1
     - not read
     - +278.1
     - +202.1
     - +276.4
     - +156.2
   * - drain from the tiles
     - +538.3
     - not read
     - +395.5
     - +319.5
     - +311.2
     - +235.0
   * - weight bank SRAM inputs
     - +345.5
     - not read
     - +217.8
     - +141.8
     - +196.3
     - +81.2
   * - crossings (``set_max_delay``)
     - +598.4
     - not read
     - +555.0
     - +455.0
     - +501.9
     - +446.6

Every other unit keeps more than 90 ps at 0.833 ns on run 41's routed top. The placed trial has 33,870 cells of its
own (run 41's placed top 33,664 with revision 0), 6,256 flip-flops and 20 clock gates, 21.3% SLVT (21.1%), and WNS
+62.6 ps (+94.6 ps). Booth encoding made the top worse (requantizer +25.2 ps placed, 1,134 more cells), since the
requantizer's byte products are unsigned.

The requantizer's worst path on run 41's routed top at 0.833 ns starts at ``scale[14]``, which drives the sixteen byte
products of both lanes through three buffers (``BUFx3``, ``BUFx10``, ``BUFx16f``, 151 ps) before its first gate, and
it is launched on the register tree at 411.7 ps and captured behind the product stage's clock gate at 361.5 ps, 33 ps
against it after the common path. From the tree step to the extracted top run 41's requantizer lost 44 ps and its
sequencer 33 ps, so the trial's +39.9 ps would be about -4 ps routed. The sequencer's worst path is a decode of
``wr_req_bank`` that fans out through two buffers to 35 and 32 loads, and the trial's +50.5 ps would be about +17 ps.

The first draft of the grade's plan took the requantizer's -56.5 ps as the cause of a change: a copy of the pair's
scale in each lane, on a clock gate of its own. The review of that draft (design review T1) pointed out that the grade's
own top, repaired at 0.833 ns, stands near -4 ps by run 41's loss, as the tile does. Both were then tried:

.. list-table::
   :header-rows: 1

   * - top
     - placed requantizer
     - after the tree, requantizer / sequencer
     - routed and extracted
   * - revision 1's RTL, the 1.1 GHz flow (runs 44 and 47)
     - +62.6 ps
     - +39.9 / +50.5 ps
     - +12.9 / +18.6 ps; setup +12.9 ps at SS, hold +6.6 ps at FF
   * - setup repair margin 50 ps (run 48)
     - +62.6 ps
     - +51.8 / +50.5 ps
     - stopped in detailed routing, to free the cores for CI
   * - a copy of the scale in each lane, on its own clock gate (run 49)
     - +48.5 ps
     - +41.6 / +45.9 ps
     - not routed

Run 47 took run 44's top through global and detailed routing and the flow's ECO stages: the slew stage found no net
over 320 ps, the swap stage left setup at SS with one endpoint under its 12 ps margin (5 swaps), and the hold ECO
buffered one endpoint (``u_mbist/bist_fail[4]``, -1.2 ps at FF) and routed only its nets. Its final report:

.. code-block:: text

   cells 35885
   slvt_pct 20.9
   setup_wns_slow_ps 12.9
   hold_wns_fast_ps 6.6

with 4,728 core registers at 365.6 to 407.4 ps of latency at SS and the SRAM taps 58.9 to 64.1 ps ahead. The weight
bank's SRAM inputs read +53.8 ps and the drain +251.2 ps. The sign-off's timing groups (corners, parasitics, slack, clocks, electrical,
constrained, exceptions) pass on it with release 1.4's tile views:

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.012893 hold_slack_ns=0.006634 timed_endpoints=28652 exceptions=14 excepted_endpoints=1752 max_delays_ns=0.8

The picture is runs/tse_top_1200_trial_route.png, with the tiles as
abstracts and the spare islands outlined in white. Run 47's outer make was started in a tree that ``make
grade-tree`` then removed and wrote again; its hold ECO stopped on a relative path and the stock ``finish`` target
began to rebuild the top from synthesis, since every source was newer. Both were stopped, and the final step ran as
``do-finish`` on the hold ECO's database. ``make grade-tree`` now writes beside the tree and synchronizes by content.

Run 50 is the grade's function on its RTL (``signoff run signoff/tse_top_1200.toml --only
lock,design,bench,coverage,mutants``), with the eight-stage synchronizer in rtl/grade1200/tse_top.sv: bench 17 of 17
at 0.833 ns, coverage 99.49% of lines and 99.45% of branches, mutants 93.3% and 95.0% with the survivors 11, 30 and
108 of the 1.1 GHz top. ``make grade-four-state`` and ``make grade-tile-monitor`` (13 of 13 entries, ``bist_end_reset``
among them) pass on the same RTL.

Run 51 is the whole sign-off of run 45's tile (``signoff run signoff/tse_tile_1200.toml``), with its hand-off views
written by ``make grade-tile-views``. Run 45's tile is what the grade's flow builds today: the tile's RTL, flow and
settings have not changed since.

.. code-block:: text

   figures: bench_pixel_cycles=288 bench_mac_rows=8 synth_cells=23784 die_area_um2=9217.5 core_area_um2=8818 cell_area_um2=3369.3 wire_length_um=1.1452e+05 power_mw=43.923 period_ns=0.833 setup_slack_ns=0.020199 hold_slack_ns=0.003677 timed_endpoints=9140 exceptions=4 excepted_endpoints=0
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tse_tile_1200: run once with --record, and commit it
   SIGNOFF FAIL tse_tile_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passes: static IR drop 0.46% against 0.6% at the grade's SRAM power, coverage 100% of
lines and branches, mutants 96.7% and 95.0%, gate-level simulation 24 of 24, equivalence, DRC and LVS. The record
row is written by the release run. The project's floorplan check passes on it (utilization 56.8%, target 56.0 +- 1.5)
and so does the SLVT check (21.7%).

Outcome
-------

Neither level needs an RTL change or a flow setting of its own for timing: the tile routes at +20.2 ps and the top
at +12.9 ps with revision 1's RTL and release 1.4's flow. Booth encoding, separate adder modules, the scale copies and
the larger repair margins are not used. The core reset synchronizer goes to eight stages for the grade's reset timing,
the only RTL change (*Killyleagh-TSE design plan*, section "The 1.2 GHz grade").

Not run: the top on the grade tile's own views, power and IR of the grade, any check of the sign-off on the top beyond the
timing groups of run 47, and the routing of runs 48 and 49. Every timing figure rests on the SRAMs' typical-only views
and is an estimate.
