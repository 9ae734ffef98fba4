Metal-only ECO routing of revision 1: markers against held wiring
=================================================================

Run 27 routes revision 1's logic change on release 1.2's routed top (run 25) with the stage of run 26. The patch
puts the new logic on 104 spares, and changed_nets.py lists 191 nets whose pins changed: 104 new, 51 that only gained
pins and 36 that lost some. The router ran at four threads pinned to four cores (``ROUTE_CORES=0-3``). Another route
of the top ran on four other cores beside rounds 4 and 5 and the trial routes, so their times may be long.

The first route
---------------

With the stage as run 26 left it, the router laid 2,635 um of new wire and then stayed at 13 markers through every
stubborn tiles iteration, 1.5 to 2 minutes each, until it was stopped. A route capped at twelve iterations gave the
same 13 (606 s of detailed routing):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13.
   Viol/Layer          V1     M2     M3
   EOL                  0      1      0
   Short                2      6      1
   eolKeepOut           0      3      0

Twelve of the markers are at old pins that a branch reaches again (branch mode, run 26). A branch joins its net's new
pins to the nearest old pin, but the net's kept wires already reach that pin, held as special wiring of the net
itself, and the router sees them as another net's. The pin's free access points are then under or beside held wires of
the neighbours. The thirteenth is at a spare's output under a tie net that still serves the island's unused spares.

.. list-table::
   :header-rows: 1

   * - markers
     - branch or new net
     - old pin or spare pin
     - held wiring
     - cause
   * - M2 short, V1 cut short (two pins, four markers)
     - ``u_out_bank/_0906_``, ``_0913_``
     - ``_1934_/C``, ``_1925_/B``
     - the net's own kept V1 and M2 on the pin
     - the branch takes the same access point, on top of its own net's via
   * - M2 short (two), M3 short
     - ``u_out_bank/_0201_``, ``_0893_``
     - ``_1905_/A`` and ``/B`` (XNOR2x2), both anchors
     - M2 and M3 of ``_1251_``, ``_1260_`` and ``_1263_`` over the pins
     - the pins' other access points lie under held wires that pass over the cell
   * - M2 short
     - ``u_out_bank/net4091``
     - ``_2155_/B2``
     - V1 and M2 of ``status_beat[87]`` on the next pin, ``B1``
     - the branch's M2 leaves the pin across the neighbour's via
   * - M2 end of line, three end-of-line keep-outs
     - ``u_sequencer/net4995``
     - ``_08704_/C``
     - the M2 end of ``_03143_`` on the next pin, ``B``, 26 nm away
     - a new via beside a held wire's end
   * - M2 short
     - ``eco_44``
     - ``spare_5_nor_4/Y``
     - M2 and a V2 of ``spare_5_oai_tie_net`` along the pin
     - a held wire passes over the spare's output

None of these can clear while the held wire stays, so further iterations only cost time.

The change
----------

- The detailed router stops after its eighth iteration (``ROUTE_END_ITER``). By then the count had stopped falling in
  every route of this run, and the stubborn tiles iterations that follow take 1.5 to 2.6 minutes each on the whole
  top. The router's report (``-output_drc``) is kept in each round's folder.
- ``release.py`` reads the markers that a route leaves and names for each one net to route again in the next route.
  A branch moves up to twice to its next nearest old pin. After that, and for a marker between a routed net and a
  held net, the held net is released, a signal net before a clock net, and the branch's net is routed whole only where
  no neighbour may be released. Supply nets, nets with a non-default rule and nets with wires on M6 or above are never
  released, and a marker that no release can clear is kept clear as in run 26.
- ``route.sh`` repeats the route with everything named so far, up to five rounds (``ROUTE_ROUNDS``). A round that
  ends without router markers is spliced and checked. If the checker finds new markers, ``release.py`` reads them in
  the same way.
- The splice copies the released nets' wires too. The wire check lets them differ, checks their pins for opens and
  lists their layers apart from those of the changed nets.

What failed
-----------

- Routing a branch's net whole at the first marker cleared the branches of the small nets, but ``net4091`` (98 um of
  old wire) then met held wires at three of its old pins (11 markers), and three held nets had to be released. Moving
  the anchor first kept four of the six nets as branches.
- The router does not hold its wires to corner spacing against special wiring. In the route that reached no router
  marker while ``net4091`` and ``net4995`` were routed whole, the checker found 41 new markers on the spliced database
  (38 corner spacing, mostly M3), 18 of them on those two nets. The router's checker on the scratch database, where
  the same wires are special, found three in the same box.
- Keeping out of all 41, each grown by half a pitch as run 26 did for one, covered pin access: the next route ended
  at 11 markers, five of them between an obstruction and a pin's access. The stage now keeps clear only of markers that
  no release can clear.

Results
-------

``route.sh`` ran once end to end with the first version of the release rules, in which a branch moved once and
its net was then routed whole (build folder ``route``). Each round's detailed route stopped at its cap or at 0.

.. list-table::
   :header-rows: 1

   * - round
     - nets moved, whole or released before it
     - router markers
     - new checker markers
     - wire routed
     - time
   * - 1
     - none
     - 13
     - -
     - 2,635 um
     - 442 s (detailed route 425 s)
   * - 2
     - 6 branches moved, ``spare_5_oai_tie_net`` released
     - 2, at the new anchors of ``net4091`` and ``net4995``
     - -
     - 2,645 um
     - 470 s
   * - 3
     - ``net4091`` and ``net4995`` whole
     - 11, at three old pins of ``net4091``
     - -
     - 2,907 um
     - 806 s
   * - 4
     - ``_1065_``, ``_1101_`` and ``status_beat[0]`` released (4 in all)
     - 0
     - 34 (32 corner spacing, an end-of-line keep-out and a minimum width at a patch of ``eco_25``)
     - 2,908 um
     - 615 s, with 2 s splice, 16 s wire check, 116 s and 119 s of checker
   * - 5
     - 27 more released for the checker's markers (31), 6 markers kept clear
     - 0
     - 17, all corner spacing (12 on M3), 13 of them on ``net4091``, ``net4995`` or released nets
     - 3,555 um
     - 786 s

The five rounds took 52 minutes. The result of round 5 passed the wire check: 219 nets differ, the 191 changed nets
and 31 released ones (30 signal nets and ``clknet_leaf_14_core_clk_regs``), and no other net or cell. The changed
nets' wires are on M1 to M6 and V1 to V5 (M1 in V1 pads only), as are the released nets', 8 of which reached M5 and 4
M6. The released nets' wires grew from 650.3 um to 657.8 um. The 17 new markers remain, so the stage did not converge
in this run.

With the rules as committed, a branch moves twice before anything is released, and a net is routed whole only where
no neighbour may be released. Their routes were run one at a time from round 2's list (build folder ``trial_anchor``
and the next ones), with the same splice and checks:

.. list-table::
   :header-rows: 1

   * - route
     - before it
     - router markers
     - new checker markers
     - detailed route
   * - 3
     - third anchors for ``net4091`` and ``net4995``
     - 1, ``net4091``'s branch from ``_2148_/B2`` against ``_1079_``
     - -
     - 427 s
   * - 4
     - ``_1079_`` released
     - 1, the same branch against ``status_beat[89]``
     - -
     - 365 s
   * - 5
     - ``status_beat[89]`` released (3 in all, M1 to M4)
     - 0
     - 15 (13 corner spacing on M3, an end-of-line keep-out and a minimum width at a patch of ``eco_25``)
     - 317 s
   * - 6
     - 10 more released for the checker's markers (13, all signal nets), 4 kept clear
     - 0
     - 3, corner spacing on M3 between a new net and a held one
     - 363 s

``net4995``'s branch from ``_08714_/C`` was clean. ``net4091``'s three anchors are all ``B2`` pins of AO221 cells in
one dense row, whose neighbours' wires take the free tracks. Route 5 laid 2,648 um, and the wire check passed with
194 nets differing (191 changed and 3 released). Of its 15 new markers, 12 are between a new net or a branch and a
held wire, and 3 are on one changed net alone (``net4995``, ``net6121`` and ``_0899_``), where the branch meets its
own kept wire.

Route 6 laid 2,820 um and passed the wire check with 203 nets differing: the 191 changed nets on M1 to M6 and V1 to
V5, and 13 released nets on M1 to M6 and V1 to V5 (M5 on three, M6 on ``u_requant/_01079_``), whose wires went from
182.1 um to 182.6 um. Its 3 new markers would release 3 more nets in route 7, which was not run. The stage therefore
reached 0 router markers but not yet 0 new checker markers on revision 1.

What is left
------------

- The anchor is the nearest old pin that has not failed. On ``net4091`` every near pin is a middle pin of an AO221
  cell whose neighbours' wires already use the free tracks. An anchor chosen by the held wiring around its access
  points, or a connection to the kept wire itself, would avoid most releases.
- The router does not see corner spacing against special wiring, and each net released for a checker's marker is
  routed whole, which can find new corners (15, then 3, in routes 5 and 6). The marker check runs only after a clean
  route, so each such round costs a route and two checker runs. Drawing the held corners out by the rule's spacing in
  the scratch session, or a route 7, is the next step.
- The changed nets use M6 in every round and M7 in some, where run 26 used M1 to M5. Limiting the changed and released
  nets to M2 to M5 would leave M6 and above as frozen as the plan wants, at the price of more crowding.
- ``clknet_leaf_14_core_clk_regs`` was released for a corner marker beside ``net4091``. A clock leaf would better be
  kept clear than released.

Not run: extraction and timing of the result, the sign-off command with revision 1's ``[frozen]`` table, KLayout DRC
and LVS, and the spare and scan shift checks.
