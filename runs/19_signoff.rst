Hold buffers recovered, tile clock pins at both corners
=======================================================

Run 19 is ``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 6044e69
with an empty build folder, in one go: both levels from RTL to GDS and views, the sign-off command at each level and
the project checks. It started at 04:27 and ended at 06:51 (2 h 24 min). Run 18 is the baseline.

What run 18's top carried
-------------------------

``make top-hold-classes`` and ``make tile-hold-classes`` class each hold buffer of a routed level by the path that it
repairs. On run 18's routed top:

.. list-table::
   :header-rows: 1

   * - class
     - hold buffers
     - listed in ``func``
     - listed in ``shift``
   * - chain connection into a scan input
     - 6,405
     - 6,405
     - 2,078
   * - chain connection that also feeds functional logic
     - 550
     - 550
     - 357
   * - input port to register (the stream inputs)
     - 395
     - 131
     - 0
   * - other functional paths
     - 50
     - 49
     - 3
   * - top register to tile input, tile output to top register, SRAM inputs
     - 0
     - 0
     - 0
   * - all
     - 7,400
     - 7,135
     - 2,438

A chain connection's scan input has an unconditional hold check in the kit's SDFH, so its buffers serve both modes;
the two columns count the buffers whose endpoint each mode lists under the sessions' 80 ps limit (in ``shift``
OpenSTA leaves the registers behind the clock gates untimed, so it lists fewer). The chain connections, by where their
launch and capture clock paths part (clock arrivals at FF on the extracted wires):

.. list-table::
   :header-rows: 1

   * - clock paths part
     - connections
     - hold buffers
     - mean launch clock
     - mean capture clock
     - skew (capture less launch)
   * - at one leaf buffer
     - 1,214
     - 1,214
     - 186.6 ps
     - 186.6 ps
     - -1.6 to +1.5 ps
   * - one level up
     - 766
     - 766
     - 190.0 ps
     - 190.0 ps
     - -4.3 to +9.5 ps
   * - two levels up
     - 92
     - 95
     - 197.9 ps
     - 197.6 ps
     - -7.5 to +5.3 ps
   * - three levels up
     - 1,332
     - 2,248
     - 151.1 ps
     - 151.2 ps
     - -12.9 to +16.8 ps
   * - four levels up
     - 888
     - 1,685
     - 178.1 ps
     - 178.0 ps
     - -11.9 to +11.9 ps
   * - seven levels up
     - 107
     - 215
     - 205.4 ps
     - 206.1 ps
     - -13.9 to +12.0 ps
   * - no common clock buffer (the stream receiver, parting at the clock port)
     - 100
     - 182
     - 103.5 ps
     - 103.3 ps
     - -8.3 to +9.8 ps

1,214 connections whose two flip-flops shared a leaf buffer, with at most 1.6 ps of skew, each took a buffer for the
repair margin alone, and 2,327 parted three or more levels up. The tile's 2,974 hold buffers were 1,891 on input
ports, 946 on chain connections, 94 on chain connections that also feed functional logic and 43 others, so the
tile's chains were ordered along its tree too, and the tile was rebuilt once, inside this run.

The margin was then derived from the same sessions, which read each endpoint's hold slack at FF on the placement
estimates and on the extracted wires (the plan's hold repair margin section): 12 ps at the top, 16 ps in the tile.

Trials before the run
---------------------

Clock tree steps on copies of run 18's placed top and tile, each as the flow runs it:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers at the clock tree
     - tile H error after the tree, SS and FF
     - result
   * - run 18
     - top 7,287, tile 2,923
     - -7.9 ps, +9.7 ps
     -
   * - chains ordered along the tree, output gate moved beside the new last flip-flop (tile)
     - tile 2,322
     - -
     - setup -30.3 ps at the clock tree on ``scan_mode`` to ``scan_out[3]``, a port-to-port path: the gate stays by
       its port
   * - chains ordered, gate by its port (tile), then global route
     - tile 2,322, 26 at global route
     - -
     - setup +13.9 ps after the tree, no overflow
   * - top, chains ordered, 10 ps margin, BUFx2_R feed repeater
     - 404
     - -3.7 ps, +6.1 ps
     - setup +15.2 ps after the tree; the trim chose RVT delays ahead of the registers
   * - the same at 12 ps margin, then global route
     - 478, 47 at global route
     - -3.7 ps, +6.1 ps
     - no overflow, 395,081 um of wire (402,988 in run 18)
   * - 12 ps margin, LVT trim delays only (the run's settings)
     - 479, 128 at global route
     - -3.4 ps, +2.9 ps
     - no overflow
   * - the H's groups sized for the least gap between corners before the trim
     - -
     - +143.9 ps, +76.6 ps before the trim
     - stopped: every master was out of the trim's reach, so the step was dropped

A first trial of the top stopped in its clock tree step (``FLW-0966``): the chain count walked only four flip-flops
of chain 4, because placement repair had split a 140 um hop into five repeaters and the walk followed at most four.
It follows 32 now.

The run
-------

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS tse_tile: 4 chains (521, 522, 522, 522 flip-flops) shifted 822 cycles on icarus
   SCAN SHIFT PASS tse_top: 8 chains (2084, 2088, 2088, 2088, 2360, 2360, 1358, 64 flip-flops) shifted 2660 cycles on icarus
   BIST NETLIST PASS tse_top: 61 runs, 60 planted faults each flagged alone; built in 111 s, runs took 4 s (0.2 to 0.4 s each)
   project checks passed

``record`` is not applicable because both runs wrote their figures to runs/signoff.csv (committed). The hold ECO
stage found no endpoint under 5 ps on the extracted wires, and the slew and port buffer stages found nothing, so
nothing was routed again after detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (1.0)
     - run 19
   * - top: hold buffers, clock tree and global route inserted
     - 7,287 and 265
     - 557 and 119
   * - top: hold buffers in the routed top
     - 7,400
     - 373
   * - top: of those on chain connections
     - 6,955
     - 79
   * - top: own placed cells (sign-off)
     - 41,933
     - 34,998
   * - top: cell area
     - 5,663.4 um2
     - 5,149.8 um2
   * - tile: hold buffers, placed cells (sign-off)
     - 2,974; 27,173
     - 2,344; 26,546
   * - workload power, top with its tiles (sign-off); tile alone
     - 208.41 mW; 40.49 mW
     - 208.15 mW; 40.43 mW
   * - setup at SS, sign-off and flat
     - tile +34.7 ps; top +9.1 ps
     - tile +33.7 ps; top +6.0 ps (``u_requant/scale[5]`` to ``g_lane[1].low3[14]``)
   * - hold at FF, both modes, sign-off; top flat
     - tile +9.3 ps; top +9.3 ps, +7.5 ps flat
     - tile +13.3 ps; top +5.1 ps, +5.1 ps flat
   * - tile clock pins against target, SS
     - -8.4 to -5.2 ps
     - +18.1 to +21.6 ps
   * - tile clock pins against target, FF
     - +12.5 to +14.5 ps
     - +10.0 to +13.0 ps
   * - top: wire, vias (sign-off)
     - 338,204 um; 387,213
     - 336,344 um; 358,764
   * - tile: wire, vias (sign-off)
     - 117,284 um; 248,060
     - 119,182 um; 247,780
   * - top chains 4 to 7: length between flip-flops
     - 11,708 um as stitched
     - 15,688 um ordered along the trees (11,812 um as stitched)
   * - IR drop VDD and VSS, top; tile
     - 1.0024%, 1.1921%; 0.395%, 0.425%
     - 1.0023%, 1.1917%; 0.395%, 0.425%
   * - top SLVT share; clock slew, worst
     - 17.5%; 28.2 ps
     - 20.9%; 24.3 ps
   * - tile stages: clock tree, global route, detailed route
     - 2:57, 3:23, 38:21
     - 2:27, 2:47, 30:59
   * - top stages: clock tree, global route, detailed route, final report
     - 18:04, 7:20, 42:55, 3:46
     - 14:07, 4:37, 34:16, 2:49
   * - ``make signoff``, start to end
     - 2 h 49 min (the clean rerun of 0b818a6)
     - 2 h 24 min

The routed top's hold buffers by class (``make top-hold-classes`` on run 19):

.. list-table::
   :header-rows: 1

   * - class
     - run 18
     - run 19
   * - chain connection into a scan input
     - 6,405
     - 74
   * - chain connection that also feeds functional logic
     - 550
     - 5
   * - input port to register (the stream inputs)
     - 395
     - 276
   * - other functional paths
     - 50
     - 18
   * - all
     - 7,400
     - 373

5,520 of the top's 6,077 chain connections under 40 ps now have both flip-flops on one leaf buffer and 508 part one
level up; 49 part higher. In the tile the chain buffers fell from 1,040 to 307, and its 1,952 input port buffers,
which the tile's 20 ps input hold budget asks for, are most of what is left (they were 1,891 at 15 ps of margin). On
run 19's routed top, 99.9% of the endpoints of every repaired class read at most 9.2 ps optimistic in ``func`` and
15.5 ps in ``shift`` (a few chain connections in the stream receiver, parting at the clock port), against the 12 ps
margin (four chain connections with no common clock buffer read +20.3 ps in ``shift``). The worst hold at FF,
+5.1 ps, is again an output bank word into the odd output SRAM (``pack_word[98]`` to ``wd_in[34]``), whose clock tap
arrives only 3.1 ps ahead of its registers at FF (1.7 ps in run 18), where the plan asks for 60.

Tile clock pins
---------------

From the final report, each pin's arrival against its target (the mean arrival at the 438 top registers that talk to
it less the tile's insertion delay of 170.6 ps at SS and 106.3 ps at FF):

.. list-table::
   :header-rows: 1

   * - tile
     - SS after the tree
     - SS routed
     - FF after the tree
     - FF routed
   * - ``u_tile0``
     - -1.7 ps
     - +21.6 ps
     - +3.5 ps
     - +13.0 ps
   * - ``u_tile1``
     - -1.8 ps
     - +18.3 ps
     - +3.3 ps
     - +10.2 ps
   * - ``u_tile2``
     - -1.7 ps
     - +21.4 ps
     - +3.4 ps
     - +12.8 ps
   * - ``u_tile3``
     - -1.9 ps
     - +18.1 ps
     - +3.2 ps
     - +10.0 ps

The trim left the H within 3.5 ps at both corners on placement parasitics, and routing then moved the pins 20 to 23
ps later at SS and 7 to 9.5 ps later at FF against their targets; in run 18, with a BUFx12_L repeater, the same step
moved them 1.1 ps (SS) and 3.8 ps (FF). Read on the clock tree step's database and on the extracted one at SS, the
H grew from 199.2 to 240.5 ps at ``u_tile0`` and the register tree's mean from 367.8 to 389.5 ps. Of the H's 41 ps,
the BUFx2_R repeater took 17 (49.7 to 66.6 ps), the 60 um of wire that it drives 7 (5.5 to 12.1 ps), and the root
buffer behind it, which sees its slower edge, 9 (44.3 to 53.3 ps). A weak driver's delay grows steeply with the
routed load, which the placement estimate does not match, so the repeater chosen for its corner scaling made the H
depend on the estimate. The target stays open, worse at SS
than in release 1.0 and slightly better at FF (design review R37).

Setup at SS
-----------

The top's worst setup path, +6.0 ps in sign-off and flat, is inside the requantizer, as in run 18 (+9.1 ps): a
``scale`` register clocked 65 ps after the register that captures, through a 38-load buffer and about fifteen
gates of adder. The target of at least +9.1 ps is missed by 3.1 ps. The flow repairs setup with a 10 ps margin on
estimated wires, and the path's estimate was not compared with its extraction; the cause is not established.

Trials after the run
--------------------

Three more top builds started from run 19's placed top and tile views, four threads each, to the routed and extracted
top, each with one change:

.. list-table::
   :header-rows: 1

   * - trial
     - tile H error after the tree, SS and FF
     - tile pins routed, SS
     - tile pins routed, FF
     - setup SS, hold FF (flow's final report)
   * - every H buffer and the feed repeater BUFx12_R, LVT trim delays
     - -2.4 ps, +2.3 ps
     - +1.5 to +7.1 ps
     - +9.3 to +13.9 ps
     - +0.2 ps, +3.0 ps
   * - the H of BUFx12_L as in run 18, LVT trim delays
     - -3.3 ps, +3.5 ps
     - not reached
     - not reached
     - stopped in detailed routing, killed for memory with three routers running at once
   * - the RVT H above with a 20 ps setup margin
     - -2.4 ps, +2.3 ps
     - not reached
     - not reached
     - stopped in detailed routing, to end the session's runs

The strong RVT H holds its SS error inside the band once routed, but routing still moves the pins 7 to 11 ps later
at FF than the trim saw, so the placement estimate of the H's own wires, not only the weak repeater, is what the trim
misreads. A trim that reads the H on the global route's wires, or an estimate of the H's nets fitted to their routed
layers, is the next step; it was not tried. That trial also left setup at +0.2 ps, so the setup target needs its own
fix.

