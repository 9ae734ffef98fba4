Release 1.1: tile clock pins and setup on the routed top
========================================================

Run 21 is ``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 371ae6c
with an empty build folder, in one go: both levels from RTL to GDS and views, the sign-off command at each level and
the project checks. It started at 11:10 and ended at 13:51 (2 h 41 min). Run 18 (release 1.0) is the baseline, and
run 19 the run before it.

What changed from run 19
------------------------

- The tile clock H is RVT BUFx12 throughout, its feed repeater too, in place of run 19's BUFx2_R repeater, whose delay
  grew with the routed load (design review R37).
- A new stage after the slew ECO, ``top-eco-swaps``, extracts the routed top and swaps threshold-voltage flavours,
  which keep footprint, pins and wires: the H's buffers and the clock tree step's delays, chosen from every
  combination so that each tile pin lands within a few ps of its target at both corners (R38); the data cells of setup
  paths under 12 ps at SS (R39); and the data cells of hold paths under the hold ECO's 5 ps at FF, where setup has
  40 ps, so that the hold ECO, whose routing broke run 20, has nothing to do (run 20 record).
- The tile is unchanged, and its figures equal run 19's.

The top repeated run 20 and the trial after run 19 exactly up to routing (the clock tree step's trim at -2.4 ps SS
and +2.3 ps FF, and the same routed pins).

The run
-------

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing tse_top func slow: setup +16.7 ps, hold +28.9 ps
   PASS flat timing tse_top func fast: setup +354.8 ps, hold +5.5 ps
   PASS flat timing tse_top shift slow: setup +457.9 ps, hold +28.9 ps
   PASS flat timing tse_top shift fast: setup +631.3 ps, hold +5.5 ps
   PASS slvt tse_tile: 19.3% SLVT (5133 of 26546 cells), at most 25%; LVT 15.6%, RVT 65.1%
   PASS slvt tse_top: 20.9% SLVT (7330 of 35007 cells), at most 25%; LVT 29.7%, RVT 49.4%
   SCAN SHIFT PASS tse_tile: 4 chains (521, 522, 522, 522 flip-flops) shifted 822 cycles on icarus
   SCAN SHIFT PASS tse_top: 8 chains (2084, 2088, 2088, 2088, 2360, 2360, 1358, 64 flip-flops) shifted 2660 cycles on icarus
   BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged alone; built in 125 s, runs took 4 s (0.2 to 0.4 s each)
   project checks passed

``record`` is not applicable because both runs wrote their figures to runs/signoff.csv (committed). The flat timing
lines are shortened here to their figures. Run 20's last stages ran beside it at the lowest priority until 12:11,
and the hold class sessions and the IR maps read its results while its sign-off ran. The end time is the log's last write, because the shell that started
``make`` was ended by mistake at 12:11 while the ``make`` process went on; nothing was resumed.

The swap stage
--------------

From its log (``5_7_eco_swaps_find``):

.. list-table::
   :header-rows: 1

   * - tile pin against its target
     - SS as routed
     - FF as routed
     - SS after the swaps
     - FF after the swaps
     - SS sign-off extraction
     - FF sign-off extraction
   * - ``u_tile0``
     - +7.2 ps
     - +13.8 ps
     - -6.2 ps
     - +6.9 ps
     - -6.2 ps
     - +6.9 ps
   * - ``u_tile1``
     - +1.6 ps
     - +9.3 ps
     - -2.7 ps
     - +5.6 ps
     - -2.7 ps
     - +5.7 ps
   * - ``u_tile2``
     - +7.1 ps
     - +13.7 ps
     - -6.3 ps
     - +6.8 ps
     - -6.4 ps
     - +6.8 ps
   * - ``u_tile3``
     - +1.6 ps
     - +9.2 ps
     - -2.8 ps
     - +5.6 ps
     - -2.8 ps
     - +5.6 ps

The sign-off extraction columns are the final report's (the mean arrival at the 438 registers that talk to each
tile less the tile's insertion delay of 170.6 ps at SS and 106.3 ps at FF, against the pin's arrival). Of the 19,683
combinations, the best predicted was 6.9 ps and timed 6.9 ps, the same as in run 20: the feed repeater LVT, three of
the four delays ahead of the register tree SLVT, the west branch buffer SLVT and the east one LVT. One requantizer
NOR2 went from RVT to LVT, which took setup at SS on the extracted wires from +0.2 ps to +16.7 ps (design review R39).
Then hold at FF: two paths under 5 ps, both into the odd output SRAM (``ce_in`` and ``wd_in[0]``, +3.0 and +3.1 ps),
took three swaps (both AO21 ahead of the pins to LVT, then one to RVT), and hold rose to +5.5 ps with setup
unchanged. The stage swapped 10 cells, took 1 min 15 s to choose them and 10 s to apply them, and changed no wire.
The hold ECO found no endpoint under 5 ps, and the slew and port buffer stages found nothing, so nothing was routed
again after detailed routing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (1.0)
     - run 19
     - run 21 (1.1)
   * - top: hold buffers, clock tree and global route inserted
     - 7,287 and 265
     - 557 and 119
     - 557 and 134
   * - top: hold buffers in the routed top
     - 7,400
     - 373
     - 381
   * - top: of those on chain connections
     - 6,955
     - 79
     - 81
   * - top: own placed cells (sign-off)
     - 41,933
     - 34,998
     - 35,007
   * - top: cell area
     - 5,663.4 um2
     - 5,149.8 um2
     - 5,149.3 um2
   * - tile: hold buffers, placed cells (sign-off)
     - 2,974; 27,173
     - 2,344; 26,546
     - 2,344; 26,546 (run 19's tile)
   * - workload power, top with its tiles (sign-off); tile alone
     - 208.41 mW; 40.49 mW
     - 208.15 mW; 40.43 mW
     - 208.16 mW; 40.43 mW
   * - setup at SS, sign-off and flat
     - tile +34.7 ps; top +9.1 ps
     - tile +33.7 ps; top +6.0 ps
     - tile +33.7 ps; top +16.7 ps
   * - hold at FF, both modes, sign-off; top flat
     - tile +9.3 ps; top +9.3 ps, +7.5 ps flat
     - tile +13.3 ps; top +5.1 ps, +5.1 ps flat
     - tile +13.3 ps; top +5.5 ps, +5.5 ps flat
   * - tile clock pins against target, SS
     - -8.4 to -5.2 ps
     - +18.1 to +21.6 ps
     - -6.4 to -2.7 ps
   * - tile clock pins against target, FF
     - +12.5 to +14.5 ps
     - +10.0 to +13.0 ps
     - +5.6 to +6.9 ps
   * - top: wire, vias (sign-off)
     - 338,204 um; 387,213
     - 336,344 um; 358,764
     - 336,324 um; 358,694
   * - tile: wire, vias (sign-off)
     - 117,284 um; 248,060
     - 119,182 um; 247,780
     - 119,182 um; 247,780
   * - IR drop VDD and VSS, top; tile
     - 1.0024%, 1.1921%; 0.395%, 0.425%
     - 1.0023%, 1.1917%; 0.395%, 0.425%
     - 1.00%, 1.19%; 0.39%, 0.43% (7.02 and 8.34 mV at the top)
   * - top SLVT share; clock slew, worst
     - 17.5%; 28.2 ps
     - 20.9%; 24.3 ps
     - 20.9%; 26.6 ps
   * - tile stages: clock tree, global route, detailed route
     - 2:57, 3:23, 38:21
     - 2:27, 2:47, 30:59
     - 2:38, 3:34, 38:06
   * - top stages: clock tree, global route, detailed route, final report
     - 18:04, 7:20, 42:55, 3:46
     - 14:07, 4:37, 34:16, 2:49
     - 14:20, 4:59, 37:02, 2:49; swap stage 1:25
   * - ``make signoff``, start to end
     - 2 h 49 min (the clean rerun of 0b818a6)
     - 2 h 24 min
     - 2 h 41 min

The routed top's hold buffers by class (``make top-hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - run 18
     - run 19
     - run 21
   * - input port to register (the stream inputs)
     - 395
     - 276
     - 282
   * - chain connection into a scan input
     - 6,405
     - 74
     - 77
   * - chain connection that also feeds functional logic
     - 550
     - 5
     - 4
   * - other functional paths
     - 50
     - 18
     - 18
   * - top register to tile input, tile output to top register, SRAM inputs
     - 0
     - 0
     - 0
   * - all
     - 7,400
     - 373
     - 381

Of the 76 chain connections that still carry a buffer, 56 part one level up, 2 two levels up, 14 three levels up, 3
four levels up and 1 at the clock port; on run 21's top, 99.9% of the chain connections read at most 5.1 ps
optimistic on the placement estimate at FF in ``func``, and the other functional paths 14.5 ps. The tile is run 19's
(its classes are in the run 19 record). The routed top has 8 hold buffers more than run 19's, and global route
inserted 134 against 119; which paths took the difference was not compared.

Targets
-------

All of release 1.1's targets are met on this run:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, run 18
     - target
     - 1.1, run 21
   * - hold buffers at the top
     - 7,400
     - at most 2,000
     - 381
   * - top's own placed cells
     - 41,933
     - lower by what the hold buffers give up
     - 35,007
   * - workload power, top with its tiles (sign-off)
     - 208.41 mW
     - lower
     - 208.16 mW
   * - tile clock pins against target
     - SS -8.4 to -5.2 ps, FF +12.5 to +14.5 ps
     - within 10 ps at both
     - SS -6.4 to -2.7 ps, FF +5.6 to +6.9 ps
   * - setup at SS (sign-off and flat)
     - +9.1 ps
     - at least +9.1 ps
     - +16.7 ps, +16.7 ps flat
   * - hold at FF, both modes (sign-off and flat)
     - +9.3 ps, +7.5 ps flat
     - at least 0
     - +5.5 ps, +5.5 ps flat
   * - IR, slew, capacitance, DRC, LVS, outline, utilization, SLVT
     - pass
     - pass
     - pass

The figures rest on the SRAMs' typical-only Liberty and are estimates.

Release
-------

On commit 8668344, which holds run 21's recorded figures and changes no design or flow file after the build's commit
371ae6c, ``signoff run signoff/tse_tile.toml --release`` and ``signoff run signoff/tse_top.toml --release`` ran on
run 21's build folder from a clean checkout of that commit, each into a folder of its own, side by side (13:52 to
14:00 and 13:52 to 14:07). Both compared their figures with runs/signoff.csv (``record`` passes):

.. code-block:: text

   tse_tile:  PASS  record       16 of 16 items passed, 0 s
              SIGNOFF PASS tse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tse_top:   PASS  record       18 of 18 items passed, 0 s
              SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That commit is release 1.1.

Layout
------

.. image:: tse_top_route.png

The routed top of run 21 (``make top-route-image``), and the IR maps of both levels from its sign-off (``make ir-maps
IR_RUN='run 21'``): tse_tile_ir_vdd.png, tse_tile_ir_vss.png, tse_top_ir_vdd.png and tse_top_ir_vss.png beside this
record.
