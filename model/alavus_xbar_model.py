from collections import deque

from coding import (
    DECODE, K28_5, NEGATIVE, SCRAMBLER_SEED, decode_dword, encode_dword, encode_symbol,
    scrambler_step,
)

# PRIMITIVES AND SIZES
ALIGN = 0x7B4A4ABC
SOF_SAS = 0xF0F018BC
EOF_SAS = 0x9AF018BC
SOF_SATA = 0x3737B57C
EOF_SATA = 0xD5D5B57C
FRAME_REGISTERS = (SOF_SAS, EOF_SAS, SOF_SATA, EOF_SATA)

INJECT_DEPTH = 12
LOOP_WORDS = 3
FIXED_PIPELINE = 15

OP_INSERT = 0
OP_SUBSTITUTE = 1
OP_DROP = 2
OP_DUPLICATE = 3
OP_LANE_DROP = 4
OP_BURST = 5
OP_WAIT = 6
OP_NOP = 7

BURST_COUNT = 6
BURST_CYCLES = 107
GAP_CYCLES = {0: 320, 1: 107, 2: 960, 3: 320}

COMMAS = {encode_symbol(K28_5, True, running)[0] for running in (0, 1)}


def stream_word(dword, primitive=False, code_error=False):
    return (dword & 0xFFFFFFFF, bool(primitive), bool(code_error))


ALIGN_WORD = stream_word(ALIGN, True)


class Entry:
    """One sequence entry as the 64-bit memory word holds it."""

    def __init__(self, dword=0, primitive=False, lanes=0, opcode=OP_NOP, run_end=False,
                 last=False, argument=0):
        self.dword = dword
        self.primitive = primitive
        self.lanes = lanes
        self.opcode = opcode
        self.run_end = run_end
        self.last = last
        self.argument = argument

    def pack(self):
        return (self.dword | (int(self.primitive) << 32) | (self.lanes << 33)
                | (self.opcode << 41) | (int(self.run_end) << 44) | (int(self.last) << 45)
                | (self.argument << 46))

    @classmethod
    def unpack(cls, value):
        return cls(value & 0xFFFFFFFF, bool((value >> 32) & 1), (value >> 33) & 0xFF,
                   (value >> 41) & 7, bool((value >> 44) & 1), bool((value >> 45) & 1),
                   (value >> 46) & 0xFFFF)

    def word(self):
        return stream_word(self.dword, self.primitive)


# RECEIVE LANE
class Aligner:
    def __init__(self):
        self.previous = None
        self.offset = None

    def push(self, word):
        symbols = [(word >> (10 * index)) & 0x3FF for index in range(4)]
        commas = [index for index, symbol in enumerate(symbols) if symbol in COMMAS]
        comma = commas[0] if commas else None
        offset = 0 if comma == 0 else self.offset
        delivered = None
        if offset == 0:
            delivered = symbols
        elif offset is not None:
            delivered = self.previous[offset:] + symbols[:offset]
        if comma is not None:
            self.offset = comma
        self.previous = symbols
        if delivered is None:
            return None
        return sum(symbol << (10 * index) for index, symbol in enumerate(delivered))

    @property
    def aligned(self):
        return self.offset is not None


class ReceiveLane:
    def __init__(self, frames=FRAME_REGISTERS):
        self.frames = list(frames)
        self.aligner = Aligner()
        self.running = NEGATIVE
        self.scrambler = SCRAMBLER_SEED
        self.rx_dwords = 0
        self.code_errors = 0
        self.disparity_errors = 0

    def push(self, word):
        symbols = self.aligner.push(word)
        if symbols is None:
            return None
        dword, primitive, code_error, disparity_error, self.running = decode_dword(symbols, self.running)
        self.rx_dwords += 1
        self.code_errors += code_error
        self.disparity_errors += disparity_error
        if primitive:
            if dword in (self.frames[0], self.frames[2]):
                self.scrambler = SCRAMBLER_SEED
        else:
            mask, self.scrambler = scrambler_step(self.scrambler)
            dword ^= mask
        return stream_word(dword, primitive, code_error or disparity_error)


class SkewRing:
    def __init__(self, delay=0):
        self.ram = [None] * 256
        self.delay = None
        self.set_delay(delay)

    def set_delay(self, delay):
        if delay == self.delay:
            return
        self.delay = delay
        self.pointer = 0
        self.written = 0

    def push(self, word):
        if self.delay == 0:
            return word
        old = self.ram[self.pointer]
        self.ram[self.pointer] = word
        self.pointer = 0 if self.pointer == self.delay - 1 else self.pointer + 1
        self.written += 1
        return old if self.written > self.delay else None


# LINK ENCODER
class LinkEncoder:
    """Scrambles and encodes stream words, as a transmit lane and the far end do."""

    def __init__(self, frames=FRAME_REGISTERS):
        self.frames = list(frames)
        self.running = NEGATIVE
        self.scrambler = SCRAMBLER_SEED

    def send(self, word):
        dword, primitive, _ = word
        if primitive:
            if dword in (self.frames[0], self.frames[2]):
                self.scrambler = SCRAMBLER_SEED
        else:
            mask, self.scrambler = scrambler_step(self.scrambler)
            dword ^= mask
        symbols, self.running = encode_dword(dword, primitive, self.running)
        return symbols


# TRANSMIT LANE
class Pacer:
    def __init__(self, numerator=3, denominator=10):
        self.set(numerator, denominator)

    def set(self, numerator, denominator):
        self.numerator = numerator
        self.denominator = max(denominator, 1)
        self.accumulator = 0

    def step(self):
        self.accumulator += self.numerator
        if self.accumulator >= self.denominator:
            self.accumulator -= self.denominator
            return True
        return False


class TransmitLane:
    """The transmit lane from its FIFO stage on, one call of step() per cycle.

    step() takes the stream word that reaches the FIFO in this cycle (or None),
    the sequence entry that reaches the injection queue (or None) and whether
    the cycle is a slot. It returns None, or the stream word sent in the slot,
    and the electrical-idle request.
    """

    def __init__(self, depth, low=0, high=4, frames=FRAME_REGISTERS):
        self.depth = depth
        self.low = low
        self.high = high
        self.frames = list(frames)
        self.fifo = deque()
        self.queue = deque()
        self.in_frame = False
        self.inserted_frame = False
        self.cancelled_play = False
        self.armed = None
        self.wait = 0
        self.playing = deque()
        self.repeat = None
        self.idle = None
        self.idle_timer = 0
        self.burst_index = 0
        self.burst_gap = 0
        self.lane_drop = False
        self.tx_dwords = 0
        self.align_inserted = 0
        self.align_deleted = 0
        self.discarded = 0

    # QUEUE READ SIDE
    # A queued non-insert entry closes the run of inserts ahead of it.
    def _run(self):
        run = []
        for entry in self.queue:
            if entry.opcode != OP_INSERT:
                return run
            run.append(entry)
            if entry.run_end or len(run) == INJECT_DEPTH:
                return run
        return None

    def _start_idle(self, kind, cycles):
        self.idle = kind
        self.idle_timer = cycles
        self.fifo.clear()

    def _advance_queue(self, slot):
        if (self.idle is not None or self.playing or self.armed is not None or self.repeat is not None
                or self.lane_drop):
            return
        if not self.queue:
            return
        head = self.queue[0]
        if head.opcode == OP_WAIT:
            if not self.wait:
                self.wait = head.argument or 1
            self.wait -= 1
            if self.wait == 0:
                self.queue.popleft()
        elif head.opcode == OP_NOP:
            self.queue.popleft()
        elif head.opcode == OP_LANE_DROP:
            self.queue.popleft()
            self._start_idle("drop", head.argument or 65536)
        elif head.opcode == OP_BURST:
            self.queue.popleft()
            self.burst_index = 0
            self.burst_gap = GAP_CYCLES[head.argument & 3]
            self._start_idle("burst_on", BURST_CYCLES)
        elif head.opcode in (OP_SUBSTITUTE, OP_DROP, OP_DUPLICATE):
            anchored = bool(head.argument & 0x8000)
            count = head.argument & 0xFFF
            self.armed = {"entry": head, "anchored": anchored, "count": max(count, 1) if anchored else count,
                          "seen_sof": False, "seen": 0}
        elif slot and (self.inserted_frame or not self.in_frame):
            # Inside a frame that a run opened, the next run needs no frame gap and no room.
            run = self._run()
            if run is not None and (self.inserted_frame or len(self.fifo) + len(run) + 1 <= self.depth):
                for _ in run:
                    self.queue.popleft()
                self.playing.extend(entry.word() for entry in run)

    def _idle_tick(self):
        """Returns (electrical idle, burst slot allowed) for this cycle and steps the timers."""
        state = self.idle
        if state is None:
            return self.lane_drop, False
        self.idle_timer -= 1
        if state == "burst_on":
            if self.idle_timer == 0:
                self.idle = "burst_gap"
                self.idle_timer = self.burst_gap
            return False, True
        if self.idle_timer == 0:
            self.idle = None
            if state == "burst_gap":
                self.burst_index += 1
                if self.burst_index < BURST_COUNT:
                    self.idle = "burst_on"
                    self.idle_timer = BURST_CYCLES
        return True, False

    # FIFO READ SIDE
    def _offer(self, arrival):
        """Returns (word, fell through) as the read side offers it."""
        if self.fifo and len(self.fifo) >= self.low:
            return self.fifo.popleft(), False
        if not self.fifo and self.low == 0 and arrival is not None:
            return arrival, True
        self.align_inserted += 1
        return None, False

    def _is_sof(self, word):
        return word[1] and word[0] in (self.frames[0], self.frames[2])

    def _is_eof(self, word):
        return word[1] and word[0] in (self.frames[1], self.frames[3])

    def _target(self, word):
        armed = self.armed
        if armed["anchored"]:
            if not armed["seen_sof"]:
                armed["seen_sof"] = self._is_sof(word)
                return False
            if word[1]:
                return False
            armed["seen"] += 1
            return armed["seen"] == armed["count"]
        hit = armed["seen"] == armed["count"]
        armed["seen"] += 1
        return hit

    def _read(self, arrival):
        word, fell = self._offer(arrival)
        if word is None:
            return ALIGN_WORD, fell
        if self.armed is None or not self._target(word):
            return word, fell
        entry = self.armed["entry"]
        self.armed = None
        if entry.opcode == OP_DUPLICATE:
            # The entry stays at the head until the second copy has gone.
            self.repeat = word
            return word, fell
        self.queue.popleft()
        if entry.opcode == OP_SUBSTITUTE:
            return entry.word(), fell
        if fell:
            arrival = None
        following, fell_next = self._offer(arrival)
        return (following or ALIGN_WORD), fell or fell_next

    def step(self, arrival=None, entry=None, slot=False):
        if entry is not None:
            self.queue.append(entry)
        self._advance_queue(slot)
        stopped = self.idle is not None or self.lane_drop
        fill = len(self.fifo)
        idle, burst_on = self._idle_tick()
        sent = None
        fell = False
        if stopped:
            if slot and burst_on and not self.lane_drop:
                sent = ALIGN_WORD
        elif slot:
            if self.repeat is not None:
                sent, self.repeat = self.repeat, None
                self.queue.popleft()
            elif self.playing:
                sent = self.playing.popleft()
                if self._is_sof(sent) and not self.cancelled_play:
                    self.inserted_frame = True
                if not self.playing:
                    self.cancelled_play = False
            elif self.inserted_frame:
                self.align_inserted += 1
                sent = ALIGN_WORD
            else:
                sent, fell = self._read(arrival)
        if sent is not None:
            self.tx_dwords += 1
            if self._is_sof(sent):
                self.in_frame = True
            elif self._is_eof(sent):
                self.in_frame = False
                self.inserted_frame = False
        if arrival is not None and not fell:
            if stopped:
                self.discarded += 1
            elif arrival == ALIGN_WORD and fill >= self.high:
                self.align_deleted += 1
            else:
                self.fifo.append(arrival)
        return sent, idle

    def cancel(self):
        """Discards the queued entries that have not started and ends the stream's wait."""
        running = self.repeat is not None or self.wait
        head = self.queue[0] if running and self.queue else None
        self.queue.clear()
        if head is not None:
            self.queue.append(head)
        self.armed = None
        self.inserted_frame = False
        self.cancelled_play = bool(self.playing)

    def set_lane_drop(self, value):
        if value and not self.lane_drop:
            self.fifo.clear()
        self.lane_drop = value


# ARBITER
class Arbiter:
    """Grants stream words against the reported fill and its own recent grants."""

    def __init__(self, depth):
        self.depth = depth
        self.recent = deque([False] * LOOP_WORDS, maxlen=LOOP_WORDS)
        self.overflow = 0

    def offer(self, reported_fill, has_word):
        granted = has_word and reported_fill + sum(self.recent) < self.depth
        if has_word and not granted:
            self.overflow = min(self.overflow + 1, 0xFFFFFFFF)
        self.recent.appendleft(granted)
        return granted


# LATENCY
def slot_gap(numerator, denominator):
    """Longest distance between two slots of a pacing."""
    return -(-max(denominator, 1) // numerator)


def latency_bound(numerator, denominator, added_stages=0):
    wait = 0 if numerator >= denominator else slot_gap(numerator, denominator)
    return FIXED_PIPELINE + added_stages + wait


def worst_paced_latency(numerator, denominator, cycles=400):
    """Worst latency over every relative phase of a far end paced alike."""
    worst = 0
    for phase in range(denominator):
        far = Pacer(numerator, denominator)
        near = Pacer(numerator, denominator)
        for _ in range(phase):
            far.step()
        waiting = deque()
        for cycle in range(cycles):
            arrival = cycle if far.step() else None
            slot = near.step()
            if slot:
                if waiting:
                    sent = waiting.popleft()
                elif arrival is not None:
                    sent, arrival = arrival, None
                else:
                    sent = None
                if sent is not None:
                    worst = max(worst, cycle - sent)
            if arrival is not None:
                waiting.append(arrival)
    return FIXED_PIPELINE + worst
