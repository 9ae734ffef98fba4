Both levels signed off
======================

Run 18 is ``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout with an empty build
folder. It ran in three steps, all in that checkout and build folder:

1. Commit a2db18a: the tile went to GDS and its views (about 54 minutes). The top stopped in global placement,
   where the new scan port buffering ran inside the stitching session and met inconsistent placement parasitics:

   .. code-block:: text

      [ERROR EST-0104] inconsistent parasitics state
      Error: global_place.tcl, 78 EST-0104

2. Commit aab7e1d moved the buffering to the start of placement repair (design review R33), and ``make signoff`` ran
   again in the same checkout. The tile's stages were up to date, its views were written again, and the top was
   built from synthesis (about 87 minutes to its views). The tile signed off. The top's sign-off failed on one item
   only: the pending row for the port buffers, under which nothing failed any more.

   .. code-block:: text

      fail pending/*: nothing fails under the pending row tse_top:electrical: remove the row
      SIGNOFF FAIL tse_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

3. Commit 52e4b53 emptied signoff/pending, and the top's sign-off ran again on the same databases, from a checkout of
   that commit whose build folder is this run's (``signoff run signoff/tse_top.toml --record``, output in a folder of
   its own, 21 minutes).

No database was built or edited by hand, and nothing was copied into the build folder.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because both runs wrote their figures to runs/signoff.csv (committed): the tile's are
unchanged, the top's replace run 15's. The tile is run 14's and run 16's database again (setup +34.7 ps at SS, hold
+9.3 ps at FF, IR 0.395% VDD and 0.425% VSS).

The top
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (no ECO stage)
     - run 18
   * - scan port buffers
     - 6 of 16, from repair; 10 bare
     - 16 at placement repair (``FLW-0933 16 port buffers added``)
   * - hold buffers at the clock tree and global route
     - 7,267 and 285
     - 7,287 and 265
   * - tile clock H mean error after the clock tree, SS and FF
     - -7.1 ps, +10.2 ps
     - -7.9 ps, +9.7 ps
   * - global route: overflow, wire
     - 0, 404,816 um
     - 0, 402,988 um; worst slack +34.2 ps
   * - detailed routing
     - 0 markers (44 minutes)
     - 946, 18, 3, 3, 0 markers over the last iterations, 0 at the end (39 minutes, eight threads)
   * - ECO stages
     - stopped on DRT-1231
     - nothing to do: 0 port buffers, 0 nets routed again, 0 nets over 320 ps, 0 endpoints under 5 ps of hold
   * - setup at SS, hold at FF (sign-off)
     - +28.9 ps, +8.4 ps
     - +9.1 ps (``u_requant/scale[6]`` to ``g_lane[0].low2[14]``), +9.3 ps (``u_out_bank/pack_word[82]`` to the odd
       output SRAM's ``wd_in[18]``), both modes
   * - slew, worst pin
     - 0.288 ns at SS
     - 0.295 ns at FF, 0.285 ns at SS (at most 0.32); capacitance worst 8.0 fF of 23.0
   * - IR drop VDD, VSS (sign-off)
     - 1.99%, 1.77% (run 17: 1.00%, 1.19%)
     - 1.0024%, 1.1921% at the output bank's SRAMs, 208.4 mW
   * - cells placed (own), logic cells (size check)
     - 41,865
     - 41,933; 30,744 (at most 42,000); all levels 121,456
   * - routed wire (sign-off), vias
     -
     - 338,204 um, 387,213
   * - DRC, LVS, routing
     - not run
     - pass (0 violations beyond the stock markers; LVS traced to the cells' pins and the tiles' and SRAMs' LEF
       pins, as the kit has no LVS deck)

Setup at SS fell by 20 ps against runs 16 and 17 on a path inside the requantizer, which the scan port buffers do
not touch; the placement differs from run 16's from global placement on. It was not investigated further, since it
meets the target.

Tile clock pins
---------------

From the final report (``reports/final_func.txt``), each tile's clock pin against its target, which is the mean
arrival at the 438 top registers that talk to it less the tile's insertion delay of its timing model (170.7 ps at SS,
106.5 ps at FF):

.. list-table::
   :header-rows: 1

   * - tile
     - SS
     - FF
   * - ``u_tile0``
     - -5.2 ps
     - +14.5 ps
   * - ``u_tile1``
     - -7.7 ps
     - +13.1 ps
   * - ``u_tile2``
     - -5.8 ps
     - +13.9 ps
   * - ``u_tile3``
     - -8.4 ps
     - +12.5 ps

At SS all four are inside the 10 ps band; at FF they are 2.5 to 4.5 ps late. The pins' error differs by about 20 ps
between the corners, so no common delay meets both: the H's delay scales less from FF to SS than the register tree
less the tile's own tree does. This stays open.

The ECO rerun
-------------

To learn whether the ECO stage's DRT-1231 rerun (design review R31) ends, the stage ran once more on run 17's routed
top (commit 2d4616c, eight threads), while run 18 began. It stopped on the same two pins in the router's third
iteration, routed their nets again and started over: 11,940 markers, then 1,544, then 291 from the 8th iteration to
the 64th, where the router ended with 291 markers after 38 minutes. A rerun that ends with markers is no fix, so the
scan ports are now buffered before routing and the ECO stages had nothing to route in run 18.

Project checks
--------------

``make project-checks`` ran after the sign-off in the same ``make signoff``: floorplan, channel and SLVT checks pass
(tile 18.8%, top 17.5% of 41,933 cells); flat timing passes in both modes (SS setup +9.1 ps and hold +25.2 ps, FF
hold +7.5 ps); the scan shift and BIST netlist results are below and in *Killyleagh-TSE BIST results*.

Release
-------

On commit 1943585, which holds run 18's recorded figures and changes no design or flow file after the build's
commit aab7e1d, ``signoff run signoff/tse_tile.toml --release`` and then ``signoff run signoff/tse_top.toml
--release`` ran on run 18's build folder from a clean checkout of that commit, each into a folder of its own. Both
compared their figures with runs/signoff.csv (``record`` passes):

.. code-block:: text

   tse_tile:  PASS  record       16 of 16 items passed, 0 s
              SIGNOFF PASS tse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tse_top:   PASS  record       18 of 18 items passed, 0 s
              SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

That commit is release 1.0.
