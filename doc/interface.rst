Killyleagh-TSE interface
========================

This manual gives what is seen at the ports of ``tse_top`` and ``tse_tile``: signals, packet formats, configuration
registers, the timing of the tile boundary, resets, memory BIST and the test access port. A testbench that drives the
top's ports and checks its outputs needs nothing else. Numbers are decimal unless written with a ``0x`` prefix, bits
are numbered from 0 at the least significant end, and every multi-byte field is little-endian.

Two revisions of the top are specified. Revision 0 is the top of releases 1.0 to 1.2. Revision 1 is made from it by a
metal-only change and adds the notify beat and the revision field of the status beat. Text marked "revision 1" holds
for revision 1 alone, and everything else holds for both. The tile is the same in both.

The 1.2 GHz grade has revision 1's function with ``core_clk`` at 1.2 GHz (0.833 ns). Everything that holds for
revision 1 holds for it, with figures in core cycles as given, so software cannot tell the grades apart: the
``IDCODE`` and the status beat's ``revision`` field are revision 1's.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - core clock, 1.1 GHz, or 1.2 GHz in the 1.2 GHz grade
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``axis_clk``
     - in
     -
     - stream clock, 800 MHz, asynchronous to ``core_clk``
   * - ``axis_rst_n``
     - in
     - async
     - stream reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - ``axis_clk``
     - input beat
   * - ``s_axis_tuser[1:0]``
     - in
     - ``axis_clk``
     - input packet type, read from the first beat of a packet
   * - ``s_axis_tlast``
     - in
     - ``axis_clk``
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - ``axis_clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - ``axis_clk``
     - input beat accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata[127:0]``
     - out
     - ``axis_clk``
     - output beat
   * - ``m_axis_tuser[1:0]``
     - out
     - ``axis_clk``
     - output beat type: 0 result, 1 status, 2 abort
   * - ``m_axis_tlast``
     - out
     - ``axis_clk``
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - ``axis_clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - ``axis_clk``
     - output beat taken when high together with ``m_axis_tvalid``
   * - ``jtag_tck``
     - in
     -
     - test clock, 50 MHz, asynchronous
   * - ``jtag_trst_n``
     - in
     - async
     - test reset, active low
   * - ``jtag_tms``
     - in
     - ``jtag_tck``
     - test mode select, sampled on the rising edge
   * - ``jtag_tdi``
     - in
     - ``jtag_tck``
     - test data in, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - test data out, changes on the falling edge, 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     -
     - scan test mode, 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs, 0 while ``scan_mode`` is 0

Both stream interfaces follow AXI4-Stream: a beat moves on a rising edge of ``axis_clk`` where valid and ready are
both high, a source never waits for ready before raising valid, and it holds data, user and last while valid is high
and ready is low. Every stream output comes straight from a register. While ``m_axis_tvalid`` is low, the other output
signals carry no meaning.

Input packets
-------------

A packet is one or more beats ending with ``s_axis_tlast``. Its type is ``s_axis_tuser`` of its first beat, which is
its header, and ``s_axis_tuser`` on later beats is ignored.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - content
   * - 0
     - configuration
     - every beat is one register write
   * - 1
     - buffer write
     - a header, then two 64-bit tile words a beat
   * - 2
     - weight write
     - a header, then two beats a 256-bit weight word
   * - 3
     - reserved
     - dropped up to its last beat; sets ``err_type``

A configuration beat writes bits [63:32] into the register at address bits [7:0]. Bits [31:8] and [127:64] are
ignored.

The buffer write header has these fields, and bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [1:0]
     - tile
     - tile 0 to 3
   * - [3:2]
     - bank
     - 0 activation buffer 0, 1 activation buffer 1, 2 history bank P, 3 history bank N
   * - [4]
     - slot
     - history slot whose valid flag guards the write (banks 2 and 3 only)
   * - [5]
     - mark
     - set the guarding valid flag after the last beat
   * - [15:8]
     - address
     - word address of the first word

Each following beat writes ``tdata[63:0]`` at the current address and ``tdata[127:64]`` at the next one, and the
address advances by two a beat, modulo 256. The guarding flag is the buffer's own valid flag for banks 0 and 1 and the
valid flag of the named slot for banks 2 and 3. One flag serves all four tiles, so the host marks only the last of the
four tiles' packets for a buffer or slot. A packet of a header alone writes nothing and sets no flag. The host places
history words inside the slot's partition; the hardware does not check the address against it.

The weight write header has these fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - half
     - weight half 0 (words 0 to 127) or 1 (words 128 to 255)
   * - [1]
     - mark
     - set the half's valid flag after the last beat
   * - [14:8]
     - word
     - first word within the half

The following beats come in pairs: the first carries bits [127:0] of a weight word and the second bits [255:128].
The word advances by one a pair, modulo 128 within the half. A packet that ends after the first beat of a pair has
written the low half of that word and left its high half as it was. A weight packet of a header alone writes nothing
and sets no flag.

Tile words and weight words
---------------------------

An activation or history word holds the eight INT8 channels of one input-channel group at one pixel: channel
``8g + r`` is byte ``r``. A weight word holds the weights of one kernel tap and one input-channel group for one
output-channel group of four channels: byte ``8c + r`` is the weight from input channel ``8g + r`` to output channel
``4o + c``. All values are two's-complement INT8.

For a layer with kernel size ``k`` (1 or 3), ``G`` input-channel groups and a strip of ``W`` by ``H`` output pixels, the
padded strip is ``PW = W + k - 1`` by ``PH = H + k - 1`` pixels and padded pixel ``(py, px)`` has index
``i = py * PW + px``. Output pixel ``(y, x)`` of the strip reads padded pixel ``(y + ky, x + kx)`` for tap
``(ky, kx)``, where the tap number is ``t = ky * k + kx``.

.. list-table::
   :header-rows: 1

   * - memory
     - word address
   * - activation buffer
     - ``i * G + g``
   * - history bank P, slot ``s``
     - ``base_p[s] + i * nP + jP(g)``, where ``nP`` is the number of groups with source P and ``jP(g)`` the number of
       such groups below ``g``
   * - history bank N, slot ``s``
     - ``base_n[s] + i * nN + jN(g)``, alike
   * - weight half ``h``
     - ``128 * h + t * G + g``

Configuration registers
-----------------------

Four layer descriptors (``L`` = 0 to 3) occupy addresses ``8L + n``. Every register resets to 0, and a write to an
address not listed sets ``err_addr`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - fields
   * - ``8L + 0``
     - ``SHAPE``
     - [0] kernel 3x3 (0 for 1x1); [12:8] input groups ``G``; [20:16] output groups ``GO``
   * - ``8L + 1``
     - ``STRIP``
     - [4:0] strip width ``W``; [12:8] strip height ``H``
   * - ``8L + 2``
     - ``SOURCE``
     - [2g+1:2g] source of input group ``g``: 0 current activation buffer, 1 history bank P, 2 history bank N
   * - ``8L + 3``
     - ``HIST_P``
     - [7:0] ``base_p[0]``; [15:8] ``base_p[1]``
   * - ``8L + 4``
     - ``HIST_N``
     - [7:0] ``base_n[0]``; [15:8] ``base_n[1]``
   * - ``8L + 5``
     - ``REQUANT``
     - [15:0] scale (unsigned); [21:16] shift; [23] ReLU; [31:24] zero point (signed)
   * - ``0x20``
     - ``RUN``
     - [1:0] layer; [2] activation buffer; [3] history slot; [4] ``notify`` (revision 1, ignored in revision 0).
       Queues one strip.
   * - ``0x21``
     - ``STATUS``
     - any value: queues one status beat

Bits that the table does not list are ignored. Addresses ``8L + 6`` and ``8L + 7`` are reserved, written without
effect and never wait.

A write to ``RUN`` checks the named descriptor. It is legal when all of these hold, and otherwise the command is
dropped and ``err_desc`` is set:

- ``1 <= G <= 16`` and ``1 <= GO <= 16``
- ``W`` is even, ``2 <= W <= 16`` and ``1 <= H <= 16``
- ``k * k * G <= 128`` (the layer's weights fit a half)
- ``PW * PH * G <= 256`` (the padded strip fits an activation buffer)
- no group below ``G`` has source 3
- for each history bank that some group uses, ``base[s] + PW * PH * n <= 256`` for both slots
- shift at most 47

The sequencer holds one running strip and one queued strip. A ``RUN`` write while a strip is queued waits, and holds
the input stream, until the queued strip starts. A descriptor write waits in the same way while the running or the
queued strip uses that descriptor.

Computation
-----------

A strip of layer ``L`` computes, in each of the four tiles, every output pixel of its strip for every output-channel
group ``o < GO``:

``acc(o, c, y, x) = sum over t, g, r of act(y + ky, x + kx, 8g + r) * w(t, g, o, c, r)``

as a 32-bit two's-complement sum, where ``act`` is read from the activation buffer named by ``RUN`` for groups of
source 0 and from history slot ``s`` of bank P or N for the others. The requantizer then gives each output byte:

1. ``p = acc * scale`` (48 bits, signed)
2. ``q = (p + 2^(shift - 1)) >> shift`` (arithmetic shift; no rounding term when shift is 0)
3. ``q = max(q, 0)`` when ReLU is set
4. ``v = q + zero_point``, saturated to the range -128 to 127

Loop order is output-channel group, then pixel pair, then tap, then input group, and the two pixels of a pair take
alternate cycles with one weight word. Pairs are two horizontally adjacent pixels ``(y, x)`` and ``(y, x + 1)`` with
``x`` even, in raster order. A pair takes ``2 * k * k * G`` core cycles, or 16 if that is fewer. A pair issues its
last weight word 16 or more cycles after the pair before it issued its own, also across strips, and its other weight
words as soon as they can issue.

A strip starts when its activation buffer is valid, and for each history bank that the layer uses, its slot is valid.
Output-channel group ``o`` uses the weight half that the sequencer's half pointer names, which is 0 after reset and
after BIST and toggles at the end of every output-channel group. The group waits until that half is valid, and its
valid flag is cleared after its last read. After the strip's last read, the activation buffer's flag and the flags of
the history slots that it used are cleared. A pair is issued only when its two result beats fit in the output queue.
The output queue keeps the ends of four strips, so a strip starts only while fewer than four earlier strips have
started whose last result word has not yet been read from the queue. A strip completes at its last MAC issue, and the
status beat's strip count and span count it from then.

Output packets
--------------

.. list-table::
   :header-rows: 1

   * - ``m_axis_tuser``
     - packet
     - content
   * - 0
     - result
     - one packet a strip, ``2 * GO * pairs`` beats, ``m_axis_tlast`` on the last
   * - 1
     - status
     - one beat with ``m_axis_tlast``, after a ``STATUS`` write or, in revision 1, after a ``notify`` strip's result
       packet
   * - 2
     - abort
     - one beat of zeros with ``m_axis_tlast``; closes a packet cut short by a core reset

A result packet gives, for each output-channel group and each pair in order, two beats: the first for tiles 0 and 1
and the second for tiles 2 and 3. Byte ``b`` of a beat is the output of tile ``2 * beat + b / 8``, channel
``4o + (b / 2) % 4`` and pixel ``b % 2`` of the pair (integer division).

A status beat is sent at the first packet boundary of the output after a write to ``STATUS``, and writes made while one
is waiting give one beat. A packet whose words are being discarded after a stream reset does not delay it. Its fields
are sampled in the cycle in which it is sent, and the error flags that it reports are cleared in the same cycle. An
error that arises in that cycle or later is not in the beat and stays set for the next one.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - ``err_desc``: a ``RUN`` named an illegal descriptor
   * - [1]
     - ``err_type``: a packet of type 3 arrived
   * - [2]
     - ``err_addr``: a configuration write to an unlisted address
   * - [3]
     - ``err_order``: a write packet was dropped because only data behind it could free its target (see "Requests
       that meet")
   * - [5:4]
     - activation buffer valid flags (buffer 1, buffer 0)
   * - [7:6]
     - history bank P slot valid flags (slot 1, slot 0)
   * - [9:8]
     - history bank N slot valid flags (slot 1, slot 0)
   * - [11:10]
     - weight half valid flags (half 1, half 0)
   * - [12]
     - a strip is running or queued
   * - [13]
     - memory BIST running
   * - [63:32]
     - core cycles from the first to the last MAC issue of the last completed strip, both counted, or 0 before the
       first
   * - [95:64]
     - strips completed since reset, modulo 2^32
   * - [103:96]
     - MAC rows per tile (``MAC_ROWS``)
   * - [111:104]
     - ``revision``: 1 in revision 1, 0 in revision 0

Other bits are 0.

Notify beats
~~~~~~~~~~~~

In revision 1 a strip whose ``RUN`` write has ``notify`` set is followed in the output by a status beat of its own,
its notify beat. The notify beat is sent directly after the strip's last result beat, with no other beat between them.
It is a status beat in every other respect: its fields are sampled when it is sent, and the error flags that it
reports are then cleared. A status beat is sent, and sampled, in the cycle after the beat before it has entered the
output FIFO, or at once when the output is idle. A strip's last result beat leaves some 35 core cycles after its last
MAC issue, or later under back-pressure, so a notify beat's strip count and span can already include one or more
strips issued after its own, up to four of them. A notify beat therefore names its strip by its place in the output
alone, directly after that strip's result packet. A ``RUN`` without ``notify`` gives the output of revision 0, apart
from the ``revision`` field. ``IDCODE`` is the same in both revisions, and software reads the revision from a status
beat.

A packet is open in the core from the cycle its first beat enters the output FIFO until its last beat does, and open
at the port from the first beat that ``m_axis_tvalid`` presents until the beat with ``m_axis_tlast`` is presented. The
cases in which a notify beat meets another rule have these outcomes:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ``STATUS`` write waits while a ``notify`` strip's packet is open in the core
     - one status beat is sent, directly after the packet; it is the strip's notify beat and answers the write
   * - a ``STATUS`` write waits at the boundary ahead of a ``notify`` strip's packet
     - the write's status beat is sent first, then the packet, then its notify beat
   * - two ``notify`` strips in a row
     - each packet is followed by its own notify beat
   * - a ``RUN`` with ``notify`` names an illegal descriptor
     - the command is dropped and ``err_desc`` is set, as without ``notify``; no packet and no notify beat follow
   * - ``m_axis_tready`` is held low while later strips complete
     - nothing is dropped or merged: the packets leave in strip order when the stream resumes, each ``notify`` strip's
       packet followed by its notify beat
   * - a core reset while a ``notify`` strip's packet is open at the port
     - the beat in the output register is kept, one abort beat closes the packet, and no notify beat is sent
   * - a core reset before a ``notify`` strip's packet is open at the port
     - nothing more of the strip is sent, neither packet nor notify beat
   * - a core reset after a ``notify`` strip's last result beat has reached the output register
     - the packet ends with ``m_axis_tlast``; its notify beat is sent only if it has reached the output register too
   * - a stream reset while a completed ``notify`` strip's packet is open in the core
     - the rest of the packet is discarded, and the notify beat is sent as the first beat after the stream reset
   * - a stream reset before a completed ``notify`` strip's packet is open in the core
     - the packet and its notify beat are sent in full after the stream reset
   * - a stream reset while a ``notify`` strip runs or is queued
     - the strip is ended, and neither its packet nor its notify beat is sent
   * - a stream reset after a ``notify`` strip's last result beat has entered the output FIFO
     - beats still in the FIFO or the output register are flushed; the notify beat is flushed with them if it has
       entered the FIFO, and is otherwise sent as the first beat after the stream reset
   * - both resets together
     - no notify beat and nothing more of the strip is sent, and the beats in the output FIFO and the output
       register are flushed; at most one abort beat follows, as the order of the two resets gives it
   * - a BIST start request while a notify beat waits to be sent
     - the request is refused, because the output queue is not empty until the beat has entered the output FIFO
   * - a ``notify`` strip after a BIST
     - its notify beat follows its packet as before

Outside a stream reset, the output tells a host which strips have completed: result packets leave in strip order, a
complete packet ends with ``m_axis_tlast``, an abort beat marks a packet that a core reset cut short, and a notify beat
follows only its own strip's packet. A stream reset flushes the output FIFO and the output register, so the output
around it cannot be placed by position. A status beat that arrives after a stream reset and before the first complete
packet names no strip, and error flags that a flushed beat reported are lost with it. After a stream reset the host
writes ``STATUS`` until a status beat reports no strip running or queued (bit [12] at 0). Its strip count then gives
the strips completed since the core reset. A strip among them whose packet and notify beat the host has not received
in full was lost to the stream reset, and every later strip was ended by it. The host sends each of these strips
again with its ``RUN`` write and all its buffer, history and weight packets, the first weight packet to half 0.

Requests that meet
------------------

- A buffer write packet waits at its header, holding the input stream, while its guarding valid flag is set, so a
  buffer or slot that a strip will read is never written. The host writes the idle buffer and the idle slot.
- A weight write packet waits at its header while its half is valid. Within a weight bank, reads and writes take
  alternate core cycles, so a write never delays a read.
- A write into a history bank while the other slot of the same bank is read is scheduled by the sequencer into a cycle
  with no read of that bank. The order of such writes against reads is free, because they never touch the same slot.
- Packets of one type are executed in arrival order, and one packet finishes before the next starts.
- Two history packets for one slot are both executed in order; the host must mark only the last.
- A BIST start request is refused unless the sequencer is idle, both stream FIFOs and the output queue are empty and no
  input packet is open. The output queue is empty only with no word on its way from it to the output FIFO and no
  status beat waiting. A beat held in the stream output register does not count. It stays there through the run and
  is sent when taken. The stream input is held off at every request, and the idle conditions are checked once the
  hold is acknowledged. A refused request then releases the input and changes nothing else.
- Packets are executed in arrival order, so a packet that waits holds every packet behind it. Progress is guaranteed
  when the host sends, for one strip after another, the strip's ``RUN`` write, then its buffer and history packets,
  then the weight packets of its output-channel groups in order. Within that order the weights of group ``o + 1`` can
  be sent while group ``o`` runs, and the next strip's buffer and history data while the current strip runs, which
  keeps the array busy.
- A write packet whose target only data behind it can free is dropped. When the decoder has waited at a buffer or
  weight write header because the target's valid flag is set, and the sequencer has waited in the same cycles for a
  flag that only an input packet can set, for 64 consecutive core cycles, the packet is dropped up to and including
  its last beat and ``err_order`` is set. Nothing of the packet is written and no flag changes. The sequencer waits
  for input while no strip is running and a queued strip cannot start because its activation buffer or one of its
  history slots is not valid, and while the running strip's next output-channel group waits for its weight half. A wait for output queue
  space, for a strip end in the output queue or for the output stream never counts, because the output drains without
  input.
- A configuration write that waits, and a write packet that waits while no strip is queued or running, are never
  dropped. They hold the input stream until they are released or a reset ends them.

Resets
------

Each functional reset is synchronized by ``tse_reset_sync`` into every domain that it clears, for its assertion and
its release, and acts there as a synchronous reset. Only the TAP controller, the instruction register, the
``jtag_tdo`` register and the ``MBIST_CTRL`` start request are reset asynchronously, by ``jtag_trst_n``, which reaches
them without a synchronizer for both its assertion and its release. The other TCK registers take ``jtag_trst_n``
through ``tse_reset_sync``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - behaviour
   * - ``core_rst_n``
     - 16 cycles of ``core_clk`` and 16 of ``axis_clk``
     - The stream side drops ``s_axis_tready`` within 3 cycles of ``axis_clk`` and before the core's own reset takes
       effect. Both FIFOs are flushed, configuration, valid flags and errors return to reset values, and memory
       contents stay as they were. If an input packet was open on the stream side when the core reset arrived, beats
       are dropped up to and including the next ``s_axis_tlast`` once ``s_axis_tready`` rises again. Otherwise the
       next accepted beat is a header and its packet is executed. If an output packet was open, one abort beat closes
       it. A BIST run is aborted, busy, done and refused read 0, the fail flags keep the values that they showed, and
       a new run needs ``MBIST_CTRL`` written 0 and then 1. A done that a core reset follows within two cycles of
       ``jtag_tck`` may not be captured, and the run then reads as aborted.
   * - ``axis_rst_n``
     - 16 cycles of ``axis_clk`` and 16 of ``core_clk``
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall within 3 cycles of ``axis_clk`` and stay low. Both FIFOs are
       flushed. The core drops the input packet in progress, ends the running and the queued strip, forgets a ``RUN``
       under check, and clears the activation, history and weight valid flags and the half pointer. An ended strip
       issues nothing more, is not counted as completed and has no notify beat. The core discards the rest of the
       output packet in progress and every word of the ended strips, including words computed later. The discarded
       words are read from the output queue in order and dropped, so they free the queue as sent words do, and a
       strip queued after the reset starts once they are. Strips that completed before the reset keep their
       packets. Configuration, error flags, the strip count and memory contents are kept, and a BIST run
       goes on. The next input beat is a header and the next output beat starts a packet.
   * - ``jtag_trst_n``
     - none for the TAP controller, the instruction register and ``MBIST_CTRL``; 3 cycles of ``jtag_tck`` to clear
       the other TCK registers
     - The TAP controller goes to Test-Logic-Reset, the instruction register to ``IDCODE`` and the ``MBIST_CTRL``
       start request to 0 at once, with or without ``jtag_tck``. The start request seen by the core falls with it,
       so a running BIST is aborted even while ``jtag_tck`` is stopped.

An input packet is open on the stream side from its first accepted beat until its beat with ``s_axis_tlast`` is
accepted, and a stream reset closes it. At power-up no packet is open, so in either release order the first accepted
beat is a header.

``s_axis_tready`` rises only after both the stream side and the core are out of reset, so a beat presented in the
first cycle after a release waits and is never lost. The number of cycles from a release to its rise is not
specified. Every reset may be asserted in any cycle, and the two functional
resets may overlap in any way.

Because the release of ``jtag_trst_n`` is not synchronized, ``jtag_tms`` must be 1 while ``jtag_trst_n`` rises and at
any rising edge of ``jtag_tck`` less than half a TCK period (10 ns) after it. A rising edge that meets the release
then leaves the controller in Test-Logic-Reset whether or not it sees the reset. The controller follows ``jtag_tms``
from the first rising edge of ``jtag_tck`` after the release.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures ``0b0001``. Update-IR and Update-DR
load the instruction and ``MBIST_CTRL`` at the rising edge of ``jtag_tck`` that leaves the state, half a period after
the falling edge that IEEE 1149.1 names.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0b0001``
     - ``IDCODE``
     - 32 bits, ``0x0E5E1001``, selected after reset
   * - ``0b1000``
     - ``MBIST_CTRL``
     - 1 bit, the start request; captures its current value; 0 after ``jtag_trst_n`` and in Test-Logic-Reset
   * - ``0b1001``
     - ``MBIST_STATUS``
     - 23 bits, read only, captured in Capture-DR
   * - ``0b1111``
     - ``BYPASS``
     - 1 bit, captures 0
   * - other
     - ``BYPASS``
     -

Every data register shifts least significant bit first, from ``jtag_tdi`` towards ``jtag_tdo``.

.. list-table::
   :header-rows: 1

   * - ``MBIST_STATUS`` bits
     - field
   * - [0]
     - busy
   * - [1]
     - done
   * - [2]
     - refused
   * - [22:3]
     - fail flags of the 20 macros: ``4t + m`` for tile ``t`` and macro ``m`` (0 activation buffer 0, 1 activation
       buffer 1, 2 history bank P, 3 history bank N); 16 weight bank low, 17 weight bank high, 18 output queue even,
       19 output queue odd

Memory BIST
-----------

Writing 1 into ``MBIST_CTRL`` requests a BIST run. When the request reaches the core, the stream input is held off,
and the idle conditions of section "Requests that meet" are checked once the hold is acknowledged. With the top idle,
March C- runs over all 20 macros in parallel, once with a solid background and once with a checkerboard, in 5,120 core
cycles. Done rises no later than 5,200 core cycles after the request reaches the core. Busy is then 0, done is 1 and
the fail flags are valid, and a capture that shows done always carries the run's fail flags. When the top is busy,
refused is set, the input is released and nothing runs. The fail flags read 0 while a run is busy. Writing 0 into
``MBIST_CTRL`` clears done and refused, and keeps the fail flags until the next run starts.

A run destroys every memory's contents. When a start is accepted, the activation, history and weight valid flags,
the output queue pointers and the half pointer are cleared at once, before the first BIST write, and they stay clear
while any BIST engine runs. The start request falling during a run, by a write of 0 or by ``jtag_trst_n``, aborts it
and leaves them clear, with busy and done at 0. Nothing computed before a run is emitted after it.

Tile boundary
-------------

``MAC_ROWS`` is 8, so ``wgt_data`` is 256 bits. Every tile port is a register at the tile's edge, except ``clk``,
``scan_en`` and ``scan_mode``, which reach their pins directly, and the scan chain ends ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock; registered copy of the top's synchronized core reset
   * - ``iss_valid``
     - in
     - one MAC issue this cycle
   * - ``iss_addr[7:0]``
     - in
     - read address
   * - ``iss_src[1:0]``
     - in
     - macro read: 0 activation buffer 0, 1 activation buffer 1, 2 history bank P, 3 history bank N
   * - ``iss_pair``
     - in
     - pixel of the pair, selects the accumulator
   * - ``iss_first``
     - in
     - first term of the pixel: the accumulator loads the column sum
   * - ``iss_last``
     - in
     - last term of the pixel; with ``iss_pair`` high it hands the pair over
   * - ``wgt_data[255:0]``
     - in
     - weight word, byte ``8c + r`` for column ``c`` and row ``r``
   * - ``wr_valid``, ``wr_bank[1:0]``, ``wr_addr[7:0]``, ``wr_data[63:0]``
     - in
     - one word write into the macro that ``wr_bank`` names, coded as ``iss_src``
   * - ``drn_req``
     - in
     - one-cycle drain request
   * - ``drn_valid``, ``drn_data[63:0]``
     - out
     - drain beat: accumulator of pixel 1 in [63:32], pixel 0 in [31:0]; ``drn_data`` is 0 while not valid
   * - ``bist_start``
     - in
     - BIST request level
   * - ``bist_done``, ``bist_fail[3:0]``
     - out
     - BIST done level and fail flags, bit ``m`` for macro ``m``
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan

Edges are counted from edge ``T``, at which the top's issue register loads an issue. The write bus has the same timing
as the issue bus, and the top never writes and reads one macro in the same cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - tile
   * - ``T - 1``
     - weight bank address register (issues with ``iss_pair`` 0 only)
     -
   * - ``T``
     - issue and write registers; weight macros clocked
     -
   * - ``T + 1``
     - weight broadcast register (held for two cycles)
     - E0: issue and write edge registers
   * - ``T + 2``
     -
     - E1: tile macro clocked; weight input register
   * - ``T + 3``
     -
     - E2: activation operands (one copy per column) and weight operands
   * - ``T + 4``
     -
     - E3: products
   * - ``T + 5``
     -
     - E4: column sums
   * - ``T + 6``
     - drain request register of tile 0
     - E5: accumulator
   * - ``T + 7``
     -
     - hand-off: the eight accumulators move to the shadow registers

The table follows one issue. The hand-off at ``T + 7`` follows an issue with ``iss_last`` and ``iss_pair`` high. For the
pair handed over by an issue at ``T``, the top raises ``drn_req`` of tile ``j`` at edge ``T + 6 + 4j``, and tile ``j``
loads drain beat ``b`` (column ``b``) into its output register at edge ``T + 8 + 4j + b``. Tile 3's last beat is loaded
at ``T + 23``, the same edge as the next hand-off at the shortest pair of 16 cycles, and so reads the shadow registers
before they change. The weight banks are read at edges of one parity and written at the other.

``bist_start`` high starts the tile's March C- run over its four macros; ``bist_done`` rises at its end and stays high
with ``bist_fail`` until ``bist_start`` falls. ``bist_start`` falling during a run aborts it.
