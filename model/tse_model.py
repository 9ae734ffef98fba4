"""Reference model of tse_top at the stream ports, revision 0 or 1.

The model takes input beats in order and gives the output beats bit for bit. It is untimed: the input decoder and the
sequencer run as two processes that wait on the valid flags, the run queue and the descriptors in use, which makes
the output independent of timing for every host that waits for quiet before it asks for status. Reads of a word that
was never written, or whose content a reset or BIST left unknown, raise ModelError, so a case that leans on stale
memory is caught when it is generated.

While the host holds the output stalled, status beats are sampled only when it releases the output, and a strip
starts only while fewer than four strips started during the stall. A case that stalls the output therefore makes its
first packet longer than the output FIFO and register hold, so that no strip's last word is read from the queue before
the release, or changes nothing between a status beat and the release.
"""

from dataclasses import dataclass, field

import numpy as np

MAC_ROWS = 8
REVISION = 1
STRIP_ENDS = 4
TILES = 4
COLUMNS = 4
WORDS = 256
HALF_WORDS = 128

PACKET_CONFIG = 0
PACKET_BUFFER = 1
PACKET_WEIGHT = 2
PACKET_RESERVED = 3

OUT_RESULT = 0
OUT_STATUS = 1
OUT_ABORT = 2

BANK_ACT0 = 0
BANK_ACT1 = 1
BANK_HIST_P = 2
BANK_HIST_N = 3

SOURCE_ACT = 0
SOURCE_P = 1
SOURCE_N = 2

ADDRESS_RUN = 0x20
ADDRESS_STATUS = 0x21

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Beat:
    tuser: int
    tlast: int
    data: int


@dataclass(frozen=True)
class Output:
    beat: Beat
    status: bool = False


class TargetFree:
    """The wait of a write packet at its header for its target's valid flag to clear."""

    def __init__(self, guard):
        self.guard = guard

    def __call__(self):
        return not self.guard()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word_bytes(word, count):
    return [signed(word >> (8 * index), 8) for index in range(count)]


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


@dataclass(frozen=True)
class Layer:
    kernel: int
    groups: int
    out_groups: int
    width: int
    height: int
    sources: tuple
    base_p: tuple
    base_n: tuple
    scale: int
    shift: int
    relu: bool
    zero_point: int

    @classmethod
    def decode(cls, shape, strip, source, hist_p, hist_n, requant):
        groups = (shape >> 8) & 0x1F
        return cls(kernel=3 if shape & 1 else 1, groups=groups, out_groups=(shape >> 16) & 0x1F,
                   width=strip & 0x1F, height=(strip >> 8) & 0x1F,
                   sources=tuple((source >> (2 * group)) & 3 for group in range(min(groups, 16))),
                   base_p=(hist_p & 0xFF, (hist_p >> 8) & 0xFF), base_n=(hist_n & 0xFF, (hist_n >> 8) & 0xFF),
                   scale=requant & 0xFFFF, shift=(requant >> 16) & 0x3F, relu=bool((requant >> 23) & 1),
                   zero_point=signed(requant >> 24, 8))

    @property
    def padded_width(self):
        return self.width + self.kernel - 1

    @property
    def padded_height(self):
        return self.height + self.kernel - 1

    @property
    def padded_pixels(self):
        return self.padded_width * self.padded_height

    @property
    def pairs(self):
        return self.width * self.height // 2

    @property
    def issues_per_pair(self):
        return 2 * self.kernel * self.kernel * self.groups

    def count(self, source):
        return sum(1 for value in self.sources if value == source)

    def rank(self, group):
        return sum(1 for value in self.sources[:group] if value == self.sources[group])

    def legal(self):
        if not (1 <= self.groups <= 16 and 1 <= self.out_groups <= 16):
            return False
        if self.width % 2 or not 2 <= self.width <= 16 or not 1 <= self.height <= 16:
            return False
        if self.kernel * self.kernel * self.groups > HALF_WORDS:
            return False
        if self.padded_pixels * self.groups > WORDS:
            return False
        if 3 in self.sources:
            return False
        for source, bases in ((SOURCE_P, self.base_p), (SOURCE_N, self.base_n)):
            used = self.count(source)
            if used and any(base + self.padded_pixels * used > WORDS for base in bases):
                return False
        return self.shift <= 47

    def uses(self, source):
        return self.count(source) > 0

    def span_floor(self):
        """Fewest core cycles from the first to the last MAC issue of a strip, both counted."""
        total = self.out_groups * self.pairs
        return (total - 1) * max(16, self.issues_per_pair) + self.issues_per_pair

    def requantize(self, acc):
        acc = signed(acc, 32)
        product = acc * self.scale
        if self.shift:
            product = (product + (1 << (self.shift - 1))) >> self.shift
        if self.relu:
            product = max(product, 0)
        return max(-128, min(127, product + self.zero_point))


@dataclass
class Strip:
    layer_index: int
    layer: Layer
    buffer: int
    slot: int
    notify: bool = False
    group: int = 0
    beats: int = 0


@dataclass
class Memory:
    """Word contents with None for unknown words."""

    words: list = field(default_factory=lambda: [None] * WORDS)

    def write(self, address, value):
        self.words[address % WORDS] = value

    def read(self, address, what):
        value = self.words[address]
        if value is None:
            raise ModelError(f"{what} word {address} is read before it is written")
        return value

    def forget(self, address):
        self.words[address % WORDS] = None

    def forget_all(self):
        self.words = [None] * WORDS


class TseModel:
    def __init__(self, revision=REVISION):
        self.revision = revision
        self.tile_memory = [[Memory() for bank in range(4)] for tile in range(TILES)]
        self.weight_low = Memory()
        self.weight_high = Memory()
        self.output = []
        self.core_reset()

    def core_reset(self):
        self.registers = [0] * 32
        self.act_valid = [False, False]
        self.hist_valid = {BANK_HIST_P: [False, False], BANK_HIST_N: [False, False]}
        self.weight_valid = [False, False]
        self.half = 0
        self.running = None
        self.queued = None
        self.err_desc = self.err_type = self.err_addr = self.err_order = False
        self.strips_done = 0
        self.last_span = 0
        self.status_pending = False
        self.stalled = False
        self.stall_starts = 0
        self.deferred = []
        self.last_finished = None

    def stream_reset(self, completed=True):
        """Ends the running and the queued strip, whose words are dropped, and clears the valid flags and the half
        pointer. Strips that the model has completed keep their output, and the case drops the rest of the packet open
        in the core at the reset by its marker.

        The model completes a strip as soon as its input is there, so the case states whether the strip that the model
        completed last had made its last MAC issue when the reset came. If not, it was still running: it is ended, and
        the strip count and span go back to their values before it. Its packet and notify beat must then lie ahead of
        the case's marker.
        """
        if not completed:
            if self.last_finished is None:
                raise ModelError("no completed strip for the stream reset to end")
            strip, self.strips_done, self.last_span = self.last_finished
            if strip.notify and self.deferred:
                raise ModelError("a strip ended by a stream reset has its notify beat waiting for the output")
        self.last_finished = None
        self.running = None
        self.queued = None
        self.act_valid = [False, False]
        self.hist_valid = {BANK_HIST_P: [False, False], BANK_HIST_N: [False, False]}
        self.weight_valid = [False, False]
        self.half = 0
        self._send_status()

    # output stall

    def stall_output(self):
        if self.running is not None or self.queued is not None:
            raise ModelError("an output stall starts with the sequencer idle")
        self.stalled = True
        self.stall_starts = 0
        self.deferred = []

    def release_output(self):
        """Samples the status beats that waited for the output, in order, then lets the held strips start."""
        for index in self.deferred:
            self.output[index] = Output(Beat(OUT_STATUS, 1, self.status_word()), status=True)
            self._clear_errors()
        self.deferred = []
        self.stalled = False
        self.settle()

    def bist(self):
        if self.running or self.queued:
            raise ModelError("BIST requested while a strip is running or queued")
        for tile in self.tile_memory:
            for memory in tile:
                memory.forget_all()
        self.weight_low.forget_all()
        self.weight_high.forget_all()
        self.act_valid = [False, False]
        self.hist_valid = {BANK_HIST_P: [False, False], BANK_HIST_N: [False, False]}
        self.weight_valid = [False, False]
        self.half = 0

    def feed(self, beats):
        """Executes whole packets; a trailing packet without tlast is an error."""
        packet = []
        for beat in beats:
            packet.append(beat)
            if beat.tlast:
                self._execute(self._decode(packet))
                packet = []
        if packet:
            raise ModelError("input ends inside a packet")

    def forget_packet(self, beats):
        """A packet cut by a reset: every word that it addresses is left unknown."""
        header = beats[0]
        if header.tuser == PACKET_BUFFER:
            tile, bank = header.data & 3, (header.data >> 2) & 3
            address = (header.data >> 8) & 0xFF
            for offset in range(2 * (len(beats) - 1)):
                self.tile_memory[tile][bank].forget(address + offset)
        elif header.tuser == PACKET_WEIGHT:
            half, word = header.data & 1, (header.data >> 8) & 0x7F
            for offset in range((len(beats) - 1 + 1) // 2):
                address = HALF_WORDS * half + (word + offset) % HALF_WORDS
                self.weight_low.forget(address)
                self.weight_high.forget(address)

    def settle(self):
        while self._step():
            pass

    def status_word(self):
        word = int(self.err_desc) | int(self.err_type) << 1 | int(self.err_addr) << 2 | int(self.err_order) << 3
        word |= int(self.act_valid[0]) << 4 | int(self.act_valid[1]) << 5
        word |= int(self.hist_valid[BANK_HIST_P][0]) << 6 | int(self.hist_valid[BANK_HIST_P][1]) << 7
        word |= int(self.hist_valid[BANK_HIST_N][0]) << 8 | int(self.hist_valid[BANK_HIST_N][1]) << 9
        word |= int(self.weight_valid[0]) << 10 | int(self.weight_valid[1]) << 11
        word |= int(self.running is not None or self.queued is not None) << 12
        word |= (self.last_span & MASK32) << 32
        word |= (self.strips_done & MASK32) << 64
        word |= MAC_ROWS << 96
        word |= self.revision << 104
        return word

    # input decoder

    def _execute(self, process):
        for condition in process:
            while not condition():
                if self._step():
                    continue
                # a write whose target only a later packet can free, while a strip waits for input, is dropped
                if isinstance(condition, TargetFree) and (self.running is not None or self.queued is not None):
                    process.close()
                    self.err_order = True
                    self.settle()
                    return
                raise ModelError("a packet waits for a flag that only a later packet can release")
        self.settle()

    def _decode(self, packet):
        header = packet[0]
        if header.tuser == PACKET_CONFIG:
            for beat in packet:
                yield from self._config(beat.data & 0xFF, (beat.data >> 32) & MASK32)
        elif header.tuser == PACKET_BUFFER:
            yield from self._buffer_write(header.data, packet[1:])
        elif header.tuser == PACKET_WEIGHT:
            yield from self._weight_write(header.data, packet[1:])
        else:
            self.err_type = True

    def _config(self, address, value):
        if address < 32:
            layer, offset = divmod(address, 8)
            if offset < 6:
                yield lambda: not self._layer_in_use(layer)
                self.registers[address] = value
        elif address == ADDRESS_RUN:
            yield lambda: self.queued is None
            self._run(value)
        elif address == ADDRESS_STATUS:
            self.settle()
            self.status_pending = True
            self._send_status()
        else:
            self.err_addr = True

    def _buffer_write(self, header, beats):
        tile, bank, slot = header & 3, (header >> 2) & 3, (header >> 4) & 1
        mark, address = (header >> 5) & 1, (header >> 8) & 0xFF
        if bank < 2:
            guard = lambda: self.act_valid[bank]
        else:
            guard = lambda: self.hist_valid[bank][slot]
        yield TargetFree(guard)
        memory = self.tile_memory[tile][bank]
        for beat in beats:
            memory.write(address, beat.data & MASK64)
            memory.write(address + 1, (beat.data >> 64) & MASK64)
            address = (address + 2) % WORDS
        if mark:
            if bank < 2:
                self.act_valid[bank] = True
            else:
                self.hist_valid[bank][slot] = True

    def _weight_write(self, header, beats):
        half, mark, word = header & 1, (header >> 1) & 1, (header >> 8) & 0x7F
        yield TargetFree(lambda: self.weight_valid[half])
        for index, beat in enumerate(beats):
            address = HALF_WORDS * half + word
            if index % 2 == 0:
                self.weight_low.write(address, beat.data & MASK128)
            else:
                self.weight_high.write(address, beat.data & MASK128)
                word = (word + 1) % HALF_WORDS
        if mark:
            self.weight_valid[half] = True

    # sequencer

    def _layer(self, index):
        base = 8 * index
        return Layer.decode(*self.registers[base:base + 6])

    def _layer_in_use(self, index):
        return any(strip is not None and strip.layer_index == index for strip in (self.running, self.queued))

    def _run(self, value):
        index, buffer, slot = value & 3, (value >> 2) & 1, (value >> 3) & 1
        notify = self.revision >= 1 and bool((value >> 4) & 1)
        layer = self._layer(index)
        if not layer.legal():
            self.err_desc = True
            return
        self.queued = Strip(index, layer, buffer, slot, notify)

    def _ready(self, strip):
        if not self.act_valid[strip.buffer]:
            return False
        return all(self.hist_valid[bank][strip.slot] for bank, source in ((BANK_HIST_P, SOURCE_P), (BANK_HIST_N, SOURCE_N))
                   if strip.layer.uses(source))

    def _step(self):
        if self.running is None:
            if self.queued is None or not self._ready(self.queued):
                return False
            if self.stalled:
                if self.stall_starts == STRIP_ENDS:
                    return False
                self.stall_starts += 1
            self.running, self.queued = self.queued, None
            return True
        strip = self.running
        if not self.weight_valid[self.half]:
            return False
        self._compute_group(strip, self.half)
        self.weight_valid[self.half] = False
        self.half ^= 1
        strip.group += 1
        if strip.group == strip.layer.out_groups:
            self._finish(strip)
        return True

    def _finish(self, strip):
        self.last_finished = (strip, self.strips_done, self.last_span)
        self.act_valid[strip.buffer] = False
        for bank, source in ((BANK_HIST_P, SOURCE_P), (BANK_HIST_N, SOURCE_N)):
            if strip.layer.uses(source):
                self.hist_valid[bank][strip.slot] = False
        self.strips_done = (self.strips_done + 1) & MASK32
        self.last_span = strip.layer.span_floor()
        self.running = None

        # a STATUS write that waits for this packet's end is answered by its notify beat
        if strip.notify:
            self.status_pending = True
        self._send_status()

    def _send_status(self):
        open_packet = self.running is not None and self.running.beats
        if self.status_pending and not open_packet:
            if self.stalled:
                self.deferred.append(len(self.output))
                self.output.append(Output(None, status=True))
            else:
                self.output.append(Output(Beat(OUT_STATUS, 1, self.status_word()), status=True))
                self._clear_errors()
            self.status_pending = False

    def _clear_errors(self):
        self.err_desc = self.err_type = self.err_addr = self.err_order = False

    # datapath

    def _activation(self, tile, strip, pixel, group):
        layer = strip.layer
        source = layer.sources[group]
        if source == SOURCE_ACT:
            return self.tile_memory[tile][strip.buffer].read(pixel * layer.groups + group, f"tile {tile} buffer {strip.buffer}")
        bank, bases, count = ((BANK_HIST_P, layer.base_p, layer.count(SOURCE_P)) if source == SOURCE_P
                              else (BANK_HIST_N, layer.base_n, layer.count(SOURCE_N)))
        address = bases[strip.slot] + pixel * count + layer.rank(group)
        return self.tile_memory[tile][bank].read(address, f"tile {tile} bank {bank}")

    def _weights(self, layer, half):
        """Weights as [tap, group, row, column]."""
        taps = layer.kernel * layer.kernel
        table = np.zeros((taps, layer.groups, MAC_ROWS, COLUMNS), dtype=np.int64)
        for tap in range(taps):
            for group in range(layer.groups):
                address = HALF_WORDS * half + tap * layer.groups + group
                word = self.weight_low.read(address, "weight") | self.weight_high.read(address, "weight") << 128
                values = word_bytes(word, 32)
                for column in range(COLUMNS):
                    for row in range(MAC_ROWS):
                        table[tap, group, row, column] = values[8 * column + row]
        return table

    def _tile_sums(self, tile, strip, weights):
        """Accumulators as [output pixel index, column] in raster order."""
        layer = strip.layer
        taps = layer.kernel * layer.kernel
        sums = np.zeros((layer.width * layer.height, COLUMNS), dtype=np.int64)
        for y in range(layer.height):
            for x in range(layer.width):
                operands = np.zeros((taps, layer.groups, MAC_ROWS), dtype=np.int64)
                for ky in range(layer.kernel):
                    for kx in range(layer.kernel):
                        pixel = (y + ky) * layer.padded_width + x + kx
                        for group in range(layer.groups):
                            operands[ky * layer.kernel + kx, group] = word_bytes(self._activation(tile, strip, pixel, group), 8)
                sums[y * layer.width + x] = np.einsum("tgr,tgrc->c", operands, weights)
        return sums

    def _compute_group(self, strip, half):
        layer = strip.layer
        weights = self._weights(layer, half)
        outputs = [[[layer.requantize(int(acc)) for acc in pixel] for pixel in self._tile_sums(tile, strip, weights)]
                   for tile in range(TILES)]
        for pair in range(layer.pairs):
            for beat_index in range(2):
                values = []
                for byte in range(16):
                    tile = 2 * beat_index + byte // 8
                    column = (byte // 2) % 4
                    pixel = 2 * pair + byte % 2
                    values.append(outputs[tile][pixel][column])
                last = strip.group == layer.out_groups - 1 and pair == layer.pairs - 1 and beat_index == 1
                self.output.append(Output(Beat(OUT_RESULT, int(last), pack_bytes(values))))
                strip.beats += 1
