Hold ECO routing on run 21's top: the cause of run 20's spacing markers
=======================================================================

Run 22 is a trial of the top's hold ECO stage (``make top-eco-hold``) on a copy of run 21's routed top, with its
margin raised from 5 to 9 ps so that the ECO has work: 38 endpoints between +5.5 and +9.0 ps of hold at FF, with
296 to 531 ps of setup, 37 of them inputs of the odd output SRAM (``ce_in``, ``wd_in[*]``) and one a stream receiver
register (``u_axis_rx/input_beat[88]``). Each took a BUFx2, and 163 nets were routed again, at six threads. The
sign-off stage keeps its 5 ps margin.

As written
----------

The router's passes on the ECO stage of commit 8668344:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - kinds
   * - 0 (10 min 57 s)
     - 308
     - metal spacing M1 101, M2 187, M3 2; shorts M2 6, M3 5, M4 2, M6 1; cut spacing V3 2, V5 1; recheck M2 1
   * - 1 (10 min 46 s)
     - 290
     - metal spacing M1 101, M2 188, M3 1
   * - 2
     - stopped
     - ``DRT-1231`` on ``u_axis_rx/g_entry\[2\].word\[9\]$_DFF_P_/SE``, the pin of run 20

The M1 and M2 spacing markers are run 20's 288 exactly. By net, in run 20's report: 98 on
``clknet_0_u_axis_tx/entry_clock[*]``, 86 on ``clknet_0_u_axis_rx/entry_clock[*]``, 30 on the stream FIFOs' clock
gate outputs, about 33 on the requantizer's gated clocks, 25 on the ``core_clk`` root and its delays, 12 on
``axis_clk`` and 3 on ``jtag_tck``; 234 of them against a supply rail.

Cause
-----

Every marker involves one of the 55 clock tree nets that carry the tree's non-default rule (``CTS_NDR_*``: 36 nm
spacing on M1 to M3, against 18 nm by default), and every gap measures 18 to 29 nm. The shapes are those of the
routed database, on which the router itself had reported none: in each of ten markers read, the clock net's shape is
the via stack on a clock gate's ``GCLK`` or a clock buffer's ``A``, such as the M2 pad of
``clknet_0_u_axis_tx/entry_clock[1]``, 27 nm from the VSS rail. The router tapers a rule net's vias and stubs at its
pins and holds only untapered shapes to the rule; read back from the database, the wires lose that mark, so each pin
via is held to the double spacing, and the markers appear in the first pass before any new wire is drawn. The router
then did not repair them (in run 20 its passes 5 to 64 took no time). The tapering was read in OpenROAD's public
sources, not in the installed build. The filler removal, the incremental global route, the swap stage's flavours and
pin access beside removed fillers were each ruled out: the markers exist before any edit.

Fix
---

While an ECO routes, kept wires of nets with a non-default rule go to the router without it, and get it back after
routing (flow/tse_top/eco_reroute.tcl, ``FLW-0934``). A net whose wire the ECO destroys keeps its rule and is routed
under it. The kit's own rules still hold for every kept wire, which the router leaves as it was.

.. list-table::
   :header-rows: 1

   * - case
     - pass 0
     - pass 1
     - detailed route
   * - hold ECO at 9 ps, 38 buffers
     - 18, all at the new buffers (shorts M2 6, M3 5, M4 1, M6 1; cut spacing V3 2, V5 1; spacing M3 1; recheck M2 1)
     - 0
     - 15 min 26 s
   * - slew ECO at a 15% margin, 7 nets split, 20 routed
     - 71 on M2 (end-of-line keep-out 33, shorts 26, spacing 11, recheck 1)
     - 0
     - 14 min 35 s
   * - routed stage with nothing to route
     - no routing
     - -
     - 36 s in all

The 55 clock nets' wires are unchanged and their rules restored, and no ``DRT-1231`` came. After the hold trial,
on the extracted top (``do-finish`` and the final report; the GDS, DRC and the sign-off were not run on it):

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - after the trial
   * - setup at SS, ``func``
     - +16.7 ps
     - +16.6 ps
   * - hold at FF, ``func`` and ``shift``
     - +5.5 ps
     - +9.0 ps
   * - cells
     - 35,007
     - 35,045

Clock latencies and the tile clock pins moved by 0.1 ps at most. Each ECO's first pass covers the whole die, 7 to 11
minutes at six threads however small the change.
