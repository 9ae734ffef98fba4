Killyleagh-TSE power grid
=========================

The block has one supply, VDD and VSS. It enters the top from bumps on a 48 um checkerboard and is carried down by
a mesh of straps on M9 and M8 over the whole die, by M7 strap pairs over the whole die, and by the spine's M6 and
M5 straps to its rows and SRAMs. Each tile is hardened with a grid of its own up to M6, whose M6 straps are the
tile's supply pins, and the top's M7 straps join them wherever a strap crosses a pin of its own net. The tile's grid
is written by flow/floorplan/tile_floorplan.py (called from flow/tse_tile/pdn.tcl) from the settings in
flow/tse_tile/config.mk. The top's is written by flow/tse_top/pdn.tcl and flow/tse_top/post_pdn.tcl with the figures
that flow/floorplan/top_floorplan.py derives from the synthesized netlist. Positions are in the die coordinates of
runs 12 and 15 (241.488 x 246.78 um) unless they are marked as tile coordinates.

Bumps
-----

The bumps stand on a 48 um grid centred on the die, five columns by five rows. A bump carries VDD where its column
and row numbers add to an even number and VSS where they add to an odd one, which gives 13 VDD and 12 VSS bumps. Each
has a landing pad of 16 x 16 um.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - row, y (um)
     - column 0, x 24.744
     - column 1, x 72.744
     - column 2, x 120.744
     - column 3, x 168.744
     - column 4, x 216.744
   * - 4, 219.39
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 3, 171.39
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 2, 123.39
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 1, 75.39
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 0, 27.39
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

M9 and M8 carry a mesh of VDD and VSS straps that alternate every 3 um from die edge to die edge, and each bump's
centre lies midway between a VDD and a VSS strap. A 16 um landing pad therefore covers three straps of each net, at
1.5, 4.5 and 7.5 um from its centre, and a bump lands on the three of its own net. The top's supply pins are made on
them: a shape on each such M9 strap over the height of its landing pad (flow/tse_top/supply_pins.tcl, run from
flow/tse_top/post_pdn.tcl). The block thus has 39 VDD and 36 VSS pins, all on M9, and no other supply pins.

The sign-off's static IR analysis feeds the top at four points 4 um apart on each of these straps over its pad, 12
points a bump. flow/tse_top/bump_sources.py reads them from the floorplanned database, and ``make
top-power-sources`` compares them with the ``[power]`` table of signoff/tse_top.toml.

Straps
------

The pairs on M5 and M6 hold one VSS and one VDD strap side by side, VSS first, as pdngen places them. The M7 straps
alternate between the nets at half their pitch.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch (um)
     - centres (um)
     - extent
   * - top
     - M9
     - vertical
     - 1.9
     - 6
     - VDD at x = 5.244 + 6k, VSS at 8.244 + 6k
     - die edge to die edge
   * - top
     - M8
     - horizontal
     - 1.9
     - 6
     - VDD at y = 1.89 + 6k, VSS at 4.89 + 6k
     - die edge to die edge
   * - top
     - M7
     - vertical
     - 0.544
     - 7.734
     - VDD at x = 4.386 + 7.734k, VSS at 5.058 + 7.734k
     - across the tiles and the spine
   * - top
     - M6
     - horizontal
     - 0.288
     - 5.4
     - VSS at y = 2.7 + 5.4k, VDD 0.384 um above it
     - across the spine
   * - top
     - M5
     - vertical
     - 0.12
     - 5.4
     - VSS at x = 2.7 + 5.4k, VDD 0.192 um east of it
     - up and down the spine
   * - top
     - M1, M2
     - horizontal
     - 0.018
     - 0.27 (row)
     - on every row boundary
     - spine rows
   * - tile
     - M6
     - horizontal
     - 0.288
     - 5.4
     - VSS at y = 4.86 + 5.4k, VDD 0.384 um above it, k = 0 to 13 (tile coordinates)
     - core width, x 0.54 to 117.18, as the tile's supply pins
   * - tile
     - M5
     - vertical
     - 0.12
     - 5.4
     - pairs from 2.7 um inside the core's west edge
     - core height
   * - tile
     - M5 over each SRAM
     - vertical
     - 0.12
     - 1.35
     - pairs at an offset of 0.675 um
     - the macro and its halo (0.5 um, 1.08 um on the north side)
   * - tile
     - M1, M2
     - horizontal
     - 0.018
     - 0.27 (row)
     - on every row boundary
     - core rows

The tile's strap pitch is 20 rows (5.4 um). Over each SRAM the M5 straps run at a quarter of it, because a macro
draws its current through the vias where M5 crosses its M4 supply pins, and at the core's pitch the tile's drop was
0.685% on VDD and 0.713% on VSS (run 05). The spine's four SRAMs stand upright, and the top joins them where its M5
straps cross their M4 supply pins, three straps of each net over each 16.72 um wide macro, inside a 1.5 um halo.

The M8 and M9 straps are 1.9 um wide, just under the deck's 2.0 um limit, and 1.1 um apart, over the 1.0 um that the
deck asks beside an edge of 1 um or more. Up to run 15 each bump row and column had one pair of 1.6 um straps, 48 um
apart, and the top's drop was 11.7%, most of it along those straps between bumps (see IR drop). In the 6 um channel between the tiles of a row, where no rows are placed, pdngen
leaves one M5 strap of each net over the full height, joined by short M6 pieces.

Vias
----

.. list-table::
   :header-rows: 1

   * - layers
     - where
     - cut pitch
     - array in run 12
   * - M1 to M2
     - rails, both levels
     - pdngen's
     -
   * - M2 to M5
     - rails to the M5 straps, stacked through M3 and M4, both levels
     - pdngen's
     -
   * - M4 to M5
     - SRAM supply pins, both levels
     - pdngen's
     -
   * - M5 to M6
     - both levels
     - pdngen's
     - 1 x 2 cuts
   * - M6 to M7
     - spine M6 straps, and the tiles' M6 pins under the top's M7 straps
     - 0.08 um
     - 3 x 7 cuts
   * - M7 to M8
     - top
     - pdngen's (0.078 um)
     - 21 x 7 cuts
   * - M8 to M9
     - top
     - 0.114 um
     - 14 x 14 cuts

The DRC deck wants a wider cut spacing on V6 and V8 than pdngen's default arrays, so those two connections set their
cut pitch. The M6 to M7 arrays over the tiles are defined by a grid of the top's own for the tile instances, since a
tile is a macro there.

Tile supply pins
----------------

The tile is hardened once and placed four times, so the top's M7 straps must cross its M6 pins at the same tile
coordinates in every placement. The M7 pair pitch is one sixteenth of the tile pitch (``TILE_M7_PITCH_DIVISOR``),
which is the tile's 117.72 um width and the 6.024 um channel, 123.744 um. The east tiles therefore see the straps at
the same x in their own coordinates as the west tiles. The north tiles are placed MX, which mirrors in y only, so a
vertical strap keeps its x there too. Each M7 strap crosses every M6 pin of the tile, and the top places a via array
wherever the nets agree, 15 on each of the 14 pins of a net and 210 for each net and tile.

Each pitch holds a VDD and a VSS strap side by side, 0.128 um apart, and one pair is centred on the tile's middle
(x = 58.86 um), where the sign-off's IR analysis loads a hardened block at the top. pdngen takes the offset
(``m7_first``) as the first strap's centre. The tile's sign-off feeds its grid at exactly these crossings
(signoff/tse_tile.toml, from flow/tse_top/tile_sources.py and checked by ``make top-power-sources``).

.. list-table::
   :header-rows: 1

   * - net
     - crossings and the tile's feed points, tile x (um), k = 0 to 14
   * - VDD
     - 4.386 + 7.734k
   * - VSS
     - 5.058 + 7.734k

Up to run 15 the M7 straps alternated between the nets at half a 15.468 um pitch. The sign-off loads each tile at its
middle on every M6 pin, and the nearest strap of each net then lay 3.9 um away along the 0.288 um M6 pin, about 5
ohm at the sign-off's sheet resistance, against 0.4 ohm now.

The top keeps its own supply metal out of a 1.2 um band (``TOP_PIN_BAND``) along each tile's spine-facing edge, where
the tile's signal pins are reached on M5 (flow/tse_top/pin_band.tcl). In the band the top's M5 straps are cut back
to the band's edges, and its M6 straps, the via pads on M2 to M4 and every via whose lower layer is M6 or below are
removed. The M7 straps and their vias to M8 pass over it. The spine's rows keep a halo of 1.5 um from the tiles, so
no rail or cell needs supply from the band.

IR budget
---------

The static IR drop on each rail must stay within 3% at 1.25 times the peak workload power. Drop is linear in current,
so at the workload's own power the budget is 3% / 1.25 = 2.4%. The tile's drop from its M6 pins to its cells adds to
the top's drop from the bumps to those pins, so the budget is shared between the levels, 0.6% for the tile and 1.8%
for the top, and each level's limit file holds its share. The analysis runs at the typical corner, 0.7 V, where the
shares are 4.2 mV and 12.6 mV.

Each level's power is that of the sign-off's power check: the bench's workload run (``+test=workload``), a 3x3 layer
of 64 by 64 channels with dense random activations through all four tiles, simulated on the final netlist with
extracted parasitics at the 0.909 ns core period. The tile is simulated where it stands in the top's bench
(``dut.u_tile0``). The SRAMs' Liberty has no power figures, so each macro is charged 4 mW (256x64) or 7 mW (256x128),
and every power and drop figure that includes them is an estimate. At the top each tile instance is charged its own
run's power, so the bumps carry 208.3 mW at the workload in run 15, of it 4 x 40.5 mW for the tiles, about 0.30 A,
and 0.37 A at 1.25 times that power.

.. list-table::
   :header-rows: 1

   * - level
     - workload power
     - share
     - drop VDD
     - drop VSS
     - run
   * - tile
     - 40.5 mW, of it 16 mW for the four SRAMs
     - 0.6%
     - 0.395%
     - 0.425%
     - 16
   * - top, bump strap pairs
     - 208.3 mW with its tiles, of it 22 mW for its four SRAMs and 40.5 mW for each tile
     - 1.8%
     - 11.69%
     - 11.55%
     - 15
   * - top, M8 and M9 mesh and M7 pairs
     - 208.4 mW, the same parts
     - 1.8%
     - 1.99%
     - 1.77%
     - 16
   * - top, the same with the tile's pins under the M7 straps
     - 208.4 mW, the same parts
     - 1.8%
     - 1.00%
     - 1.19%
     - 17
   * - top as signed off
     - 208.4 mW, the same parts
     - 1.8%
     - 1.0024%
     - 1.1921%
     - 18
   * - tile as signed off
     - 40.5 mW
     - 0.6%
     - 0.395%
     - 0.425%
     - 18
   * - top, hold buffers recovered
     - 208.1 mW, the same parts
     - 1.8%
     - 1.0023%
     - 1.1917%
     - 19
   * - tile, hold buffers recovered
     - 40.4 mW
     - 0.6%
     - 0.395%
     - 0.425%
     - 19

The tile's worst spots are the clock tap buffers beside the SRAMs' pin channels, and its drop is within its share
with the feed points of the M7 pairs (0.473% and 0.502% at run 14's). The top's drop in run 15, six times its share,
came from the single strap pair under each bump row and column. With the mesh of run 16 both worst points are the
tiles' load points: the sign-off's analysis loads a hardened block at the middle of each of its supply pin shapes, so
each tile's 58 mA entered on one line across its middle, 3.5 to 6.3 mA on each M6 strap. The top's copy of the tile
abstract therefore has pin shapes only under the M7 straps of each net, where the tile's own sign-off feeds it. An
own analysis with OpenROAD's PSM on CI's placed top (the sign-off's resistances, the tiles at 40.5 mW, the spine's
cells charged by area) read 1.96% and 1.81% at the tiles with whole straps and 0.63% and 0.80% worst with the pins
under the straps. The sign-off then measured run 17's routed top with that abstract at 1.00% and 1.19%, the tiles'
load points at 0.26% and 0.34%, and the worst points at the output bank's SRAMs at the east end; run 18, the
signed-off top, reads the same (1.0024% and 1.1921% at the same SRAMs), and so do run 19 (1.0023% and 1.1917% at
208.1 mW, with 7,000 fewer cells) and run 21 (7.02 and 8.34 mV, 1.00% and 1.19%, at 208.2 mW). Runs 16 to 18 charged 208.4 mW, the workload's power on their own final netlists. At 1.25 times that power the top's drop is 1.49%
on VSS against 3% less the tile's 0.53%.

IR maps
-------

Each map shows the static drop at the workload's power as the worst pin in each square, red at the level's share.
Its title gives the level, the net, the worst drop in mV and in percent of the 0.7 V supply, and the run, and the
colour scale below it is marked in both units. The tiles and SRAMs are outlined from the level's routed database. The
top's maps also outline the net's bump landing pads, and both levels' maps mark the feed points of the sign-off's
``[power]`` table as dots, which for the tile are the crossings of the top's M7 straps with the tile's M6 straps.
``make ir-maps IR_RUN='run 21'`` draws them from the sign-off's results.

The tile's maps are from run 21 (0.395% and 0.425%, as in runs 16, 18 and 19), in 0.54 um squares, VDD first.

.. image:: ../runs/tse_tile_ir_vdd.png

.. image:: ../runs/tse_tile_ir_vss.png

The top's maps are from run 21, drawn in 1.08 um squares, VDD first.

.. image:: ../runs/tse_top_ir_vdd.png

.. image:: ../runs/tse_top_ir_vss.png
