Tile clock pins by swaps on the routed top; hold ECO routing left spacing violations
===================================================================================

Run 20 is ``make signoff TILE_CORES=4 TOP_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 50a48c6
with an empty build folder. It started at 09:02 and was stopped at 12:11 in the top's final stage, after the hold
ECO's routing had ended with 288 violations, so it reached no sign-off. Its figures up to routing decided the flow of
run 21.

What it built
-------------

The tile is run 19's: its flow did not change, and its figures repeat run 19's. The top's H is RVT BUFx12 throughout,
with a BUFx12_R feed repeater, as in the trial after run 19 on run 19's placement, and the top repeated that trial
exactly up to routing at eight threads where the trial had four: the clock tree step's trim ended at -2.4 ps (SS) and
+2.3 ps (FF), and the routed pins read the same on the extraction.

The new swap stage (``top-eco-swaps``) then read the routed, extracted top:

.. list-table::
   :header-rows: 1

   * - tile pin against its target
     - SS as routed
     - FF as routed
     - SS after the swaps
     - FF after the swaps
   * - ``u_tile0``
     - +7.2 ps
     - +13.8 ps
     - -6.2 ps
     - +6.9 ps
   * - ``u_tile1``
     - +1.6 ps
     - +9.3 ps
     - -2.7 ps
     - +5.6 ps
   * - ``u_tile2``
     - +7.1 ps
     - +13.7 ps
     - -6.3 ps
     - +6.8 ps
   * - ``u_tile3``
     - +1.6 ps
     - +9.2 ps
     - -2.8 ps
     - +5.6 ps

Of the 19,683 combinations of the H's and the trim's flavours, the best predicted was 6.9 ps and timed 6.9 ps: feed
repeater LVT, three of the four delays ahead of the register tree SLVT, the west branch buffer SLVT and the east one
LVT (``FLW-0942`` to ``FLW-0952`` in the stage's log). One NOR2 of the requantizer went from RVT to LVT, which took
setup at SS on the extracted wires from +0.2 ps to +16.7 ps. The stage swapped 7 cells and changed no wire.

The hold ECO
------------

Hold at FF on the extracted wires was then +3.0 ps at two inputs of the odd output SRAM (``ce_in`` and ``wd_in[0]``),
under the hold ECO's 5 ps margin, so the ECO put a buffer ahead of each and routed their nets again. The router
stopped in its third pass on a pin of an untouched net without an access point (``DRT-1231`` on a stream receiver
flip-flop's ``SE``), and the ECO routed that net again, as it is written to. The second routing went from 12,339
violations to 288 in four passes and stayed at 288 through its 64th pass: metal spacing on M1 and M2 around the
stream FIFOs' clock gates and their clock nets, against the supply rails, far from the two new buffers. The first
routing had shown the same 288 from its first pass. Their cause was not established here (the run 22 record gives
it). A top with them would fail the sign-off's DRC, so the run was stopped.

What it decided
---------------

Both hold misses had over 380 ps of setup, and each path had an AO21 of SLVT ahead of the SRAM pin. Hold under the
ECO's margin is now taken in the swap stage by slower flavours of such cells, where setup at SS has 40 ps, and the
hold ECO, which adds buffers and routes again, is left nothing on this top: on a copy of the trial's routed top, three
swaps (both AO21 to LVT, then one to RVT) took hold at FF from +3.0 to +5.5 ps with setup unchanged at +16.7 ps.
Commit 371ae6c, which run 21 built.
