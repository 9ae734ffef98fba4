Release 1.4: revision 1's sign-off on every layer, the hold ECO's own routing, bench fixes
==========================================================================================

Run 41 is ``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 6238999
with an empty build folder, in one go and with no resume: the tile and the top (revision 0) from RTL to GDS and
views, revision 1 of the top on the routed revision 0, the sign-off command on all three configurations and the
project checks on both top revisions, with the routers of revision 1 and of the hold ECO pinned to cores 0 to 3 as
in run 31. It started at 15:48 and ended at 19:45 (3 h 57 min). Run 31 (release 1.3) is the baseline. A CI rehearsal
(20 of 20 steps, on commit 099083f, which changes only records after 6238999) and the hold ECO trials 42 and 43 ran
beside its first hour, pinned to cores 4 to 14 and 11 to 14.

The run
-------

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       25 of 25 items passed, 98 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tse_top_rev1: 30 passed; not applicable: antenna, rebuilt, faults, record
   project checks passed
   PASS frozen table: 17 layers and 59 names as the change gives them
   PASS spares top used spares: 7 aoi, 8 flop, 13 inverter, 9 nand, 8 nor, 2 oai, 1 xor in islands [8, 9, 10, 11] []
   spare check top on build/tse_top_rev1/results/6_final.odb: 0 failed
   SCAN SHIFT PASS tse_top: 8 chains (2084, 2088, 2088, 2088, 2368, 2360, 1358, 64 flip-flops) shifted 2668 cycles on icarus
   PASS flat timing tse_top func slow: setup +19.7 ps, hold +28.4 ps, ...
   PASS flat timing tse_top func fast: setup +377.2 ps, hold +8.5 ps, ...
   PASS flat timing tse_top shift slow: setup +456.0 ps, hold +28.4 ps, ...
   PASS flat timing tse_top shift fast: setup +619.8 ps, hold +9.6 ps, ...
   BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged alone; built in 132 s, runs took 4 s (0.2 to 0.5 s each)
   FOUR STATE PASS tse_top: no control output of tse_top unknown in 3000 ns after the resets
   revision 1 checks passed

Equal to run 31
---------------

Every database and figure that run 31 gave, this run gives again:

- the tile's ``6_final.odb`` and final netlist, revision 0's ``6_final.odb`` (MD5 9b3264ac...) and final netlist,
  and revision 1's ``6_1_fill.odb`` and ``6_final.odb`` (MD5 9df7ddff...) are byte for byte run 31's; the tile's
  and the top's GDS hold the same layout (klayout's layout compare; the files differ only in their time stamps),
  and the tile's views (LEF and both Liberty views) are byte for byte run 31's;
- the sign-off's figures at each configuration equal run 31's, the bench's simulation time apart: 85 of 86 at the
  tile, 101 of 102 at the top and 106 of 107 at revision 1, so runs/signoff.csv is unchanged under ``--record``;
- the project checks print run 31's lines on both revisions (utilization 55.8%, SLVT 20.1% and 20.5%, flat timing,
  each tile copy's hold at its inputs, scan shift, spare checks, BIST on the netlists, four-state), the frozen table
  line apart, which now counts 17 layers; only the checks' times differ;
- the mutant scores are run 31's: tile 96.7% of all and 95.0% of control mutants, top 93.3% and 95.0%, revision 1
  93.3% and 95.0%; the bench's coverage at the top 99.5% of lines and 99.4% of branches, the tile's 100% and 100%.

Revision 1's routing stage ran its nine rounds as in run 31 (1,856 s of routes here, 2,496 s in run 31, whose
routes shared the machine with another run) and wrote the same database.

Revision 1's frozen check on every layer
----------------------------------------

signoff/tse_top_rev1.toml's ``[frozen]`` table now lists every metal and via layer of the top, M1 to M9 and V1 to
V8, from the kit's technology LEF; ``except`` names the 50 nets that the change routed under their base names (spare
tie nets, clock leaves, nets that gained or lost pins and the two released neighbours), ``eco_*`` for the new nets
and the eight spare flip-flops that joined the clock tree. The sign-off's frozen check
passed 25 of 25 items on this run's revision 1 (run 31: 19 of 19 with M1 to M6 and V1 to V5 listed), so the
sign-off itself now holds M7 to M9 and V6 to V8 unchanged; the project check ``PASS frozen table`` confirms that
the committed table is the one that eco/rev1/frozen_table.py writes from the change as built.

The hold ECO in the run
-----------------------

At the flow's 5 ps margin the hold ECO found nothing to do on this run's top
(``ECO: 0 endpoints under 5 ps of hold on the extracted wires``), wrote no buffer and no database, and left
revision 0's ``6_final.odb`` byte for byte run 31's (MD5 9b3264ac...). Its trial at a 10 ps margin is in the hold
ECO trials' record (runs 34 to 43): run 40, the stage as committed, routed the 48 nets whose pins changed and no
other in one round of 147 s with 0 markers; the buffered endpoints rose from +8.13 to +20.15 ps, hold at
``s_axis_tdata[127]``'s register went from +14.88 to +14.78 ps (release 1.3's stage: +14.9 to +7.9 ps), setup at SS
stayed +19.5 ps, and no endpoint fell by more than 0.45 ps, but 20 endpoints that the ECO did not touch rose by 0.5
to 1.2 ps from coupling to the new wires, so the stage's own check fails it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25's trial (release 1.3's stage)
     - run 40 (the stage as committed)
     - run 43 (trial keep-outs, not committed)
   * - nets routed that the ECO did not buffer
     - not counted (whole top routed)
     - 0
     - 0
   * - worst buffered endpoint, hold at FF
     - +8.1 to +20.1 ps
     - +8.13 to +20.15 ps
     - +8.13 to +20.35 ps
   * - hold at ``s_axis_tdata[127]``'s register
     - +14.9 to +7.9 ps
     - +14.88 to +14.78 ps
     - +14.88 to +14.78 ps
   * - other endpoints moved over 0.5 ps in ``func``
     - not measured
     - 20, every one up (at most 1.20 ps)
     - 19, every one up (at most 0.89 ps)
   * - worst hold at FF, ``func`` and ``shift``; setup at SS
     - +7.9 ps; +19.5 ps
     - +10.2, +10.2 ps; +19.5 ps
     - +10.2, +10.2 ps; +19.5 ps
   * - router markers, new checker markers
     - 0
     - 0, 0
     - 0, 0

Hold through the tile inputs on revision 1
------------------------------------------

Revision 1's hold through the tile copies' inputs is 0.5 to 0.9 ps under revision 0's (+40.9 against +41.4 ps at
the worst copy) because of coupling (run 32): new wires of the change on the M4 tracks beside three clock trunks of
the spine, ``clk_tiles_root_net`` (+1.77 fF), ``clk_tiles_feed_repeater_0_net`` (+0.44 fF) and
``clk_registers_delay_0_net`` (+0.52 fF), next to ``eco_u_sequencer_check_notify``, ``eco_u_out_bank_notify_3``,
``eco_9``, ``eco_10`` and four other nets that the change routed, make the capture clock into the tiles 1.6 to 2.1 ps
later and the launch clock 1.1 ps later. Revision 1's SPEF with those seven clock nets' parasitics taken from
revision 0 gives revision 0's figures within 0.004 ps.
This run gives those figures again: flat hold at FF through tile copies 0 to 3 +44.7, +41.4, +45.5 and +55.1 ps on
revision 0, and +43.8, +40.9, +44.6 and +54.6 ps on revision 1.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, run 31
     - 1.4, run 41
   * - tse_tile, tse_top, tse_top_rev1
     - SIGNOFF PASS (28, 29, 30 checks)
     - SIGNOFF PASS (28, 29, 30 checks); every sign-off figure equal to run 31's at all three, the bench's
       simulation time apart; databases byte for byte run 31's
   * - setup at SS (sign-off and flat): tile; revision 0; revision 1
     - +35.5; +19.5; +19.7 ps
     - +35.5; +19.5; +19.7 ps
   * - hold at FF (sign-off): tile; revision 0 and 1, ``func`` / ``shift`` (flat)
     - +6.0; +8.5 / +9.6 ps
     - +6.0; +8.5 / +9.6 ps
   * - workload power: tile; top with its tiles, revision 0; revision 1
     - 40.17; 207.03; 207.05 mW
     - 40.17; 207.03; 207.05 mW
   * - wire: tile; revision 0; revision 1
     - 115,116; 335,493; 336,210 um
     - 115,116; 335,493; 336,210 um
   * - IR drop, worst rail: tile; top
     - 0.43%; 1.19%
     - 0.43%; 1.19%
   * - revision 1 frozen
     - 19 of 19, layers M1 to M6 and V1 to V5
     - 25 of 25, layers M1 to M9 and V1 to V8 (run 33 first)
   * - hold ECO trial, endpoints that the ECO did not buffer
     - ``s_axis_tdata[127]``'s register +14.9 to +7.9 ps, the whole top routed again
     - only the 48 nets whose pins changed routed; ``s_axis_tdata[127]`` +14.88 to +14.78 ps; none falls by more
       than 0.45 ps, but 20 rise by 0.5 to 1.2 ps from coupling (run 40; 19, up to 0.89 ps, in trial 43): target
       not met
   * - hold ECO in ``make signoff`` (5 ps margin)
     - nothing to do
     - nothing to do; revision 0's database byte for byte run 31's
   * - TRST release rounds
     - two outside the interface's rule
     - all inside it (-12, -9, -5, -0.3, 0, +0.3 ns and TCK parked), the bench failing a round outside it
   * - mutants tile 7 and tile 103
     - survive
     - taken by the tile monitor outside the sign-off (``make tile-monitor-cases``); the sign-off's mutants check
       still counts them as surviving
   * - mutant scores, all and control
     - tile 96.7% / 95.0%, top 93.3% / 95.0%
     - tile 96.7% / 95.0%, top 93.3% / 95.0%, revision 1 93.3% / 95.0%

Timing and power rest on the SRAMs' typical-only Liberty and the tile's timing model, so they are estimates.

The release
-----------

``signoff run --release`` ran on commit 8306de6, which records this run and changes nothing after 6238999 but
records and documents (runs 41 to 43, README, review row H2), in this run's build folder, with run 41's own sign-off
reports kept aside first. The tile's ran alone from 19:51 to 19:54; the top's and revision 1's then ran side by side
from 19:56 to 20:14, since their checks read the tile's sign-off:

.. code-block:: text

   SIGNOFF PASS tse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       25 of 25 items passed, 145 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tse_top_rev1: 31 passed; not applicable: antenna, rebuilt, faults

The tile's record check passed 16 of 16 items. Every figure of the three release runs equals run 41's, the bench's
simulation time apart.

The sign-off's DRC check runs the deck on a sample of windows (125 of the top's 625, 36 of the tile's 96); no other
draw (``--seed``) was run.
