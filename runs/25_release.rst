Release 1.2: tile hold recovery, spare cells at both levels, an ECO route that finishes clean
=============================================================================================

Run 25 is ``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit c1891ed
with an empty build folder, in one go: both levels from RTL to GDS and views, the sign-off command at each level and
the project checks, with no resume. It started at 20:10 and ended at 22:45 (2 h 36 min). Run 21 (release 1.1) is the
baseline. The flow is the one that run 24 rehearsed; both levels came out equal to run 24's in every figure given
here, the tile's hold classes and the swap stage's choices included.

What changed from run 21
------------------------

- The tile's edge inputs are budgeted -4 ps against the mean clock arrival at FF, in place of -20 ps, from the
  figures of the plan's tile input hold budget section; the tile's timing model carries the clock pin's slew and its
  inputs' setup and hold constraints timed with the derates at five input slews, and the tile's hold repair may use
  the kit's delay cells from the clock tree step on (design review R40).
- Spare cells at both levels: 10 islands of 54 cells in the tile, 21 islands of 42 at the top, on a pitch from a
  25 ps patch wire at SS (plan, spare cells section), with ``make spare-check`` in the project checks.
- Each SRAM clock tap is chosen at both corners after the H's trim, against 65 ps at SS and 28 ps at FF, and its
  flavours are swapped in the swap stage (R41).
- While an ECO routes, kept wires of nets with a non-default rule go to the router without it (R42).

The run
-------

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS utilization: 55.8% of the core less macros (3355 um2 of cells over 6009 um2), target 56.0 +- 1.5
   PASS slvt tse_tile: 20.1% SLVT (5094 of 25404 cells), at most 25%; LVT 16.3%, RVT 63.6%
   PASS slvt tse_top: 20.5% SLVT (7317 of 35622 cells), at most 25%; LVT 29.1%, RVT 50.4%
   HOLD AT INPUTS flat timing tse_top func fast u_tile0: +44.7 ps
   HOLD AT INPUTS flat timing tse_top func fast u_tile1: +41.4 ps
   HOLD AT INPUTS flat timing tse_top func fast u_tile2: +45.5 ps
   HOLD AT INPUTS flat timing tse_top func fast u_tile3: +55.1 ps
   PASS flat timing tse_top func slow: setup +19.5 ps, hold +28.8 ps
   PASS flat timing tse_top func fast: setup +377.2 ps, hold +8.5 ps
   PASS flat timing tse_top shift slow: setup +456.0 ps, hold +28.8 ps
   PASS flat timing tse_top shift fast: setup +619.8 ps, hold +9.6 ps
   spare check tile on build/tse_tile/results/6_final.odb: 0 failed
   PASS spares tile reach: farthest register weight_word\[54\]$_DFF_P_ at 26.8 um from an island, reach 29.1 um
   spare check top on build/tse_top/results/6_final.odb: 0 failed
   PASS spares top reach: farthest register u_axis_rx/rx_data\[43\]$_DFFE_PP_ at 28.9 um from an island, reach 29.1 um
   SCAN SHIFT PASS tse_tile: 4 chains (521, 522, 522, 522 flip-flops) shifted 822 cycles on icarus
   SCAN SHIFT PASS tse_top: 8 chains (2084, 2088, 2088, 2088, 2360, 2360, 1358, 64 flip-flops) shifted 2660 cycles on icarus
   BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged alone; built in 113 s, runs took 3 s (0.2 to 0.3 s each)
   project checks passed

``record`` is not applicable because both sign-off runs wrote their figures to runs/signoff.csv (committed). The
flat timing lines are shortened to their figures, and the shift mode's ``HOLD AT INPUTS`` lines, equal to
``func``'s, are left out; at SS the tile inputs hold +120.5 to +135.9 ps. The spare check's count lines (each type
of each level against the plan's table) all passed and are in the run's log. While the top was built, the tile's
hold classes were counted on a copy of the tile's results, and after the run ended, the top's hold classes and the
IR maps were made and the hold ECO trial below ran on a copy of the top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (1.1)
     - run 25 (1.2)
   * - tile: hold buffers (routed); inserted at the clock tree step and global route
     - 2,344; 2,322 and 26
     - 666; 640 and 27
   * - tile: hold buffers by class: input port; chain connection, with those that also feed functional logic; other
       functional paths and the scan enable
     - 1,952; 307; 85 (run 19's tile)
     - 350; 284; 32
   * - tile: placed cells (sign-off), spares apart
     - 26,546
     - 25,404: 24,864 and 540 spares
   * - tile: utilization, spares included
     - 56.4%
     - 55.8%
   * - top: hold buffers inserted at the clock tree step and global route; routed
     - 557 and 134; 381
     - 392 and 47; 386
   * - top: routed hold buffers by class: input port, chain, chain and functional, other functional
     - 282; 77; 4; 18
     - 289; 81; 1; 15
   * - top: own placed cells, spares apart
     - 35,007
     - 35,622: 34,740 and 882 spares
   * - all levels' placed cells, spares apart
     - 141,191
     - 137,238: 134,196 and 3,042 spares
   * - workload power, top with its tiles (sign-off); tile alone
     - 208.16 mW; 40.43 mW
     - 207.03 mW; 40.17 mW
   * - setup at SS, sign-off (top also flat)
     - tile +33.7 ps; top +16.7 ps (+16.7 ps)
     - tile +35.5 ps; top +19.5 ps (+19.5 ps)
   * - hold at FF, sign-off; top flat in ``func`` and ``shift``
     - tile +13.3 ps; top +5.5 ps; +5.5 ps and +5.5 ps
     - tile +6.0 ps; top +8.5 ps; +8.5 ps and +9.6 ps
   * - hold at FF at the tile inputs, flat, worst copy
     - not reported
     - +41.4 ps (u_tile1); the copies +41.4 to +55.1 ps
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
   * - IR drop VDD and VSS (sign-off): tile; top
     - 0.39%, 0.43%; 1.00%, 1.19%
     - 0.39%, 0.43%; 1.00%, 1.19% (7.01 and 8.34 mV)
   * - SLVT share: tile; top
     - 19.3%; 20.9%
     - 20.1%; 20.5%
   * - tile stages: clock tree, global route, detailed route
     - 2:38, 3:34, 38:06
     - 1:49, 2:26, 30:02
   * - top stages: clock tree, global route, detailed route, final report
     - 14:20, 4:59, 37:02, 2:49
     - 20:43, 3:39, 31:38, 2:42
   * - top ECO stages: slew ECO; swap stage
     - nothing routed; 1:25
     - 11:26 (3 splits, 13 nets routed again); 2:04
   * - ``make signoff``, start to end
     - 2 h 41 min
     - 2 h 36 min

Stage times are the logs' elapsed times (the ECO stages' from their logs' times, which print none). The tile's hold
buffers by class come from ``make tile-hold-classes`` on this run's tile; run 21's tile was run 19's, whose classes
the run 19 record gives. Of this run's, 276 sit on chain connections alone, 8 on chain connections that also feed
functional logic, 31 on other functional paths and 1 on the scan enable. The top has 0 hold buffers on paths from its registers into the tile inputs, whose hold at
FF the top carries (flat, above). The clock tree step takes 6 minutes longer than run 21's, for the taps' choice at
both corners.

The slew ECO split three nets over 320 ps on the extracted wires and routed 13 nets again, 54 kept wires of clock
nets without their rule: 332, 11, 6 and 0 markers in four passes. The swap stage put the tile pins within -3.8 to
+5.7 ps of their targets with 7 swaps, swapped each SRAM tap chain's flavours (the taps then stood -5.4 to +0.4 ps
from their targets at SS and +1.2 to +5.5 ps at FF, against the plan's 65 and 28 ps) and made 3 setup swaps and no
hold swap; the hold ECO found no endpoint under its 5 ps margin and routed nothing.

The routed pictures (runs/tse_tile_route.png, runs/tse_top_route.png) outline the spare islands in white, and the IR
maps (runs/tse_*_ir_*.png) are drawn from this run's sign-off.

Hold ECO trial
--------------

On a copy of the top after its swap stage (``5_7_swaps.odb``), the hold ECO ran with a margin of 10 ps in place of
the flow's 5 ps: 24 endpoints under 10 ps on the extracted wires at FF (23 stream input registers
``u_axis_rx/input_beat``, from +7.5 ps, and one scan input at +9.6 ps), 24 BUFx2, 249 nets routed again, of them 54
kept wires of clock nets without their rule. Detailed routing left 55, 2, 2 and 0 markers in four passes, with no
``DRT-1231``; the stage took 17 minutes. On the extracted result (ORFS ``do-finish`` and the final report; no
sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 as signed off (final report)
     - after the trial
   * - cells at the top
     - 35,622
     - 35,646
   * - setup at SS, ``func``
     - +19.5 ps
     - +19.5 ps
   * - hold at FF, ``func``
     - +8.1 ps
     - +7.9 ps
   * - hold at FF, ``shift``
     - +9.6 ps
     - +10.2 ps

Slack stays met at both corners, but the trial did not raise hold at FF in ``func``: the worst endpoint after it is
``u_axis_rx/input_beat[127]``, which the ECO did not buffer (+14.9 ps before). Its path is the port
``s_axis_tdata[127]`` through two hold buffers and the port buffer, and the port's net was among those routed again:
its load fell from 5.8 to 2.4 fF and its delay from 6.7 to 2.4 ps, which took 7.0 ps of hold. The clock arrivals at
both ends are unchanged (within 0.1 ps). The buffered endpoints rose, the worst of them,
``u_axis_rx/input_beat[95]``, from +8.1 to +20.1 ps (OpenSTA sessions on both databases with their SPEF at FF). The ECO's choice of endpoints does not foresee the nets that it routes again
besides the buffered ones; this stays listed as a weakness of the stage.

Run 24's record gave the same trial on its own top (the same database) as +10.2 ps of hold in ``func``; that was the
``shift`` figure, and ``func`` read +7.9 ps there too.

Release
-------

``signoff run signoff/tse_tile.toml --release`` and ``signoff run signoff/tse_top.toml --release`` ran one after the
other on commit ae4d056, which records these figures, in a checkout of it whose build folder held this run's results:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 is commit ae4d056.
