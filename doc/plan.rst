Killyleagh-TSE design plan
==========================

Killyleagh-TSE runs the INT8 convolution layers of a temporal-shift network on live video. It is built in ASAP7 for a
core clock of 1.1 GHz at the SS corner, in two levels: the tile ``tse_tile``, hardened once and placed four times, and
the top ``tse_top``, which holds the stream interfaces, the packet decoder, the layer sequencer, the weight and output
memories, the requantizer and test access. Each tile computes one spatial quarter of the frame. Configuration,
activations, history and weights arrive as packets on the 128-bit input stream, and results leave as packets on the
128-bit output stream. The ports, packets, registers, tile boundary timing, resets, memory BIST and test access port are
specified in *Killyleagh-TSE interface*, which this plan cites by section instead of repeating.

Dataflow
--------

A layer is computed one strip at a time. A strip is a small rectangle of output pixels in each tile's quarter, and the
four tiles compute the same strip position of their own quarters in lockstep. The host writes each tile's padded input
strip, with its halo and any zero padding at the frame border, into the idle one of the tile's two activation buffers.
It writes the strip's temporally shifted channel groups into an idle history slot, and the next output-channel group's
weights into the idle weight half. The tiles have no border logic and no arbitration. Every SRAM access in a tile is
scheduled by the sequencer at the top, which never reads and writes one macro in the same cycle.

The loop order for one strip, outermost first, is output-channel group (four channels, one for each MAC column), pixel
pair, kernel tap and input-channel group (eight channels, one for each MAC row). The two pixels of a pair take alternate
cycles with one weight word, so each 256-bit weight word serves two cycles. Each weight bank is therefore read at edges
of one parity and written at the other, and a write never delays a read. The weight address space is split into two
halves of 128 words. The array reads one half while the next output-channel group's words (72 for a 3x3 kernel on 64
input channels) are written into the other, so loading weights does not stop the array as long as the host keeps one
group ahead. An activation word is read in every cycle of a pair, from the compute buffer or from a history bank as the
layer's source table says.

The exact address of every word and the arithmetic of a strip are given in *Killyleagh-TSE interface*, sections "Tile
words and weight words" and "Computation".

Layer limits
------------

A layer must fit the memories that serve it, because each memory holds the whole of what one strip or one output-channel
group reads. For a kernel of size ``k``, ``G`` input groups and a padded strip of ``PW`` by ``PH`` pixels:

.. list-table::
   :header-rows: 1

   * - limit
     - memory
     - reason
   * - ``k * k * G <= 128``
     - weight half
     - one output-channel group's words stay in one half while the next group's are written into the other
   * - ``PW * PH * G <= 256``
     - activation buffer
     - the padded strip of every input group is held in one 256-word buffer
   * - ``base[s] + PW * PH * n <= 256``
     - history slot
     - each slot of the layer's partition lies inside its bank (``n`` groups with that source)

A 3x3 layer on 128 input channels needs 144 weight words and cannot run. The widest 3x3 layer has 14 input groups (126
words). For the workload's 3x3 layer with eight input groups, the padded strip holds at most 32 pixels, for example a
strip of 6 by 2 output pixels padded to 8 by 4.

The limits are checked when ``RUN`` is written, against the descriptor that it names. A descriptor that breaks one sets
``err_desc``, the command is dropped and the sequencer does not start the strip. The field ranges checked at the same
time are listed in *Killyleagh-TSE interface*, section "Configuration registers".

Temporal shift and history
--------------------------

Temporal shift is a source select for each input-channel group. A group is always one 8-channel word with one source,
which the layer descriptor sets to the current activation buffer, history bank P or history bank N. Bank P holds the
groups shifted in from frame t-1 and bank N those from frame t+1. In the usual layer one group of eight comes from each
bank, so an eighth of the channels comes from the next frame.

Each bank is partitioned by layer. A layer's partition holds two strip slots, and the descriptor gives the base address
of each slot in each bank. A slot holds the shifted words of one padded strip, ``PW * PH * n`` words. The running strip
reads one slot while the host writes the next strip's words into the other, and each slot has its own valid flag, set by
the host's mark and cleared after the strip's last read. History therefore moves strip by strip, as the activation
buffers do, and the frame size is not bounded by the banks. Storing a whole shifted quarter instead would need 900 words
for one group of one layer on a 56 by 56 map (a padded quarter of 30 by 30 pixels), against 256 words in a bank. With
one group from each bank and the 6 by 2 strip above, a slot is 32 words and four layers' partitions fill a bank exactly.

The sequencer starts a strip of frame t only after the host has marked that strip's bank N slot valid, which the host
can do only after frame t+1 has arrived. This is why results for frame t leave after frame t+1 arrives.

Throughput and MAC rows
-----------------------

Each tile does ``MAC_ROWS x 4`` multiply-accumulates a cycle, 32 at the planned 8 rows and 128 over the four tiles. A
3x3 layer of 64 by 64 channels takes 9 taps x 8 input groups x 16 output groups = 1152 cycles per output pixel in one
tile. The four tiles work on their own quarters at once, which gives 288 cycles per pixel of the frame.

The throughput goal is 302 cycles per pixel, which is 288 plus 5%. The workload run measures it from a status beat, as
the issue span of the last strip divided by that strip's output pixels in all four tiles, and the figure is scaled by
``MAC_ROWS / 8`` because throughput is accepted to scale with the rows.

``MAC_ROWS`` moves the tile's size more than any other parameter. It is planned at 8 and may be set from 6 to 8 after
trial synthesis, choosing the row count whose placed tile comes nearest to 27,000 cells. At 8 rows each cycle takes
exactly one activation word. Below 8, some groups of ``MAC_ROWS`` channels would span two words, which means two reads
of one single-port macro in a cycle. A byte carry register for each pixel of the pair is then needed in the select
stage. It takes ``MAC_ROWS`` bytes a cycle from the word stream, running across taps, so a pixel and output group take
``ceil(576 / MAC_ROWS)`` cycles on a 3x3 layer of 64 channels (96 at 6 rows, 83 at 7). The scaled figure is then 288 at
6 rows and 290.5 at 7, both inside the goal. The carry register is not built at 8 rows. Fewer rows also change the
weight bus (``MAC_ROWS x 32`` bits) and the tile boundary, so such a change is reviewed again before it is made.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - top
     - ``tse_axis_rx``
     - stream input edge registers, asynchronous FIFO of 8 x 131 bits (data, type, last) into the core domain,
       packet drop after a core reset
   * - top
     - ``tse_pkt_decode``
     - packet headers, configuration writes, buffer and history writes, weight writes, marks, error flags
   * - top
     - ``tse_sequencer``
     - layer descriptors, ``RUN`` queue, legality check, valid flags, loop counters, address generation, issue and
       write buses, drain requests, output credit
   * - top
     - ``tse_weight_bank``
     - two 256x128 weight macros (low and high 128 bits of a word), write slots, 256-bit broadcast registers (one copy
       for the south tiles, one for the north)
   * - top
     - ``tse_requant``
     - two lanes (pixel 0 and pixel 1): 32-bit accumulator times 16-bit scale, rounding shift, ReLU, zero point, INT8
       saturation
   * - top
     - ``tse_out_bank``
     - packer, two 256x64 macros used as one queue of 256 x 128 bits, status beat insertion, output credit return,
       notify flags (revision 1)
   * - top
     - ``tse_axis_tx``
     - asynchronous FIFO of 8 x 131 bits into the stream domain, abort beat, stream output edge registers
   * - top
     - ``tse_tap``
     - IEEE 1149.1 TAP with ``IDCODE``, ``BYPASS``, ``MBIST_CTRL`` and ``MBIST_STATUS``
   * - top
     - ``tse_mbist``
     - BIST start conditions, stream hold, March C- engine for the top's four macros, tile BIST collection
   * - tile
     - ``tse_tile_buf``
     - four 256x64 macros, write port, source select, fan of eight bytes to the four column operand copies
   * - tile
     - ``tse_mac_array``
     - ``MAC_ROWS x 4`` multipliers, column adder trees, two accumulators per column, shadow registers, drain
   * - tile
     - ``tse_tile_mbist``
     - March C- engine for the tile's four macros
   * - both
     - wrappers
     - ``tse_sram_256x64`` and ``tse_sram_256x128`` (macro and BIST multiplexer), ``tse_clock_gate`` (ICGx1),
       ``tse_sync`` (two flip-flops), ``tse_reset_sync``

The RTL is hand-written SystemVerilog, one module per file. Macros, clock gates and synchronizers are only instantiated
inside their wrappers.

Tile pipeline
-------------

Edges are counted from the activation read address register at the tile boundary (E0), which is edge ``T + 1`` of the
tile boundary table in *Killyleagh-TSE interface*, section "Tile boundary".

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - path into it
   * - E0
     - read address, source, pair and first and last flags
     - issue bus from the top's issue register, one wire hop
   * - E1
     - macro output latch
     - macro access
   * - E2
     - activation operands (one copy for each column) and weight operands
     - macro clock-to-output, source select, fan of eight bytes to four columns
   * - E3
     - products, 16 bits
     - signed 8 x 8 multiply
   * - E4
     - column sums
     - adder tree over ``MAC_ROWS`` products
   * - E5
     - accumulator
     - 32-bit add and hold

This is five cycles from read address to accumulator update, the most that is allowed. The add-and-hold loop of the
accumulator closes in one cycle. The flags travel with the data from E0 to E5, and ``iss_first`` makes the accumulator
load the column sum instead of adding it.

Weights reach E2 along a path of their own. The sequencer loads the weight bank address one cycle ahead of the issue
register, for pixel 0 of a pair only, and pixel 0 is always issued at a read edge. The weight macros are clocked with
the issue, the broadcast register loads one cycle later and holds the word for two cycles, and the tile's weight input
register loads on the next edge, so the weight operands and the activation operands of pixel 0 are both loaded at E2.
Pixel 1 is issued one cycle later and meets the same word.

The path from E1 to E2 starts with the macro's read. Each macro's clock pin is tapped from the tree about 60 ps ahead of
the registers around it. Its data leave 240 ps after that clock with the derate, which leaves 909 + 60 - 240 - 27 = 702
ps, less the operand register's setup, for the source select and the fan to four columns. The early tap costs the
address path from E0 the same 60 ps and gives the macro's 50 ps input hold 60 ps of credit, so the inputs need few hold
buffers.

Drain and output credit
-----------------------

At the last term of a pixel pair the eight accumulators of a tile (two pixels by four columns) move to shadow registers
at the hand-off, edge ``T + 7`` for the issue at ``T`` that carried ``iss_last`` with ``iss_pair`` high. Each tile
answers a drain request with four beats, one column a beat, each with the accumulators of both pixels on the 64-bit
``drn_data`` bus. The requantizer takes one beat a cycle, so it serves one tile every four cycles. The sequencer raises
each tile's ``drn_req`` from the last-term flag that it issued, two cycles ahead of that tile's slot:

.. list-table::
   :header-rows: 1

   * - tile
     - top drain request register
     - tile drain request register
     - beat 0
     - beat 1
     - beat 2
     - beat 3
   * - 0
     - ``T + 6``
     - ``T + 7``
     - ``T + 8``
     - ``T + 9``
     - ``T + 10``
     - ``T + 11``
   * - 1
     - ``T + 10``
     - ``T + 11``
     - ``T + 12``
     - ``T + 13``
     - ``T + 14``
     - ``T + 15``
   * - 2
     - ``T + 14``
     - ``T + 15``
     - ``T + 16``
     - ``T + 17``
     - ``T + 18``
     - ``T + 19``
   * - 3
     - ``T + 18``
     - ``T + 19``
     - ``T + 20``
     - ``T + 21``
     - ``T + 22``
     - ``T + 23``

A beat column gives the edge at which the tile's drain output register loads that beat from the shadow registers. The
first beat of tile 0 leaves the shadow registers in the cycle after the hand-off.

The four tiles need 4 x 4 = 16 beats, so a pair lasts at least 16 cycles. With the shortest pair, the next pair's last
issue is at ``T + 16`` and its hand-off at ``T + 16 + 7 = T + 23``. Tile 3's last beat is loaded at
``T + 8 + 4 x 3 + 3 = T + 23``, the same edge, so it reads the shadow registers before they change. A pair takes
``2 * k * k * G`` cycles, which is at least 18 for a 3x3 kernel and at least 16 for a 1x1 kernel with 8 or more input
groups. The sequencer stretches shorter pairs to 16 cycles.

The output queue holds results between the requantizer and the output FIFO. Each pair gives two queue words, the 32
bytes of four tiles, four channels and two pixels. The queue's free space is a credit, and the sequencer issues a pair
only when its two words fit, counting the words of pairs already in flight. Under output backpressure the array stops,
and the queue never overflows.

The queue records the address of each strip's last word, for the result packet's ``m_axis_tlast``, in four strip ends.
The sequencer therefore keeps a strip credit of four as well: a strip starts only while fewer than four strips have
started whose last word has not been read from the queue. The credit returns at that read, also when a stream reset
discards the word, since the bank reads and drops a discarded packet's words in order. A wait for the strip credit,
like one for word credit, never counts towards dropping an input packet, because the output drains without input.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - place
     - use
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - tiles
     - activation buffers 0 and 1 (ping-pong)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - tiles
     - history banks P and N
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - top
     - weight banks, low and high 128 bits of each 256-bit word
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - top
     - output queue, even (bits 63 to 0) and odd (bits 127 to 64) halves

There are 20 macros, 16 in the tiles and 4 in the top. Each is single-ported, with its signal pins on the west edge on
M4, and sits behind a wrapper whose multiplexer gives the BIST engine the macro's ports. The kit's simulation model ORs
written data into the array, so the project writes its own model with plain writes. A read returns the old word in a
write cycle, and the read data hold while the macro is not enabled.

The macros' Liberty views are typical only. Every figure that rests on them (timing through a macro at SS and FF, and
macro power) is an estimate, and the constraints derate the macros by 10% instead of the 5% of the cells. The read data
leave 218 ps after the clock, 240 ps with the derate, and every input needs 50 ps of setup and hold.

Tile macro access
~~~~~~~~~~~~~~~~~

A tile macro is enabled only for an access, and the workload's power rests on that. Macros are numbered as ``iss_src``
and ``wr_bank`` code them: 0 activation buffer 0, 1 activation buffer 1, 2 history bank P and 3 history bank N. Outside
BIST the chip enable of macro ``m`` is high in the cycle after edge E0 exactly when the tile's edge registers loaded, at
E0, an issue with ``iss_src`` equal to ``m`` or a write with ``wr_bank`` equal to ``m``. The macro is clocked with it
at E1, edge ``T + 2`` for an issue or write that the top loaded at ``T``. A write cycle also asserts the write enable
and takes the write address. Every other enabled cycle is a read at the issue address. The chip enable is low in every
other cycle. From the second edge of a tile reset (Tile reset) the edge registers hold no issue and no write and the
BIST engine holds no macro, so it is low in reset too. The top never reads and writes one macro in the same cycle.

.. list-table::
   :header-rows: 1

   * - macro
     - read
     - written
   * - activation buffer 0
     - at each issue for an input group of source 0 in a strip whose ``RUN`` names buffer 0
     - at each word of a buffer packet to bank 0 of the tile
   * - activation buffer 1
     - at each issue for an input group of source 0 in a strip whose ``RUN`` names buffer 1
     - at each word of a buffer packet to bank 1 of the tile
   * - history bank P
     - at each issue for an input group of source 1
     - at each word of a buffer packet to bank 2 of the tile
   * - history bank N
     - at each issue for an input group of source 2
     - at each word of a buffer packet to bank 3 of the tile

An issue reaches all four tiles, so a read enables the same macro in every tile in the same cycle. A write enables one
macro in the one tile that the top's write valid names. The sequencer issues pixel 0 and pixel 1 of a term in
consecutive cycles, so a term reads the macro that its group's source names in two consecutive cycles. Cycles in
which the sequencer holds a term (for a write to the term's bank, output credit, the weight half or the
16-cycle pair spacing) and the cycles between strips read no macro. The activation buffer that a strip does not name
is not read while the strip runs, and a history bank that no group of the layer uses is not read at all.

The tile's BIST engine takes the macros one edge after the tile's BIST request register loads 1 and gives them back at
the edge at which its done rises, or one edge after the request register loads 0 when a run is aborted. After a
completed run it takes them again only once the request register has loaded 0 and then 1. In that time
the wrapper multiplexers give the engine every macro port, and the issue and write buses do not reach the macros. The
engine enables all four macros together in each of the 5,120 cycles of its March operations and leaves them disabled
in the first cycle that it holds them and in the two cycles before done rises, 5,123 cycles in all.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock port
     - frequency
     - period
     - domain
   * - ``core_clk``
     - 1.1 GHz
     - 0.909 ns
     - tiles and the top's core logic
   * - ``axis_clk``
     - 800 MHz, asynchronous
     - 1.25 ns
     - stream edge registers and the stream sides of both FIFOs
   * - ``jtag_tck``
     - 50 MHz, asynchronous
     - 20 ns
     - TAP and BIST request

In shift mode every clock port carries a 10 ns clock. Each tile receives ``core_clk`` on its ``clk`` port.

Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

The top's registers and SRAMs are clocked by a tree that the flow builds from ``core_clk``, and the SRAMs are hung on it
through buffers of their own, 65 ps (SS) and 28 ps (FF) ahead of the registers that they talk to. The tiles are clocked
by an H of their own, because their clock pins lie symmetrically about the spine's centre (58.72 and 182.46 um across,
78.11 and 168.67 um up, the centre at 120.59, 123.39 um). A feed buffer at the clock port drives 120 um of wire to a
root buffer at the centre, with one repeater halfway. The root drives a 62 um branch to the west and one to the east,
each ending in a buffer that drives the 45 um legs to the north and the south tile. Every path from the port to a tile
pin passes the same four buffers and the same length of wire. Its buffers are RVT BUFx12, the feed repeater too.

Each tile must be clocked its own insertion delay ahead of the mean arrival at the top's registers that it talks
to, so that its registers and theirs see the same edge. The tile's insertion delay is read from its timing model
(midway between its early and late clock tree paths). The H is faster than the top's register tree less that delay,
so the flow delays the register tree instead: buffers go in at the clock port ahead of the register tree, or ahead of
the H where it is early, each chosen from a short list of masters, and the H's own buffers are then sized, until the
mean error at SS and at FF is within 4 ps where the list allows it.

In run 15 the H alone reached the tile pins about 85 ps after the target that the register tree set, so two buffers
(BUFx2, RVT and LVT) went in ahead of the register tree, and the feed, root and branch buffers were sized to BUFx6f.
The figures after the clock tree step, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - tile clock pins
     - target
     - mean error
     - top registers, mean
     - tile insertion delay
   * - SS
     - 167.6 to 167.8 ps
     - 171.9 to 172.0 ps
     - -4.2 ps
     - 342.6 ps
     - 170.7 ps
   * - FF
     - 96.9 to 97.1 ps
     - 88.5 to 88.6 ps
     - +8.5 ps
     - 195.1 ps
     - 106.5 ps

The four pins arrive within 0.2 ps of each other. The H has more wire and fewer buffers than the register tree, so it
is relatively slower at FF. The trim's search, one buffer at a time, found nothing in its lists that brings the two
corners closer together than these 12.7 ps.

In run 18, the signed-off top, the trim ended at -7.9 ps (SS) and +9.7 ps (FF) after the clock tree, with the same
changes. Once routed, against the mean of the 438 top registers that talk to each tile, the pins read -8.4 to -5.2 ps
at SS and +12.5 to +14.5 ps at FF (the final report's ``macro_tap`` lines), up to 4.5 ps outside the 10 ps band at
FF. The target, the registers' mean arrival less the tile's insertion delay, is 2.0 times as long at SS as at FF
(200.8 and 98.1 ps routed), while the H of LVT buffers scales 1.7 times, so a delay common to both corners cannot
meet them together. Two things set the difference. The register tree's own delay scales 1.8 times against the tile's
1.6, so the difference of the two scales more than either. And the trim had put two RVT buffers ahead of the
register tree, which move the target about twice as far at SS as at FF.

Changing the H on run 18's routed and extracted top, in a session that writes nothing (``make top-htree-swaps``),
shows what each change does to the two corners:

.. list-table::
   :header-rows: 1

   * - change on run 18's routed top
     - mean error at SS
     - mean error at FF
   * - none
     - -6.8 ps
     - +13.5 ps
   * - feed repeater BUFx12_L to BUFx2_R
     - +36.7 ps
     - +25.0 ps
   * - the same, and one more BUFx2_R ahead of the register tree
     - +15.0 ps
     - +14.6 ps
   * - the same, and a second BUFx2_R
     - -7.6 ps
     - +3.3 ps
   * - feed repeater BUFx2_R, and one more BUFx2_L ahead of the register tree
     - +21.5 ps
     - +16.9 ps
   * - the same, and a BUFx4_L
     - -2.6 ps
     - +2.8 ps

Run 18's register tree already starts behind the trim's two RVT buffers. A weak RVT repeater scales 3.8 times
(43.5 ps at SS for 11.5 at FF), which brings the two corners together. Each delay ahead of the registers then moves
the SS error about twice as far as the FF error, an RVT one 2.1 times and an LVT one 1.7 to 1.9 times. The H is
therefore built with a BUFx2_R feed repeater (``TOP_CLOCK_HTREE_FEED_REPEATER``), and the trim's common delays are
LVT buffers only. In trial clock tree steps on run 18's placement, the trim then ended at -3.4 ps (SS) and +2.9 ps
(FF), with four LVT delays ahead of the register tree, against -3.7 and +6.1 ps with the repeater and its RVT
delays, and -7.9 and +9.7 ps in run 18.

Run 19 built this H. After its clock tree step the trim's error was -1.8 ps at SS and +3.3 ps at FF, but routing
moved the H 41 ps later at SS and 22 ps later at FF, against 22 and 13 ps for the register tree, and the pins
routed at +18.1 to +21.6 ps (SS) and +10.0 to +13.0 ps (FF) against their targets, where run 18's read -8.4 to
-5.2 ps and +12.5 to +14.5 ps:

.. list-table::
   :header-rows: 1

   * - tile pin
     - SS target, run 18
     - SS arrival, run 18
     - SS target, run 19
     - SS arrival, run 19
     - FF target, run 18
     - FF arrival, run 18
     - FF target, run 19
     - FF arrival, run 19
   * - ``u_tile0``
     - 196.6 ps
     - 191.4 ps
     - 218.9 ps
     - 240.5 ps
     - 97.3 ps
     - 111.8 ps
     - 121.5 ps
     - 134.5 ps
   * - ``u_tile1``
     - 196.7 ps
     - 189.0 ps
     - 218.9 ps
     - 237.2 ps
     - 97.4 ps
     - 110.5 ps
     - 121.5 ps
     - 131.7 ps
   * - ``u_tile2``
     - 196.6 ps
     - 190.8 ps
     - 218.9 ps
     - 240.3 ps
     - 97.3 ps
     - 111.2 ps
     - 121.5 ps
     - 134.3 ps
   * - ``u_tile3``
     - 196.7 ps
     - 188.3 ps
     - 218.9 ps
     - 237.0 ps
     - 97.3 ps
     - 109.8 ps
     - 121.5 ps
     - 131.5 ps

The weak repeater's delay grows steeply with the routed load, which the placement estimate does not match: it took
17 ps of the 41, and the wire and root buffer behind it another 16 (design review R37).

A trial on run 19's placement with every H buffer and the feed repeater BUFx12_R, which run 20 and run 21 repeat
exactly up to routing, routed the pins at +1.6 to +7.2 ps at SS and +9.2 to +13.8 ps at FF. Read on the clock tree
step's database and on the extraction, the H grew by 31.8 ps at SS and 23.4 ps at FF between them, and the registers'
mean arrival by 30.6 and 16.7 ps: a third of the H's routed delay is wire, which scales little between corners, while
the register tree's growth is mostly its buffers' delay. Neither estimate can place the H on its target at both
corners: the global route's read the trial's pins 15 ps early at SS and 12 ps early at FF, further off than the
placement estimate (design review R38). The west pins (``u_tile0``, ``u_tile2``) routed 4.5 to 5.6 ps later than the
east ones, which the symmetric H does not show before routing.

The flow therefore finishes the trim on the routed top, where the wires are known. A stage of its own after the
slew ECO (``top-eco-swaps``, flow/tse_top/eco_swaps_find.tcl) extracts the routed top, times each pin against its
target at both corners, and swaps threshold-voltage flavours (LVT, RVT, SLVT), which share one footprint and pin
layout, so that placement and wires stay as routed and the extraction stays valid. It may swap the H's feed buffer,
feed repeater and root buffer, each alone, the west and the east branch buffer, each with any repeaters of its side,
and each delay that the clock tree step put ahead of the H or of the register tree, which moves every pin's target.
Every swap alone moves a pin 2.5 to 3.3 times as far at SS as at FF, while the pins as routed need about twice as
much at FF as at SS; only combinations give a net move that suits both corners, such as a faster H together with
faster delays ahead of the register tree, which move the targets earlier by more at SS than at FF. Each group's
flavours are therefore timed alone, all 19,683 combinations are predicted from the sum of their moves, and the six
best predicted are timed in full (prediction and timing agreed within 0.1 ps). The stage chose the feed repeater LVT,
three of the trim's four delays ahead of the register tree SLVT, the west branch buffer SLVT and the east one LVT,
and moved the west pins by -13.4 ps at SS and -6.9 ps at FF and the east pins by -4.3 and -3.7 ps.

Run 21 built this. Each pin's arrival and target, the mean arrival at the 438 top registers that talk to it less the
tile's insertion delay (170.6 ps at SS and 106.3 ps at FF), on run 18's and run 21's routed and extracted tops:

.. list-table::
   :header-rows: 1

   * - tile pin
     - SS target, run 18
     - SS arrival, run 18 (error)
     - SS target, run 21
     - SS arrival, run 21 (error)
     - FF target, run 18
     - FF arrival, run 18 (error)
     - FF target, run 21
     - FF arrival, run 21 (error)
   * - ``u_tile0``
     - 196.6 ps
     - 191.4 ps (-5.2)
     - 213.6 ps
     - 207.4 ps (-6.2)
     - 97.3 ps
     - 111.8 ps (+14.5)
     - 122.8 ps
     - 129.7 ps (+6.9)
   * - ``u_tile1``
     - 196.7 ps
     - 189.0 ps (-7.7)
     - 213.6 ps
     - 210.9 ps (-2.7)
     - 97.4 ps
     - 110.5 ps (+13.1)
     - 122.7 ps
     - 128.4 ps (+5.7)
   * - ``u_tile2``
     - 196.6 ps
     - 190.8 ps (-5.8)
     - 213.7 ps
     - 207.3 ps (-6.4)
     - 97.3 ps
     - 111.2 ps (+13.9)
     - 122.8 ps
     - 129.6 ps (+6.8)
   * - ``u_tile3``
     - 196.7 ps
     - 188.3 ps (-8.4)
     - 213.6 ps
     - 210.8 ps (-2.8)
     - 97.3 ps
     - 109.8 ps (+12.5)
     - 122.7 ps
     - 128.3 ps (+5.6)

Every pin is within 10 ps of its target at both corners, -6.4 to -2.7 ps at SS and +5.6 to +6.9 ps at FF, as the
swap stage predicted on the same wires. The swaps ahead of the register tree moved the mean arrival at the 438
registers from 403.4 ps as routed to 384.2 ps at SS (389.5 ps in run 19); the SRAM taps hang on that tree and moved
with it.

Each of the top's SRAMs is clocked through a tap of its own: a buffer beside the driver of a trunk net of the register
tree, and repeaters in equal steps from there to the SRAM's clock pin, the last of them beside the pin. The tap's lead
is the mean clock arrival at the registers that the SRAM talks to less the arrival at its clock pin. It is 65 ps at
SS and 28 ps at FF.

The lead that binds is the one at FF, where the SRAM inputs' hold is checked. An input's hold slack is the lead plus a
part that the tap does not change: the launching register's clock less the mean, its clock-to-output and the wire,
less the macro's hold time with its derate and the 8 ps of uncertainty. On run 21's databases that part was -15.0 ps
at worst on the clock tree step's estimate and -16.6 ps once routed, both on the even output SRAM's ``wd_in[3]``. The
lead at FF must therefore be 12 + 15.0 = 27 ps for the inputs to keep the hold repair margin on the estimate without
hold buffers, and 5 + 16.6 = 22 ps for the hold ECO's margin on the extracted wires. The figure is 28 ps.

The lead at SS follows from the structure. Below a tap's trunk net, the register tree is all buffers, whose delay
grows 1.6 times from FF to SS, while over a third of a tap's delay is wire, which grows less, so that the tap's chain
grows 1.4 times. On run 21's clock tree step every tap led by 32.5 to 36.4 ps more at SS than at FF, hence 65 ps at
SS. The SRAM paths at SS leave wide room around it. In run 21 the write paths into the SRAM inputs kept at least
199 ps of setup slack (the low weight SRAM, from the BIST data select, with a lead of 46.6 ps) and the read paths at
least 401 ps (the even output SRAM, with a lead of 85.4 ps), so setup would allow any lead from about -315 to +245 ps.
The read budget (240 ps) is far from binding.

Run 21 missed the figure, which was then 60 ps at SS alone:

.. list-table::
   :header-rows: 1

   * - tap
     - trunk net, repeaters
     - SS, clock tree step
     - SS, routed
     - FF, clock tree step
     - FF, routed
   * - ``u_out_bank/u_even/u_macro``
     - ``core_clk_regs``, 1
     - 65.0 ps
     - 85.4 ps
     - 28.7 ps
     - 48.0 ps
   * - ``u_out_bank/u_odd/u_macro``
     - ``delaynet_2_core_clk``, 2
     - 41.1 ps
     - 32.6 ps
     - 8.6 ps
     - 1.3 ps
   * - ``u_weight_bank/u_high/u_macro``
     - ``core_clk_regs``, 1
     - 60.1 ps
     - 62.0 ps
     - 23.7 ps
     - 24.0 ps
   * - ``u_weight_bank/u_low/u_macro``
     - ``core_clk_regs``, 1
     - 45.3 ps
     - 46.6 ps
     - 10.0 ps
     - 9.9 ps

The clock tree step chose each tap's trunk net at SS from the arrivals at the trunk nets, which lie about 30 ps apart,
so a tap could miss by up to half of that, and the odd output SRAM's tap missed by 16 ps on the estimate. Its
first choice, ``core_clk_regs`` at the centre, was too late, and the adjustment moved it to ``delaynet_2_core_clk``,
whose driver stands near x = 61 um, but kept the two repeaters that the first choice had needed. Its buffer then drove
67 um, each repeater 67 and 72 um, the last into the SRAM's clock pin of 25 fF. Routing then moved the taps by the
layers that their wires took, while the estimate puts every clock wire on M5 (18 ohm and 0.12 fF per um):

.. list-table::
   :header-rows: 1

   * - tap
     - routed wire
     - move of the tap's own delay at SS, estimate to routed
   * - ``u_out_bank/u_even/u_macro``
     - buffer to repeater 50 um on M4, repeater to pin 49 um on M6
     - -13.3 ps, of which the last wire -17.5 ps (M6, 12.6 ohm per um)
   * - ``u_out_bank/u_odd/u_macro``
     - 67 and 68 um on M4, the last 72 um on M3 and M4
     - +19.3 ps, of which the first two wires and the repeaters that they drive +19.9 ps (M4, 0.17 fF per um)
   * - ``u_weight_bank/u_high/u_macro``
     - 57 um on M4, the last 57 um mostly on M3 and M2
     - +4.3 ps
   * - ``u_weight_bank/u_low/u_macro``
     - 73 um on M4, the last 72 um on M3 and M2
     - +6.2 ps

The register tree grew by 11 to 12 ps at both corners from the clock tree step to the routed top (with the swap stage's
changes ahead of it), so the even tap routed 20 ps early and the odd one 8 ps late at both corners. The global route's
estimate does not help here: on run 21 it read the taps from 24 ps late to 40 ps early against the extraction.

The flow therefore places a tap's last repeater beside the SRAM's clock pin, so that the wire into the 25 fF pin is
short and the layers of the longer wires between buffers count for less. After the H's trim, which puts its delays
ahead of the register tree, the clock tree step chooses each tap again at both corners. It tries the chosen trunk
net and the ones on either side of it in arrival, each with the tap's buffers of every master in a short list
(``TOP_SRAM_CLOCK_TAP_MASTERS``) and with one repeater fewer, rebuilt and timed on the estimate. Of those within 8 ps
of the figure at both corners (``TOP_SRAM_CLOCK_TAP_TOLERANCE``), the one whose trunk net is driven nearest the SRAM
stays, else the one of the smallest error. The routed swap stage then takes each tap's buffers as a group of its own
after the H, predicts every combination of their flavours and times the best in full, against the figure at both
corners. A flavour swap moves a tap about three times as far at SS as at FF, so the swap stage can correct routing at
SS but only a few picoseconds at FF.

On run 21's routed top, before its own swaps, the swap stage with the taps moved them as follows (the H, setup and hold
swaps as before, setup at SS +16.6 ps, hold at FF +8.7 ps with no hold swap, 15 swaps in all):

.. list-table::
   :header-rows: 1

   * - tap
     - SS as routed
     - SS after swaps
     - FF as routed
     - FF after swaps
   * - ``u_out_bank/u_even/u_macro``
     - 85.4 ps
     - 66.8 ps
     - 48.0 ps
     - 42.0 ps
   * - ``u_out_bank/u_odd/u_macro``
     - 32.5 ps
     - 50.7 ps
     - 1.2 ps
     - 7.7 ps
   * - ``u_weight_bank/u_high/u_macro``
     - 62.0 ps
     - 67.7 ps
     - 24.0 ps
     - 26.2 ps
   * - ``u_weight_bank/u_low/u_macro``
     - 46.6 ps
     - 57.5 ps
     - 9.9 ps
     - 13.6 ps

The odd tap's three buffers are SLVT there, the fastest flavour, and it is still 14 ps short at SS and 20 ps at FF:
the swap stage cannot take back a tap chosen 16 ps late on a wire without enough repeaters.

A trial of the clock tree step with these changes, on run 21's placement, repeated run 21 exactly up to the taps
(the H's trim made the same four changes, to -2.4 ps at SS and +2.3 ps at FF). It put every tap on ``core_clk_regs``,
whose driver stands at the spine's centre. The figures are trial estimates, on placement parasitics after the clock
tree step's repair and on the global route's estimate of the same trial:

.. list-table::
   :header-rows: 1

   * - tap
     - buffers
     - repeaters
     - SS, clock tree step
     - FF, clock tree step
     - SS, global route
     - FF, global route
   * - ``u_out_bank/u_even/u_macro``
     - BUFx24, LVT
     - 2
     - 65.1 ps
     - 35.3 ps
     - 57.5 ps
     - 32.3 ps
   * - ``u_out_bank/u_odd/u_macro``
     - BUFx16f, SLVT
     - 3
     - 67.2 ps
     - 32.9 ps
     - 63.8 ps
     - 33.1 ps
   * - ``u_weight_bank/u_high/u_macro``
     - BUFx24, LVT
     - 2
     - 63.2 ps
     - 33.3 ps
     - 57.2 ps
     - 32.5 ps
   * - ``u_weight_bank/u_low/u_macro``
     - BUFx16f, SLVT
     - 3
     - 68.2 ps
     - 33.3 ps
     - 74.0 ps
     - 40.3 ps

On the clock tree step's estimate the SRAM inputs kept at least 19.8 ps of hold at FF, where run 21's kept 9.9 ps
(the odd output SRAM), and that step inserted 390 hold buffers where run 21's inserted 557. The global route's figures
are given for completeness only, since on run 21 that estimate missed the routed leads by up to 43 ps. The trial was
not routed. Run 25, release 1.2's run, routed the four taps within 8.6 ps of their targets at both corners, and
its swap stage brought them within 5.5 ps; the leads below are from its final report (run 24, the rehearsal, gave
the same):

.. list-table::
   :header-rows: 1

   * - tap, run 25 routed
     - lead at SS
     - lead at FF
   * - ``u_out_bank/u_even/u_macro``
     - 59.6 ps
     - 33.5 ps
   * - ``u_out_bank/u_odd/u_macro``
     - 64.2 ps
     - 29.2 ps
   * - ``u_weight_bank/u_high/u_macro``
     - 63.4 ps
     - 32.8 ps
   * - ``u_weight_bank/u_low/u_macro``
     - 65.5 ps
     - 29.5 ps

Hold at FF in that run was +8.5 ps, at a stream input register (``u_axis_rx/input_beat[95]`` in flat timing), and the
swap stage made no hold swap.

No tap meets both figures exactly on the estimate, because these taps lead by 30 to 35 ps more at SS than at FF, where
the figures differ by 37 ps. Each errs towards a longer lead at FF, which adds to the SRAM inputs' hold. The larger tap
buffers load ``core_clk_regs``, so the registers' mean arrival moved 3.3 ps later at SS and 1.9 ps at FF, and the tile
pins' error after the clock tree step went from +3.0 to +3.2 ps to 0.0 to +0.1 ps at SS and from +4.7 to +4.9 ps to +2.9
to +3.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - method
   * - input FIFO, 8 x 131 bits
     - ``axis_clk``
     - ``core_clk``
     - Gray write and read pointers through ``tse_sync``, with an entry read only once the synchronized write pointer
       covers it
   * - output FIFO, 8 x 131 bits
     - ``core_clk``
     - ``axis_clk``
     - the same
   * - BIST request
     - ``jtag_tck``
     - ``core_clk``
     - a level through ``tse_sync``, acknowledged back through ``tse_sync``
   * - BIST status
     - ``core_clk``
     - ``jtag_tck``
     - active (busy or done), done and refused through ``tse_sync``, so that a run's end changes done alone. The
       core loads the fail flags only as done rises and no core reset changes them, and the TAP loads a held done and
       the flags together at the first edge at which the synchronized done reads 1
   * - stream hold during BIST
     - ``core_clk``
     - ``axis_clk``
     - a level through ``tse_sync``, acknowledged back before the run starts
   * - resets
     - ports
     - every domain
     - ``tse_reset_sync`` in each domain that a reset clears, except that ``jtag_trst_n`` resets the TAP controller,
       the instruction register, the ``jtag_tdo`` register and the BIST request directly

Every path between clocks and from an asynchronous reset input is bounded by ``set_max_delay -ignore_clock_latency`` of
0.9 ns with ``set_false_path -hold``, and no clock groups or full false paths are used. The bound is just below the
shortest period, so the bits of a Gray pointer reach their synchronizer within one core cycle of each other and a
pointer is never sampled more than one code away from a value it held. The hold check is false because a synchronizer's
first stage is meant to sample a changing value.

Resets
------

Each domain has its own active-low reset port, synchronized by ``tse_reset_sync`` in every domain that it clears and
used there as a synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous reset. The exceptions are
the TCK registers that ``jtag_trst_n`` must reset with ``jtag_tck`` stopped, listed below. The behaviour of each reset
and its minimum length are given in *Killyleagh-TSE interface*, section "Resets".

.. list-table::
   :header-rows: 1

   * - reset port
     - synchronizer
     - clears
   * - ``core_rst_n``
     - seven stages in ``core_clk``
     - the top's core units, and each tile's ``rst_n`` through a registered copy
   * - ``core_rst_n``
     - two stages in ``axis_clk``
     - ``s_axis_tready``, the FIFOs' stream sides, the packet drop and the abort beat
   * - ``axis_rst_n``
     - two stages in ``axis_clk``
     - stream edge registers and the FIFOs' stream sides
   * - ``axis_rst_n``
     - two stages in ``core_clk``
     - the FIFOs' core sides, the open input packet, the running and queued strips, the valid flags and half pointer,
       and the rest of the open output packet with the ended strips' words
   * - ``jtag_trst_n``
     - none, asynchronous assertion and release
     - TAP controller, instruction register, the ``jtag_tdo`` register and the ``MBIST_CTRL`` start request
   * - ``jtag_trst_n``
     - two stages in ``jtag_tck``
     - every other TCK register

The core reset reaches the stream side through its two-stage synchronizer, and ``s_axis_tready`` falls within 3
``axis_clk`` cycles (3.75 ns) of assertion, or 5 ns where its first stage resolves a cycle late. The core's own copy
passes seven stages and takes effect no sooner than 6 full core cycles (5.45 ns) after assertion. Six stages would not
cover the late case. The stream side therefore stops accepting before the core stops, and the beats that it took
meanwhile are flushed with the FIFO. The stream side keeps a packet-open bit, set by an accepted beat without
``s_axis_tlast``, cleared by one with it and by the stream reset. Only if that bit is set when the core reset arrives
are the beats dropped up to the next ``s_axis_tlast``, so a reset between packets loses nothing that the host sends
afterwards.

A functional reset must stay asserted until every synchronizer that carries it holds the asserted level in all its
stages and both FIFOs are flushed with their pointers' reset values synchronized to the other side. The longest chain is
the core's seven stages, followed by a two-stage pointer synchronizer and an edge register. Sixteen cycles of each clock
cover it with margin for the asynchronous capture in each domain, which is 20 ns in practice because ``axis_clk`` is the
slower clock. The tiles leave reset two core cycles after the top's units, which is harmless, because the first input
beat after a release needs more cycles than that to cross the FIFO and be decoded.

``jtag_trst_n`` reaches the TAP controller, the instruction register, the ``jtag_tdo`` register and the ``MBIST_CTRL``
start request directly, for its assertion and its release, so the TAP is in Test-Logic-Reset at once, even with
``jtag_tck`` stopped, and follows ``jtag_tms`` from the first rising edge after the release, as IEEE 1149.1 requires. A
release synchronizer would hold the controller for two edges and lose the first steps of a tester's sequence. The
release can meet a rising edge within the flip-flops' recovery window, so ``jtag_tms`` is specified at 1 around it.
The next state of the controller is then Test-Logic-Reset whether or not that edge sees the reset, the instruction
register loads ``IDCODE`` in that state anyway, and the start request is cleared in it, so no register can take a
wrong value.

The start request falls with ``jtag_trst_n`` and the core sees it through its own ``tse_sync``, so a running BIST is
aborted without TCK edges and cannot restart on a stale request when TCK resumes. The other TCK registers take the
reset through two stages and act on the third edge, which is why clearing them takes three cycles of ``jtag_tck``.

Tile reset
~~~~~~~~~~

The tile loads its ``rst_n`` port, inverted, into its reset register at every edge, and every tile register with a
reset takes it synchronously from that register. Let ``R`` be the first edge at which the tile samples ``rst_n`` low,
so that the reset register holds 1 from ``R``, and ``Q`` the first edge at which it samples ``rst_n`` high again.
Every register in the table loads its reset value at each edge from ``R + 1`` to ``Q``, so it holds that value from
the second cycle of the reset on, and it loads its first value of normal operation at ``Q + 1``. The tile's
``bist_done`` and ``bist_fail`` are therefore 0 from edge ``R + 1``, even when a completed run had set them and
``bist_start`` is still high.

.. list-table::
   :header-rows: 1

   * - registers
     - unit
     - reset value
   * - issue edge registers: valid, source, pair, first, last
     - ``tse_tile``
     - 0
   * - write edge registers: valid, bank
     - ``tse_tile``
     - 0
   * - drain request and BIST request edge registers
     - ``tse_tile``
     - 0
   * - issue flags of E1 to E4 (valid, pair, first, last), the select stage's source, the hand-off flag
     - ``tse_tile``
     - 0
   * - ``drn_valid``, ``drn_data``, ``bist_done``, ``bist_fail``
     - ``tse_tile``
     - 0
   * - drain phase (3 bits), shadow full flag
     - ``tse_mac_array``
     - 0
   * - BIST run control: sequencing, macro select, chip enable, write enable, compare valid, done, fail flags
     - ``tse_march``
     - 0, also while the request register holds 0
   * - March counters: background, element, second operation, step
     - ``tse_march``
     - 0, also while the engine is not sequencing

The reset register itself has no reset. The data registers have none either: the issue address, the write address
and data, the weight input register, the operand, weight, product, column sum, accumulator and shadow registers, and
the BIST address, data and compare registers. Their values are used only after they have been loaded.

Modes
-----

The design has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0 by case analysis and each clock runs at its
own period. In ``shift``, both are 1 by case analysis and every clock port carries a 10 ns clock (100 MHz). The
constraints of each level are written for both modes.

Scan
----

Every flip-flop except the asynchronous-reset ones of the TAP is a scan flip-flop. The flow maps flip-flops to DFFHQN
(DFFHQx4, which has no scan twin, is not used), and a project odb script swaps each one for an SDFH after the floorplan
and stitches the chains by location after global placement. SDFH has only an inverting output, so every chain inverts at
each flip-flop. Each chain holds one clock domain, so no lockup latches are needed.

The tile has four chains, ``scan_in[3:0]`` to ``scan_out[3:0]``, all in ``core_clk``. The top has eight:

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
   * - 0 to 3
     - chain k runs through chain k of tiles 0, 1, 2 and 3 in that order
   * - 4 and 5
     - the top's own ``core_clk`` flip-flops
   * - 6
     - the ``axis_clk`` flip-flops
   * - 7
     - the ``jtag_tck`` flip-flops

The TAP controller, the instruction register, the ``jtag_tdo`` register and the ``MBIST_CTRL`` start request use the
kit's asynchronous-reset flip-flop and stay off the chains. IEEE 1149.1 requires ``jtag_trst_n`` to reset the TAP with
``jtag_tck`` stopped, a start request left high would rerun a BIST over loaded data, and ASAP7 has no scan flip-flop
with an asynchronous reset. Every other TCK register is scanned and reset synchronously.

No chain ends on a synchronizer's first stage, since that stage may be metastable and would carry an unsynchronized
crossing to the port. Each ``scan_out`` is driven through an AND gate with ``scan_mode``, so it is constant in ``func``
and its 40% port budget applies in ``shift`` only.

Chain order
~~~~~~~~~~~

The chains are first stitched by location after global placement, before any clock tree exists, so consecutive
flip-flops can hang on branches of the tree that part near its root. On run 18's routed top, 4,499 chain connections
carried 6,405 of the 7,400 hold buffers; on 2,327 of them the launch and capture clock paths parted three or more
levels above the leaves, and on 1,214 the two flip-flops shared a leaf buffer, so that only the repair margin asked
for the buffer (``make top-hold-classes``, the run 19 record). Once the tree is built, each level's
clock tree step therefore orders its own chains again (``scan_reorder`` in the flow's scan script): a depth-first walk
of the built tree takes, at each clock net, its flip-flops and lower branches in turn, each time the one nearest to
where the walk stands, so consecutive flip-flops share a leaf buffer wherever the tree allows, and the clock paths of
the rest part as low as the walk can make them. Each chain keeps its flip-flops' clock domain, its ports and its
length: the tile's four chains share the walk of its tree in turn, 521, 522, 522 and 522 flip-flops long as stitched;
the top's chains 4 and 5 share the walk of the ``core_clk`` tree, 2,360 each, chain 6 takes the ``axis_clk`` tree and
chain 7 the ``jtag_tck`` tree, and chains 0 to 3 keep their order through the tiles. Each chain runs in whichever
direction leaves less wire from its port buffer to its first flip-flop and from its last one to its ``scan_out``
gate, which stays by its port: the path from ``scan_mode`` through the gate to ``scan_out`` is port to port, and a
trial that moved the gate beside the new last flip-flop left the tile 30 ps short on it. No chain ends on a
synchronizer's first stage, as before.

Every tile input and output is registered at the tile edge except ``clk``, ``scan_en``, ``scan_mode`` and the chain
ends. ``clk`` feeds the tile's clock tree. ``scan_en`` must reach every scan enable and every clock gate's test enable
in the same cycle. Registered in a scan flip-flop, it would shift chain data into itself, drop the enable for a cycle
and corrupt all four chains, and case analysis on the port could not reach the enables through a register. ``scan_mode``
drives the ``scan_out`` gates and is held by case analysis in the same way.

Clock gates
-----------

Clock gates are ``tse_clock_gate`` instances (ICGx1) with their test enable driven by ``scan_en``, so every gated
register shifts. They gate the operand, product, column sum, accumulator and shadow register groups of the tile, each
enabled by the flags that travel with the issue, the input, product, partial-product and sum stages of the top's
requantizer, each enabled by the valid flag of the stage before it, and the storage of both stream FIFOs at the top.
Other registers use plain enables.

Memory BIST
-----------

BIST runs March C- over all 20 macros in parallel, each tile's engine over its four macros and the top's engine over its
four. The march is up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), one operation a cycle, first
with a solid background and then with a checkerboard in which a word and its neighbouring address are inverted. It takes
2 x 10 x 256 = 5,120 core cycles plus the pipeline latency, and the bench's watchdog follows from that.

A TAP instruction starts a run and another reads busy, done, refused and one fail flag per macro
(*Killyleagh-TSE interface*, sections "Test access port" and "Memory BIST"). The stream input is held off at every
request, and the idle conditions are checked once the hold is acknowledged from the stream side. A start is accepted
only while the sequencer is idle, both FIFOs and the output queue are empty and no input packet is open. Otherwise the
request is refused, the input is released and nothing else changes.

A run destroys every memory's contents. The weight-half, buffer and history valid flags, the output queue pointers and
the weight half pointer are cleared in the cycle after a start is accepted, before the first BIST write, and held clear
until the engines have stopped by completion or abort. An aborted run therefore leaves nothing marked valid, and no
strip can start on March patterns.

Floorplan
---------

Every macro is placed R0, R180, MX or MY. ASAP7's fins and gates run in one direction, so a bit-cell array turned by
90 degrees cannot be made, and the macros' abstracts, which contain neither, would not show it.

Tile
~~~~

The tile is 117.72 x 78.3 um, a 3:2 landscape rectangle, around a core of 116.64 x 75.6 um. The plan's first
estimate of 111 x 74 um left too little room for 56% once routed (runs 01 and 02 of the runs table), and a core of
116.64 x 77.76 um routed at 54% to 55% (runs 05 and 09). Eight rows less brought it to 55.8% (run 10). The four macros
stand upright along the south edge, flush with it, as two facing pairs, one placed MY and one R0, with a pin channel
of about 5 um between the two macros of a pair. The activation buffers are the west pair and the history banks the
east pair. The source select and fan-out logic sits in and just north of the channels, and the MAC array fills the
north half, one column in each quarter of the width. Every pin is on the north edge, which faces the spine. The weight
pins of column ``c`` (``wgt_data`` bits ``64c + 63`` to ``64c``) lie directly above that column, and the drain, issue
and write pins at the middle. Macros are flush with the core edge, so no short row beside a macro is left without well
taps.

Top
~~~

The top is 241.49 x 246.78 um. The south tiles are placed R0 and the north tiles MX, so the north edge of every tile
faces the spine. The width is two tiles of 117.72 um and a plain channel of 6.024 um between the west and east tiles
of a row, which puts the tile pitch on whole M5 tracks and on a multiple of the M7 strap pitch. The height is two
tiles of 78.3 um and the spine of 90.18 um, which holds the spine macros upright, the tallest being the 84 um weight
macro (design review, findings R16 and R20). The spine is never lower than 42 um and is otherwise sized from the
synthesized cell area for 60% row utilization, because the top's own logic came to about 4,900 um2 rather than the
3,000 um2 first estimated (design review, finding R15).

.. list-table::
   :header-rows: 1

   * - object
     - place
   * - tiles 0 and 1
     - south-west and south-east, R0
   * - tiles 2 and 3
     - north-west and north-east, MX
   * - weight macro of the low word bits
     - upright at the spine's west end, MY, pins facing east into the logic
   * - weight macro of the high word bits
     - upright near the spine's east end, R0, pins facing west into the logic
   * - output queue macros
     - stacked upright against the east edge, R0, 0.96 um apart, across a 12 um pin channel from the high weight
       macro's back
   * - FIFOs, decoder, sequencer, requantizer, TAP, BIST and broadcast registers
     - the spine between the weight macros, about 4,900 um2 of cells in all
   * - stream ports and their clocks and resets
     - west edge, within the spine's height
   * - test ports
     - south edge, at the mouth of the channel between the south tiles, through which they reach the spine

Above M4 the only horizontal signal layer over a macro is M6, so wiring that crosses a macro competes for M6 tracks
over its full height. Each end of the spine therefore has one weight macro with its pins facing the logic. The only
wiring over the west macro is the two stream buses, and the only wiring over the high weight macro is the output
queue's. The low bank serves weight columns 0 and 1, which lie nearer the west end in both tile columns, and the high
bank columns 2 and 3. With the queue and both weight macros side by side at the west end, about 800 nets crossed the
high weight macro and global routing overflowed (run 06); with this arrangement it routed without overflow (run 07).

The output queue's place at the east end means that every output word crosses the spine to the stream output at the
west edge. In run 15 its 128 read data nets carry 18,098 um of wire, 141 um on average and 184 um at most, and the
worst path through them, from the odd macro's ``rd_out[23]`` over 196 um of wire to the output bank's
``tx_data[87]`` register, has 421 ps of setup slack at SS (``make top-queue-path``). In run 18, the signed-off top,
the 128 nets carry 20,417 um, 159.5 um on average and 183.2 um at most, and the worst path through them, from the odd
macro's ``rd_out[63]`` over 191 um of wire to a BIST compare register, has 401.8 ps of slack. The crossing
therefore costs wire but no timing, and a queue at the west end would put it beside the low weight macro, under the
stream buses, where run 06 overflowed. The queue stays at the east end. Its two macros stand 0.96 um apart,
because the upper one's ``rd_out[0]`` lies 48 nm above its lower edge and had no clean access over the lower one's
obstruction when they abutted (runs 11 and 12).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional change found after the layout is frozen can be made in the metal
layers alone. The spares stand in islands over the placement rows of each level, every island of a level holds the same
mix, and every register of the level has an island within the reach derived below. The spares take about 2% of each
level's own standard-cell area, which is 3,347 um2 in the tile and 5,149 um2 at the top in run 21's routed databases,
counted without taps, fill and decap. In the tile the spares' 66.2 um2 are 1.1% of the 6,009 um2 of core less
macros, so they raise its routed utilization by about 1.1 points, from 56.4% in run 21 to the upper end of the
floorplan check's 56 +- 1.5%.

A patch wire may add at most 25 ps at SS to the path that it joins. That is the delay of about one more x1 gate at SS
(NAND2x1_R rises in 25 to 35 ps into 1.4 to 2.9 fF), so a change can be made on any path with a gate's delay of setup
slack to spare. The added delay of a spare that drives a wire of length ``L`` into one gate input is, by Elmore,
``0.69 Rd c L + 0.38 r c L^2 + 0.69 r L Cl``, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - driver resistance ``Rd``
     - 6.44 kohm
     - NAND2x1_ASAP7_75t_R at SS, rising output, 20 ps input slew, delay slope between 1.44 and 11.52 fF; the AOI22,
       OAI22 and NOR2 x1 cells are within 2% of it
   * - wire resistance ``r``
     - 41.3 ohm/um
     - mean of M2 (46.2) and M3 (36.3), the kit's layer figures
   * - wire capacitance ``c``
     - 0.169 fF/um
     - mean of M2 (0.185) and M3 (0.154)
   * - load ``Cl``
     - 1.0 fF
     - one gate input (NAND2x1 pin A, 0.92 fF)
   * - allowed added delay
     - 25 ps
     - SS
   * - reach
     - 29.1 um
     - the root of ``0.00265 L^2 + 0.781 L = 25``

Patch wires are short and are routed on the lowest free layers. M2 and M3 have the highest resistance of the signal
layers above M1, so the reach holds on any higher layer too. At 20 ps the reach would be 23.7 um and at 30 ps 34.4 um.

The islands stand on a grid over the level's rows. No point of the rows is further from the nearest grid point than
half a pitch in x plus half a pitch in y, so the grid is the one with the fewest points for which that sum is at most
the reach, the squarer one where two have as many. A grid point over a macro or a keep-out (the tile's pin channels)
moves to the nearest place where the island fits. If that place is within half a mean pitch of an island already
placed, both would serve the same registers, and the moved one is dropped.

.. list-table:: Spare reach
   :header-rows: 1

   * - level
     - rows
     - grid
     - pitch (um)
     - islands
     - reach (um)
   * - tile
     - the core, 116.64 x 75.6 um
     - 4 x 3; half pitches 14.58 + 12.60 = 27.18 um
     - 29.16 x 25.20
     - 10
     - 29.1
   * - top
     - the spine's rows, 200.99 x 87.48 um from (20.25, 79.65)
     - 7 x 3; half pitches 14.36 + 14.58 = 28.94 um
     - 28.71 x 29.16
     - 21
     - 29.1

In the tile, islands 0 to 3 stand between the two SRAM pairs, among the source select and fan-out logic, and islands 6
to 9 across the MAC array, 10 um below the edge registers of the north edge. The grid points over the outer SRAMs' upper
halves move just north of them (islands 4 and 5), and those over their lower halves would land beside islands 0 and 1
and are dropped. No register lay beside the SRAMs below their top edge in run 21, so none is left out of reach. At the
top, the islands stand in three lines along the spine, from the stream FIFOs at the west end past the decoder, the
sequencer and the requantizer (their cells' centres lie about 61, 89 and 140 um across in run 21) to the output bank
(169 um). The three grid points over the high weight macro move east into the output queue's pin channel (islands 6, 13
and 20). An island is 4 rows high and about 6.7 um wide in the tile (5.0 um at the top).

.. list-table:: Spare cells of the tile
   :header-rows: 1

   * - type
     - master
     - per island
     - islands
     - total
     - area (um2)
     - reason
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 6
     - 10
     - 60
     - 21.87
     - a register that a change adds, such as a flag delayed by a cycle; a scan flip-flop, so the design keeps full scan
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 8
     - 10
     - 80
     - 4.67
     - polarity fixes, and the inversion that turns the gates below into AND, OR or a multiplexer
   * - nand
     - ``NAND2x1_ASAP7_75t_R``
     - 8
     - 10
     - 80
     - 7.00
     - two-input terms, from which any added logic can be built; most fixes add or remove one term
   * - nor
     - ``NOR2x1_ASAP7_75t_R``
     - 8
     - 10
     - 80
     - 7.00
     - two-input terms of the other polarity, so that a fix seldom needs an inverter as well
   * - aoi
     - ``AOI22x1_ASAP7_75t_R``
     - 4
     - 10
     - 40
     - 5.83
     - an AND-OR term in one cell, or with an inverter a 2:1 multiplexer for a select or bypass fix
   * - oai
     - ``OAI22x1_ASAP7_75t_R``
     - 4
     - 10
     - 40
     - 5.83
     - an OR-AND term in one cell, the dual of the above
   * - xor
     - ``XOR2x2_ASAP7_75t_R``
     - 4
     - 10
     - 40
     - 6.42
     - compare, parity and count fixes; in this kit XOR2x2 is smaller than XOR2x1
   * - buffer
     - ``BUFx4_ASAP7_75t_R``
     - 4
     - 10
     - 40
     - 4.08
     - drives a patch wire longer than the reach, or delays a patched path for hold
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 8
     - 10
     - 80
     - 3.50
     - one a type, holding the inputs of that type low
   * - all
     -
     - 54
     - 10
     - 540
     - 66.19
     -

.. list-table:: Spare cells of the top
   :header-rows: 1

   * - type
     - master
     - per island
     - islands
     - total
     - area (um2)
     - reason
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 4
     - 21
     - 84
     - 30.62
     - a register that a change adds, such as a flag delayed by a cycle; a scan flip-flop, so the design keeps full scan
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 6
     - 21
     - 126
     - 7.35
     - polarity fixes, and the inversion that turns the gates below into AND, OR or a multiplexer
   * - nand
     - ``NAND2x1_ASAP7_75t_R``
     - 6
     - 21
     - 126
     - 11.02
     - two-input terms, from which any added logic can be built; most fixes add or remove one term
   * - nor
     - ``NOR2x1_ASAP7_75t_R``
     - 6
     - 21
     - 126
     - 11.02
     - two-input terms of the other polarity, so that a fix seldom needs an inverter as well
   * - aoi
     - ``AOI22x1_ASAP7_75t_R``
     - 3
     - 21
     - 63
     - 9.19
     - an AND-OR term in one cell, or with an inverter a 2:1 multiplexer for a select or bypass fix
   * - oai
     - ``OAI22x1_ASAP7_75t_R``
     - 3
     - 21
     - 63
     - 9.19
     - an OR-AND term in one cell, the dual of the above
   * - xor
     - ``XOR2x2_ASAP7_75t_R``
     - 3
     - 21
     - 63
     - 10.10
     - compare, parity and count fixes; in this kit XOR2x2 is smaller than XOR2x1
   * - buffer
     - ``BUFx4_ASAP7_75t_R``
     - 3
     - 21
     - 63
     - 6.43
     - drives a patch wire longer than the reach, or delays a patched path for hold
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 8
     - 21
     - 168
     - 7.35
     - one a type, holding the inputs of that type low
   * - all
     -
     - 42
     - 21
     - 882
     - 102.26
     -

The tile's islands hold more flip-flops than the top's, because a late change in the tile most likely delays or adds a
flag that travels with the issue from E0 to E5, while one at the top, in the decoder or the sequencer, is mostly a term
of control logic. The cells are RVT, so they add nothing to the SLVT share and lower it slightly, and none is of a drive
that the platform's dont-use list bars (``*x1p*``, ``*xp*``). Each tie net has at most 24 pins (the tile's flip-flops).
Every TIELOx1 breaks the DRC deck's LIG.LISD.S.7 against its neighbours, four markers a cell in the tile, a class that
stock blocks break too and that the sign-off does not judge.

.. list-table:: Spare islands of the tile
   :header-rows: 1

   * - island
     - x (um)
     - y (um)
   * - 0
     - 44.28
     - 14.85
   * - 1
     - 73.44
     - 14.85
   * - 2
     - 44.28
     - 39.96
   * - 3
     - 73.44
     - 39.96
   * - 4
     - 15.12
     - 45.90
   * - 5
     - 102.60
     - 45.90
   * - 6
     - 15.12
     - 65.07
   * - 7
     - 44.28
     - 65.07
   * - 8
     - 73.44
     - 65.07
   * - 9
     - 102.60
     - 65.07

.. list-table:: Spare islands of the top
   :header-rows: 1

   * - island
     - x (um)
     - y (um)
   * - 0
     - 34.61
     - 94.23
   * - 1
     - 63.32
     - 94.23
   * - 2
     - 92.03
     - 94.23
   * - 3
     - 120.74
     - 94.23
   * - 4
     - 149.46
     - 94.23
   * - 5
     - 178.17
     - 94.23
   * - 6
     - 214.75
     - 94.23
   * - 7
     - 34.61
     - 123.39
   * - 8
     - 63.32
     - 123.39
   * - 9
     - 92.03
     - 123.39
   * - 10
     - 120.74
     - 123.39
   * - 11
     - 149.46
     - 123.39
   * - 12
     - 178.17
     - 123.39
   * - 13
     - 214.75
     - 123.39
   * - 14
     - 34.61
     - 152.55
   * - 15
     - 63.32
     - 152.55
   * - 16
     - 92.03
     - 152.55
   * - 17
     - 120.74
     - 152.55
   * - 18
     - 149.46
     - 152.55
   * - 19
     - 178.17
     - 152.55
   * - 20
     - 214.75
     - 152.55


Every input of a spare, a flip-flop's ``CLK``, ``SE``, ``SI`` and ``D`` too, is tied to the TIELO of its type in its
island, and every output is left open. The spares are inserted after global placement, right after the chains are
stitched (flow/common/spares.tcl, from each level's global placement hook). They are named
``spare_<island>_<type>_<n>``, the ties ``spare_<island>_<type>_tie`` and their nets ``spare_<island>_<type>_tie_net``,
since a Verilog netlist cannot give a cell and a net one name. The detailed placement that follows legalises them with
the other cells. Every spare and every tie net is dont_touch in the database, so placement repair, the clock tree step's
repair, global routing's repair and the top's ECO stages can neither resize, buffer nor remove them. Because
``global_connect`` skips dont_touch cells (ODB-0383), the insertion connects each spare's supply pins itself.

A spare flip-flop is dont_touch as well. The tree builder stops on a dont_touch register whose clock pin it must rewire
(ODB-0370), but a spare's clock pin is tied, so it is no clock sink and the builder never reaches it. The timer's
``check_timing`` still lists each tied clock pin as an unclocked register pin (60 in the placed tile). The sign-off's
constrained check leaves constant pins out, and a project check built on ``check_timing`` must do the same. The chain
stitch and the clock tree step's chain order skip cells named ``spare_``, and the SRAM and tile clock taps average only
registers that talk to a macro or a tile, which no spare does. The floorplan and scan check leaves spare flip-flops out
of its chain and scan enable counts.

A metal-only change takes the spares of the islands nearest to the logic that it changes. It clears dont_touch on the
tie nets of those spares and then on the spares, because the database refuses to disconnect a pin from a dont_touch net
(ODB-0372) and to connect a pin of a dont_touch cell (ODB-0369). A spare gate's inputs then leave the tie net and join
their signal nets, its output joins the net that it must drive, and only the nets whose pins changed are routed again. A
spare flip-flop is connected in the same way and is then clocked and scanned like every other register:

- ``CLK`` leaves the tie and joins a leaf net of the clock tree branch that clocks its register in the changed
  netlist, one that already clocks registers which the new register reads or feeds, so that its arrival is theirs.
  The island is chosen from that leaf. Clock gate outputs of another branch, the H tree to the tiles and the SRAM
  clock taps are never used.
- ``SE`` joins the scan enable net of that leaf's flip-flops.
- It is stitched into a chain between two flip-flops of the same leaf. ``SI`` takes the ``QN`` net of the flip-flop
  before it, and its ``QN`` drives the ``SI`` of the one after it.

That chain then holds one flip-flop more and inverts once more, so the scan shift check through every chain counts one
more on it. Hold on the new link and on the new clock pin is repaired with spare buffers and wire alone, because a
repair that adds or resizes a cell changes the base layers. The project check ``make spare-check`` counts each
level's spares by type and island on the final databases against the tables above, and fails on any difference, on a
spare input that is not tied in its island, on a spare output that drives a net, on a spare that is not dont_touch,
and on a register beyond the reach of every island. After a metal-only change it takes the change's list of used
spares, checks those against the list, and counts the rest against the tables.

Power grid
----------

Supply enters from bumps on a 48 um grid over the whole top, VDD where ``i + j`` is even and VSS where it is odd,
centred on the die. M9 (vertical) and M8 (horizontal) carry only power, in a mesh of VDD and VSS straps that
alternate every 3 um over the whole die, so that each landing pad covers three straps of its net. The first grid had
one strap pair under each bump column and row, and its drop was 11.7% (run 15). M7 strap pairs carry power down to the
tiles' M6 straps and to the spine's grid. Their pitch divides the tile's x pitch (tile width plus the 6.024 um
channel), so every tile sees the same M7 straps in its own coordinates, and an MX placement, which mirrors only in y,
does not move a vertical strap.

Inside the tile the grid is M1 and M2 rails, M5 vertical straps at 5.4 um and M6 horizontal straps at 5.4 um. Over
each macro the M5 straps run at a quarter of that pitch, because a macro draws its current through the vias where M5
crosses its M4 supply pins, and at the core's pitch the tile's drop was 0.71% (run 05). The M6 shapes are the tile's
supply pins. The spine's macros stand upright too, so their M4 pins also meet the M5 straps. Signals use M1 to M6 in the tile and up to M7 at the top.

The static IR drop on each rail must stay within 3% at 1.25 times the peak workload power. Drop is linear in current, so
at the workload's own power the budget is 3% / 1.25 = 2.4%, shared as 0.6% in the tile and 1.8% at the top, since the
drops of the two levels add. Peak power comes from the workload run with dense random activations and all four tiles
busy. For IR each macro is charged 4 mW (256x64) or 7 mW (256x128), 16 mW a tile and 22 mW for the top's own four. The
tile's drop is computed with feed points where the top's M7 straps will cross its M6 straps, and the top's with feed
points spread over each bump's landing pad on its net's M9 strap.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - core period
     - 0.909 ns
     - 1.1 GHz at SS, 0.63 V, 100 C, with hold also at FF
   * - clock uncertainty
     - setup 27 ps, hold 8 ps
     - all clocks, both modes
   * - on-chip variation
     - 5% early and late
     - cells and nets
   * - macro derate
     - 10% early and late
     - typical-only macro views
   * - macro read data
     - 240 ps
     - 218 ps typical plus 10%, with the clock pin tapped 65 ps early at SS
   * - stream ports (800 MHz)
     - input 0.55 ns, output 0.50 ns
     - against the mean clock arrival at the edge registers, leaving 0.70 ns and 0.75 ns inside
   * - test ports
     - 40% of the period
     - 8 ns of ``jtag_tck`` in ``func``, 4 ns in ``shift``
   * - tile ports
     - half the core period on each side
     - every tile port is one register and one wire hop from a top register
   * - crossings and asynchronous inputs
     - ``set_max_delay`` 0.9 ns
     - below the shortest period, with false hold
   * - placed cells
     - tile 27,000 and all levels 122,000, with the top's own logic by unit below
     - the first estimates, with sign-off limits of twice the tile's and the top's (54,000 and 28,000) as a ceiling,
       because synthesis settings alone move the count by half. The top's own 14,000 is replaced by the count of each
       unit below.
   * - tile utilization
     - 56%
     - standard-cell area (taps, buffers and clock tree included, fill and decap not) over core area less macro area,
       measured on the routed tile
   * - tile utilization with macros
     - about 70%
     - 116.64 x 75.6 = 8,818 um2 of core, 4 x 702 = 2,809 um2 of macros, 56% of the rest is 3,365 um2 of cells
   * - channel between tiles
     - 6 um
     - at most 10 um
   * - SLVT share
     - at most 25% of cells
     - at each level, with LVT unrestricted
   * - IR drop at workload power
     - tile 0.6%, top 1.8%
     - 3% at 1.25 times workload power
   * - macro power for IR
     - 4 mW (256x64), 7 mW (256x128)
     - each active macro
   * - throughput
     - at most 302 cycles per pixel
     - 288 plus 5%, for the workload figure scaled by ``MAC_ROWS / 8``
   * - BIST run
     - 5,120 core cycles plus latency
     - 2 backgrounds x 10 operations x 256 words

Hold repair margin
~~~~~~~~~~~~~~~~~~

Both levels repair hold at the clock tree and at global route on estimated wires, so the margin must cover what
the estimate reads better than the extraction. ``make top-hold-classes`` and ``make tile-hold-classes`` read each
endpoint's hold slack at FF twice on the routed database, on the extracted wires and on the placement estimates that
the flow repairs with, and class the endpoint by its path. On run 18's databases, over the endpoints under 40 ps on
the extracted wires, in ``func`` (the estimate less the extraction; positive means the estimate is optimistic):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - endpoints
     - median
     - 99%
     - largest
   * - top
     - other functional paths
     - 3,311
     - -0.1 ps
     - +5.5 ps
     - +8.2 ps
   * - top
     - chain connection, both flip-flops on one leaf buffer
     - 2,476
     - +0.1 ps
     - +1.1 ps
     - +7.8 ps
   * - top
     - chain connection, clock paths part one level up
     - 983
     - +0.2 ps
     - +3.7 ps
     - +8.8 ps
   * - top
     - chain connection, clock paths part two to seven levels up or share no buffer
     - 2,629
     - -0.3 to +1.4 ps
     - +4.9 to +16.6 ps
     - +18.8 ps
   * - top
     - SRAM inputs
     - 209
     - +0.4 ps
     - +21.5 ps
     - +21.7 ps
   * - top
     - input port to register
     - 131
     - +0.3 ps
     - +2.9 ps
     - +3.1 ps
   * - tile
     - other functional paths
     - 634
     - -0.7 ps
     - +11.3 ps
     - +16.0 ps
   * - tile
     - chain connection, one leaf buffer or one level up
     - 1,161
     - -0.3 to +0.2 ps
     - +3.3 to +3.6 ps
     - +16.0 ps
   * - tile
     - input port to register
     - 336
     - -14.1 ps
     - -1.0 ps
     - -0.5 ps

``shift`` gives the same figures within 1 ps for the classes that it times, except three top chain connections with
no common clock buffer (+20.7 ps). The error grows with the length of clock path that the two ends do not share,
since the clock wires are estimated on one layer and routed on several. Over every top class that repair touches
(the SRAM inputs take no hold buffer, below), 99.9% of the endpoints read at most 10.4 ps optimistic in ``func`` and
11.1 ps in ``shift``, so the top's margin is 12 ps, in place of the 20 ps set after one 0.6 ps miss in run 15
(design review R32). The endpoints beyond it are mostly chain connections whose clock paths part three or more levels
up, which the chain order after the clock tree makes few; the hold ECO stage finds what they leave on the extracted
wires (under 5 ps) and buffers it. Ordered along the tree, a chain connection's clock paths part at most one level up
wherever the tree allows, and on those and on the functional paths the largest error is 8.8 ps. The SRAM inputs take
no hold buffer at either margin: their clock taps lead the registers by 28 ps at FF, which is set to leave them the
12 ps margin on the estimate (Core clock distribution). In run 18 they kept +9.3 ps once extracted. The global route's
own estimate, read from run 18's route guides, is no better a guide: it reads the functional paths up to 21.6 ps and
the SRAM inputs up to 47.5 ps optimistic, so the margin is set against the placement estimate, on which the clock tree
step repairs nearly all of it.

The tile has no hold ECO, so its margin covers the largest figure of every class that it repairs, 16.0 ps, in place
of 15 ps. On its input ports the estimate reads pessimistic, so those need no margin of their own.

Run 19 repaired with these margins. Hold at FF ended at +5.1 ps at the top and +13.3 ps in the tile, in both modes,
and the hold ECO found no endpoint under 5 ps. On its routed top, 99.9% of the repaired endpoints read at most 9.2 ps
optimistic in ``func`` and 15.5 ps in ``shift``.

The hold ECO adds a buffer and routes its nets again, and in run 20 that routing ended with 288 spacing violations
after the router had stopped once on a pin without access (run 20 record). Endpoints under the ECO's 5 ps margin
are therefore first taken by the swap stage, which gives the data cell nearest each endpoint a slower flavour where
setup at SS has 40 ps to spare; only what it cannot take reaches the ECO. In run 21 three swaps took the two inputs
of the odd output SRAM from +3.0 to +5.5 ps, and the ECO found nothing; the top's routed hold buffers number 381, of
which 81 sit on chain connections.

The ECO places only its buffers, with every other cell locked. Each buffer goes on a free site within 3 um of its
endpoint, with a free site either side, that no other net's M1, V1 or M2 shape crosses, so that its pins are reachable
past the wires already there. The nets whose pins changed are then routed as a metal-only change routes them (Revision
1), with every other wire held. Held wires of nets with a non-default rule get an obstruction around them on M3 and
above, as wide as the rule's spacing exceeds the layer's, because the router spaces new wires from held wiring by the
default rule. A marker that names no held net releases the nearest held net on its layer, never a clock net, and a
corner marker is kept clear. At a 10 ps margin on run 31's top this routed the 48 changed nets and no other (runs 36
and 40). Nets beside the new wires still gain coupling, up to 0.26 fF there, which raised hold at 20 other endpoints
by 0.5 to 1.2 ps.

Tile input hold budget
~~~~~~~~~~~~~~~~~~~~~~

Every tile edge input is driven by a top register one wire hop away, so hold at the tile's input registers is set
by how early the top presents a new value, counted from the mean clock arrival at the tile's own registers, which is
where the tile's constraints put their port budgets. Flat timing of run 21's routed top at FF (``func``) gives the
earliest arrival at each copy's inputs, as the first cell inside the tile sees it:

.. list-table::
   :header-rows: 1

   * - copy
     - earliest input
     - launched by
     - arrival after the tile's mean
   * - ``u_tile0``
     - ``wr_data[0]``
     - ``u_sequencer/wr_data[0]``
     - +13.8 ps
   * - ``u_tile1``
     - ``wgt_data[128]``
     - ``u_weight_bank/wgt_data_north[128]``
     - +8.9 ps
   * - ``u_tile2``
     - ``wr_valid``
     - ``u_sequencer/tile_wr_valid[2]``
     - +13.7 ps
   * - ``u_tile3``
     - ``drn_req``
     - ``u_sequencer/drain_delay[17]``
     - +1.8 ps

The drain request is the fastest. Its flip-flop is clocked 43.8 ps ahead of the tile's mean, and its clock-to-output
(34.8 ps) and one inverter with its wire (10.8 ps) bring the value to the tile 1.8 ps after it. That tile's clock
pin arrived 5.6 ps after its target, and the pins may lie up to 10 ps after it, which would take another 4.4 ps off.
The top times these inputs against the tile's timing model, which reads them at most 1.2 ps optimistic (below). The
budget is therefore 1.8 - 4.4 - 1.2 = -3.8 ps, and the tile's constraints set the edge inputs' minimum delay to 4 ps
before the mean arrival, in place of the 20 ps that covered the model's former error. Hold at the tile inputs is then
the top's to carry: where the top presents a value earlier than that, its own repair buffers the path on its side,
once for the four copies, and flat timing reports the worst hold through each copy's inputs on a line of its own.

The model has to be exact enough for that. ``write_timing_model`` leaves out ``set_timing_derate``, which the top
cannot apply to a constraint arc, and times every constraint with an ideal edge at the clock pin and at the input.
The view step therefore sets the clock pin's slew that the H gives (run 21: 40.1 to 47.0 ps at FF and 50.2 to 55.3 ps
at SS, the mean in each view), and times each input's setup and hold constraints again with the derates at input
slews of 10, 25, 50, 100 and 200 ps, written over the model's own as tables of the input's transition. On run 21's
top at FF, the hold slack at each of the 1,392 tile inputs on the model less that of flat timing (positive means the
model is optimistic):

.. list-table::
   :header-rows: 1

   * - tile model
     - smallest
     - median
     - largest
   * - as written for run 21
     - -7.8 ps
     - +7.5 ps
     - +17.7 ps
   * - derates and clock slew, ideal input edge
     - -26.9 ps
     - -11.9 ps
     - -1.8 ps
   * - derates, clock slew and input slew tables
     - -0.7 ps
     - +0.2 ps
     - +1.2 ps

The clock slew differs between the west and east pins by 7 ps, which moves a constraint by about 1.6 ps, and is part
of the last row's spread.

The tile's flow repairs hold on the placement estimate with its 16 ps margin, which the edge inputs do not need,
because the estimate reads them 0.5 to 14 ps pessimistic (the class table above). In the flow's mode the constraints
therefore raise the inputs' minimum delay by the margin less 4 ps, which leaves them 4 ps.

That budget alone still cost each input path about four BUFx2 at FF, because the input registers are clocked 16 to
25 ps after the tile's mean (run 23). From the clock tree step on, the tile's hold repair may therefore use the kit's
delay cells, HB1xp67 to HB4xp67, which the platform's ``*xp*`` pattern bars together with its fractional-drive gates;
one HB4xp67 holds a path about as long as two to three BUFx2. In run 23's trial tile the routed hold buffers fell
from run 21's 2,344 to 707, of which 353 sit on input ports, with hold at FF +5.7 ps and the inputs' estimate at most
1.3 ps optimistic.

Cells of the top
~~~~~~~~~~~~~~~~

The first estimate gave the top's own logic 14,000 cells as one figure. The table gives each unit's count in run 19, at
synthesis (``results/1_synth.odb``) and routed (``results/6_final.odb``), as ``make top-size`` writes it
(scripts/unit_cells.py), with every instance assigned by the hierarchy prefix of its name. Cells that the flow adds
carry names of the flow's own and are counted in the last rows wherever they sit in the hierarchy: the clock tree
(``clkbuf``, ``clkload``, ``delaybuf`` and the SRAM and tile clock taps), hold buffers (``hold`` and the hold ECO's) and
repair buffers (``place``, ``rebuffer``, ``wire``, ``load_slew``, ``split``, the port buffers ``input`` and ``output``,
the scan port buffers and the ECO stages' buffers). Spare cells (``spare_``) get a row of their own from the first run
that carries them. The flow removes the 3,073 buffers of the synthesized netlist at global placement, so most units are
smaller once routed. Fill, decap and tap cells, the tiles and the SRAMs are left out, as in the sign-off count.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - synthesized
     - flip-flops
     - routed
   * - requantizer
     - ``u_requant``
     - 9,560
     - 867
     - 9,381
   * - sequencer
     - ``u_sequencer``
     - 8,652
     - 1,402
     - 7,956
   * - packet decoder
     - ``u_pkt_decode``
     - 1,657
     - 363
     - 1,519
   * - stream input and its FIFO
     - ``u_axis_rx``
     - 4,146
     - 1,354
     - 3,949
   * - stream output and its FIFO
     - ``u_axis_tx``
     - 3,986
     - 1,216
     - 3,644
   * - weight broadcast register
     - ``u_weight_bank/wgt_data_north``
     - 256
     - 256
     - 256
   * - weight bank logic and SRAM wrappers
     - ``u_weight_bank``
     - 2,304
     - 142
     - 2,185
   * - output bank logic and SRAM wrappers
     - ``u_out_bank``
     - 1,898
     - 341
     - 1,921
   * - TAP
     - ``u_tap``
     - 417
     - 84
     - 389
   * - BIST
     - ``u_mbist``
     - 900
     - 123
     - 742
   * - reset synchronizers
     - five ``tse_reset_sync``
     - 35
     - 15
     - 35
   * - others: tile reset register, glue, scan output gates
     - top level
     - 12
     - 1
     - 20
   * - clock tree
     - flow
     -
     -
     - 1,180
   * - hold buffers
     - flow
     -
     -
     - 373
   * - repair and port buffers
     - flow
     -
     -
     - 1,448
   * - top's own cells
     -
     - 33,823
     - 6,164
     - 34,998

The sign-off counts each level's logic cells, buffers, ties and the flow's cells aside: 30,744 at the top and 22,678
in each tile, 121,456 over all levels against the estimate of 122,000 (``all_levels_cells``, runs 18 and 19). Counted
as placed, with each tile's 26,546 routed cells (run 19's tile, counted as in the table), the design holds 34,998 +
4 x 26,546 = 141,182 cells, 16% more than the estimate. The tiles are 1.7% under their estimate of 27,000, and the
top's own logic is 2.5 times its first estimate once routed. Its synthesized count, 33,823, is 1.21 times the top's
limit setting of 28,000, inside the sign-off's bound of 1.5 times (the size check's 30,744 logic cells against at most
42,000). No unit is reduced to reach the estimate.

The requantizer, the sequencer and the two stream FIFOs hold 26,344 of the 33,823 synthesized cells, and the RTL
shows why:

- The requantizer does two 32 x 16 multiplies a cycle as sixteen 8 x 8 byte products, then adds of 41 and 49 bits and
  arithmetic shifts of 50 bits, over eight pipeline stages of 867 flip-flops. Both levels synthesize without ABC and
  without the kit's adder cells, because in the tile these gave slower multipliers at this clock, so the arithmetic
  is built from simple gates (671 majority cells and 1,861 XOR and XNOR cells).
- The sequencer keeps its four layer descriptors of 116 bits in flip-flops (464), each field with a write decoder and
  a four-way read multiplexer, and copies the named descriptor into the legality check registers and again into the
  running strip. It also holds five address registers for each of the three sources (activation buffer, history
  banks P and N), three 32-bit counters for the status beat and the 64-bit write data register. Each of these
  register arrays maps to flip-flops with its decoders and multiplexers, 1,402 flip-flops and 8,652 cells in all.
- Each stream FIFO stores its eight 131-bit entries in 1,048 flip-flops, with its edge registers and an eight-way
  read multiplexer of 131 bits, about 4,000 cells a side.

The weight bank holds one broadcast register of 256 flip-flops for all four tiles, because synthesis merges the
south and north copies of the RTL, which load the same word at the same edge. Routing adds 3,001 cells of the flow's
own. The clock tree step inserted 557 hold buffers and global routing 119 (run 19), and 373 remain in the routed top,
where run 18 had 7,400. The top repairs hold with the 12 ps margin derived above and with ``scan_en`` left free, so
shift paths are repaired too, and its chains follow the clock tree (Chain order), so that a hop from one scan
flip-flop to the next, which has no logic to delay it, mostly joins two flip-flops on one leaf buffer. Of the 373,
276 sit on the stream inputs and 79 on chain connections.

Revision 1
----------

Revision 1 of the top adds the ``notify`` bit of ``RUN`` and the ``revision`` field of the status beat (*Killyleagh-TSE
interface*, "Notify beats"). The tree holds revision 1's RTL, testbench and cases, and the top is laid out from them
in full, on the same floorplan, spare plan and flow as revision 0. Releases 1.3 and 1.4 made revision 1 instead as a
metal-only change of release 1.2's routed top, described below. eco/rev1/ keeps that change's patch and scripts and
signoff/tse_top_rev1.toml its sign-off configuration, which run from release 1.4's commit. They are outside the build
and CI, because the patch no longer applies to the tree.

The ``notify`` bit reaches the sequencer in bit 4 of the decoder's configuration data register, which the descriptor
writes already use, so the decoder gains no register. The sequencer keeps it beside the other fields of the ``RUN``
under check and of the queued strip. At a strip's start the output bank records it in one of four notify flags, chosen
by a count of strip starts. When the bank reads a strip's last word from the output queue and that strip's flag is set,
it raises the same request as a ``STATUS`` write. The request waits for the end of the packet, which that read has just
closed, and then takes precedence over the next read, so the status beat is the next beat.

The sequencer starts at most four strips ahead of the last one whose final word has been read (its strip credit), so
four flags hold every strip from its start to that read. The start count and the strip-end head advance in the same
strip order and are cleared together by a core reset and by BIST, which starts only with the output queue empty.

.. list-table:: New state of revision 1
   :header-rows: 1

   * - state
     - unit
     - flip-flops
     - written
     - read
   * - ``notify`` of the ``RUN`` under check
     - ``tse_sequencer``
     - 1
     - with the other fields of the ``RUN``
     - at the end of the check
   * - ``notify`` of the queued strip
     - ``tse_sequencer``
     - 1
     - at the end of a legal check
     - at the strip's start
   * - notify flags
     - ``tse_out_bank``
     - 4
     - at a strip's start, the flag that the start count names
     - at the read of a strip's last word, the flag that the strip-end head names
   * - start count
     - ``tse_out_bank``
     - 2
     - at each strip start
     -
   * - all
     -
     - 8
     -
     -

Each new register holds its value between writes and is clocked by the free-running core clock, so in the
synthesized netlist it is a flip-flop behind a hold multiplexer. Carrying the flag with the strip's end tag instead,
through the requantizer's pipeline and beside the four strip ends, would take 16 flip-flops, three of them behind the
requantizer's stage clock gates, where a spare flip-flop would have to be clocked from that gate's branch.

The ``revision`` field is a constant. Of the output register's 128 data bits only bit 104 changes, which is loaded with
1 from every status beat.

A notify beat's strip count and span are sampled when it is sent, about 35 core cycles after the strip's last MAC
issue at the earliest. A 1x1 strip of one pair issues in 16 cycles, so even without back-pressure the count can
include one or two later strips. Between the read of a strip's last word and its notify beat, the strip's last result
beat must enter the output FIFO, which takes as long as ``m_axis_tready`` is held low. In that time the three strips
started after it can complete their issue, and a fourth can start in the credit that the read has just returned and
complete as well, so the count can include up to four later strips. A fifth needs the read of the next strip's last
word, which waits for the notify beat. A host names the strip of a notify beat by its place in the output.

Metal-only change
~~~~~~~~~~~~~~~~~

This is the method of releases 1.3 and 1.4, which a later metal-only change of the top can follow. The change started
from the routed top of release 1.2 (``6_final.odb`` as the base flow builds it). The patched RTL is
synthesized with the base's synthesis settings, and the registers whose next state differs, or that are new, are found
by comparing the two netlists with register outputs, ports and macro outputs as common inputs. The logic between the
changed registers and the nets that the routed top already has is mapped onto the spare types alone and placed on the
spares of the islands nearest to the nets that it joins. Dont_touch is cleared only on the spares and tie nets used.
No cell is added, removed, moved or resized and no flavour is swapped, so hold and slew are fixed with spare buffers
and wire alone.

A used spare flip-flop takes the clock of its register in the patched netlist. Every new register of revision 1 is
on the free-running core clock, so its spare is clocked from a leaf net of the register tree that already clocks
registers which the new register reads or feeds, and its island is chosen from that leaf. An ICG output, the H tree
that feeds the tiles and an SRAM clock tap are never used, because their arrivals differ from the register leaves' by
30 to 170 ps. The spare is stitched into a chain between two flip-flops of the same leaf, so that the new links do not
part in the clock tree, where the placement estimate of hold reads up to 18.8 ps optimistic (run 18). Each chain's length and inversion on revision 1 follow from the list of used spare flip-flops: a chain
that takes ``k`` of them is ``k`` flip-flops longer and inverts ``k`` more times, since a spare drives the next link
from its ``QN``.

Spares are chosen among those whose pins the router can reach past the wires already there. Only the nets whose pins
changed are routed again. Every other net's wires are held as special wiring in a scratch session read from the DEF,
the changed nets are routed there, and their wiring is spliced back into the patched database. Fill stays where it
is. Held wiring cannot move, so a marker that it takes part in is cleared by routing one more net in the next route.
A net that only gained pins first moves its branch to another old pin and is then routed whole. Otherwise the held
neighbour is released and routed again whole, a signal net before a clock net, and never a supply net, a net with a
non-default rule or a net with wires on M6 or above. The released nets are listed with the result, because the
``[frozen]`` table must name them and the timing of revision 1 must include them. An antenna on a patch net is repaired by moving its wire up a layer near the gate, never by a diode, which would
be a new cell. The whole top is then extracted and timed again at SS and FF in both modes, since the new wires change
the load of the nets that they join, and hold and slew are repaired with spare buffers and wire alone.

In those releases revision 1 had its own sign-off configuration, signoff/tse_top_rev1.toml, over the top's limits.
It signed off the patched RTL, bench and synthesized netlist with the routed revision 1, and its ``[frozen]`` table
held the base layers, ports, pins, pin order, outline, placement and clock tree of release 1.2, with the used spare
flip-flops excepted from the clock tree, and compared every metal and via layer of the top, M1 to M9 and V1 to V8, on
which only the nets that the change routed could differ. The project checks ran on both revisions. On revision 1 the
scan shift check expected each chain's length and inversion from the list of used spare flip-flops, and the spare
check counted the used spares against that list and the rest against the tables of the spare cells section.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the tree's design with ``core_clk`` at 0.833 ns, built as a full-layer derivative on release
1.4's outlines, macro places, pin sides, tile mirroring, channel, bump pattern, grid and spare plan. Both grades come
from one tree. Make builds the grade's tree, a copy of the project, and runs the 1.1 GHz part's flow inside it on the
grade's own design files, constraints and flow configurations. A grade change of the RTL sits only in files of the
grade's own, which only the grade's design files name, and a grade file that replaces a file of the tree carries
every other line of it. The 1.1 GHz part's scripts build what they built, so that ``tse_tile`` comes out byte for
byte as in release 1.4.

.. list-table:: Names of the grade
   :header-rows: 1

   * - item
     - ``tse_tile_1200``
     - ``tse_top_1200``
   * - sign-off configuration
     - signoff/tse_tile_1200.toml
     - signoff/tse_top_1200.toml
   * - limits
     - signoff/tse_tile_1200.limits.toml
     - signoff/tse_top_1200.limits.toml
   * - design file
     - designs/tse_tile_1200.json
     - designs/tse_top_1200.json
   * - constraints
     - constraints/tse_tile_1200.sdc
     - constraints/tse_top_1200.sdc
   * - flow configuration
     - flow/tse_tile_1200/config.mk
     - flow/tse_top_1200/config.mk
   * - build folder
     - build/tse_tile_1200
     - build/tse_top_1200

Levels, clocks, modes and port prefixes are the 1.1 GHz part's. The grade's constraints set the core period and the
tile port budget, or the crossing bound, and then read the 1.1 GHz part's constraints, so that both grades share every
other constraint. The grade's bench is revision 1's bench whole, with no entry, case or check changed, dropped or added.

Limits and budgets
~~~~~~~~~~~~~~~~~~

Each grade limits file is a full copy of the limits file of its level and differs from it in the entries below and
in no other. ``make grade-limits-check`` compares them entry by entry, and fails on any other difference.

.. list-table::
   :header-rows: 1

   * - entry
     - 1.1 GHz
     - 1.2 GHz
     - levels
   * - ``core_clk`` period in ``func``
     - 0.909 ns
     - 0.833 ns
     - both
   * - ``max_delay_ns``, crossings and asynchronous inputs
     - 0.9 ns
     - 0.8 ns
     - top (the tile has no crossing)
   * - SRAM power for IR, 256x64 and 256x128
     - 4.0 and 7.0 mW
     - 4.36 and 7.64 mW
     - both (the tile has no 256x128)

The stream ports stay at 800 MHz with input 0.55 ns and output 0.50 ns, the test ports at 40% of their clock, shift
at 10 ns, uncertainty at 27 and 8 ps, OCV at 5%, and every other limit as at 1.1 GHz. Each tile port gets half the
period on each side, 416 ps. Every ``set_max_delay`` on a crossing or an asynchronous input is 800 ps, below the
grade's shortest period, for the reasons that the 1.1 GHz constraints give.

The SRAM read path into the operand registers has 833 + 60 - 240 - 27 = 626 ps less the register's setup, with the
tile's tap about 60 ps ahead of its registers, against 702 ps at 1.1 GHz. The routed trial tile of run 45 placed its
taps 49.7 to 64.8 ps ahead at SS, which leaves 833 + 49.7 - 240 - 27 = 615.7 ps at the earliest tap. The taps' leads
are set by hold at FF, which the period does not move, so the tile keeps its 60 ps lead and the top its 65 ps at SS
and 28 ps at FF. The top's SRAM paths allowed any lead from about -315 to +245 ps at 1.1 GHz, and 76 ps less on each
side, -239 to +169 ps, at 0.833 ns. The hold repair margins, the tile clock pin targets and the top's swap and hold
ECO margins keep their 1.1 GHz derivations, since none depends on the period, and so does the setup repair margin of
10 ps, which the routed trials confirm. The SRAMs' 0.157 ns minimum period is far below 0.833 ns.

Power rises with the clock by 909 / 833 = 1.091. Release 1.4's worst static drops at workload power, 0.43% in the tile
and 1.19% at the top (run 41), become about 0.47% and 1.30%, within the 0.6% and 1.8% that the grid was designed to.
The grid, bumps and feed points are release 1.4's.

The grade's bench is revision 1's bench, which runs the core clock at the period of the design file's first clock
(``+period_ns``, which the sign-off adds to every entry), so every entry runs at 0.833 ns in the grade.

Resets
~~~~~~

The core's reset synchronizer has eight stages in the grade. A core reset takes effect in the core no sooner than
seven full core cycles after assertion, 7 x 0.833 = 5.83 ns, while ``s_axis_tready`` falls no later than 5 ns after
it (its first stage resolving a cycle late), which leaves 0.83 ns. Seven stages would give 6 x 0.833 = 5.00 ns, no
margin at all. The longest chain that a functional reset must fill is then eight core stages, a two-stage pointer
synchronizer and an edge register, 8 + 2 + 1 cycles, about 12.5 ns with the asynchronous capture in each domain,
within the 16 cycles of each clock (20 ns) that the interface requires. The reset synchronizers hold 16 flip-flops
in the grade against 15. The core and the tiles leave reset one core cycle later after a release than at 1.1 GHz,
which the interface leaves free, and the tiles still leave it two cycles after the top's units.

``bist_end_reset`` places its core resets at fixed core cycles after the start request, so in the grade each reaches
the tiles one core cycle later relative to the end of the BIST run than at 1.1 GHz. ``make grade-tile-monitor`` runs
it with the tile monitor on the grade's RTL.

Timing closure
~~~~~~~~~~~~~~

A trial of both levels at 0.833 ns from revision 1's RTL (runs 44 to 49) found the tile's three arithmetic stages and
the top's requantizer short at placement. Every one closes with the 1.1 GHz flow, and the grade changes no RTL for
timing.

On release 1.4's routed tile timed at 0.833 ns, E3, E4 and E5 miss by 40.1, 27.5 and 40.5 ps. The grade's own tile,
synthesized and repaired at 0.833 ns, places at -59.3 ps (E3) and reaches +5.9, +4.6 and +9.0 ps at the clock tree
step. Routed and extracted (run 45), the sign-off reads setup +20.2 ps at SS and hold +3.7 ps at FF, with E3, E4 and
E5 at +20.2, +33.3 and +29.3 ps, utilization 56.8% and 21.7% of the cells SLVT. Each of the three stages ends in a
ripple chain of ``MAJ`` cells, because abc's speed script recovers area on every cone shorter than a module's
longest path, the multiplier. Booth encoding of the multipliers would shorten E3 by about 105 ps but removes 9% of
the tile's cells, which leaves the routed tile near 52%, below the utilization band, with a quarter of its cells
SLVT. Separate modules for the column tree and the accumulator add give every adder its own prefix tree but add 3.5
points at placement, past the band. A setup repair margin of 25 ps (run 46) gives +33.9 ps but 57.1% and 22.8%
SLVT. None of the three is used.

The top's requantizer and sequencer place at +62.6 and +76.7 ps and reach +39.9 and +50.5 ps at the clock tree
step. Routed, extracted and through the flow's slew, swap and hold ECOs (run 47, on release 1.4's tile views), they
end at +12.9 and +18.6 ps, the final report reads setup +12.9 ps at SS and hold +6.6 ps at FF, and 20.9% of the cells
are SLVT. A copy of the pair's scale in each lane, on a clock gate of its own, gained 1.7 ps at the tree step (run
49), and a setup repair margin of 50 ps gained 11.9 ps there (run 48); neither is used.

The grade's one RTL file of its own is rtl/grade1200/tse_top.sv, the tree's ``tse_top`` with the eight-stage
synchronizer, which ``make grade-rtl-check`` compares with the tree's file. The grade builds no spare cell into use,
so its chains are stitched by the flow and read from the netlist, and the spare check has no list of used spares. Its
clock gates are the tree's 20.

The grade's top on the grade tile's own views (run 66) closes with the same flow. Its SRAM taps lead their registers
by 58.8 to 65.3 ps at SS and 28.5 to 32.2 ps at FF, the tile clock pins lie -0.8 to +3.1 ps from their targets at SS
and -3.0 to -0.3 ps at FF, and the sign-off reads setup +17.3 ps at SS and hold +9.0 ps at FF, with 21.6% of the
top's cells SLVT (run 67). The flow's merged mode gives the scan inputs 40% of the functional period, 333.2 ps at
0.833 ns, which leaves the path from ``scan_in[0]`` into tile 0 at -27.8 ps after the tree; neither sign-off
mode times it so (``shift`` runs at 10 ns and ``func`` bounds it by ``set_max_delay``), so the grade keeps the merged
mode as release 1.4 has it.

Verification and sign-off
-------------------------

The top's self-checking testbench is written from *Killyleagh-TSE interface* and checked against a reference model in
Python. It tests the tile where it stands, all four copies. Its runs are named by ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - a 3x3 layer of 64 by 64 channels with dense random data through all four tiles, giving the throughput figure
       and the activity for power
   * - ``conv1x1``
     - a 1x1 layer with 8 input groups, so every pair is 16 cycles
   * - ``shift``
     - shifted groups from both banks on a frame larger than one bank could hold for a layer
   * - ``backpressure``
     - exact results with ``m_axis_tready`` toggled and held low
   * - ``core_reset``
     - core reset alone during an input packet and during an output packet, with an access in the first cycle after it
   * - ``stream_reset``
     - stream reset alone in the same places, with the configuration kept, the weight flags cleared and the ended strip
       sent again
   * - ``both_resets``
     - both resets at their minimum length from a random start
   * - ``bist``
     - a start refused with results held, a passing run, and a correct layer after it
   * - ``illegal``
     - an illegal descriptor flagged and not run, the next legal layer exact
   * - ``tap``
     - ``IDCODE``, ``BYPASS``, and ``jtag_trst_n`` with ``jtag_tck`` stopped in Shift-DR
   * - ``reset_idle_packet``
     - a core reset with no packet open, and the core released 40 cycles of ``axis_clk`` after the stream side at
       power-up with the first header presented from the stream side's release on (a source holds valid low during
       the reset, as AXI4-Stream asks), each followed by a packet that must be executed; a core reset in mid-packet
       drops only that packet's remainder; a last core reset with ``err_desc``, ``err_type`` and ``err_addr`` set and
       not yet reported, after which the first status beat reports none of them
   * - ``packet_order``
     - a third weight group sent ahead of the strip that frees a half, dropped after the 64-cycle wait with
       ``err_order`` set, and a long output stall that must drop nothing
   * - ``trst_parked``
     - a BIST aborted by ``jtag_trst_n`` with ``jtag_tck`` parked, a strip computed while it is low, and no second
       run when TCK resumes
   * - ``bist_abort``
     - a BIST aborted after 1,000 cycles leaves every valid flag clear, and no strip starts on the March patterns
   * - ``trst_release``
     - ``jtag_trst_n`` released 12, 9, 5 and 0.3 ns ahead of a TCK edge, at the edge, 0.3 ns after it and with TCK
       parked, each time within the interface's rule for ``jtag_tms``, then straight to Shift-DR, where ``IDCODE``
       must read back. The first round has ``jtag_tms`` at 0 at its first edge, 12 ns after the release.
   * - ``bist_end_reset``
     - core resets of minimum length at eleven points, two core cycles apart, from 5,128 to 5,148 core cycles after
       the start request, so that some land while the tiles hold done, then a run that must pass

Runs share bench entries (for example ``+test=reset_idle_packet,packet_order`` and
``+test=trst_parked,bist_abort,trst_release,tap``), because the sign-off bench takes at most twelve entries.
``bist_end_reset`` is no sign-off entry and is run by ``make tile-monitor`` alone. Each test starts
from its own power-up, and a failing test stops its entry.

The bench expects revision 1's ``revision`` field in every status beat, and has these runs of revision 1 and of the
mends of design review rows U1 to U3 and U6:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``notify_order``
     - a notify beat directly after its strip's last result beat, one beat for a ``STATUS`` write that waits while the
       packet is open and two for one that waits ahead of it, two notify strips in a row, an illegal notify ``RUN``
       dropped, error flags reported and cleared, and a short strip behind it counted
   * - ``notify_stall``
     - notify beats behind a held output counting exactly four later strips, and a fifth held by the strip credit
   * - ``notify_core_reset``
     - notify packets and beats at each place of a core reset in the interface's table, and both resets together
   * - ``notify_stream_reset``
     - notify packets and beats at each place of a stream reset, and four notify strips cut in a row followed by a
       fifth that needs their credit
   * - ``notify_bist``
     - a BIST start refused while a notify beat waits, then a run, a plain strip and a notify strip
   * - ``notify_reset_access``
     - a packet in the first cycle after each functional reset ends, and ``IDCODE`` from the first TCK edge after a
       test reset
   * - ``error_report``
     - an unlisted address, a type-3 packet and an illegal ``RUN`` right behind a ``STATUS`` write, so that the error
       rises in or near the status beat's sampling cycle, and a notify sweep that moves the error two core cycles a
       round: each error reported by exactly one beat
   * - ``stream_recovery``
     - a stream reset while a running strip's third group waits for a weight packet that the reset flushes, and one
       while a queued strip waits for its buffer: ``STATUS`` until bit 12 reads 0 within 1,000 core cycles, then the
       strip sent again and its result exact
   * - ``bist_capture``
     - ``MBIST_STATUS`` captured every 27 TCK cycles through 27 runs with a planted fault, each started one TCK cycle
       later: every capture that shows done carries the fault's flags, and no capture between busy and done shows
       neither; then a core reset after done and one during a run
   * - ``stream_reset_word``
     - a stream reset asserted 23 to 30 core cycles after the last weight beat of a strip of 16 by 4 pixels is taken, in
       14 rounds that take each lead from 23 to 29 cycles once in an even and once in an odd core cycle, since the first
       result word is written in cycles of one parity. The reset reaches the core from four cycles (three at 1.2 GHz)
       before to three after that word's write into the empty output queue. Then one that finds a completed strip's last
       word held in the output register under back-pressure, with the ended strip's first word behind it. No word of an
       ended strip is sent, each status beat after the release is a packet of its own that counts the strip as not
       completed, and the strip sent again gives an exact result

The bench drives and checks the top's ports alone, and every bench entry also fails when a status beat arrives while
a result packet is open, and when ``jtag_tms`` is 0 while ``jtag_trst_n`` rises or at a ``jtag_tck`` rise less than
10 ns after it. ``make trst-rule-fault`` shows that check failing ``trst_release`` with ``+trst_bad_round``, which
drops ``jtag_tms`` 4.5 ns after one release.

The tile macro access and tile reset rules do not show at the top's ports, because an extra macro read changes only
power and the top reads the tiles' done only during a run. A monitor checks them instead. ``tb/tse_tile_bind.sv``
binds ``tb/tse_tile_monitor.sv`` into every ``tse_tile`` instance, where it reads the tile's ports, each macro's chip
enable and the registers of the tile reset table. In every cycle it compares each chip enable with the value that the
rule gives from the tile's ports, with the BIST engine's 5,123 cycles counted from the request register, and from
edge ``R + 1`` of each tile reset it compares every register in the table with its reset value. The first mismatch
stops the simulation with the tile instance, the rule and the core cycle. ``make tile-monitor`` builds the bench with
the monitor on Verilator as the sign-off builds it, and passes when every bench entry and ``bist_end_reset`` pass.
``make tile-monitor-cases`` applies the sign-off's tile mutants 7 and 103, kept as patches in tests/cases, to copies
of the RTL and passes only when the monitor fails each of them on its own rule. Both targets run in CI. The sign-off
cannot take the monitor, because its bench may not reach inside the design and its mutants run on the flattened
netlist without internal names or assertions (design review rows M4 and M5).

``make bench-fault-cases`` patches ``tests/cases/top_fault_err_desc.patch`` (the sequencer's ``err_desc`` without its
reset) into a copy of its file, builds the bench on it as the sign-off builds it, and passes only when
``reset_idle_packet`` fails on the status beat after its last core reset. CI runs it on the 1.1 GHz design and on the
grade's.

Sign-off is the installed ``signoff`` command, configured for each level over the locked limits. The project's own
scripts cover a scan shift through every chain of both levels on the final netlists, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy, and the floorplan and scan targets (utilization
both ways, keep-outs, pin sides, macro orientation, chains and routing layers). This plan gives targets and estimates
only, and measured figures are in the runs table.
