Tile input hold budget: two trial tiles
=======================================

Run 23 is two trial tiles built from one placement with the tile input hold budget of commit abc1353: the edge
inputs' minimum delay at -4 ps in place of -20 ps, the flow's 16 ps hold margin given back on them but for 4 ps, and
the tile's timing model with the derates, the clock pin's slew and input slew tables. Neither trial held spare cells.
Both ran at four threads beside other work.

Hold repair with BUFx2
----------------------

With the platform's hold buffers, the clock tree step found the same 696 endpoints under the margin as run 21's
tile and inserted 1,448 BUFx2 where run 21 had inserted 2,322, and global route 51 (26). The input registers are
clocked 16 to 25 ps after the tile's mean arrival (``u_tile0/weight_word[58]`` at +25.4 ps in run 21's flat timing),
so each input path still needed about four buffers at FF. The trial was stopped in detailed routing, at 10
violations, because it could not reach 1,000 hold buffers.

Hold repair with delay cells
----------------------------

The platform's ``*xp*`` pattern bars the kit's delay cells (HB1xp67 to HB4xp67) with its fractional-drive gates. The
second trial freed them from the clock tree step on (``TILE_REPAIR_DONT_USE``, commit 1b78649), from the same
placement:

.. code-block:: text

   [INFO RSZ-0046] Found 696 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 688 hold buffers.

and 23 at global route. Every one is an HB4xp67_R (0.102 um2 against 0.073 for a BUFx2). It routed clean in 36
minutes. Its hold buffers by class (``make tile-hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - run 19 and run 21
     - trial
   * - input port to register
     - 1,952
     - 353
   * - chain connection into a scan input
     - 307 with the next row
     - 264
   * - chain connection that also feeds functional logic
     -
     - 29
   * - other functional paths and scan enable
     - 85
     - 61
   * - all
     - 2,344
     - 707

.. list-table::
   :header-rows: 1

   * - figure
     - run 21's tile
     - trial
   * - cells (final report)
     - 28,070
     - 26,433
   * - cell area; utilization of the core less macros
     - 3,391.5 um2; 56.4%
     - 3,292.9 um2; 54.8%
   * - setup at SS, ``func``
     - +33.7 ps
     - +32.1 ps
   * - hold at FF, ``func`` and ``shift``
     - +13.3 ps, +13.3 ps
     - +5.7 ps, +9.9 ps
   * - input ports: estimate less extraction at FF, median and largest
     - -14.1 ps, -0.5 ps (run 18)
     - -12.4 ps, +1.3 ps

The inputs' estimate read at most 1.3 ps optimistic, within the 4 ps that the flow keeps on them. The view step wrote
the three timing models side by side, each with 1,412 constraints timed at five input slews. The trial's 707 hold
buffers and its spare-free utilization leave room for the spare cells' 66 um2: with them the tile comes to about 55.9%.
