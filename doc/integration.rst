Killyleagh-TSE integration notes
================================

Killyleagh-TSE is handed over as one hard block, ``tse_top``, of 241.488 x 246.78 um in ASAP7. It holds four copies
of the hardened tile ``tse_tile`` and four SRAMs of its own, and it is instanced once. The block has three clocks,
three active-low resets, two 128-bit AXI4-Stream interfaces on its west edge, an IEEE 1149.1 test access port and
eight scan chains on its south edge, and one supply, VDD and VSS, on 75 M9 pins at the 25 bump landing pads. Inside the
block signals are routed on M1 to M7, and M8 and M9 carry only supply. What is seen at the ports is specified in
*Killyleagh-TSE interface*, the grid in *Killyleagh-TSE power grid*, and the design and its budgets in
*Killyleagh-TSE design plan*.

The block is signed off at both levels (run 21, release 1.1). Figures that depend on the layout are from run 21
unless another run is named. Every timing and power figure rests on the SRAMs' typical-only Liberty and is an
estimate.

Instancing
----------

The module has no parameters. In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

.. code-block:: systemverilog

   tse_top u_tse (
     .core_clk      (core_clk),
     .core_rst_n    (tse_core_rst_n),
     .axis_clk      (axis_clk),
     .axis_rst_n    (tse_axis_rst_n),
     .s_axis_tdata  (video_tdata),
     .s_axis_tuser  (video_tuser),
     .s_axis_tlast  (video_tlast),
     .s_axis_tvalid (video_tvalid),
     .s_axis_tready (video_tready),
     .m_axis_tdata  (result_tdata),
     .m_axis_tuser  (result_tuser),
     .m_axis_tlast  (result_tlast),
     .m_axis_tvalid (result_tvalid),
     .m_axis_tready (result_tready),
     .jtag_tck      (tck),
     .jtag_trst_n   (trst_n),
     .jtag_tms      (tms),
     .jtag_tdi      (tdi),
     .jtag_tdo      (tse_tdo),
     .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (tse_scan_in),
     .scan_out      (tse_scan_out)
   );

A simulation of the RTL needs the files listed in designs/tse_top.json and the project's SRAM models in rtl/macro/,
which write plainly where the kit's model ORs written data into the array. A simulation of the netlist needs
``tse_top.v`` and ``tse_tile.v`` from the views, the kit's cell models and the same SRAM models.

Ports
-----

The ports' directions, clocks and meaning are given in *Killyleagh-TSE interface*, section "Top ports". Their pins
are 0.024 um wide and 0.24 um deep, on tracks at the die edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports, from south to north or from west to east
     - edge, layer
     - span (um)
   * - stream output
     - ``m_axis_tdata[127:0]``, ``m_axis_tuser[1:0]``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - west, M4
     - y 84.624 to 122.664
   * - clocks and resets
     - ``axis_rst_n``, ``axis_clk``, ``core_rst_n``, ``core_clk``
     - west, M4
     - y 122.928 to 123.816
   * - stream input
     - ``s_axis_tready``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[0:1]``, ``s_axis_tdata[0:127]``
     - west, M4
     - y 124.080 to 162.120
   * - test access port
     - ``jtag_tck``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tms``, ``jtag_trst_n``
     - south, M5
     - x 118.608 to 119.400
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, M5
     - x 119.568 to 122.856
   * - supply
     - 39 ``VDD`` and 36 ``VSS`` pins, three at each bump
     - top face, M9
     - at the bump landing pads

The west pins are 0.288 um apart and lie within the spine's height. The output bus runs from bit 127 at the south end
to bit 0, and the input bus from bit 0 to bit 127 at the north end, so the low bits of both meet at the clocks. The
south pins are 0.192 um apart, at the mouth of the 6 um channel between the two south tiles, through which they reach
the spine.

Clocks and constraints
----------------------

The constraints are constraints/tse_top.sdc, written for two modes chosen by the environment variable
``SIGNOFF_MODE``: ``func`` and ``shift``. The three clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - latency to the registers at SS, run 21
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - 347.0 to 396.0 ps over 4,720 registers
   * - ``axis_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 170.7 to 193.8 ps over 1,358 registers
   * - ``jtag_tck``
     - 20 ns (50 MHz)
     - 10 ns
     - 98.9 to 101.2 ps over 64 registers

The block was closed with 27 ps of setup and 8 ps of hold uncertainty on every clock, 5% on-chip variation on cells
and nets and 10% on the SRAMs, whose views are typical only. The stream ports have 0.55 ns of input and 0.50 ns of
output delay in ``func``, and the TAP ports and, in ``shift``, the scan ports have 40% of their clock's period. Each
budget is counted from the clock as it reaches a register of the block whose latency is nearest the mean of that
clock's registers, not from the clock port. At chip level the block's clock latency above therefore moves each port's
window by that much, and the block's timing models carry it in their arcs. The resets and the crossings between
clocks are bounded by ``set_max_delay`` of 0.9 ns with no hold check. The same bound applies to the scan inputs in
``func`` and to the stream ports in ``shift``.

The SDC sources the sign-off installation's /opt/signoff/sdc.tcl for ``at_mean_arrival``, which names that register
as the reference pin of each budget. A chip flow without it replaces each such budget with an ordinary
``set_input_delay`` or ``set_output_delay`` against the clock, adjusted by the block's mean latency.

Resets
------

Each reset may be asserted in any cycle and in any overlap with the others, and released in any order. Their
behaviour is specified in *Killyleagh-TSE interface*, section "Resets". A reset must stay low for at least:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at the specified clocks
   * - ``core_rst_n``
     - 16 cycles of ``core_clk`` and 16 of ``axis_clk``
     - 20 ns
   * - ``axis_rst_n``
     - 16 cycles of ``axis_clk`` and 16 of ``core_clk``
     - 20 ns
   * - ``jtag_trst_n``
     - none for the TAP controller, the instruction register and ``MBIST_CTRL``, and 3 cycles of ``jtag_tck`` for
       the other TCK registers
     - 60 ns with ``jtag_tck`` running

At power-up all three resets are asserted with ``core_clk`` and ``axis_clk`` running, and ``jtag_tms`` is held at 1
while ``jtag_trst_n`` rises and for half a TCK period after it, because that release is not synchronized.
``s_axis_tready`` rises only once both the stream side and the core are out of reset, so the first input beat may be
presented at any time after the release, and it must be the header of a packet.

Supply pins and bumps
---------------------

The bumps stand on a 48 um checkerboard centred on the die, five by five, VDD where the column and row numbers add to
an even number. The map and the landing pads are given in *Killyleagh-TSE power grid*, section "Bumps". Each landing
pad covers three M9 straps of its bump's net, and the block has a supply pin on each of them, 1.9 x 16 um, made by
the grid scripts (flow/tse_top/pdn.tcl for the straps, flow/tse_top/supply_pins.tcl for the pins), and
flow/tse_top/bump_sources.py feeds the sign-off's IR analysis at the same pins. Every bump must connect all three
pins under it, because the grid and its drop figures assume them. Up to run 15 the block had one 1.6 um pin a bump.

Scan chains
-----------

Every flip-flop is a scan flip-flop except the TAP's asynchronous-reset registers. The flow swaps them in after the
floorplan, stitches the chains by location after global placement and orders each chain's flip-flops again along
the built clock tree at the clock tree step (flow/common/scan.tcl, called from flow/tse_top/floorplan.tcl,
flow/tse_top/place.tcl and flow/tse_top/post_cts.tcl).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flip-flops, run 21
   * - 0 to 3
     - ``core_clk``
     - chain k of tiles 0, 1, 2 and 3 in that order
     - 2,084, 2,088, 2,088 and 2,088
   * - 4, 5
     - ``core_clk``
     - the top's core flip-flops
     - 2,360 each
   * - 6
     - ``axis_clk``
     - the stream domain
     - 1,358
   * - 7
     - ``jtag_tck``
     - the TCK domain
     - 64

To shift, drive ``scan_mode`` and ``scan_en`` to 1 and run all three clocks at 10 ns. Chain k takes ``scan_in[k]``
on the rising edge of its clock and gives its bits at ``scan_out[k]``. The scan flip-flop's only output is inverted,
so a chain returns its input delayed by its length and inverted where the count of inversions along it is odd.
``scan_out`` is gated by ``scan_mode`` and is 0 in functional operation. The flip-flops reset synchronously, so the
resets may stay asserted while shifting.

scripts/scan_shift.py (``make scan-shift-top``) traces every chain from the final netlists, its length, clock and
inversion included, and shifts a pseudo-random sequence through all eight at once in Icarus with every other input
held at 0. It passed all eight chains on run 21's netlists. Only shifting is verified, and the hand-off carries no
test patterns.

Test access port and memory BIST
--------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``IDCODE`` (0x0E5E1001) is selected after reset,
and ``BYPASS``, ``MBIST_CTRL`` and ``MBIST_STATUS`` are the other instructions. Their codes and data registers are
given in *Killyleagh-TSE interface*, section "Test access port". A BIST run goes as follows:

1. Leave the block idle, with no strip running or queued, both stream FIFOs and the output queue empty and no input
   packet open. ``axis_clk`` must run, because the start waits for the stream side to acknowledge that its input is
   held off.
2. Load ``MBIST_CTRL`` (``0b1000``) and shift in a 1, which Update-DR makes the start request.
3. Wait for done, which rises no later than 5,200 core cycles (4.73 us) after the request reaches the core. March C-
   runs over all 20 SRAMs at once.
4. Load ``MBIST_STATUS`` (``0b1001``) and shift out its 23 bits: busy, done, refused and a fail flag for each SRAM.
5. Load ``MBIST_CTRL`` and shift in a 0, which clears done and refused.

A request that finds the block busy sets refused and runs nothing. A run destroys the contents of every SRAM and
clears the weight, buffer and history valid flags, so weights and buffers are written again afterwards. A 0 in
``MBIST_CTRL`` aborts a run, and so does ``jtag_trst_n``, even with ``jtag_tck`` stopped. The sign-off's gatesim check
ran the bench's ``bist`` test with the others on the top's synthesized and final netlists, with zero-delay cells, and
passed all 24 items (run 21).

``make bist-netlist`` (scripts/bist_netlist.py, tb/bist_netlist_tb.sv) runs this procedure through the TAP on the
final netlists of both levels in Verilator, first with no fault and then once for each fault planted in one macro's
simulation model by plusargs: a stuck-at bit, a coupling fault in which a rising write inverts the same bit of a
neighbouring word, which only the order of the March elements finds, and a pattern fault that only the solid
background finds. On run 21's netlists, built by the flow at commit 371ae6c, all 20 macros passed and each of the 60
faults set its own macro's flag and no other:

.. include:: bist_results.rst

Hand-off views
--------------

``make views`` writes each level's views from its final database into build/tse_tile/views and build/tse_top/views
(flow/tse_tile/flow.mk and flow/tse_top/flow.mk). The views handed over are run 21's.
The grid and its IR maps are described in *Killyleagh-TSE power grid*, and the BIST results are given above.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
     - checked with
   * - layout
     - ``tse_tile.gds``, ``tse_top.gds``
     - the flow's final stage, the top's with the tile's layout merged in
     - the sign-off's DRC deck and LVS at both levels, passing (run 21)
   * - abstract
     - ``tse_tile.lef``, ``tse_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, one obstruction over the block on every layer it uses
     - tile: read by the top's flow through flow/tse_top/tile_abstract.py, and by the sign-off's macros check
       against the tile's layout (run 21). Top: not used by any check
   * - timing models
     - ``tse_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``, and the same for ``tse_top``
     - ``write_timing_model``, one corner a session, from the routed database, its parasitics and the constraints at
       the functional periods without driving cells
     - tile: the top's sign-off timing, and flat timing of both levels against it (run 21: setup at SS +16.7 ps
       both ways; hold at FF +5.5 ps on the model and flat). The model's hold checks leave out the 5% derate on
       the tile's clock tree and the clock pin's slew, and read input hold up to 14.5 ps (FF) and 24 ps (SS) better
       than flat timing did on run 12's top, so the tile's own constraints carry a 20 ps input hold budget. Top: not
       checked
   * - netlist
     - ``tse_tile.v``, ``tse_top.v``
     - the final database
     - equivalence, gate-level simulation, scan shift and the netlist BIST at both levels (run 21)
   * - parasitics
     - ``tse_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``, and the same for ``tse_top``
     - OpenROAD's extraction at the final stage; the kit's rules have one corner, so the three files are the same
       extraction
     - the sign-off's parasitics and corners checks (run 21)
   * - constraints
     - ``tse_tile.sdc``, ``tse_top.sdc``, and ``_func.sdc`` and ``_shift.sdc`` of each level
     - the first are copies of constraints/, which read the mode from ``SIGNOFF_MODE`` and source the sign-off's
       helper for the mean clock arrival; the others are written by ``write_sdc`` for one mode with the reference
       pins resolved (flow/common/write_sdc.tcl), with the case analysis that ``write_sdc`` leaves out appended
     - the copies by the sign-off's sdc, constrained and exceptions checks (run 21); the written ones were
       not read back by any check

The SRAMs' Liberty is typical only, so all SRAM timing in every timing model and in every slack figure is an
estimate, derated by 10% at the slow and fast corners, and so is every power and IR drop figure, since each SRAM is
charged a fixed power. The timing models are written at the functional clock periods, and shift timing at chip
level needs the netlists and parasitics. The kit's SRAMs are abstracts without layout, so both GDS files reference
``fakeram_256x64`` and ``fakeram_256x128`` without defining them, and the memories' layout must be merged under those
names.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for a functional change made in the metal layers alone. Each level's islands hold the
same RVT mix, and every register lies within 29.1 um of one, the reach at which a patch wire adds 25 ps at SS
(*Killyleagh-TSE design plan*, section "Spare cells").

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - cells an island
     - where
   * - ``tse_tile``
     - 10, in every copy
     - 54: 6 scan flip-flops, 8 each of INVx2, NAND2x1 and NOR2x1, 4 each of AOI22x1, OAI22x1, XOR2x2 and BUFx4,
       and 8 TIELOx1
     - between the SRAM pairs and across the MAC array below its north edge registers
   * - ``tse_top``
     - 21
     - 42: 4 scan flip-flops, 6 each of INVx2, NAND2x1 and NOR2x1, 3 each of AOI22x1, OAI22x1, XOR2x2 and BUFx4,
       and 8 TIELOx1
     - three lines along the spine, from the stream FIFOs past the decoder, sequencer and requantizer to the output
       bank and queue

Spare instances are named ``spare_<island>_<type>_<n>``, their tie cells ``spare_<island>_<type>_tie`` and the tie
nets ``spare_<island>_<type>_tie_net``. Every input, a flip-flop's clock and scan pins included, is tied low, every
output is open, and cells and tie nets are ``dont_touch`` in the databases. A chip flow that reads the hand-off
netlists must keep them: a tool that sweeps unloaded cells or merges constant drivers removes them. The sign-off
takes the tied clock pins as constant and the open outputs as unread; ``check_timing`` lists the clock pins as
unclocked register pins (240 a tile's four copies and 84 at the top), which flat timing leaves out by their
constant value.

A metal-only change clears ``dont_touch`` on the tie nets that it needs and then on the spares, joins their pins to
the signal nets in place of the ties, and routes only the nets whose pins changed (eco/route/route.sh), with every
other wire held and fill left in place. A spare flip-flop's clock joins a leaf net of its register's own clock branch
that already clocks registers which it reads or feeds, its scan enable joins that leaf's, and it is stitched into the
chain between two flip-flops of that leaf, which then holds one flip-flop more and inverts once more. The release
flow's own ECO routing (flow/tse_top/eco_reroute.tcl) is not used for such a change, since it places fill again and
lets the router move neighbouring wires.

Revision 1
----------

The top is revision 1, which adds the ``notify`` bit of ``RUN`` and the ``revision`` field of the status beat, and is
laid out in full from its RTL. Releases 1.3 and 1.4 made revision 1 instead by a metal-only change of release 1.2's
routed top (*Killyleagh-TSE design plan*, section "Revision 1"), whose patch and scripts stay in eco/rev1/ and run
from release 1.4's commit. The top built from the tree differs from those releases on every layer, so a chip that
holds one of them takes the new top's GDS, netlist, SPEF and timing models together.

Software tells the revisions apart by the ``revision`` field of any status beat (bits [111:104], 0 in revision 0
and 1 in revision 1), read after a ``STATUS`` write. ``IDCODE`` is the same in both. On revision 0, ``RUN`` bit 4 is
ignored, so software that sets it on either revision gets the notify beats where they exist.

Software that resets the stream alone follows the procedure in *Killyleagh-TSE interface*, section "Notify beats":
it writes ``STATUS`` until bit 12 reads 0 and sends every strip after the strip count again with all its packets,
the first weight packet to half 0. A stream reset ends the running and queued strips and clears the valid flags, so
nothing that was sent before it is used after it.

A later metal-only change starts from the routed top (build/tse_top/results/6_final.odb), with its RTL change as a
patch on the tree, and can follow the method of eco/rev1/. All 882 spares of the top are free.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the same block with ``core_clk`` at 0.833 ns (*Killyleagh-TSE design plan*, section "The
1.2 GHz grade"). It is built again on every layer from the same tree, on release 1.4's outline, pins, supply pins,
bump pattern, grid, tile placements and macro places, so it drops into the same place in a chip: the top's LEF of
run 66 is byte for byte that of the 1.1 GHz part (run 65), and run 52's, from the same floorplan files, was byte for
byte release 1.4's. Everything else in these notes holds for both grades except what the table
gives. ``make grade-views`` writes the grade's views into build/tse_tile_1200/views and build/tse_top_1200/views,
with the same files as ``make views``.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz (runs 65 and 67)
     - 1.2 GHz grade (runs 66 and 67)
   * - ``core_clk`` in ``func``
     - 0.909 ns
     - 0.833 ns; ``axis_clk``, ``jtag_tck`` and every clock in ``shift`` as at 1.1 GHz
   * - constraints
     - constraints/tse_top.sdc
     - constraints/tse_top_1200.sdc, which sets the period and the crossing bound and sources tse_top.sdc; both are
       in the views
   * - ``set_max_delay`` on crossings, resets, scan inputs in ``func`` and stream ports in ``shift``
     - 0.9 ns
     - 0.8 ns
   * - core reset synchronizer
     - 7 stages
     - 8 stages: the core and the tiles leave reset one core cycle later after a release; a reset must still stay
       low for 16 cycles of each clock (20 ns at the specified clocks)
   * - port latencies in cycles
     - as *Killyleagh-TSE interface* gives
     - the same: no latency that the interface states moves, and every figure in core cycles holds
   * - ``core_clk`` latency to the registers at SS
     - 362.7 to 398.8 ps over 4,733 registers
     - 377.1 to 416.0 ps over 4,734 registers
   * - tile timing model
     - ``tse_tile_*.lib`` at 0.909 ns, insertion delay 186.2 ps at SS
     - written from the grade's tile at 0.833 ns with 416 ps port budgets, insertion delay 181.8 ps at SS; the two
       models are not interchangeable
   * - workload power, the top with its tiles
     - 207.0 mW
     - 226.1 mW (tile 43.9 mW), 1.092 times the 1.1 GHz part's, as the clock
   * - static IR drop, worst rail
     - tile 0.43%, top 1.19%
     - tile 0.46%, top 1.30% (limits 0.6% and 1.8%)
   * - ``IDCODE``; status beat ``revision`` field
     - 0x0E5E1001; 1 (revision 1)
     - the same, so software cannot tell the grades apart

A chip that takes the grade takes all of its views together: its GDS, netlists, SPEF and timing models differ from
the 1.1 GHz part's on every layer and in every cell, though its LEF does not. The tile's abstract differs from release
1.4's only in the lower edge of its implant obstructions (0.607 against 0.481 um), which the top's flow reads. The
1.1 GHz part's netlist is not timed at 0.833 ns, so a chip that clocks the block at 1.2 GHz takes the grade's.

What integration must keep
--------------------------

- The block's abstract obstructs M1 to M9 over the whole block, and nothing of the chip is placed or routed over it.
- The chip reaches the stream, clock and reset pins on M4 from the west and the test and scan pins on M5 from the
  south, at the spans given above.
- The 75 M9 supply pins are connected to the bump above their landing pad, three to a bump, and the bumps keep the
  48 um checkerboard, because the M8 and M9 mesh is aligned to it.
- The block is rebuilt only on the tile's abstract as flow/tse_top/tile_abstract.py copies it, open on M5 alone in
  the band of the tile's pins, and the top's supply metal stays out of the 1.2 um band along each tile's
  spine-facing edge (flow/tse_top/pin_band.tcl). The tile's pins are reached there on M5. Top wiring in the band
  shorted beside the pins in run 11, and a strap beside a pin track left a pin without access in run 12; run 21 has
  no marker and passes DRC and LVS.
- The tile's M6 supply pins are fed only where the top's M7 straps cross them, at the same tile coordinates in all
  four placements (*Killyleagh-TSE power grid*, section "Tile supply pins").
