Release 1.3: revision 1 of the top as a metal-only change of release 1.2
=========================================================================

Run 31 is ``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit ce3c3ee
with an empty build folder, in one go: the tile and the top (revision 0) from RTL to GDS and views as in run 25, then
revision 1 of the top on the routed revision 0 (the patched RTL through the base's synthesis, its logic on spares,
routing of the changed nets with ``REV1_ROUTE_CORES=0-3``, the stock final report and GDS, views), the sign-off
command on all three configurations and the project checks on both top revisions, with no resume. It started at
06:03 and ended at 10:16 (4 h 13 min). Run 25 (release 1.2) is the baseline. Run 30 ran the ECO's routing stage alone
on run 28's inputs beside this run's first 40 minutes.

The run
-------

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       19 of 19 items passed, 130 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tse_top_rev1: 30 passed; not applicable: antenna, rebuilt, faults, record
   project checks passed
   PASS frozen table: 11 layers and 59 names as the change gives them
   PASS spares top used spares: 7 aoi, 8 flop, 13 inverter, 9 nand, 8 nor, 2 oai, 1 xor in islands [8, 9, 10, 11] []
   spare check top on build/tse_top_rev1/results/6_final.odb: 0 failed
   SCAN SHIFT PASS tse_top: 8 chains (2084, 2088, 2088, 2088, 2368, 2360, 1358, 64 flip-flops) shifted 2668 cycles on icarus
   PASS flat timing tse_top func slow: setup +19.7 ps, hold +28.4 ps, ...
   PASS flat timing tse_top func fast: setup +377.2 ps, hold +8.5 ps, ...
   PASS flat timing tse_top shift slow: setup +456.0 ps, hold +28.4 ps, ...
   PASS flat timing tse_top shift fast: setup +619.8 ps, hold +9.6 ps, ...
   BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged alone; built in 119 s, runs took 3 s (0.2 to 0.3 s each)
   FOUR STATE PASS tse_top: no control output of tse_top unknown in 3000 ns after the resets
   revision 1 checks passed

Revision 0 is release 1.2 rebuilt
---------------------------------

The rebuilt top's routed database (``6_final.odb``) and final netlist are byte for byte those of run 25, and
the sign-off gives every figure of run 25's reports at both levels again (86 figures at the tile, 102 at the
top), the bench's simulation time alone apart; runs/signoff.csv keeps its revision 0 rows unchanged under
``--record``. The project checks on revision 0 print run 25's lines: utilization 55.8%, SLVT 20.1% and 20.5%, flat
timing setup +19.5 ps at SS and hold +8.5 ps (``func``) and +9.6 ps (``shift``) at FF, tile inputs +44.7, +41.4,
+45.5 and +55.1 ps, scan shift, four-state, spare check and BIST on the netlists passing. The mutant scores are run
25's (tile 96.7% / 95.0%, top 93.3% / 95.0%), since no surviving mutant got a test (design review M1 to M5).

Revision 1: logic on spares
---------------------------

The logic ECO found the two registers whose next state changed (``u_out_bank/status_pending`` and
``u_out_bank/tx_data[104]``) and the plan's eight new ones, and proved all 8,182 compare points of the edited top
against the patched netlist. Its lists (used spares, new flip-flops, changed nets, registers) are those of run 28 byte
for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 48: 8 SDFHx1 flip-flops, 13 INVx2, 9 NAND2x1, 8 NOR2x1, 7 AOI22x1, 2 OAI22x1, 1 XOR2x2
   * - by island
     - 8: 1, 9: 5, 10: 26, 11: 16; the other 834 of the top's 882 spares stay as the plan's table gives them
   * - new flip-flops
     - 8 (``check_notify`` and ``start_notify`` in the sequencer, ``notify[0..3]`` and ``start_count[0..1]`` in the
       output bank), all on chain 4 (2,360 to 2,368 flip-flops), each between two flip-flops of its own free-running
       ``core_clk`` leaf (leaves 48, 145, 168 and 174)
   * - longest patch wire
     - 29.9 um, against the islands' 29.1 um reach; three connections 0.2 to 0.8 um over it
   * - nets whose pins changed
     - 96: 48 new, 26 changed, 22 that only gained pins
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0

Revision 1: routing
-------------------

The routing stage ran nine rounds as in run 30 and wrote the same database byte for byte: 0 router markers and 0
checker markers over the base's own in the box of the change. 98 nets differ from the base, the 96 changed nets and
two held neighbours that the stage released and routed whole (``u_out_bank/_1079_`` and ``status_beat[89]``). The
frozen check compares M1 to M6 and V1 to V5 wire by wire, with the changed nets named in ``frozen.except``:

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
   * - nets with changed wiring (its vias below)
     - 91
     - 98 (V1 91)
     - 94 (V2 94)
     - 57 (V3 57)
     - 14 (V4 14)
     - 9 (V5 9)

M7 to M9 and V6 to V8 are not listed, and the routing stage's wire check found no change on them in any net. Wire
grew from 335,493 to 336,210 um (+717 um) and vias from 360,397 to 361,103.

Revision 1: timing of the patched paths
---------------------------------------

``make rev1-spare-slack`` on this run's revision 1 (after the run, on its database and parasitics) gives the worst
path through a used spare in each mode and corner:

.. code-block:: text

   func slow: through spare_10_inverter_4 74.9 u_sequencer/queue_count_p[0]$_SDFFE_PP0P_/QN spare_11_flop_3/D
   func fast: through spare_10_flop_1 30.1 spare_10_flop_1/QN u_sequencer/drain_delay[11]$_SDFF_PP0_/SI
   shift slow: through spare_10_inverter_4 9165.9 u_sequencer/queue_count_p[0]$_SDFFE_PP0P_/QN spare_11_flop_3/D
   shift fast: through spare_10_flop_1 30.1 spare_10_flop_1/QN u_sequencer/drain_delay[11]$_SDFF_PP0_/SI

The worst setup path at SS runs from ``u_sequencer/queue_count_p[0]`` through ``spare_10_inverter_4`` to notify flag
1 (``spare_11_flop_3/D``); the worst hold path at FF is the scan link from ``spare_10_flop_1`` (start count bit 0) to
the flip-flop after it on chain 4. In ``shift`` the SS figure is against the shift clock's period.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 25, release 1.2
     - run 31, revision 0
     - run 31, revision 1
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - setup at SS, sign-off; flat
     - +19.5 ps; +19.5 ps
     - +19.5 ps; +19.5 ps
     - +19.7 ps; +19.7 ps
   * - hold at FF, ``func`` / ``shift``, sign-off
     - +8.5 / +9.6 ps
     - +8.5 / +9.6 ps
     - +8.5 / +9.6 ps
   * - hold at FF, flat, through tile copies 0 to 3
     - +44.7, +41.4, +45.5, +55.1 ps
     - +44.7, +41.4, +45.5, +55.1 ps
     - +43.8, +40.9, +44.6, +54.6 ps
   * - workload power, top with its tiles
     - 207.03 mW
     - 207.03 mW
     - 207.05 mW (+0.01%)
   * - placed cells of the top; cell area
     - 35,622; 5,233.2 um2
     - 35,622; 5,233.2 um2
     - 35,622; 5,233.2 um2
   * - logic cells (sign-off); registers
     - 30,744; 6,164
     - 30,744; 6,164
     - 30,834; 6,172
   * - timed endpoints
     - 28,620
     - 28,620
     - 28,652
   * - wire; vias
     - 335,493 um; 360,397
     - 335,493 um; 360,397
     - 336,210 um; 361,103
   * - IR drop (worst rail)
     - 1.19%
     - 1.19%
     - 1.19%
   * - DRC markers judged; router markers
     - 0; 0
     - 0; 0
     - 0; 0
   * - spares used
     - none
     - none
     - 48

Timing and power rest on the SRAMs' typical-only Liberty and the tile's timing model, so they are estimates.

.. list-table:: Stage times (files' times and the logs)
   :header-rows: 1

   * - part
     - from
     - to
     - time
   * - tile, RTL to GDS and views
     - 06:03
     - 06:48
     - 45 min
   * - top (revision 0), RTL to GDS and views
     - 06:48
     - 08:25
     - 1 h 37 min
   * - revision 1: synthesis, logic ECO, routing (nine rounds, 2,496 s of routes), final report and GDS, views
     - 08:25
     - 09:18
     - 1.5, 2.5, 42, 4 and 3.5 min
   * - sign-off: tse_tile, tse_top, tse_top_rev1
     - 09:18
     - 09:46
     - 4, 12 and 12 min
   * - project checks on revision 0, then on revision 1
     - 09:46
     - 10:16
     - 30 min

The project checks on revision 1
---------------------------------

Every project check ran on revision 1 and passed (lines above): the committed [frozen] table equals the one that
eco/rev1/frozen_table.py writes from the change as built; the spare check counts the 48 used spares against the
change's list and the other 834 against the plan's table; scan shift through every chain, with chain 4 longer by the
eight new flip-flops (2,360 + 8; each spare's QN adds one inversion, eight in all, so the chain's parity stays) and
the others as revision 0; flat timing with the tile copies at both corners in both modes; BIST through the TAP on
revision 1's netlist; the four-state reset simulation of the patched RTL; and the top's floorplan check (macro and
tile orientation, port sides, channels) and SLVT share (20.5%) on revision 1's database. After the run,
``make rev1-spare-check-cases`` on this run's database saw the spare check fail with one used flip-flop
(``spare_10_flop_0``) left out of the list.

.. image:: tse_top_rev1_route.png

The routed revision 1 (``make rev1-route-image`` on this run's database): spare islands outlined in white, the 48
used spares in red.

The release
-----------

``signoff run --release`` ran on commit a98d840, which records run 31's figures in runs/signoff.csv and changes
nothing else after ce3c3ee but run 30's record, in this run's build folder. All three configurations were started side
by side at 10:20. The tile's passed. The top's and revision 1's failed two checks that read the tile's sign-off while
the tile's own run had emptied it: levels ("tse_tile: no run of its own has judged this GDS") and record (workload
power 46.331 mW, the top without its tiles, against 207.03 mW). Started again at 10:44, after the tile's had ended,
both passed:

.. code-block:: text

   SIGNOFF PASS tse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       19 of 19 items passed, 169 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tse_top_rev1: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the three release runs equals run 31's, the bench's simulation time apart. A configuration whose
sign-off reads another level's report runs after that level's, never beside it.

The sign-off's DRC check runs the deck on a sample of windows (125 of the top's 625, 36 of the tile's 96); no other
draw (``--seed``) was run. The routing check, which found run 28's four corner-spacing markers, passes on revision 1.
