Revision 1 on run 25's top: a trial of the whole metal-only change
==================================================================

Run 28 takes revision 1 of the top through every stage of the metal-only change on a copy of run 25's build (release
1.2), from a checkout of commit 83277fc with the routing stage of the run 27 branch: the patched RTL through the
base's synthesis (``make rev1-synth``), its logic on spares (``make rev1-logic``), routing of the changed nets
(eco/rev1/route.sh with ``ROUTE_CORES=4-7``), the stock final report and GDS (``make rev1-final``), then
``signoff run signoff/tse_top_rev1.toml`` and the project checks on revision 1. It is a trial, not the release run:
the base was not rebuilt, and the routing left four markers.

Logic
-----

The logic ECO finds the two registers whose next state changed (``u_out_bank/status_pending`` and
``u_out_bank/tx_data[104]``) and the plan's eight new ones, and proves all 8,182 compare points of the edited top
against the patched netlist. Resubstitution over existing nets takes ``status_pending``'s patch from a 57-cell cone
to 10 cells (its old next state, the four notify flags, ``strip_sent``'s next state and two more nets), and bit 104
takes one cell.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 48: 8 flip-flops, 13 INVx2, 9 NAND2x1, 8 NOR2x1, 7 AOI22x1, 2 OAI22x1, 1 XOR2x2
   * - by island
     - 8: 1, 9: 5, 10: 26, 11: 16
   * - longest patch wire
     - 29.9 um (reach 29.1 um; three connections 0.2 to 0.8 um over)
   * - new flip-flops
     - all on chain 4 (2,360 to 2,368 flip-flops), each between two flip-flops of its own free-running
       ``core_clk`` leaf (leaves 48, 145, 168 and 174)
   * - nets whose pins changed
     - 96: 48 new, 26 changed, 22 that only gained pins
   * - run time
     - 2 min 51 s (compare 31 s, resubstitution 97 s, own check 31 s)

Routing
-------

Five rounds, about 18 minutes in all, routed the changed nets against every other net held as special wiring. The
first route stopped at 11 router markers at old pins that branches reached again; moved branches and two released
signal nets took the router to 0 in the fifth. The wire check passed: 98 nets differ (48 new, 48 changed, 2
released), no other net or cell, on M1 to M6 and V1 to V5. The router's checker found four markers that the base does
not have, all corner spacing against held wires, and the stage stopped at its five rounds:

.. code-block:: text

   M3 86.5620 123.7910 86.5800 123.7940 Corner_Spacing u_sequencer/net4995
   M3 94.2660 126.5680 94.2840 126.5710 Corner_Spacing u_sequencer/_01091_ u_sequencer/net4071
   M3 101.5020 126.4960 101.5200 126.4990 Corner_Spacing u_sequencer/net6121
   M2 180.4100 123.2100 180.4180 123.2280 Corner_Spacing u_out_bank/_0905_ u_out_bank/_0916_

Sign-off
--------

.. code-block:: text

   FAIL  frozen       8 of 19 items passed, 81 s
   FAIL  routing      5 of 7 items passed, 416 s
           fail rules/Corner_Spacing/M2: 1 ... u_out_bank/_0905_ and u_out_bank/_0916_ at 180.414 123.219 um
           fail rules/Corner_Spacing/M3: 3 ...
   FAIL  drc          3 of 5 items passed, 1036 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (180.41, 123.22)
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tse_top_rev1 (not signed off): 27 passed; failed: frozen, routing, drc, record

Every other check passed, equiv, rtl, bench, coverage, mutants, gatesim, LVS, slack, electrical, power and IR among
them. The routing and DRC failures are the four corner-spacing markers. The frozen failure came from the table that
the run read, which listed the changed layers but excepted only the eight spare flip-flops: the sign-off compares a
listed layer wire by wire, so every net that the change routed must be named. The table that
eco/rev1/frozen_table.py writes from the change as built (commit c415de5) passes on the same database, 19 of 19
items, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted``
at 98. The record check has no row for the new configuration until a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (revision 0)
     - run 28 (revision 1)
   * - setup at SS, sign-off and flat
     - +19.5 ps
     - +19.7 ps
   * - hold at FF, sign-off, ``func`` / ``shift``
     - +8.5 / +9.6 ps
     - +8.5 / +9.6 ps
   * - hold at FF, flat, through each tile copy's inputs
     - +44.7, +41.4, +45.5, +55.1 ps
     - +43.8, +40.9, +44.6, +54.6 ps
   * - workload power, top with its tiles
     - 207.03 mW
     - 207.05 mW (+0.01%)
   * - placed cells of the top
     - 35,622
     - 35,622
   * - wire
     - 335,493 um
     - 336,200 um

Hold through the tile copies' inputs is 0.5 to 0.9 ps lower than in run 25 on the same paths, though no net on
them was routed again; the cause was not established (a new wire's coupling to the H that clocks the tiles would
delay the capture clock by about that much).

The project checks on revision 1 passed: the spare check with the ECO's list (48 used spares), and failing with one
used flip-flop left out of it; the scan shift through every chain, chain 4 longer by eight flip-flops and with its
inversion unchanged; flat timing in both modes at both corners; the top's channels and SLVT share (20.5%); the memory
BIST through the TAP on the netlist; and the four-state reset simulation of the patched RTL. The first pass of the
spare and scan checks failed on the list's header line, which starts with ``#``; they were corrected (commit 9da93a5)
and run again on the same database.

.. image:: tse_top_rev1_route.png

On the extracted wires (``make rev1-spare-slack``, measured after the sign-off run on the same database), the
worst setup path at SS through a used spare has +73.2 ps, from ``u_sequencer/queue_count_p[0]`` through
``spare_10_inverter_4`` to ``spare_11_flop_3/D`` (notify flag 1), and the worst hold path at FF +30.1 ps, from
``spare_10_flop_1`` (the start count's bit 0) to the scan input of ``u_sequencer/drain_delay[11]``, the link after
it; shift mode gives the same hold path. The hand-off views of revision 1 were not written. Left open: the four
corner-spacing markers.
