Rehearsal of the release 1.2 flow
=================================

Run 24 built both levels with the flow of release 1.2 before its release run: the tile input hold budget and the
tile model of the plan's tile input hold budget section, hold repair with the kit's delay cells, spare cells at both
levels, the SRAM taps at both corners and the ECO routing fix. It is not the release run. The tile came from one
``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 01ba018 with an empty
build folder, started at 16:10. Once the tile's views were written, at 16:56, that ``make`` was stopped and the top
was built on commit 8ec53be, which holds the taps and the ECO fix, with the same targets at eight threads. Its swap
stage stopped on a setup path that ended at a port (``invalid command name "NULL"``); the stage was fixed (commit
a50f4d5) and the top was resumed from it, followed by the top's sign-off and the project checks.

The run
-------

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing tse_top func slow: setup +19.5 ps, hold +28.8 ps
   PASS flat timing tse_top func fast: setup +377.2 ps, hold +8.5 ps
   PASS flat timing tse_top shift slow: setup +456.0 ps, hold +28.8 ps
   PASS flat timing tse_top shift fast: setup +619.8 ps, hold +9.6 ps
   HOLD AT INPUTS flat timing tse_top func fast u_tile0: +44.7 ps
   HOLD AT INPUTS flat timing tse_top func fast u_tile1: +41.4 ps
   HOLD AT INPUTS flat timing tse_top func fast u_tile2: +45.5 ps
   HOLD AT INPUTS flat timing tse_top func fast u_tile3: +55.1 ps
   PASS utilization: 55.8% of the core less macros (3355 um2 of cells over 6009 um2), target 56.0 +- 1.5
   PASS slvt tse_tile: 20.1% SLVT (5094 of 25404 cells), at most 25%; LVT 16.3%, RVT 63.6%
   PASS slvt tse_top: 20.5% SLVT (7317 of 35622 cells), at most 25%; LVT 29.1%, RVT 50.4%
   PASS spares tile reach: farthest register weight_word\[54\]$_DFF_P_ at 26.8 um from an island, reach 29.1 um
   PASS spares top reach: farthest register u_axis_rx/rx_data\[43\]$_DFFE_PP_ at 28.9 um from an island, reach 29.1 um
   SCAN SHIFT PASS tse_tile: 4 chains (521, 522, 522, 522 flip-flops) shifted 822 cycles on icarus
   SCAN SHIFT PASS tse_top: 8 chains (2084, 2088, 2088, 2088, 2360, 2360, 1358, 64 flip-flops) shifted 2660 cycles on icarus
   BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged alone; built in 113 s, runs took 4 s (0.2 to 0.4 s each)
   project checks passed

The flat timing lines are shortened to their figures; each session also names 324 register clock pins held
constant, the spare flip-flops' tied clocks. The tile's sign-off ran with ``--record``, the top's too.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (1.1)
     - run 24
   * - tile: hold buffers (routed), of them on input ports
     - 2,344; 1,952
     - 666; 350
   * - tile: placed cells (sign-off), spares included
     - 26,546
     - 25,404, of them 540 spares
   * - tile: utilization, spares included
     - 56.4%
     - 55.8%
   * - top: hold buffers inserted at the clock tree step and global route
     - 557 and 134
     - 392 and 47
   * - top: own placed cells, spares included
     - 35,007
     - 35,622, of them 882 spares
   * - all levels' placed cells
     - 141,191
     - 137,238
   * - workload power, top with its tiles (sign-off); tile alone
     - 208.16 mW; 40.43 mW
     - 207.03 mW; 40.17 mW
   * - setup at SS, sign-off
     - tile +33.7 ps; top +16.7 ps
     - tile +35.5 ps; top +19.5 ps
   * - hold at FF, sign-off (``func``, ``shift``)
     - tile +13.3 ps; top +5.5 ps
     - tile +6.0 ps; top +8.5 ps, +9.6 ps
   * - tile clock pins against target, SS and FF
     - -6.4 to -2.7 ps; +5.6 to +6.9 ps
     - -3.8 to -2.1 ps; +4.3 to +5.7 ps
   * - odd output SRAM tap lead, SS and FF
     - 32.6 ps; 1.3 ps
     - 64.2 ps; 29.2 ps
   * - even output SRAM tap lead, SS and FF
     - 85.4 ps; 48.0 ps
     - 59.6 ps; 33.5 ps
   * - wire, vias (sign-off): tile; top
     - 119,182 um, 247,780; 336,324 um, 358,694
     - 115,116 um, 238,935; 335,493 um, 360,397
   * - IR drop, worst net: tile; top
     - 0.43%; 1.19%
     - 0.43%; 1.19%
   * - tile stages: clock tree, global route, detailed route
     - 2:38, 3:34, 38:06
     - 2:10, 2:36, 32:42
   * - top stages: clock tree, global route, detailed route
     - 14:20, 4:59, 37:02
     - 21:39, 3:50, 34:08

The tile's hold buffers by class (``make tile-hold-classes``): 350 on input ports, 276 on chain connections, 8 on
chain connections that also feed functional logic, 31 on other functional paths and 1 on the scan enable. The top's
clock tree step takes 7 minutes longer, for the taps' choice at both corners. After routing, the slew ECO split three
nets over 320 ps and routed 13 nets again with the clock nets' rule off their kept wires: 332 markers in the first
pass, 0 in the fourth. The taps routed within 8.6 ps of their targets and ended within 5.5 ps after the swap stage's
swaps, which also took the tile pins and 5 setup paths (3 swaps); the hold ECO found no endpoint under 5 ps.

Hold ECO trial on this top
--------------------------

On a copy of the top after its swap stage, the hold ECO at a 10 ps margin found 24 endpoints, inserted 24 BUFx2 and
routed 249 nets again, 54 kept clock wires without their rule: 55, 2, 2 and 0 markers in four passes, with no
``DRT-1231``. On the extracted result (``do-finish`` and the final report; no sign-off), setup at SS was +19.5 ps and
hold at FF +7.9 ps in ``func`` and +10.2 ps in ``shift``.
This record first gave +10.2 ps as the ``func`` figure, which is the ``shift`` one; the run 25 record explains the
``func`` figure.

Not run
-------

The release run itself, ``signoff run --release``, ``make top-hold-classes``, the IR maps and the routed pictures of
this run.
