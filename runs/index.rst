Runs
====

Each row is one run of the flow or of the sign-off command, with a record beside this table where the run decided
something. Slack is at the SS corner in ``func`` mode unless a row says otherwise; placement rows use ideal clocks.
Every timing and power figure rests on the SRAMs' typical-only Liberty and is an estimate. A dash means that the
figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - 01
     - tse_tile
     - detailed placement
     - -5.4
     - -5.4
     - -
     - -
     - -
     - 9,470 die; 3,134 cells
     - 25,292
     - `01 <01_tile_place.rst>`_
   * - 02
     - tse_top
     - detailed placement
     - +76.1
     - 0
     - -
     - -
     - -
     - 53,074 die
     - 32,559 (own)
     - `02 <02_top_place.rst>`_
   * - 03
     - both
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `03 <03_function.rst>`_
   * - 04
     - both
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `04 <04_mutants.rst>`_
   * - 05
     - tse_tile
     - GDS, full sign-off (OPEN)
     - +43.1
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 9,472 die; 3,348 cells
     - 26,584
     - `05 <05_tile_signoff.rst>`_
   * - 06
     - tse_top
     - clock tree; global route not converged
     - +21.6
     - 0
     - +1.7 (FF)
     - 1,422
     - -
     - 60,638 die
     - 34,853 (own, placed)
     - `06 <06_top_route.rst>`_
   * - 07
     - tse_top
     - global route
     - -1.4
     - -1.4
     - met (repair)
     - 0
     - -
     - 60,638 die
     - 40,686 (own, placed and repaired)
     - `07 <07_top_spine.rst>`_
   * - 08
     - both
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `08 <08_function.rst>`_
   * - 09
     - tse_tile
     - GDS, views; power and IR sign-off
     - +27.3
     - 0
     - +11.8 (FF)
     - 0
     - 0 (router)
     - 9,472 die; 3,442 cells
     - 28,738
     - `09 <09_tile_grid.rst>`_
   * - 10
     - tse_tile
     - full sign-off, SIGNOFF PASS
     - +27.7
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 9,218 die; 3,306 cells
     - 27,864
     - `10 <10_tile_signoff.rst>`_
   * - 11
     - tse_top
     - GDS; full sign-off, SIGNOFF FAIL (21 passed)
     - +36.9
     - 0
     - +1.9 (FF)
     - 0
     - 1 (router); 12 (deck)
     - 60,638 die; 5,310 cells
     - 37,704 (own)
     - `11 <11_top_rehearsal.rst>`_
   * - 12
     - tse_top
     - GDS; sign-off of lvs, routing, electrical, equiv and grid only
     - +12.5
     - 0
     - +6.1 (FF)
     - 0
     - 1 (router)
     - 59,594 die; 5,304 cells
     - 37,606 (own)
     - `12 <12_top_second.rst>`_
   * - 13
     - tse_top
     - clock tree (run 12's placement); detailed routing (new netlist, floorplan and grid)
     - +19.0 (clock tree)
     - 0
     - +9.3 (clock tree)
     - 0
     - 0 (router)
     - 59,594 die
     - -
     - `13 <13_top_clock.rst>`_
   * - 14
     - tse_tile
     - GDS and views; full sign-off, SIGNOFF PASS (28 passed), recorded
     - +34.7
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 9,217 die; 3,393 cells
     - 28,697
     - `14 <14_tile_signoff.rst>`_
   * - 15
     - tse_top
     - GDS and views; full sign-off, SIGNOFF FAIL (21 passed), recorded
     - +31.1
     - 0
     - -0.6 (FF)
     - 0
     - 0
     - 59,594 die; 5,331 cells
     - 37,129 (own)
     - `15 <15_top_signoff.rst>`_
   * - 16
     - tse_tile
     - GDS and views from a clean checkout, equal to run 14; full sign-off on the new feed points, SIGNOFF PASS (29
       passed)
     - +34.7
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 9,217 die; 3,393 cells
     - 28,697
     - `16 <16_top_grid.rst>`_
   * - 16
     - tse_top
     - routed, ECO stage stopped (DRT-1231), final step without it; sign-off of ir, slack and electrical
     - +28.9
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 59,594 die; 5,648 cells
     - 41,865 (own)
     - `16 <16_top_grid.rst>`_
   * - 17
     - tse_top
     - routed on the tile abstract with pins under the M7 straps, final step without the ECO stage; sign-off of ir,
       slack, electrical and rtl
     - +28.9
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 59,594 die; 5,648 cells
     - 41,865 (own)
     - `17 <17_top_abstract.rst>`_
   * - 18
     - tse_tile
     - ``make signoff`` from a clean checkout: GDS and views, equal to run 14; SIGNOFF PASS (28 passed), recorded
     - +34.7
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 9,217 die; 3,393 cells
     - 28,697
     - `18 <18_signoff.rst>`_
   * - 18
     - tse_top
     - the same ``make signoff``, resumed once after a placement fix: scan ports buffered at placement, ECO stages
       with nothing to do, views; SIGNOFF PASS (29 passed) once the stale pending row was removed, recorded
     - +9.1
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 59,594 die; 5,663 cells
     - 41,933 (own)
     - `18 <18_signoff.rst>`_
   * - 18
     - both
     - ``signoff run --release`` at each level on commit 1943585 (release 1.0): SIGNOFF PASS at both
     -
     -
     -
     -
     -
     -
     -
     - `18 <18_signoff.rst>`_
   * - 19
     - both
     - trial clock tree steps on run 18's placed top and tile (chain order, margins, H repeater and trim delays)
     - -
     - -
     - -
     - 0
     - -
     -
     - top 479 and tile 2,322 hold buffers at the tree
     - `19 <19_signoff.rst>`_
   * - 19
     - tse_tile
     - ``make signoff`` from a clean checkout of 6044e69, in one go: chains ordered along the tree, 16 ps hold
       margin; SIGNOFF PASS (28 passed), recorded
     - +33.7
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 9,217 die; 3,347 cells
     - 28,070
     - `19 <19_signoff.rst>`_
   * - 19
     - tse_top
     - the same ``make signoff``: chains ordered along the tree, 12 ps hold margin, BUFx2_R H feed repeater with LVT
       trim delays, ECO stages with nothing to do, views; SIGNOFF PASS (29 passed), recorded, project checks passed
     - +6.0
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 59,594 die; 5,150 cells
     - 34,998 (own)
     - `19 <19_signoff.rst>`_
   * - 19
     - tse_top
     - trials after the run on its placed top: an all-BUFx12_R H routed (tile pins +1.5 to +7.1 ps SS, +9.3 to
       +13.9 ps FF); two more stopped in detailed routing (one killed for memory)
     - +0.2
     - 0
     - +3.0 (FF)
     - 0
     - 0
     -
     -
     - `19 <19_signoff.rst>`_
   * - 20
     - tse_top
     - trial of the swap stage on a copy of run 19's all-BUFx12_R trial top: tile pins -6.3 to -2.7 ps SS and +5.6
       to +6.9 ps FF, setup +16.7 ps; then the hold ECO on that copy, stopped in its second routing at 1,062
       violations after 1 h 55 min
     - +16.7
     - 0
     - +3.0 (FF)
     - 0
     - -
     -
     -
     - `20 <20_signoff_stopped.rst>`_
   * - 20
     - both
     - ``make signoff`` from a clean checkout of 50a48c6 (RVT H, swap stage): routed as the trial; the hold ECO's
       routing ended with 288 spacing violations, run stopped in the final stage, no sign-off
     - +16.7
     - 0
     - +3.0 (FF)
     - 0
     - 288
     - 59,594 die
     -
     - `20 <20_signoff_stopped.rst>`_
   * - 21
     - tse_tile
     - ``make signoff`` from a clean checkout of 371ae6c: the tile as in run 19; SIGNOFF PASS (28 passed), recorded
     - +33.7
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 9,217 die; 3,347 cells
     - 28,070
     - `21 <21_signoff.rst>`_
   * - 21
     - tse_top
     - the same ``make signoff``: RVT H, swap stage (7 clock, 1 setup and 3 hold swaps, tile pins -6.4 to -2.7 ps
       SS and +5.6 to +6.9 ps FF), no ECO routing, views; SIGNOFF PASS (29 passed), recorded, project checks passed
     - +16.7
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 59,594 die; 5,149 cells
     - 35,007 (own)
     - `21 <21_signoff.rst>`_
   * - 21
     - both
     - ``signoff run --release`` at each level on commit 8668344 (release 1.1): SIGNOFF PASS at both
     -
     -
     -
     -
     -
     -
     -
     - `21 <21_signoff.rst>`_
   * - 22
     - tse_top
     - trial of the hold ECO at a 9 ps margin (38 buffers) on a copy of run 21's routed top: 308, 290 markers and
       DRT-1231 as written; with the clock nets' rule off their kept wires, 18 then 0 markers
     - +16.6
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 59,594 die
     - 35,045 (own)
     - `22 <22_hold_eco_trial.rst>`_
   * - 23
     - tse_tile
     - two trial tiles with the input hold budget of abc1353, no spares: BUFx2 hold repair (1,448 at the clock tree
       step, stopped in detailed routing); HB4xp67 hold repair (688 and 23), routed, 707 hold buffers
     - +32.1
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 9,217 die; 3,293 cells
     - 26,433
     - `23 <23_tile_hold_trial.rst>`_
   * - 24
     - tse_tile
     - rehearsal of the 1.2 flow, ``make signoff`` from a clean checkout of 01ba018 up to the tile's views: 666 hold
       buffers (350 on inputs), 540 spares; SIGNOFF PASS (28 passed)
     - +35.5
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 9,217 die; 3,310 cells
     - 25,404
     - `24 <24_rehearsal.rst>`_
   * - 24
     - tse_top
     - the rehearsal's top on 8ec53be, resumed at the swap stage on a50f4d5: taps at both corners (odd output SRAM
       64.2/29.2 ps), 882 spares, slew ECO routed clean; SIGNOFF PASS (29 passed), 207.03 mW
     - +19.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 59,594 die; 5,233 cells
     - 35,622 (own)
     - `24 <24_rehearsal.rst>`_
   * - 25
     - tse_tile
     - ``make signoff`` from a clean checkout of c1891ed (release 1.2's run): input hold budget -4 ps, 666 hold
       buffers (350 on inputs), 540 spares; SIGNOFF PASS (28 passed), recorded
     - +35.5
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 9,217 die; 3,310 cells
     - 25,404
     - `25 <25_release.rst>`_
   * - 25
     - tse_top
     - the same ``make signoff``: taps at both corners (odd output SRAM 64.2/29.2 ps), 882 spares, slew ECO of 3
       splits routed clean, swap stage, no hold ECO work; SIGNOFF PASS (29 passed), recorded, 207.03 mW, project checks
       passed
     - +19.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 59,594 die; 5,233 cells
     - 35,622 (own)
     - `25 <25_release.rst>`_
   * - 25
     - tse_top
     - hold ECO trial at a 10 ps margin on a copy of the routed top: 24 buffers, 249 nets routed again, 55, 2, 2 and
       0 markers; hold at FF in ``func`` +7.9 ps (a rerouted port net)
     - +19.5
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 59,594 die
     - 35,646 (own)
     - `25 <25_release.rst>`_
   * - 25
     - both
     - ``signoff run --release`` at each level on commit ae4d056 (release 1.2): SIGNOFF PASS at both, figures equal
       to the record
     -
     -
     -
     -
     -
     -
     -
     - `25 <25_release.rst>`_
   * - 26
     - tse_top
     - metal-only ECO routing trial on a copy of run 25's routed top: a toy spare change of 11 nets routed alone
       against the rest held as special wiring and spliced back; branch mode kept every old wire (31.1 um routed),
       0 router markers and 0 new checker markers after a second route, no other net or cell changed, stock finish
       and GDS merge passed
     - +19.5
     - 0
     - +7.5 (FF, final report)
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `26 <26_eco_routing_trial.rst>`_
   * - 27
     - tse_top
     - metal-only ECO routing of revision 1 (191 changed nets on 104 spares) on run 25's top: the first route stopped
       at 13 markers against held wiring; with moved branches and 13 released signal nets the sixth route reached 0
       router markers and passed the wire check, 3 new checker markers (corner spacing) remain; not timed
     - -
     - -
     - -
     - 0
     - 3 new
     - 59,594 die
     - 35,622 (own)
     - `27 <27_eco_routing_rev1.rst>`_
   * - 28
     - tse_top
     - revision 1 on a copy of run 25's top, a trial of every stage: logic on 48 spares, 96 changed nets and two
       released ones routed on M1 to M6, finish and GDS; SIGNOFF FAIL on signoff/tse_top_rev1.toml, 27 passed, with
       four corner-spacing markers (routing, drc), a [frozen] table since corrected (passes on the same database) and
       no record row; the project checks on revision 1 passed
     - +19.7
     - 0
     - +8.5 (FF)
     - 0
     - 4
     - 59,594 die
     - 35,622 (own)
     - `28 <28_rev1_trial.rst>`_
   * - 29
     - tse_top
     - routing of run 28's 96 changed nets again with corner keep-outs at held corners: 0 router markers and 0 new
       checker markers after nine rounds (not one run of route.sh), two released nets, wire check passing; the
       sign-off's routing and frozen checks pass on it; not finished, timed or DRC-checked
     - -
     - -
     - -
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `29 <29_eco_corner_spacing.rst>`_
   * - 30
     - tse_top
     - revision 1's ECO routing in one run of route.sh from its first round, on run 28's logic: 0 router markers
       and 0 new checker markers in nine rounds (39 min), the same database as run 29 byte for byte, the committed
       [frozen] table matching it
     - -
     - -
     - -
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `30 <30_eco_route_one_run.rst>`_
   * - 31
     - tse_tile
     - ``make signoff`` from a clean checkout of ce3c3ee (release 1.3's run): the tile as run 25, SIGNOFF PASS (28
       passed), every sign-off figure equal to run 25's
     - +35.5
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 9,217 die; 3,310 cells
     - 25,404
     - `31 <31_release.rst>`_
   * - 31
     - tse_top
     - the same ``make signoff``: revision 0, databases byte for byte run 25's, SIGNOFF PASS (29 passed), project
       checks passed
     - +19.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 59,594 die; 5,233 cells
     - 35,622 (own)
     - `31 <31_release.rst>`_
   * - 31
     - tse_top_rev1
     - the same ``make signoff``: revision 1 on 48 spares, 98 nets routed again on M1 to M6 in nine rounds, no cell
       added, removed or moved; SIGNOFF PASS (30 passed, frozen 19 of 19), recorded, 207.05 mW, revision 1 checks
       passed
     - +19.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 59,594 die; 5,233 cells
     - 35,622 (own)
     - `31 <31_release.rst>`_
   * - 32
     - tse_top, tse_top_rev1
     - flat timing of run 31's two tops at FF with path reports: revision 1's lower hold through the tile inputs comes
       from coupling of new wires to three clock trunks of the spine
     - -
     - -
     - +40.9 tile inputs (FF, revision 1)
     - -
     - -
     - 59,594 die
     - 35,622 (own)
     - `32 <32_rev1_tile_input_hold.rst>`_
   * - 33
     - tse_top_rev1
     - ``signoff run signoff/tse_top_rev1.toml --only frozen`` on run 31's revision 1 with every metal and via layer
       listed (M1 to M9, V1 to V8): PASS, 25 of 25 items, nothing excepted on M7 to M9 or V6 to V8
     - -
     - -
     - -
     - -
     - -
     - 59,594 die
     - 35,622 (own)
     - `33 <33_frozen_all_layers.rst>`_
   * - 34
     - tse_top
     - the hold ECO at a 10 ps margin on run 31's revision 0 (24 buffers), buffers at the nearest site, only changed
       nets routed with other wires held: 5 rounds, 5 held nets released (a clock leaf among them), 32 other endpoints
       moved over 0.5 ps
     - +19.5
     - 0
     - +10.2 (FF)
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `34 <34_hold_eco_trials.rst>`_
   * - 35
     - tse_top
     - the same with each buffer on a site that no other net's M1, V1 or M2 crosses: 2 rounds, 1 net released, 20 other
       endpoints up by 0.5 to 1.2 ps
     - +19.5
     - 0
     - +10.2 (FF)
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `35 <34_hold_eco_trials.rst>`_
   * - 36
     - tse_top
     - the same with the corner marker kept clear in place of a release: 2 rounds (306 s), only the 48 changed nets
       routed, 20 other endpoints up by 0.5 to 1.2 ps from coupling, none down by more than 0.45 ps
     - +19.5
     - 0
     - +10.2 (FF)
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `36 <34_hold_eco_trials.rst>`_
   * - 37
     - tse_top
     - run 36 with double spacing on M2 to M7 for the routed nets: first route 1,601 s with 14 markers left, stopped
     - -
     - -
     - -
     - -
     - 14
     - 59,594 die
     - 35,622 (own)
     - `37 <34_hold_eco_trials.rst>`_
   * - 38
     - tse_top
     - run 36 with double spacing on M3 to M7: first route 842 s with 2 markers against a held weight bus net, stopped
     - -
     - -
     - -
     - -
     - 2
     - 59,594 die
     - 35,622 (own)
     - `38 <34_hold_eco_trials.rst>`_
   * - 39
     - tse_top_rev1
     - revision 1's routing stage from eco/route, its first round on run 31's inputs: nine rounds, 0 router and 0 new
       checker markers, ``6_1_fill.odb`` byte for byte run 31's
     - -
     - -
     - -
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `39 <39_rev1_route_repeat.rst>`_
   * - 40
     - tse_top
     - run 36 with obstructions around held wires of nets with a non-default rule (M3 and above): one round (147 s),
       only the 48 changed nets routed, no run closer than a held rule allows; hold as run 36 (20 other endpoints up
       by 0.5 to 1.2 ps)
     - +19.5
     - 0
     - +10.2 (FF)
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `40 <34_hold_eco_trials.rst>`_
   * - 41
     - tse_tile
     - ``make signoff`` from a clean checkout of 6238999 (release 1.4's run): SIGNOFF PASS (28 passed), every
       sign-off figure and the database equal to run 31's
     - +35.5
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 9,217 die; 3,310 cells
     - 25,404
     - `41 <41_release.rst>`_
   * - 41
     - tse_top
     - the same ``make signoff``: revision 0 byte for byte run 31's, the hold ECO with nothing to do; SIGNOFF PASS
       (29 passed), project checks passed
     - +19.5
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 59,594 die; 5,233 cells
     - 35,622 (own)
     - `41 <41_release.rst>`_
   * - 41
     - tse_top_rev1
     - the same ``make signoff``: revision 1 byte for byte run 31's; SIGNOFF PASS (30 passed, frozen 25 of 25 with
       M1 to M9 and V1 to V8), revision 1 checks passed
     - +19.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 59,594 die; 5,233 cells
     - 35,622 (own)
     - `41 <41_release.rst>`_
   * - 42
     - tse_top
     - trial: run 40 with keep-outs beside held signal wires on M3 and M4 near the routed nets (scratch option, not
       committed): a new net shorted on M2 at a buffered register in three rounds, a held net released; stopped
     - -
     - -
     - -
     - 0
     - 1 short
     - 59,594 die
     - 35,622 (own)
     - `42 <34_hold_eco_trials.rst>`_
   * - 43
     - tse_top
     - trial: run 42's keep-outs cut 0.5 um around the routed nets' pins: two rounds, 0 markers, only the 48 nets;
       19 other endpoints still up by 0.59 to 0.89 ps (run 40: 20, up to 1.20 ps)
     - +19.5
     - 0
     - +10.2 (FF)
     - 0
     - 0 new
     - 59,594 die
     - 35,622 (own)
     - `43 <34_hold_eco_trials.rst>`_
   * - 44
     - tse_tile_1200
     - trial: synthesis, placement and the clock tree step at 0.833 ns from revision 1's RTL; E3 short at placement,
       E3 to E5 at +5.9 to +9.0 ps after the tree
     - -59.3
     - -219.5
     - -
     - -
     - -
     - 9,217 die; 3,230 cells
     - 26,197
     - `44 <44_grade_trial.rst>`_
   * - 44
     - tse_top_1200
     - trial: synthesis, placement and the clock tree step at 0.833 ns on release 1.4's tile views; requantizer
       +39.9 ps and sequencer +50.5 ps after the tree
     - +62.6
     - 0
     - -
     - -
     - -
     - 59,594 die
     - 33,870 (own, placed)
     - `44 <44_grade_trial.rst>`_
   * - 45
     - tse_tile_1200
     - run 44's tile routed and finished with the grade's flow, no change; the sign-off's timing groups pass
       (setup +20.2 ps at SS, hold +3.7 ps at FF), utilization 56.8%, SLVT 21.7%
     - +20.2
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 9,217 die; 3,414 cells
     - 27,589
     - `45 <44_grade_trial.rst>`_
   * - 46
     - tse_tile_1200
     - trial: run 44's placement with a 25 ps setup repair margin, routed: +33.9 ps at 57.1% and 22.8% SLVT; not
       taken
     - +33.9
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 9,217 die; 3,430 cells
     - 27,702
     - `46 <44_grade_trial.rst>`_
   * - 47
     - tse_top_1200
     - run 44's top routed and through the flow's slew, swap and hold ECOs on release 1.4's tile views, no change:
       requantizer +12.9 ps, sequencer +18.6 ps
     - +12.9
     - 0
     - +6.6 (FF)
     - 0
     - -
     - 59,594 die; 5,267 cells
     - 35,885 (own)
     - `47 <44_grade_trial.rst>`_
   * - 48
     - tse_top_1200
     - trial: run 44's placement with a 50 ps setup repair margin, to the clock tree step: requantizer +51.8 ps
     - -
     - -
     - -
     - -
     - -
     - 59,594 die
     - 35,617 (own)
     - `48 <44_grade_trial.rst>`_
   * - 49
     - tse_top_1200
     - trial: a copy of the requantizer's scale in each lane on its own clock gate (scratch RTL), to the clock tree
       step: requantizer +41.6 ps against +39.9; not taken
     - +48.5
     - 0
     - -
     - -
     - -
     - 59,594 die
     - 33,768 (own, placed)
     - `49 <44_grade_trial.rst>`_
   * - 50
     - tse_top_1200
     - the grade's bench on its RTL with the eight-stage core reset synchronizer: bench 17 of 17 at 0.833 ns,
       coverage 99.49% / 99.45%, mutants 93.3% / 95.0%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `50 <44_grade_trial.rst>`_
   * - 51
     - tse_tile_1200
     - the whole sign-off of run 45's tile and its hand-off views: 28 checks pass (IR 0.46%, mutants 96.7% /
       95.0%, coverage 100%); record fails until the release run writes the grade's row
     - +20.2
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 9,217 die; 3,369 cells
     - 26,065
     - `51 <44_grade_trial.rst>`_
   * - 52
     - tse_top_1200
     - the grade's top on the grade tile's views through every make target to its views: 0 routing violations,
       no net over the slew limit, 7 setup swaps, no hold ECO; tile clock pins SS -2.4 to -1.7 ps, FF +2.5 to
       +2.8 ps; LEF byte for byte release 1.4's
     - +12.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 59,594 die; 5,256 cells
     - 35,805
     - `52 <52_grade_closure.rst>`_
   * - 53
     - tse_tile_1200, tse_top_1200
     - SIGNOFF PASS at both grade levels (28 and 29 checks, ``--record``) and ``make grade-checks`` passing: IR
       tile 0.46%, top 1.30%; power 43.9 and 226.1 mW; flat timing +12.2 / +8.7 ps, tile inputs +42.2 ps
     - +20.2 / +12.2
     - 0
     - +3.7 / +8.7 (FF)
     - 0
     - 0
     - 9,217 and 59,594 die
     - 26,065 / 35,805
     - `53 <52_grade_closure.rst>`_
   * - 54
     - tse_tile, tse_top
     - the 1.1 GHz tile and top rebuilt from the tree as parameterized for the grade: 3_place.odb, 6_final.odb of
       both levels and the tile's Liberty byte for byte run 41's
     - +35.5 / +19.5
     - 0
     - +6.0 / +8.5 (FF)
     - 0
     - 0
     - 9,217 and 59,594 die
     - 25,404 / 35,622
     - `54 <52_grade_closure.rst>`_
   * - 55
     - tse_tile, tse_top, tse_top_rev1
     - the 1.1 GHz configurations as they now stand on run 41's databases, timing, power and IR groups (and frozen):
       every item as run 41's (120, 141, 166)
     - +35.5 / +19.5 / +19.7
     - 0
     - +6.0 / +8.5 / +8.5 (FF)
     - -
     - -
     - -
     - -
     - `55 <52_grade_closure.rst>`_
   * - 56
     - tse_tile_1200, tse_top_1200
     - ``signoff run --release`` on run 53's grade databases, before the release run: SIGNOFF PASS, 29 and 30
       checks, records compared
     - +20.2 / +12.2
     - 0
     - +3.7 / +8.7 (FF)
     - 0
     - 0
     - 9,217 and 59,594 die
     - 26,065 / 35,805
     - `56 <52_grade_closure.rst>`_
   * - 57
     - tse_top, tse_top_1200 (function)
     - the top's RTL with three faults mended: bench 17 of 17, lines 99.50%, branches 99.47%, mutants 93.3% / 100%
       at both grades; the three new tests fail on the RTL before the mends
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `57 <57_top_mends.rst>`_
   * - 58
     - tse_tile, tse_tile_1200
     - both grades' tiles to their views on a new machine: 3_place.odb and 6_final.odb byte for byte runs 41 and 45
     - +35.5 / +20.2
     - 0
     - +6.0 / +3.7 (FF)
     - 0
     - 0
     - 9,217 die
     - 25,404 / 26,065
     - `58 <57_top_mends.rst>`_
   * - 59
     - tse_top
     - the mended top at 1.1 GHz through every stage to its views: 0 routing violations, no net over the slew limit,
       no setup or hold swap, no hold ECO; tile clock pins SS -4.6 to -1.7 ps, FF +1.6 to +4.7 ps
     - +18.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 59,594 die; 5,251 cells
     - 35,817
     - `59 <57_top_mends.rst>`_
   * - 60
     - tse_top_1200
     - the mended top at 1.2 GHz: placement, tree and global routing (no overflow); detailed routing stopped in its
       first optimization iteration to free the machine for a CI run
     - -
     - -
     - -
     - 0
     - 3,546 (stopped)
     - 59,594 die
     - -
     - `60 <57_top_mends.rst>`_
   * - 61
     - tse_tile, tse_tile_1200, tse_top
     - SIGNOFF PASS at both grades' tiles (28 checks each, figures as runs 41 and 53) and at the mended top at 1.1 GHz
       (29 checks, ``--record``); ``make project-checks`` passing, the netlist BIST included
     - +35.5 / +20.2 / +43.1
     - 0
     - +6.0 / +3.7 / +9.9 (FF)
     - 0
     - 0
     - 9,217 and 59,594 die
     - 25,404 / 26,065 / 35,817
     - `61 <57_top_mends.rst>`_
   * - 62
     - tse_top_1200
     - the mended top at 1.2 GHz from run 60's global routing to its views: 0 routing violations, no net over the
       slew limit, 13 setup swaps, one hold buffer; tile clock pins SS -1.9 to +1.1 ps, FF -1.7 to +1.9 ps
     - +4.0
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 59,594 die; 5,253 cells
     - 35,798
     - `62 <57_top_mends.rst>`_
   * - 63
     - tse_top_1200
     - SIGNOFF FAIL: gatesim, ``reset_idle_packet`` from seed 1 on the routed netlist, a bench fault (design review
       U5); every other check passed; ``make grade-checks`` passing, the netlist BIST included
     - +4.0
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 59,594 die
     - 35,798
     - `63 <57_top_mends.rst>`_
   * - 64
     - tse_top_1200, tse_top
     - SIGNOFF PASS at both tops on the corrected bench (29 checks each, ``--record``); ``make grade-checks-cases``
       failing each check on its bad input
     - +4.0 / +43.1
     - 0
     - +8.9 / +9.9 (FF)
     - 0
     - 0
     - 59,594 die
     - 35,798 / 35,817
     - `64 <57_top_mends.rst>`_
   * - 65
     - tse_top
     - the top at 1.1 GHz from the RTL with the output bank's mend through every stage to its views: 0 routing
       violations, no net over the slew limit, no setup or hold swap, no hold ECO; tile clock pins SS -5.3 to +0.5
       ps, FF +4.3 to +5.5 ps
     - +56.1
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 59,594 die; 5,246 cells
     - 35,717
     - `65 <65_word_leak.rst>`_
   * - 66
     - tse_top_1200
     - the top at 1.2 GHz from the same RTL to its views: 0 routing violations, one net over the slew limit split by a
       buffer, no setup or hold swap, no hold ECO; tile clock pins SS -0.8 to +3.1 ps, FF -3.0 to -0.3 ps
     - +17.3
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 59,594 die; 5,250 cells
     - 35,801
     - `66 <65_word_leak.rst>`_
   * - 67
     - tse_tile, tse_tile_1200, tse_top, tse_top_1200
     - SIGNOFF PASS at all four configurations on commit 9052e6b (28, 28, 29 and 29 checks, ``--record``); ``make
       project-checks`` and ``make grade-checks`` passing, the netlist BIST included
     - +35.5 / +20.2 / +56.1 / +17.3
     - 0
     - +6.0 / +3.7 / +8.4 / +9.0 (FF)
     - 0
     - 0
     - 9,217 and 59,594 die
     - 25,404 / 26,065 / 35,717 / 35,801
     - `67 <65_word_leak.rst>`_
   * - 68
     - tse_top, tse_top_1200
     - bench, coverage and mutants with ``reset_idle_packet``'s last core reset over unreported error flags: 17 of
       17 entries at both grades, coverage and mutant scores as in run 67; the sequencer's ``err_desc`` without its
       reset fails the entry at both grades (it passed every entry before)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `68 <68_err_desc_reset.rst>`_
   * - 69
     - tse_tile, tse_top
     - both levels at 1.1 GHz laid out again from an empty build folder: tile byte for byte run 41's, every line of
       the top's final report run 65's, 0 routing violations
     - +56.1
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 59,594 die; 5,246 cells
     - 35,717
     - `69 <68_err_desc_reset.rst>`_
   * - 70
     - tse_tile_1200, tse_top_1200
     - both grade levels laid out again from an empty build folder: tile and top 6_final.odb byte for byte runs 52's
       and 66's, 0 routing violations
     - +17.3
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 59,594 die; 5,250 cells
     - 35,801
     - `70 <68_err_desc_reset.rst>`_
   * - 71
     - tse_tile, tse_tile_1200, tse_top, tse_top_1200
     - SIGNOFF PASS at all four configurations on commit 1a4155a (28, 28, 29 and 29 checks, ``--record``, every
       recorded figure run 67's); ``make project-checks`` and ``make grade-checks`` passing, the netlist BIST included
     - +35.5 / +20.2 / +56.1 / +17.3
     - 0
     - +6.0 / +3.7 / +8.4 / +9.0 (FF)
     - 0
     - 0
     - 9,217 and 59,594 die
     - 25,404 / 26,065 / 35,717 / 35,801
     - `71 <68_err_desc_reset.rst>`_
