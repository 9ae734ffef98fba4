Killyleagh-TSE design review
============================

The table lists the faults found in the plan before design work began. Each was shown with a concrete case worked
through the plan, and each row gives the fix that *Killyleagh-TSE design plan* and *Killyleagh-TSE interface* now
contain, or the reason for none, with the bench run or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 6 MAC rows a group of six channels can straddle two 8-channel words, so one cycle needs two reads of one
       single-port macro, and the shifted eighth of the channels falls across groups that have one source each. With
       7 rows, 10 groups give 9 x 10 x 16 / 4 x 7 / 8 = 315 scaled cycles per pixel against the goal of 302.
     - serious
     - A group stays one 8-channel word with one source. Below 8 rows a byte carry register for each pixel of the pair
       feeds ``MAC_ROWS`` bytes a cycle across taps, giving ``ceil(576 / MAC_ROWS)`` cycles per pixel and output group,
       288 scaled at 6 rows and 290.5 at 7. It is built only if trial synthesis chooses fewer rows, and that change is
       reviewed again.
     - Cell count at first synthesis and the ``MAC_ROWS`` decision, recorded in runs/. ``+test=workload`` for the
       throughput goal at the chosen row count.
   * - R2
     - History kept as one word per padded pixel of the quarter for each layer. A 56 by 56 map has a padded quarter of
       30 x 30 = 900 words for one layer, and a bank has 256.
     - serious
     - Each layer's partition holds two strip slots with halo, written and marked valid strip by strip like the
       activation buffers.
     - ``+test=history``, with a frame larger than one bank could hold for a layer and shifted groups from both banks,
       checked against the model.
   * - R3
     - ``core_rst_n`` alone at beat 40 of a 145-beat weight packet makes the decoder take a data beat for a header
       after release. The same reset during an output packet leaves the packet open, and the next one continues it.
       About three input beats are accepted after the core is already in reset.
     - serious
     - The stream side drops ``s_axis_tready`` from its own synchronized copy of the core reset before the core's reset
       takes effect, drops input up to the next ``s_axis_tlast``, and closes an open output packet with one abort beat.
       A stream reset makes the core drop its open input packet and the rest of its open output packet.
     - ``+test=reset_core``, ``+test=reset_stream`` and ``+test=reset_both``, and the bench's assertion that no
       transfer completes while the logic behind its port is in reset.
   * - R4
     - Weight banks centred in the spine (x = 32 to 200 um) overlap the stacked output banks at its west end (x = 2 to
       44 um), and the upright fallback overlaps as well.
     - serious
     - Output banks at the west end (x about 2 to 44 um), weight banks next to them (x about 48 to 216 um), other top
       logic in the bands above and below and at the east end, and a spine about 42 um tall.
     - Top floorplan and placement run record in runs/, with its layout picture and macro coordinates.
   * - R5
     - BIST started while 100 result words wait in the output queue sends March data out as results, and beats already
       in the input FIFO are written during the run and show as a false fail.
     - moderate
     - A start is accepted only with the sequencer idle, both FIFOs and the output queue empty and no input packet
       open. The stream input is held off during the run, and every valid flag and queue pointer is cleared at its
       end.
     - ``+test=bist``, whose start is refused with results held back and passes after they drain, followed by a
       correct layer.
   * - R6
     - A 3x3 layer on 128 input channels needs 9 x 16 = 144 weight words, more than a 128-word half, and nothing
       rejected it.
     - moderate
     - Limits stated for the weight half, the activation buffer and the history partitions. The decoder flags a
       descriptor that breaks one, and the sequencer does not start it.
     - ``+test=illegal``, which checks ``err_desc``, no output for the layer and an exact next legal layer.
   * - R7
     - A 1x1 layer on 64 input channels has 16-cycle pairs. With ``drn_req`` raised after the hand-off at edge S, tile
       3's last beat is read at S + 17, one edge after the next hand-off at S + 16 has replaced the shadow registers.
     - moderate
     - The sequencer raises each tile's ``drn_req`` two cycles ahead of its slot, from the last-term flag that it
       issued, so tile 3's last beat shares its edge with the next hand-off. The slots are given cycle by cycle.
     - ``+test=conv1x1``, checked against the model, and the tile's assertion that no shadow register is overwritten
       before it is drained.
   * - R8
     - ``scan_out`` driven from core-clock flip-flops and timed in ``func`` at 40% of the TCK period (8 ns output
       delay) shows about -7.1 ns of setup slack on seven ports.
     - moderate
     - Each ``scan_out`` passes an AND gate with ``scan_mode``, so case analysis makes it constant in ``func``. The
       test-port budget applies in ``shift``.
     - Sign-off timing in both modes at both corners on each level, in the timing run records.
   * - R9
     - Reading the 56% on the sign-off's utilization figure, which counts macros, would put the planned tile at 71%
       and force a larger outline.
     - moderate
     - Utilization is standard-cell area over core area less macro area, measured on the routed tile. The project's
       floorplan check reports both figures.
     - The floorplan check on the placed tile in CI and on the routed tile.
   * - R10
     - March C- with two backgrounds over 256 words takes 2 x 10 x 256 = 5,120 cycles, not about 2,600.
     - minor
     - Stated as 5,120 core cycles plus latency.
     - ``+test=bist``, whose watchdog follows from that count.
   * - R11
     - "128 MACs per cycle" reads as a tile's rate, but the plan's own arithmetic gives 32 per tile.
     - minor
     - Stated as 32 per tile and 128 in total.
     - None needed, as only the wording changed.
   * - R12
     - The cell limits of 54,000 and 28,000 are twice the estimates, so a tile netlist far above 27,000 cells still
       passes the size check.
     - minor
     - None. The limit is a ceiling, because synthesis settings alone move the count by half. The estimates stay at
       27,000 and 14,000, and the placed count is reported against them at every run and decides ``MAC_ROWS``.
     - Placed cell counts in the runs table.
   * - R13
     - ``jtag_trst_n`` asserted with TCK stopped does nothing through a synchronous reset synchronizer until TCK runs,
       so the TAP stays in Shift-DR, against the asynchronous TRST of IEEE 1149.1.
     - moderate
     - The TAP controller, the instruction register, the ``jtag_tdo`` register and the BIST request are
       asynchronous-reset flip-flops cleared by ``jtag_trst_n`` directly (finding R22), and stay off the scan chains
       for that written reason. Every other TCK register is scanned.
     - ``+test=tap``, which checks Test-Logic-Reset with ``IDCODE`` selected before any TCK edge, and the sign-off
       crossing and structure checks on the top.
   * - R14
     - Registering every tile input puts ``scan_en`` in a scan flip-flop. During shift a shifted 0 drops the enable for
       a cycle and corrupts all four chains, and case analysis cannot reach the enables through a register.
     - moderate
     - ``clk``, ``scan_en`` and ``scan_mode`` go straight to their pins, and ``scan_in`` and ``scan_out`` are the chain
       ends.
     - The scan shift simulation through every chain of both levels on the final netlists, in the scan run record.

Later changes
-------------

The first placements changed the floorplan, and the change was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The top's own logic placed as about 32,500 cells and 4,800 um2, against the estimate of 14,000 cells and about
       3,000 um2 of rows. In a 42 um spine, beside the four rotated macros, global placement needs 108% of the rows
       and stops.
     - serious
     - The spine is sized from the synthesized cell area for 60% row utilization and never below 42 um, which gives
       58.86 um. The tile grew to a core of 116.64 x 77.76 um (die 117.72 x 80.46 um) to reach 56% once routed, so
       the top is 241.49 x 219.78 um. The macro order along the spine, the tile orientations and the channel are as
       planned.
     - Runs 01 and 02, with the placed layout pictures and macro coordinates.
   * - R16
     - With the four spine SRAMs rotated, the router finds no access point on each macro's first M4 pin
       (DRT-0073), whatever the placement, orientation or blockage. The upright fallback needs a spine of 90.18 um
       and then overflows at the high weight bank's pin edge (1,422 overflows, mostly M6).
     - serious
     - The SRAMs stand upright and the die is 241.49 x 251.1 um. One weight macro stands at each end of the spine with
       its pins facing the logic, and the output queue behind the east one, so that no macro has more than one
       macro's nets or the stream buses over it. Global routing then has no overflow.
     - Runs 06 and 07.
   * - R17
     - A core reset pulsed while no input packet is open, or released after the stream reset at power-up, would drop
       the whole next packet if the stream side dropped up to the next ``s_axis_tlast`` without condition. A
       configuration packet is then accepted and lost with no error.
     - serious
     - Already handled. The stream side keeps a packet-open bit, and only an open packet's remainder is dropped. The
       interface manual now defines when a packet is open.
     - ``+test=reset_idle_packet``.
   * - R18
     - One in-order input stream deadlocks when a write waits for storage that only data behind it can free, such as
       a third weight group sent ahead of the strip. The plan gave neither the behaviour nor a safe packet order.
     - serious
     - Writes to occupied storage wait, and the host order that always progresses is specified. A write header that
       waits for 64 cycles while the sequencer waits for input is dropped to its last beat and sets ``err_order``.
     - ``+test=packet_order``.
   * - R19
     - With ``jtag_tck`` parked, ``jtag_trst_n`` did not clear the synchronously reset BIST request, so a BIST could
       rerun over loaded data when TCK resumed, or start at power-up from a random request.
     - serious
     - The ``MBIST_CTRL`` start request is an asynchronous-reset flip-flop cleared by ``jtag_trst_n``, off the scan
       chains.
     - ``+test=trst_parked``.
   * - R20
     - The plan's spine relied on SRAMs rotated by 90 degrees, which a FinFET process cannot make, and which the
       macros' abstracts would not show.
     - serious
     - Macros are placed only R0, R180, MX or MY, and the spine holds them upright (finding R16).
     - The macro orientation items of the tile's floorplan check and the top's placement, runs 06 and 07.
   * - R21
     - A BIST aborted by ``jtag_trst_n`` left the valid flags set if they were cleared only at its end, so a strip
       could run on March patterns.
     - serious
     - The valid flags, queue pointers and half pointer are cleared when a start is accepted and held clear until the
       engines stop.
     - ``+test=bist_abort``.
   * - R22
     - A two-flop release synchronizer on ``jtag_trst_n`` held the TAP in reset for its first two TCK edges, so a
       tester's first steps to Shift-DR were lost.
     - moderate
     - The TAP controller, instruction register and ``jtag_tdo`` register take ``jtag_trst_n`` directly, and
       ``jtag_tms`` is specified at 1 while it rises.
     - ``+test=trst_release``.
   * - R23
     - The tile clock pins were tapped off the register tree through chains of repeaters, each from a different trunk
       net, and arrived 18 to 65 ps after their target at SS (run 12), the east tiles latest, so hold at the tile
       boundary rested on the top's repair.
     - moderate
     - One H from the spine's centre drives the four tile clock pins through equal wire and buffers, and buffers at
       the clock port delay the register tree until the H meets its target at SS and FF (*Killyleagh-TSE design
       plan*, Core clock distribution).
     - The clock tree step of runs 13 and 15, which logs each pin's arrival and target at SS and FF: in run 15 all
       four within 0.2 ps, -4.4 to -4.1 ps at SS and +8.3 to +8.6 ps at FF. Still open once routed: run 15's tile
       pins lie -13.6 to -6.7 ps (SS) and +5.1 to +10.4 ps (FF) from their target.
   * - R24
     - The top timed hold into a tile through the tile's timing model, whose check arcs carry the tile's clock tree
       without the 5% derate and with an ideal edge at the clock pin. The model read hold at ``u_tile3/drn_req`` 14.5
       ps better than flat timing at FF and 24 ps at SS, while the top's hold margin was 10 ps. Run 11 missed hold
       flat by 3.2 ps at ``u_tile1/wgt_data[180]``.
     - serious
     - The tile's edge and scan inputs are constrained for hold 20 ps before the mean clock arrival, so the tile's own
       sign-off covers every arrival that the top gives them, with full derate.
     - The tile's sign-off and the flat timing check of run 15, both modes at SS and FF.
   * - R25
     - The top's VDD and VSS ports had no pins once the pin band script removed the supply pins that pdngen had put on
       M6 at the die edges (run 12, LVS: port VDD with no placed shape). Integration connects the supplies at the
       bumps, so pins there are the ones it needs.
     - serious
     - The grid script puts a VDD or VSS pin on the M9 strap under each of the 25 bump landing pads, and the pin band
       script removes supply pins only on M2 to M6.
     - The top's LVS in run 15, which passes with the 25 pins.
   * - R26
     - Repair ran on placement and global-route estimates that the extracted wires exceeded by up to 27%, and 13 pins
       of run 12 were over the 0.32 ns slew limit after routing.
     - moderate
     - The top's per-layer wire figures are fitted to run 12's extraction, repair keeps a slew margin of 40% and a
       capacitance margin of 32% from the worst ratios that the fit leaves, and the ECO stage repairs on the
       extracted wires.
     - The electrical check of run 15, still open: the estimate's misses fell to one requantizer net, but nets into
       tile inputs, which the tile's timing model gives no transition limit, reached 0.67 ns, and the ECO step that
       split them left 30 pins over at SS. The flow constraints now carry a design-wide 320 ps limit.
   * - R27
     - The two output queue macros abutted, and the upper one's ``rd_out[0]``, 48 nm above its lower edge, had no
       access point clear of the lower one's M4 obstruction. Detailed routing left an M4 spacing marker there in
       runs 11 and 12.
     - moderate
     - The queue macros stand 0.96 um apart.
     - The routing check of run 15, which passes with no marker.
   * - R28
     - The top's M9 and M8 carried one 1.6 um strap pair under each bump column and row, 48 um apart, on a layer of
       0.4 ohm a square. Run 15's drop was 11.69% on VDD and 11.55% on VSS against 1.8%, most of it along those
       straps between the bumps.
     - serious
     - M9 and M8 carry a mesh of 1.9 um VDD and VSS straps alternating every 3 um, with each bump's centre midway
       between two, so every landing pad covers three straps of its net, each with a supply pin. The M7 straps stand
       in pairs at 7.734 um, a pair over each tile's middle (*Killyleagh-TSE power grid*, Straps).
     - Run 16's grid. An own analysis of CI's placed top with the workload's power (the tiles at 40.5 mW each)
       read 0.77% VDD and 0.89% VSS at the spine's cells and 0.72% and 0.80% at its SRAMs.
   * - R29
     - The sign-off's IR analysis loads a hardened block at the middle of each of its supply pin shapes. With whole M6
       straps as the tile's pins, each tile's 58 mA entered on one line across its middle, 3.5 to 6.3 mA a strap, and
       the tile nodes read 1.96% on VDD and 1.81% on VSS in the same analysis as R28, while the top's cells were under
       0.9%.
     - moderate
     - The top's copy of the tile abstract has a pin shape only under each M7 strap of the pin's net, the rest of
       each M6 strap staying inside the obstruction, so the load lands on the tile's 210 feed points a net, where the
       tile's own sign-off feeds it (flow/tse_top/tile_abstract.py).
     - The sign-off's IR check on run 17's routed top: 1.00% VDD and 1.19% VSS (1.99% and 1.77% at the tiles in run
       16), the tiles' load points at 0.26% and 0.34%.
   * - R30
     - The output bank's four strip ends (``end_ptr``) were left to Yosys as a memory, whose read port took in a copy
       of ``end_head`` as two unnamed flip-flops. With them, the rtl check paired none of the registers that synthesis
       merged, and 435 of 6,403 registers and 898 of 1,856 macro inputs differed from the RTL (run 15).
     - moderate
     - The top's synthesis hook maps the output bank's arrays to registers before synthesis proper, as it does the
       sequencer's (flow/tse_top/synth_names.tcl).
     - The rtl check on run 17's final netlist, which passes with 8 of 22,007 compare points on random runs.
   * - R31
     - The routed top's ECO stage stopped in detailed routing on two pins of untouched nets next to moved cells
       (DRT-1231, ``u_axis_rx/input_beat[11]`` D and a requantizer scan enable), twice on the same pins in run 16.
     - moderate
     - The ECO stages share one rerouting procedure, which takes the pins from the router's messages, routes their
       nets again and runs the router once more, up to three times (flow/tse_top/eco_reroute.tcl).
     - Not shown, and not enough alone: in run 16 the rerun found both pins, routed their nets again and restarted
       the router, which was stopped before its end. On run 17's routed top the same stage stopped on the same two
       pins in the router's third pass, and the rerun then took 64 passes and ended with 291 markers (38 minutes at
       eight threads), so R33 takes the port buffers out of the ECO stage.
   * - R32
     - Hold was repaired on estimated wires with a 10 ps margin, and run 15's routed clock put 37 ps of skew between
       two output FIFO entries, whose scan connection then missed hold at FF by 0.6 ps.
     - moderate
     - The top repairs hold with a 20 ps margin, and a hold ECO stage finds the endpoints under 5 ps on the extracted
       wires and buffers those with room for setup.
     - Run 16: 7,267 hold buffers at the clock tree (2,799 in run 15); on the routed, extracted top before the ECO
       stages the worst hold was +8.7 ps at the flow's corners. Run 18: the sign-off's hold at FF is +9.3 ps in both
       modes (7,287 and 265 hold buffers), and the hold ECO found no endpoint under 5 ps.
   * - R33
     - The flow buffers the ports before global placement, and the scan chains reach their ports only after it, so
       all 16 scan ports met a flip-flop, a tile pin or an output gate directly; repair later buffered six of them,
       and the electrical check failed the other ten until the ECO stage, whose rerouting stopped (R31).
     - moderate
     - Placement repair opens with a buffer at each port that meets logic directly (flow/tse_top/resize.tcl), in a
       session that reads the stitched database; the ECO stage keeps the same procedure and leaves the routing alone
       when no net changed.
     - On run 17's global placement: 16 port buffers, none on a second call. Run 18: 16 port buffers at placement
       repair, none left for the ECO stage, which routed nothing again; the sign-off's electrical check passes.
   * - R34
     - The chains were stitched by location after global placement, before the clock tree existed, so consecutive
       flip-flops often hung on branches that part near the root. On run 18's routed top, 6,405 of the 7,400 hold
       buffers sat on 4,499 chain connections, and on 2,327 of those the two clock paths parted three or more levels
       up, the capture clock arriving up to 16.8 ps after the launch clock at FF.
     - moderate
     - Each level's clock tree step orders its chains again along the built tree, depth first, so that consecutive
       flip-flops share a leaf buffer where the tree allows (the flow's scan script, ``scan_reorder``), keeping each
       chain's clock domain, ports and length.
     - Run 19: 373 hold buffers in the routed top (7,400 in run 18), 79 of them on chain connections (6,955); 5,520
       of the 6,077 chain connections under 40 ps join two flip-flops on one leaf buffer. The tile's chain buffers fell
       from 1,040 to 307. The scan shift simulation passes all eight top chains and four tile chains on the final
       netlists, with their lengths unchanged.
   * - R35
     - The top repaired hold with a 20 ps margin, set after one 0.6 ps miss in run 15 (R32), on estimates that read
       hold at FF at most 10.4 ps optimistic for 99.9% of the endpoints that repair touches (run 18), and a leaf
       connection needing nothing took a buffer for the margin alone (1,214 connections on one leaf buffer).
     - moderate
     - The margin is derived from the estimate's error by class (12 ps at the top, 16 ps in the tile, which has no
       hold ECO), in the plan's hold repair margin section, and the hold ECO on the extracted wires takes the rest.
     - Run 19: hold at FF +5.1 ps at the top and +13.3 ps in the tile in both modes, sign-off and flat; the hold
       ECO found no endpoint under 5 ps. On run 19's top, 99.9% of the repaired endpoints read at most 9.2 ps
       optimistic in ``func``.
   * - R36
     - The tiles' clock H of LVT buffers scaled 1.7 times from FF to SS, and its target, the registers' mean arrival
       less the tile's own insertion delay, 2.0 times, so no common delay met both corners: run 18 routed the tile pins
       at -8.4 to -5.2 ps at SS and +12.5 to +14.5 ps at FF.
     - minor
     - The H's feed repeater is a weak RVT buffer, which scales more from FF to SS, and the trim's common delays are
       LVT buffers only (``TOP_CLOCK_HTREE_FEED_REPEATER`` and ``TOP_CLOCK_TRIM_BUFFERS`` in flow/tse_top/config.mk).
     - Run 19: after the clock tree the H was within 3.5 ps at both corners (-1.9 to -1.7 ps at SS, +3.2 to +3.5 ps
       at FF), but not once routed (R37).
   * - R37
     - The weak feed repeater that R36 chose made the H depend on the routed load: in run 19 its delay grew from 49.7
       to 66.6 ps at SS between the clock tree's estimate and the extraction, with the wire that it drives and the
       root buffer behind it 16 ps more, and the tile pins routed at +18.1 to +21.6 ps at SS and +10.0 to +13.0 ps at
       FF against their targets.
     - moderate
     - The H is RVT BUFx12 throughout, its feed repeater too (``TOP_CLOCK_HTREE_BUFFER`` and
       ``TOP_CLOCK_HTREE_FEED_REPEATER`` in flow/tse_top/config.mk), so no stage depends steeply on its load; what
       routing still moves is taken by the swap stage of R38.
     - Run 21: R38.
   * - R38
     - The placement estimate cannot place the H on its target at both corners: with the strong RVT H of R37, routing
       moved the H 31.8 ps later at SS and 23.4 ps at FF, and the registers 30.6 and 16.7 ps, because a third of the
       H's routed delay is wire, which scales little between corners. The pins routed at +1.6 to +7.2 ps at SS and
       +9.2 to +13.8 ps at FF (a trial on run 19's placement), the west pair 4.5 to 5.6 ps after the east pair. The
       global route's estimate read them 12 to 15 ps early, further off.
     - moderate
     - A routed stage (``top-eco-swaps``) times the pins on the extraction at both corners and swaps threshold-voltage
       flavours of the H's buffers, each side's branch buffer apart, and of the clock tree step's delays, choosing the
       best of every combination predicted from each swap's own move and timed in full; swaps keep footprint, pins
       and wires. The plan's core clock distribution section describes the choice.
     - Run 21: the pins routed at -6.4 to -2.7 ps at SS and +5.6 to +6.9 ps at FF against their targets (run 18:
       -8.4 to -5.2 ps and +12.5 to +14.5 ps), as the stage predicted, with seven swaps.
   * - R39
     - Setup at SS at the top fell to +6.0 ps in run 19 (+0.2 ps in the trial of R38) on a requantizer path: the
       ``scale`` bit's BUFx5 drives 38 loads, and the stage from it through a NOR2x1_R read 75 ps at the clock tree
       step, 122 ps at global route and 157 ps extracted, with the launch clock 67 to 70 ps after the capture clock.
       The repair saw +68 ps and +24 ps of slack there, over its 10 ps margin, and left the path alone.
     - minor
     - The same routed stage swaps, on each path under 12 ps at SS on the extracted wires, the data cell of the
       largest delay to a faster flavour, and, on each hold path under the hold ECO's 5 ps at FF, the data cell
       nearest the endpoint to a slower one where setup has 40 ps, so that nothing is routed again.
     - Run 21: the NOR2 went to LVT, and setup at SS reads +16.7 ps in sign-off and flat timing; three swaps took
       hold at FF at the odd output SRAM from +3.0 to +5.5 ps, and the hold ECO found nothing to do.
   * - R40
     - Every tile copy carried 2,344 hold buffers in run 19 and run 21, 1,952 of them on input ports, because the
       tile's constraints budgeted each edge input 20 ps before the mean clock arrival: the top's timing model of the
       tile left out the derate on the tile's own tree and the clock pin's slew, and read hold at the tile inputs up to
       17.7 ps better than flat timing (median +7.5 ps on run 21's top at FF). Over four copies that is 7,800 cells.
     - moderate
     - The view step sets the clock pin's slew that the H gives and times each input's setup and hold constraints
       again with the derates, at five input slews, written as tables of the input's transition; the model then
       reads hold at the tile inputs within -0.7 to +1.2 ps of flat timing. The budget is set from the earliest
       arrival that the top presents at FF (+1.8 ps), the pin error band and that error, at -4 ps; the tile's flow
       gives back all but 4 ps of its hold margin on the inputs, whose estimate reads pessimistic, and its hold repair
       may use the kit's delay cells from the clock tree step on. Hold at the tile inputs is the top's to carry, and
       flat timing reports it for each copy. The plan's tile input hold budget section gives the figures.
     - Trial tile on commit 1b78649's flow (without spares): 688 HB4xp67 at the clock tree step and 23 buffers at
       global route, against 2,322 and 26 in run 21. Run 25 (release 1.2): 666 hold buffers a tile, 350 on inputs;
       hold at FF at the tile inputs +41.4 to +55.1 ps in flat timing, with no top hold buffer on those paths.
   * - R41
     - The odd output SRAM's clock tap led its registers by 32.6 ps at SS and 1.3 ps at FF in run 21, where the plan
       asked for about 60 ps, and its inputs held the top's worst hold at FF (+3.0 ps before the swap stage). The
       clock tree step picks a tap's trunk net at SS only, among nets about 30 ps apart, and moved the odd tap to a
       net whose driver stands 190 um away at the clock port while keeping the repeaters sized for its first pick;
       routing put those wires on M4 and M3 against the M5 of the estimate, 19.3 ps later at SS. Every tap leads by
       32 to 36 ps more at SS than at FF, so one figure at SS does not hold at FF.
     - moderate
     - The plan gives each tap's lead at both corners, 65 ps at SS and 28 ps at FF, which the SRAM inputs' hold needs
       for the top's 12 ps repair margin without hold buffers. After the H's trim each tap is rebuilt and timed at
       both corners on its trunk net and the two beside it, with a short list of buffer masters and repeaters for its
       own reach, the last beside the SRAM's pin, and the one whose driver stands nearest the SRAM among those within
       8 ps wins; the swap stage then swaps each tap chain's flavours on the extracted wires.
     - Trial clock tree step on run 21's placement: all four taps on ``core_clk_regs``, the odd one at 67.2 ps (SS)
       and 32.9 ps (FF) on the estimate, SRAM input hold at FF at least 19.8 ps. Run 25 (release 1.2), routed: the
       odd tap 64.2 ps (SS) and 29.2 ps (FF), the other three 59.6 to 65.5 ps and 29.5 to 33.5 ps, no hold swap.
   * - R42
     - The hold ECO's routing in run 20 stopped once on a pin without access and then ended with 288 M1 and M2 spacing
       markers around the stream FIFOs' clock gates, far from its two buffers. A trial at a 9 ps margin on run 21's
       routed top showed the same 288 in its first pass: every one is a clock tree net under the tree's non-default
       rule, 18 to 29 nm from a rail or a neighbour at a pin via that the router had tapered when it first routed the
       net, and that it holds to the rule's 36 nm once the wire is read back from the database.
     - moderate
     - While an ECO routes, kept wires of nets with a non-default rule go to the router without it and get it back
       after routing; a net whose wire the ECO destroys keeps its rule.
     - Run 22: the trial's 38 buffers routed to 0 markers in two passes, and a slew ECO of 7 splits to 0 in two,
       with setup at SS +16.6 ps and hold at FF +9.0 ps. Run 25 (release 1.2): its slew ECO (3 splits, 13 nets) routed
       from 332 markers to 0, and a hold ECO trial of 24 buffers on its routed top from 55 to 0, with setup at SS
       +19.5 ps and hold at FF +7.9 ps.

Revision 1
----------

Revision 1 adds the ``notify`` bit of ``RUN`` and the status beat's ``revision`` field as a metal-only change of
release 1.2's top. Its plan was reviewed once before the specification was written (rows E1 to E6), and the
specification and plan once more before the RTL, by a reviewer who had only the requirements, the plan and the
interface (rows N1 to N11). Rows M1 to M5 give the mutants of the revision 0 RTL that survive the bench, with the
reason why no behaviour that the interface defines tells them apart from the design, and rows C1 to C5 the causes
found while the change was mapped, routed and signed off. Run 31 is the release run of revision 1 (release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A used spare flip-flop's clock pin joins a leaf net, so that net is routed again. The release flow's ECO routing
       takes the non-default rule off every kept clock wire, removes and places fill again, and lets the router move
       neighbours and clock trunks; in run 25's hold ECO trial one port net that it routed again lost 7.0 ps of hold
       against +8.5 ps at FF. The frozen layers and base layers then differ, or hold fails.
     - serious
     - Only the nets whose pins changed are routed, every other wire held as special wiring in a scratch session
       from the DEF and the new wiring spliced back; fill stays; the frozen layers are those measured on the result;
       the whole top is timed again at both corners.
     - Run 31: the revision 1 sign-off's frozen check, 19 of 19 with base layers kept, and setup at SS +19.7 ps and
       hold at FF +8.5 ps (``func``) and +9.6 ps (``shift``), sign-off and flat, tile inputs from +40.9 ps.
   * - E2
     - A notify tag carried beside the requantizer's end tag needs registers behind the stage clock gates. A spare
       flip-flop on a free-running leaf then loads in every cycle where the netlist's register holds, so equivalence
       fails; on another gate's branch the tag moves with the wrong stage.
     - serious
     - A used spare flip-flop takes the clock of its register in the patched netlist. The notify state is carried in
       four flags at the output bank, written at a strip's start, which needs 8 flip-flops on the free-running clock
       against 16 through the requantizer (plan, revision 1).
     - Run 31: equiv and rtl on the revision 1 configuration; bench entries ``notify_order`` (two notify strips in a
       row) and ``notify_stall`` (notify strips back to back behind ``m_axis_tready`` low) on revision 1's RTL (bench)
       and netlists (gatesim).
   * - E3
     - The change needs 6 to 17 core clock flip-flops, all on the top's core chains, so a check that expects one more
       flip-flop and one more inversion fails a correct database. A spare stitched next to a flip-flop of another leaf
       makes a link whose clock paths part high in the tree, the class that the estimate reads up to 18.8 ps
       optimistic (run 18) against a 12 ps margin.
     - serious
     - Each chain's length and inversion on revision 1 follow from the change's list of used spare flip-flops
       (scan shift check with ``--base`` and ``--added``); a spare is stitched between two flip-flops of the leaf
       that clocks it.
     - Run 31: scan shift through every chain of revision 1 (chain 4 2,360 + 8 flip-flops, the others as the base)
       and hold at FF in ``shift`` +9.6 ps, sign-off and flat.
   * - E4
     - Strip A with notify ends its issue at cycle c, a short queued strip B completes by about c + 17, and A's last
       result beat leaves at about c + 34. With fields sampled when sent, A's notify beat counts B, and with
       ``m_axis_tready`` low more later strips are counted.
     - serious
     - The interface says that a notify beat names its strip by its place directly after that strip's packet, and
       that its count and span can include up to four later strips; revision 0's count is unchanged.
     - Run 31: bench entries ``notify_order`` (a notify strip followed by a short strip that completes before its
       notify beat is sent) and ``notify_stall``, against the model.
   * - E5
     - ``[frozen]`` has one ``reason`` key, so a reason for each ``except`` entry cannot be written.
     - minor
     - The reasons for every excepted name go in ``frozen.reason``.
     - ``signoff validate`` of the revision 1 configuration passes, and its frozen check reads the table (run 31).
   * - E6
     - Better mutant tests in the main bench move the mutant scores, which the plan held equal to run 25's with every
       other figure, and the patch's bench changes conflict if they are written first.
     - minor
     - Revision 0 keeps every layout, timing and power figure of run 25; tests for mutants land in the main bench
       before the patch's bench changes. No such test was found (rows M1 to M5), so the scores stay as run 25's.
     - Run 31's record: revision 0's figures against run 25's.
   * - N1
     - The notify flags rest on a strip credit and strip ends that revision 0's plan and interface never stated. Read
       without them, strips with 32-beat packets under back-pressure could start eight deep, and the fifth start would
       overwrite the first strip's flag.
     - serious
     - Revision 0 has them in its RTL: the output queue keeps four strip ends, and a strip starts only while fewer
       than four started strips have a last word still unread. The plan's drain and output credit section and the
       interface's computation section now say so, and a wait for that credit never counts towards dropping an input
       packet.
     - Run 31: bench entry ``notify_stall`` (five strips behind a stalled output; the fifth waits for the strip
       credit, and both notify beats count four strips).
   * - N2
     - If a stream reset's discard skipped the words of a cut packet, the strip's last-word read, the credit return
       and the notify request would never come, every later strip would read the flag of the one before it, and after
       four cut strips none would start again.
     - serious
     - The bank reads a discarded packet's words from the queue in order and drops them, as revision 0 already does;
       the interface's resets table and the plan now say so.
     - Run 31: bench entry ``notify_stream_reset``: four notify strips in a row whose packets stream resets cut while
       open in the core, then strips that start and send their packets and notify beats.
   * - N3
     - The cases had no single reference point: a packet "begun" at the bank or at the port gives different outcomes
       when a stream reset flushes the output FIFO, a STATUS write during a discard could give one beat or two, a beat
       held in the output register fitted two rows, and overlapping resets were not ranked. After a stream reset the
       host could give a notify beat to the strip before its own.
     - serious
     - The interface defines a packet open in the core (first to last beat into the output FIFO) and open at the
       port, gives each reset case by them, ranks the core reset over the stream reset, and says that a status beat
       after a stream reset and before the first complete packet names no strip, with the host's procedure after a
       stream reset.
     - Run 31: bench entries ``notify_core_reset``, ``notify_stream_reset`` and ``notify_reset_access``, one case or
       more for each reset row of the interface's notify table.
   * - N4
     - A BIST start accepted in the cycle when a strip's last word is read could lose that word and its notify beat.
     - moderate
     - The output queue counts as empty only with no word on its way to the output FIFO and no status beat waiting,
       which revision 0's start condition already checks; the interface now says so.
     - Run 31: bench entry ``notify_bist``, a BIST start request while a notify beat waits, refused.
   * - N5
     - "Nearest leaf" could hang a spare flip-flop on an SRAM clock tap in the output queue's pin channel (about 30 ps
       early at FF), on the H's east branch buffer (about 170 ps early at SS) or on a gated FIFO leaf.
     - moderate
     - One rule in the plan's spare cells and revision 1 sections: a leaf net of the register's own branch that
       already clocks registers which it reads or feeds, never a clock gate output of another branch, the H or an SRAM
       tap, with the island chosen from that leaf.
     - Run 31: the eight used spare flip-flops on ``core_clk`` leaves 48, 145, 168 and 174, each between two
       flip-flops of its leaf; hold at FF +8.5 ps, and +30.1 ps on the worst path through a used spare.
   * - N6
     - With every other wire held, a chosen spare's pin may have no access, and a long patch net may need antenna
       repair, where a diode would be a new cell.
     - moderate
     - Spares are chosen among those whose pins the router reaches; an antenna is repaired by moving wire up a layer;
       the revision 1 sign-off runs routing, antenna, DRC and LVS.
     - Run 31: the revision 1 sign-off's routing, DRC and LVS pass; antenna is not applicable, the kit having no
       antenna rules.
   * - N7
     - The plan named no bench run for revision 1, the spare check would fail on used spares by construction, and the
       scan check counted spare flip-flops out.
     - moderate
     - The spare check takes the change's list of used spares (``--used``), the scan shift check compares each chain
       with the base (``--base``, ``--added``), and the plan names the revision 1 sign-off configuration.
     - Run 31: the spare check on revision 1 passes (48 used spares against the change's list, the rest against the
       plan's table), and ``make rev1-spare-check-cases`` fails it on the same database with one used flip-flop left
       out of the list.
   * - N8
     - "Up to four later strips while the output stream is held back" implied none without back-pressure, but a
       16-cycle strip completes before the notify beat of the strip ahead of it.
     - minor
     - A strip completes at its last MAC issue (interface, computation); the notify section counts one or two later
       strips without back-pressure and up to four with it.
     - Run 31: bench entry ``notify_order``, its last case.
   * - N9
     - The plan's clock gates section named no requantizer gates, so the 16-flip-flop alternative's argument had no
       basis in the plan.
     - minor
     - The section now lists the requantizer's input, product, partial-product and sum stage gates, which revision 0
       has.
     - Reading of the RTL against the section.
   * - N10
     - A notify beat clears the error flags when sent, and a stream reset may then flush it, losing an ``err_desc``.
     - minor
     - The interface says so, and the host's procedure after a stream reset writes STATUS.
     - Run 31: bench entry ``notify_order`` (an illegal notify ``RUN``, and errors reported by a notify beat, then
       cleared).
   * - N11
     - ``IDCODE`` is the same in both revisions, and "a RUN without notify gives revision 0's output" overlooked the
       revision field.
     - minor
     - ``IDCODE`` stays as it is, since software reads the revision from a status beat; the sentence names the
       revision field as the exception.
     - Run 31: the ``tap`` entry on revision 1's RTL and netlists.
   * - M1
     - Mutant top 11: a stream reset loads ``m_axis_tuser`` with 1 in place of 0.
     - none
     - No test: the value differs only while ``m_axis_tvalid`` is low, when the interface gives the stream outputs no
       meaning, and every rise of valid reloads ``m_axis_tuser``.
     - All twelve bench entries with the mutant on gave the same outputs while valid was high (a probe simulation
       outside the repository).
   * - M2
     - Mutant top 30: tile 1's BIST address bit 5 inverted at every access.
     - none
     - No test: the map is one to one and its descending order is the reverse of its ascending one, so the run is
       still March C- with the same checkerboard; the interface fixes no address order and leaves the memories'
       contents undefined after a run.
     - ``bist`` and ``bist_fault``, and planted coupling and stuck-at faults in tile 1, each caught with and without
       the mutant (a probe simulation outside the repository).
   * - M3
     - Mutant top 108: tile 3's March engine raises done 3 cycles after its start in place of 5,125.
     - none
     - No test: the top's done waits for its own engine and all four tiles, and tiles 0 to 2 have the same start and
       length, so done still rises at 5,127 cycles; a tile's ``bist_done`` is no top port.
     - ``bist``, which checks busy and done against the interface's figures.
   * - M4
     - Mutant tile 7: activation buffer 0 is read in every cycle that BIST does not own it.
     - none
     - No test at the top's ports: no operand register loads the extra reads, and a read changes nothing, so only
       power differs. The plan states when each tile macro is enabled (Memories, "Tile macro access"), and a monitor
       bound into every tile checks it outside the sign-off (Verification and sign-off).
     - ``make tile-monitor-cases``: the monitor fails the mutant in every bench entry, in core cycle 2.
   * - M5
     - Mutant tile 103: the tile's ``bist_done`` register loses its reset and stays high for one cycle into a reset
       that starts within the last five cycles of a run.
     - none
     - No test at the top's ports: the tile's reset trails the top's by two cycles, and the top reads the tiles'
       done only while a run is in progress. The plan gives each tile register's reset value and the edge from
       which it holds (Resets, "Tile reset"), and a monitor bound into every tile checks it outside the sign-off
       (Verification and sign-off). The run ``bist_end_reset`` gives it core resets while the tiles hold done.
     - ``make tile-monitor-cases``: the monitor fails the mutant in ``bist_end_reset`` with ``bist_done`` at 1 after
       edge ``R + 1``. The other bench entries have no such reset and pass.
   * - C1
     - The logic ECO first stitched four spare flip-flops into one chain link, so three of them forked off chain 4;
       equivalence still passed, because scan is compared in functional mode only.
     - serious
     - Each new flip-flop takes a link of its own, and the ECO traces the chains again after its edit.
     - The scan shift check with ``--base`` and ``--added`` failed the first trial (a fork after 6 flip-flops) and
       passes run 28's database (chain 4, 2,360 + 8).
   * - C2
     - Random simulation signatures missed ``status_pending``'s change, which shows only under a rare condition, and
       the first patch for it had no cells.
     - serious
     - Points whose patterns agree are proved, counterexamples join the patterns, and every cut and resubstitution is
       proved before use.
     - The ECO's own check of all 8,182 compare points and the sign-off's equiv on run 28's database.
   * - C3
     - With every other wire held, the first route of the changed nets stopped at 11 to 13 markers: a branch that
       joins a net's new pins to an old pin lands on the net's own held via or across a neighbour's, and one spare
       output lies under a tie net that still serves the island.
     - moderate
     - The router stops after eight iterations, and the next round moves the branch to another old pin or releases
       the held neighbour, in up to five rounds (runs 27 and 28).
     - Run 28: 0 router markers in the fifth round, two released signal nets, the wire check passing.
   * - C4
     - The detailed router does not hold corner spacing against held special wiring, so run 28 ended with four
       corner-spacing markers on M2 and M3 that the sign-off's routing and DRC checks fail.
     - serious
     - A corner-spacing marker against held wiring is kept clear by obstruction squares of the layer's corner spacing
       at the held corners near it, and a branch that a square blocks moves to another old pin, in up to ten rounds.
     - Run 29: 0 router markers and 0 new checker markers after nine rounds, the sign-off's routing and frozen
       checks passing. Run 30: one run of the stage from its first round gives the same database byte for byte in
       nine rounds. Run 31: the revision 1 sign-off's routing and DRC pass.
   * - C5
     - The sign-off compares every layer that ``[frozen]`` lists wire by wire, so a table that lists the changed
       layers and excepts only the spare flip-flops fails on every net that the change routed.
     - moderate
     - eco/rev1/frozen_table.py writes the table from the change as built: the layers that it uses and, by name,
       every net that it routed beside the spare flip-flops; rev1-checks compares it with the committed table.
     - The frozen check on run 28's database, 19 of 19 items with the written table.

Release 1.4
-----------

Release 1.3 was read once more as a block owner's hand-off before the bench is locked for the next full-layer job.
Rows H1 to H7 give the faults found and the one weakness that the search for H5's cause turned up; H8 is the
run that shows them all together.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Revision 1's ``[frozen]`` table listed only the layers that the change uses (M1 to M6, V1 to V5), so a route
       that moved a wire on M7 or a via on V6 would still pass the sign-off, held only by the routing stage's own
       wire check.
     - moderate
     - eco/rev1/frozen_table.py lists every metal layer of the kit's technology LEF and every cut layer between two
       of them (M1 to M9, V1 to V8); ``except`` names the nets that the change routed and the spare flip-flops that
       joined the clock tree, and ``frozen.reason`` says why each kind of name is there. rev1-checks compares the
       committed table with the change as built.
     - Run 33: the revision 1 sign-off's frozen check on run 31's database with the new table, 25 of 25 items, and
       nothing excepted on M7 to M9 or V6 to V8.
   * - H2
     - The hold ECO legalized its buffers with every cell free to move, placed fill again and routed the whole top
       again, so the router moved nets that it did not buffer: in the trial on run 25's top the port net of
       ``s_axis_tdata[127]`` was routed shorter and hold at its register fell from +14.9 to +7.9 ps.
     - moderate
     - Only the buffers are placed, every other cell locked, each on a free site within 3 um of its endpoint that no
       other net's M1, V1 or M2 crosses (eco_hold_sites.py); the nets whose pins changed are routed by eco/route with
       every other wire held and held clock wires kept at their rule's spacing, a marker that names no held net
       releases the nearest held neighbour that is no clock, and corner markers are kept clear.
       ``make top-eco-hold-check`` compares every endpoint's hold at FF.
     - Runs 34 to 38 and 40. Run 36: 48 nets routed and no other, the buffered endpoints +8.13 to +20.15 ps,
       ``s_axis_tdata[127]``'s register +14.88 to +14.78 ps, setup +19.5 ps, 0 markers; still open, since 20 other
       endpoints rose by 0.5 to 1.2 ps from coupling to the new wires. Trials 42 and 43 (keep-outs beside held wires
       on M3 and M4, not committed): 19 still rose, by up to 0.89 ps. Run 41: at the flow's 5 ps margin the stage
       has nothing to do and revision 0 stays byte for byte run 31's.
   * - H3
     - The bench's ``trst_release`` rounds at -9 and -5 ns drove ``jtag_tms`` 0 at a TCK rise 9 and 5 ns after
       ``jtag_trst_n`` rose, where *Killyleagh-TSE interface* (Resets) requires 1 for 10 ns. Three other releases
       (the ``bist_abort`` test reset, the stopped-TCK reset of ``tap`` and the power-on reset) raised TMS only
       with or after the release.
     - moderate
     - The rounds release at -12, -9, -5, -0.3, 0 and +0.3 ns from a TCK rise and with TCK parked, with TMS 1 at
       the release and at every rise less than 10 ns after it; the -12 ns round keeps TMS 0 at its first rise, 12
       ns after the release. A monitor in the bench fails any entry that breaks the rule, and the other three
       releases raise TMS first.
     - Every bench entry at both levels; ``make trst-rule-fault`` (CI) sees the bench fail on a round with TMS 0
       9 ns after the release.
   * - H4
     - Mutants tile 7 and tile 103 survive, and the behaviour that they change (when a tile macro is read, the
       value of a tile register in its reset) was not stated anywhere.
     - moderate
     - *Killyleagh-TSE design plan* states both (Memories, "Tile macro access"; Resets, "Tile reset"). The sign-off's
       bench may not reach inside the design and its mutant runs drop assertions, so a monitor bound into every tile
       checks both rules outside the sign-off, with a bench entry (``bist_end_reset``) that resets the core while
       the tiles hold done (rows M4 and M5).
     - ``make tile-monitor`` (every bench entry and ``bist_end_reset``, monitor on) and ``make
       tile-monitor-cases`` (the monitor fails mutants 7 and 103 on their rules), both in CI. The sign-off's
       mutants check still counts the two as surviving.
   * - H5
     - Revision 1 carried hold through the tile copies' inputs 0.5 to 0.9 ps lower than revision 0 with no known
       cause, though no net on those paths was routed again.
     - minor
     - Cause found: new wires of the change on the M4 tracks beside three clock trunks of the spine
       (``clk_tiles_root_net``, ``clk_tiles_feed_repeater_0_net``, ``clk_registers_delay_0_net``) add 0.4 to
       1.8 fF, so the capture clock into the tiles is 1.6 to 2.1 ps later and the launch clock 1.1 ps later.
     - Run 32: flat timing of both revisions with path reports, and revision 1 with the seven clock nets' parasitics
       taken from revision 0, which gives revision 0's figures within 0.004 ps.
   * - H6
     - eco/rev1/toy_change.py and eco/rev1/clock_report.tcl were in the hand-off tree, but no make target or CI step
       runs them.
     - minor
     - Both are removed (last held by commit 9a6e43c); the routing scripts that the hold ECO now shares move to
       eco/route.
     - Reading of every make file, scripts/ci.sh and .ci/run against the tree's scripts.
   * - H7
     - The routing stage of a metal-only change holds every other net as special wiring, and the router spaces its
       new wires from that wiring by the default rule, not by a held clock net's non-default rule. In revision 1
       ``eco_9`` runs 7.62 um beside ``clknet_0_core_clk`` at 24 nm where its rule asks for 48 nm, and two register
       tree nets have four short runs at 18 nm against 36 nm. The kit's deck checks only the default rule.
     - moderate
     - The hold ECO's routing puts an obstruction around every held wire of a net with a non-default rule on M3 and
       above, as wide as the rule's spacing exceeds the layer's. Revision 1's routing does not, since its layout
       must not change; the README lists it as open there.
     - Run 32 (the wire neighbours of the rule nets in revision 1); run 36 shows one such run in the hold ECO's
       routing (1.90 um at 24 nm), run 40 none.
   * - H8
     - Rows H1 to H7 change the frozen table, the hold ECO, the bench and the tree after run 31, so release 1.3's
       figures no longer stood for the tree as it is, and nothing showed that the changes left the layout alone.
     - moderate
     - One ``make signoff`` from a clean checkout with an empty build folder and the threads pinned as in run 31,
       with no resume, and ``signoff run --release`` at every configuration on the commit that records it.
     - Run 41: SIGNOFF PASS at tse_tile, tse_top and tse_top_rev1, every database byte for byte and every sign-off
       figure equal to run 31's (the bench's simulation time apart), frozen 25 of 25 with M1 to M9 and V1 to V8,
       the hold ECO with nothing to do, mutant scores unchanged; the release runs on commit 8306de6.

The 1.2 GHz grade
-----------------

The grade's plan was read against the requirements once before design work began (G1 to G5). The grade's plan for
its timing, with the trial's figures of run 44, was then read by one reviewer who had only the specification, the
plan and the trial's record, before any RTL of the grade was written (T1 to T10).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A grade change held behind an RTL parameter whose default is the frozen design: the tile is instantiated with
       no parameter override and the bench sets none, so the grade's bench, coverage, mutants and rtl check would all
       elaborate the frozen unit, while the flow's netlist held registers that the RTL lacks.
     - serious
     - The grade's tree is a copy with revision 1's patch applied (``make grade-tree``), and the grade's own files
       stand in rtl/grade1200/, named only by designs/tse_tile_1200.json and designs/tse_top_1200.json. The one
       grade file, rtl/grade1200/tse_top.sv, replaces a file that the patch changes and carries the patch's change,
       which ``make grade-rtl-check`` holds (and ``grade-rtl-check-cases`` sees fail on revision 0's file).
     - The grade's bench, coverage and mutants on its own RTL (CI, and runs 50 and 53); the rtl check at both grade
       levels (run 53); the 1.1 GHz tile and top rebuilt byte for byte from the same tree (run 54) and read by the
       1.1 GHz configurations as they now stand, every item as run 41's (run 55); every 1.1 GHz configuration
       rebuilt and signed off on the grade's release run, not yet run.
   * - G2
     - Carry-save products across E3 and E4 add 512 flip-flops (3.1 points) to a tile at 55.8% against the 57.5%
       ceiling, and double the column tree's operands in the stage that already fails.
     - serious
     - No such change. The trial (runs 44 to 46) placed and routed the tile at 0.833 ns: it closes with revision 1's
       RTL and the 1.1 GHz flow, at 56.8% and +20.2 ps. Booth encoding and separate adder modules were placed and
       refused on utilization and SLVT.
     - Runs 44 to 46; run 53 (56.8%, +20.2 ps, 21.7% SLVT); again on the grade's release run.
   * - G3
     - The seven-stage core reset synchronizer takes effect no sooner than 6 x 0.833 = 5.00 ns after a core reset,
       while ``s_axis_tready`` may fall up to 5 ns after it, so a beat can be accepted after the core's reset took
       effect; the bench counts axis edges only, so it passes.
     - serious
     - Eight stages in the grade (rtl/grade1200/tse_top.sv): 7 x 0.833 = 5.83 ns, 0.83 ns of margin; 8 + 2 + 1
       cycles within the 16 of the minimum reset length.
     - The plan's reset section; the bench's reset entries at 0.833 ns on the grade's RTL (runs 50 and 53) and its
       netlists (gatesim 24 of 24, run 53); four-state on the grade's RTL (runs 50 and 53).
   * - G4
     - A grade limits file that is not locked and includes no locked file passes the lock check whatever it says (a
       period left at 0.909 ns), and including the locked file cannot work, since included files cannot override
       one another.
     - minor
     - Each grade limits file is a full copy, and ``make grade-limits-check`` compares it entry by entry with the
       locked file of its level: exactly the plan's entries may differ, with the plan's values.
       ``grade-limits-check-cases`` sees it fail on a period left at 0.909 ns and on a changed cell count.
     - ``signoff validate`` on both files; both make targets in CI; the difference printed in run 53's record and
       again in the release record.
   * - G5
     - The SRAM read budget used the top's 65 ps tap lead, while the operand registers are in the tile, whose tap
       leads by about 60 ps.
     - minor
     - 833 + 60 - 240 - 27 = 626 ps, and 615.7 ps at the earliest routed tap of run 45 (49.7 ps).
     - Run 45: E2 from the SRAMs at +332.6 ps at SS.
   * - T1
     - The requantizer change rested on release 1.4's routed top timed at 0.833 ns (-56.5 ps), a design built for
       0.909 ns. Synthesized and repaired at 0.833 ns, the trial reads +62.6 ps placed and +39.9 ps after the tree,
       about -4 ps routed by run 41's loss of 44 ps, the same shortfall that the tile closes without RTL, and no trial
       showed the copies closing anything.
     - serious
     - The top was trialled with a 50 ps repair margin (run 48, +51.8 ps after the tree) and with the scale copies
       on their own gate (run 49, +41.6 ps against +39.9), and routed with neither (run 47). The copies gain nothing
       and are dropped. The top keeps revision 1's RTL and the 1.1 GHz flow, which route it to +12.9 ps at SS with the
       requantizer at +12.9 ps and the sequencer at +18.6 ps.
     - Runs 47 to 49; the grade's release run.
   * - T2
     - A gated clock for the scale copies moves the skew to two gated branches that part above both gates, and adds
       two paths captured on an early gated branch, without stating their slack; copies on the register tree would
       halve the fanout with no new gate.
     - moderate
     - Moot: the copies are dropped (T1). Run 49 measured them with the gate: +41.6 ps into the byte products after
       the tree, within 2 ps of the shared register.
     - Run 49.
   * - T3
     - Separate instances were the only guard against synthesis merging the two equal scale registers.
     - moderate
     - Moot: the copies are dropped (T1).
     - Run 49's netlist held 32 scale flip-flops in two instances.
   * - T4
     - The interface gave ``core_clk`` at 1.1 GHz only, and the plan did not say at which period the locked bench
       runs, so the race that the eighth stage closes might never be simulated at 0.833 ns; the plan also called
       ``s_axis_tready``'s later rise no change of port behaviour.
     - moderate
     - The interface states the grade's ``core_clk`` and that the cycles from a release to the rise of
       ``s_axis_tready`` are not specified. The plan states that the sign-off adds the design file's first period
       to every entry, so the grade's bench runs at 0.833 ns.
     - The grade's bench (``core_reset``, ``both_resets``, ``reset_idle_packet``, ``notify_reset_access`` among its
       entries) at 0.833 ns on the grade's RTL, run 50.
   * - T5
     - The counts that the change moves were not restated: reset synchronizer flip-flops, chain lengths, the basis of
       the spare check for a full-layer grade, clock gates.
     - minor
     - The plan gives 16 synchronizer flip-flops (15) and no new clock gate. The grade is built full-layer from
       revision 1's RTL, so its chains are stitched by the flow and the scan check reads their lengths from the
       netlist, as on revision 0, and the spare check has no list of used spares.
     - Scan shift through every chain and the spare check on the grade's release run, not yet run.
   * - T6
     - ``bist_end_reset`` places its resets at fixed core cycles for the seven-stage latency, and with eight stages
       each reaches the tiles one core cycle later.
     - minor
     - The plan states the shift, and ``make grade-tile-monitor`` runs ``bist_end_reset`` with the tile monitor on
       the grade's RTL.
     - ``make grade-tile-monitor``, run 50.
   * - T7
     - The plan kept the 1.1 GHz repair margins in one sentence and changed the tile's setup margin to 25 ps in
       another, from run 41 tree-step figures that it did not show.
     - minor
     - The tile was routed at both margins (runs 45 and 46). The 10 ps margin closes (+20.2 ps) at 56.8% and 21.7%
       SLVT, the 25 ps margin at 57.1% and 22.8%; the grade keeps 10 ps, and the record gives run 41's tree-step
       and extracted figures.
     - Runs 45 and 46.
   * - T8
     - The 1.7 points of headroom belonged to release 1.4's routed tile, and the trial's percentages counted decap
       but not taps, unlike the utilization band.
     - minor
     - The plan gives run 45's routed tile on the band's own definition (the final report): 56.8%.
     - Run 45; the grade's release run.
   * - T9
     - The plan scaled the SRAM power but gave no drop for the grade, whose grid may not change.
     - moderate
     - Release 1.4's drops times 909 / 833: tile 0.47%, top 1.30%, within 0.6% and 1.8%.
     - The sign-off's IR check on both grade levels at the grade's workload power: run 53, tile 0.46%, top 1.30%;
       again on the release run.
   * - T10
     - The derived SRAM and tap figures were not restated for the grade; the weight bank inputs and the drain fell
       by more than the period in the placed trial, unexplained; the top's trial read the 1.1 GHz tile's views.
     - minor
     - The plan gives the earliest routed tap (615.7 ps) and the top's lead range at 0.833 ns (-239 to +169 ps).
       The falls are placement differences of paths with wide slack (weight bank inputs +81.2 ps and drain
       +235.0 ps after the tree), not established further. The grade's top reads the grade tile's views.
     - Run 52, the grade's top on the grade tile's views; the grade's release run.
   * - S1
     - The project's scan shift check stubbed every ``source`` in the SDC that it read for the shift clocks, so on
       the grade's SDC, which sets the period and sources the 1.1 GHz SDC, it found no clock and failed (run 53).
     - minor
     - The check reads a sourced file whose name ends in ``.sdc`` and still stubs the sign-off's helper; the grade's
       checks give it the grade's SDCs, whose shift clocks are the 1.1 GHz part's (10 ns).
     - Scan shift on both grade levels (run 53); the 1.1 GHz SDCs give the same clocks as before;
       ``make grade-checks-cases`` sees the grade's scan shift fail on a miswired netlist.
   * - S2
     - The flow's merged mode, which is neither ``func`` nor ``shift``, gives the scan inputs 40% of the functional
       core period, 333.2 ps at 0.833 ns, so the tree step ended at -14.9 ps on ``scan_in[0]`` into tile 0's pin
       (92 ps of slew at a pin whose model setup is 168.1 ps), and the flow's repair spent its effort there.
     - minor
     - None in the flow: the sign-off times the path in ``shift`` at 10 ns and bounds it by ``set_max_delay`` in
       ``func``, and the routed top passes both. The merged mode stays as release 1.4 has it, since changing it
       would change the 1.1 GHz databases.
     - Run 53: setup at SS +324.9 ps in ``shift`` and +12.2 ps in ``func`` over the whole top, flat timing the same.
   * - S3
     - The scan shift check's failing case moved the scan input of the 100th scan flip-flop in file order, which
       since release 1.2's spares is ``spare_1_flop_4``, whose scan input is tied, so the copy was the same circuit
       and ``make scan-shift-faults`` could no longer see the check fail (found on the grade's tile, run 53; release
       1.4's tile netlist gives the same). CI did not run the case.
     - minor
     - scripts/scan_fault.py skips spare flip-flops when it counts and refuses a change that changes nothing, and CI
       runs ``make scan-shift-faults`` on the placed tile.
     - ``make scan-shift-faults`` fails the check on release 1.4's tile netlist, the grade's and the placed tile of
       run 54, with a broken chain for the moved scan input and wrong bits for the tied scan enable.

   * - U1
     - A configuration packet of two beats, ``STATUS`` then a write to the unlisted address 0x5A, with the output
       idle: the status beat was loaded in the cycle in which ``err_addr`` rose, and the flags cleared one cycle
       later, on a registered copy of the send, so neither that beat nor the next reported the error. A ``STATUS``
       packet followed directly by a type-3 packet lost ``err_type`` alike, and every flag and notify beat could.
     - moderate
     - The error flags clear in the cycle in which the status beat is loaded, and a new error in that cycle wins
       over the clear (*Killyleagh-TSE interface*, section "Output packets").
     - ``+test=error_report``.
   * - U2
     - A stream reset 100 to 200 core cycles after the last beat of a strip's buffer and weight packets, while the
       third weight packet waited at its header for half 0: the reset flushed that packet, the running strip's third
       group waited for ever for its half, the output bank held every status beat behind the strip's open result
       packet, and only a core reset brought the block back. A flushed buffer or history packet left a queued strip
       waiting for ever with bit 12 set.
     - serious
     - A stream reset ends the running and the queued strip, drops every word of their packets from the output
       queue, and clears the valid flags and the half pointer. A status beat no longer waits for a packet whose
       words are dropped. The host sends every strip after the strip count again in full (*Killyleagh-TSE
       interface*, sections "Resets" and "Notify beats").
     - ``+test=stream_recovery``; ``+test=stream_reset`` and ``+test=notify_stream_reset`` with the ended strips.
   * - U3
     - ``MBIST_STATUS`` captured back to back every 27 cycles of ``jtag_tck`` during a run with a planted fault, the
       loop started one cycle later in each of 27 runs: one capture showed done with every fail flag 0, because
       Capture-DR took the synchronized done directly while the flags loaded one edge later. A core reset cleared
       done and the flags in one core cycle while the synchronized done stayed 1 for two more edges, in which the
       flags were sampled while changing, and busy and done crossed as two bits, so an edge between their arrivals
       captured neither.
     - moderate
     - The core crosses active (busy or done), done and refused, so a run's end changes done alone, and loads the
       fail flags only as done rises, untouched by a core reset. The TAP loads a held done and the flags together
       at the first edge at which the synchronized done reads 1 and captures the held done (*Killyleagh-TSE design
       plan*, section "Clocks and crossings"; *Killyleagh-TSE interface*, section "Memory BIST").
     - ``+test=bist_capture``; the sign-off's crossings check on the ``bist_fail`` entry's reason.
   * - U4
     - Eleven sentences of the interface left a case to guess or said what the design does not do: a weight packet
       of a header alone, bits that the register table does not list, reserved words and descriptor waits, where a
       stretched pair idles, the span before the first strip, the drop rule with a running strip, a beat held in the
       output register at a BIST request, the order of a BIST start's hold and check, how fast a stream reset drops
       the stream handshakes, what each reset does to a BIST run, and when Update-IR and Update-DR load.
     - minor
     - Each sentence now states what the design does (*Killyleagh-TSE interface*, sections "Input packets",
       "Configuration registers", "Computation", "Output packets", "Requests that meet", "Resets", "Test access
       port" and "Memory BIST"; *Killyleagh-TSE design plan*, section "Memory BIST").
     - No RTL changed; the existing bench entries.
   * - U5
     - The bench's ``reset_idle_packet`` presented its first header from power-up, while ``axis_rst_n`` was still
       low. The interface holds ``s_axis_tready`` low only from the third cycle of ``axis_clk`` after the reset
       falls, and with a random power-up state the ready register read 1 in the first cycle: the bench counted a
       handshake that the stream side, already in reset, dropped, and the lost first configuration word left the
       first layer unrun. The gate-level simulation of the grade's routed top met it at seed 1 (run 63), the RTL
       with random initial values at 2 seeds of 64, the 1.1 GHz routed top at 1 of 24. No RTL fault: AXI4-Stream
       asks a source to hold valid low while the reset is asserted.
     - minor
     - The test presents its first header from the first edge of ``axis_clk`` after ``axis_rst_n`` rises, still 40
       cycles before the core's release, as the plan's bench table describes it.
     - ``+test=reset_idle_packet``: 200 RTL seeds and 48 seeds on each routed top with random initial values.
   * - U6
     - ``axis_rst_n`` asserted so that the synchronized reset reached the core in the cycle in which a strip's first
       result word was written into the empty output queue: the word was read before the purge of the ended strip
       reached it and sat in the read pipeline's last stage in the cycle in which the drop began, so the output
       register loaded it. After the release it went out as a result beat in a packet that never closed, and the
       status beat that answered the next ``STATUS`` write came inside it. A completed strip's last word held in the
       output register under back-pressure at the reset opened the same window for the ended strip's next word.
     - moderate
     - The output register takes no word from the read pipeline in the cycle in which the drop of an ended strip's
       words begins, so no word of an ended strip is sent (*Killyleagh-TSE interface*, sections "Resets" and
       "Output packets").
     - ``+test=stream_reset_word``, which fails on the RTL before the mend at both grades.
   * - U7
     - The interface's section "Computation" said that a stretched pair issues in its first ``2 * k * k * G`` cycles
       and then idles. The design holds only a pair's last weight word until 16 cycles after the pair before it
       issued its own, also across strips, so the first pair of a strip that starts right behind another issues its
       other weight words while the last pair of the strip before still waits, and the strip's span is longer than
       the sentence gave.
     - minor
     - The sentence states the rule that the design follows and that the plan gives for the weight hand-off.
     - No RTL changed; the existing bench entries.
   * - U8
     - With the sequencer's ``err_desc`` kept through the core reset (its reset assignment removed), every bench entry
       passed at both grades: no entry asserted a core reset while ``err_desc`` was set and not yet reported, so the
       first status beat after a reset never showed the flag that the reset must clear (*Killyleagh-TSE interface*,
       section "Resets": errors return to reset values). The same fault in ``err_type`` or ``err_addr`` fails
       ``both_resets``; in ``err_order`` it passes every entry.
     - minor
     - No RTL changed. ``reset_idle_packet`` ends with a core reset 60 cycles of ``axis_clk`` after a ``RUN`` of a
       layer that holds its reset values, a type-3 packet and a write to an unlisted address, with no status beat
       between, and the status beat of the first packet after it must report no error.
     - ``+test=reset_idle_packet``, which fails with the fault at both grades and passes without it;
       ``make bench-fault-cases`` repeats the fault in CI. ``err_order`` has no such test (README, "What is open").
