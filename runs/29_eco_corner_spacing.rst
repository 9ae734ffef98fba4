Revision 1's ECO routing: corner spacing against held wiring
============================================================

Run 29 routes the changed nets of run 28's logic (48 spares, 96 changed nets on a copy of run 25's top) again, to
clear the four corner-spacing markers that run 28's routing stage left and that the sign-off's routing and DRC checks
failed. The router ran at four threads pinned to cores 4 to 7.

The detailed router and its checker both pass over corner spacing against special wiring: on run 28's spliced
database the checker finds the M2 marker between ``u_out_bank/_0905_`` and ``_0916_``, and it is gone once either net
is made special. Releasing the held neighbour, as run 28's rounds did, routes it whole and finds new corners. The
stage now keeps such a marker clear instead: every convex corner of held wiring within 0.5 um of the marker, on the
marker's layer, gets an obstruction square of that layer's corner spacing (20 nm on M2 and M3, 40 nm on M4 to M7) in
its open quadrant. Where a square blocks a branch's old pin, the next round moves the branch to another one.

.. list-table::
   :header-rows: 1

   * - keep-outs tried
     - squares
     - router markers
   * - every held corner near every changed net's guides
     - 18,032
     - 80 after 4 iterations, mostly M2 end-of-line keep-outs
   * - along the guides of the nets that the markers name
     - 4,597
     - 29
   * - every layer from M2 within 0.5 um of each marker
     - 832
     - 34 after 4 iterations
   * - the marker's own layer only (kept)
     - 336
     - 3, at one branch's old pin

.. list-table::
   :header-rows: 1

   * - rounds
     - change
     - router markers
     - new checker markers
   * - 1 to 5
     - as run 28
     - 11, 2, 1, 1, 0
     - 4
   * - 6
     - 336 squares
     - 3
     - -
   * - 7
     - the blocked branch moved to another pin
     - 0
     - 2, on ``u_sequencer/net6121``
   * - 8
     - squares around those two
     - 3
     - -
   * - 9
     - that branch moved
     - 0
     - 0

After round 9 the router's checker finds the base's own 77 markers in the box of the change and no new one, and the
wire check passes: 98 nets differ, the 96 changed nets on M1 to M6 and V1 to V5 and two released ones
(``u_out_bank/_1079_`` and ``status_beat[89]``, M1 to M4), with 898 um of routed wire. Routes took 172 to 279 s each,
about 41 minutes over the nine rounds.

The nine rounds were not one run of route.sh: rounds 1 to 5 ran as one, round 6 as a trial with the same code, and
rounds 7 to 9 went on from round 5's lists. route.sh now allows ten rounds (commit cf5fc26), and a run of it from
round 1 has not been made. On the round 9 database, ``signoff run signoff/tse_top_rev1.toml --only routing,frozen``
gave the lines below; it was not taken through the final report, GDS, DRC or timing.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 77 s
   PASS  routing      6 of 6 items passed, 247 s
   SIGNOFF PARTIAL tse_top_rev1 (not signed off): 2 passed

The frozen check read the table that eco/rev1/frozen_table.py wrote from run 28, which names the same 50 existing
nets as this result; its figures here are M5 and V4 with 14 changes and M6 and V5 with 9, one fewer than run 28's.
