#!/usr/bin/env python3
# ============================================================================
# concentrator_model.py : transaction-level reference model of the concentrator
# ============================================================================
# Crossing granularity only: FIFO latency, credits, port contention and uplink cycle timing are not modelled.

import argparse
import bisect
import json
import math
import sys
from dataclasses import dataclass, field

# ============================================================================
# Constants
# ============================================================================

LATE_GUARANTEE = 4
LATE_MAX       = 6
PREVIOUS_SPAN  = 8
SLOT_COUNT     = 8
OPEN_MAX       = 4
CANDIDATE_MAX  = 16
PAIR_DEPTH     = 6
TUBES          = 24
BUFFER_LIMIT   = 511
EVENT_BUFFER   = 1024
CYCLES_PER_BX  = 24.95 / 8.51

TYPE_EVENT_HEADER  = 24
TYPE_LAYER_HEADER  = 25
TYPE_READBACK      = 26
TYPE_EVENT_TRAILER = 28
TYPE_SL_TRAILER    = 30
TYPE_CANDIDATE     = 31

CMD_IDLE     = 0
CMD_BCR      = 1
CMD_ECR      = 2
CMD_CFG_HEAD = 3
CMD_CFG_DATA = 4

COMMAND_NAMES = {
    "idle":     CMD_IDLE,
    "bcr":      CMD_BCR,
    "ecr":      CMD_ECR,
    "cfg_head": CMD_CFG_HEAD,
    "cfg_data": CMD_CFG_DATA,
    "reserved": 5,
}

# Register maps: address -> (name, width, reset value, writable)
TOP_REGISTERS = {
    0x00: ("id",        16, 0xC0DE, False),
    0x01: ("latency",   11, 501,    True),
    0x02: ("orbit",     12, 3564,   True),
    0x03: ("control",   1,  1,      True),
    0x10: ("triggers",  16, 0,      False),
    0x11: ("withheld",  16, 0,      False),
    0x12: ("events",    16, 0,      False),
    0x13: ("truncated", 16, 0,      False),
    0x14: ("reserved",  16, 0,      False),
}

PARTITION_REGISTERS = {
    0x00: ("window",     5,  16,   True),
    0x01: ("t0",         10, 0,    True),
    0x02: ("tmax",       10, 500,  True),
    0x03: ("tolerance",  6,  8,    True),
    0x04: ("orbit",      12, 3564, True),
    0x05: ("layer_mask", 4,  0xF,  True),
    0x1C: ("cand_loss",  16, 0,    False),
    0x1D: ("truncated",  16, 0,    False),
}
for _layer in range(4):
    PARTITION_REGISTERS[0x10 + _layer] = (f"late{_layer}",     16, 0, False)
    PARTITION_REGISTERS[0x14 + _layer] = (f"overflow{_layer}", 16, 0, False)
    PARTITION_REGISTERS[0x18 + _layer] = (f"lag{_layer}",      16, 0, False)
    PARTITION_REGISTERS[0x20 + _layer] = (f"hits{_layer}",     16, 0, False)

WINDOW_SETTINGS = ("window", "t0", "tmax", "tolerance", "orbit")

# ============================================================================
# CRC-16 and word packing
# ============================================================================


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def crc16_words(words, crc=0xFFFF):
    for word in words:
        crc = crc16_bytes(word.to_bytes(4, "big"), crc)
    return crc


def hit_word(tube, bx, fine, width):
    return (tube << 27) | ((bx & 0xFFF) << 15) | ((fine & 0x1F) << 10) | (width & 0x3FF)


def unpack_hit(word):
    return (word >> 27) & 0x1F, (word >> 15) & 0xFFF, (word >> 10) & 0x1F, word & 0x3FF


def layer_header_word(superlayer, layer, truncated, cut, loss, count):
    return ((TYPE_LAYER_HEADER << 27) | (superlayer << 25) | (layer << 23)
            | (truncated << 22) | (cut << 21) | (loss << 20) | (count & 0x3FF))


def sl_trailer_word(superlayer, truncated, cut, loss, count):
    return ((TYPE_SL_TRAILER << 27) | (superlayer << 25)
            | (truncated << 22) | (cut << 21) | (loss << 20) | (count & 0xFF))


def candidate_word(tube_set, tube, stagger, first_time, last_time):
    return ((TYPE_CANDIDATE << 27) | (tube_set << 26) | (tube << 21)
            | (stagger << 20) | (first_time << 10) | last_time)


def event_header_word(number, trigger_bx, withheld):
    return (TYPE_EVENT_HEADER << 27) | ((number & 0x7FF) << 16) | ((trigger_bx & 0xFFF) << 4) | min(withheld, 15)


def event_trailer_word(truncated, count, crc):
    return (TYPE_EVENT_TRAILER << 27) | (truncated << 26) | ((count & 0x3FF) << 16) | crc


def readback_word(target, address, data):
    return (TYPE_READBACK << 27) | ((target & 7) << 24) | ((address & 0xFF) << 16) | (data & 0xFFFF)


def frame_word(trigger=False, command=CMD_IDLE, argument=0):
    return (int(bool(trigger)) << 15) | ((command & 7) << 12) | (argument & 0xFFF)


# ============================================================================
# Records
# ============================================================================


@dataclass
class StoredHit:
    time: int
    tube: int
    fine: int
    width: int


@dataclass
class Block:
    superlayer: int
    truncated: bool = False
    cut: bool = False
    loss: bool = False
    hits: list = field(default_factory=lambda: [[], [], [], []])
    candidates: list = field(default_factory=list)
    candidates_found: int = 0
    words: list = field(default_factory=list)


@dataclass
class Window:
    crossing: int
    start: int
    trigger_bx: int
    number: int
    withheld: int
    settings: list
    truncated: list
    close: list
    blocks: list = field(default_factory=list)
    leave: int = None


@dataclass
class Record:
    kind: str
    time: float
    words: list
    window: Window = None


class Partition:

    def __init__(self):
        self.registers = {address: spec[2] for address, spec in PARTITION_REGISTERS.items()}
        self.buffers = [[], [], [], []]
        self.keys = [[], [], [], []]

    def value(self, name):
        for address, spec in PARTITION_REGISTERS.items():
            if spec[0] == name:
                return self.registers[address]
        raise KeyError(name)

    def count(self, name, step=1):
        for address, spec in PARTITION_REGISTERS.items():
            if spec[0] == name:
                self.registers[address] = min(self.registers[address] + step, 0xFFFF)
                return
        raise KeyError(name)


# ============================================================================
# Model
# ============================================================================


class ConcentratorModel:

    def __init__(self, pair_depth=PAIR_DEPTH, accept_uncertain=False):
        self.pair_depth = pair_depth
        self.accept_uncertain = accept_uncertain
        self.top = {address: spec[2] for address, spec in TOP_REGISTERS.items()}
        self.partitions = [Partition() for _ in range(4)]

        # Time base, all at 0 after bx_rst_n
        self.crossing = 0
        self.live = 0
        self.previous = 0
        self.previous_left = 0
        self.trigger_counter = 0
        self.pending_bcr = None
        self.live_history = []

        # Downlink decoder
        self.waiting_write = None

        # Triggers and events
        self.event_number = 0
        self.withheld_since = 0
        self.windows = []
        self.builder_free = 0.0
        self.hit_order = 0
        self.last_setting_write = None

        self.records = []
        self.uncertain_hits = []
        self.notes = []

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def top_value(self, name):
        for address, spec in TOP_REGISTERS.items():
            if spec[0] == name:
                return self.top[address]
        raise KeyError(name)

    def top_count(self, name, step=1):
        for address, spec in TOP_REGISTERS.items():
            if spec[0] == name:
                self.top[address] = min(self.top[address] + step, 0xFFFF)
                return
        raise KeyError(name)

    def write_register(self, target, address, value):
        if target == 0:
            spec = TOP_REGISTERS.get(address)
            if spec and spec[3]:
                self.top[address] = value & ((1 << spec[1]) - 1)
            return
        if target == 7:
            targets = range(4)
        elif 1 <= target <= 4:
            targets = [target - 1]
        else:
            return
        spec = PARTITION_REGISTERS.get(address)
        if spec and spec[3]:
            for index in targets:
                self.partitions[index].registers[address] = value & ((1 << spec[1]) - 1)
            if spec[0] in WINDOW_SETTINGS:
                self.last_setting_write = self.crossing

    def read_register(self, target, address):
        if target == 0:
            return self.top.get(address, 0) if address in TOP_REGISTERS else 0
        if 1 <= target <= 4:
            partition = self.partitions[target - 1]
            return partition.registers[address] if address in PARTITION_REGISTERS else 0
        return 0xDEAD

    # ------------------------------------------------------------------
    # Downlink
    # ------------------------------------------------------------------

    def decode_configuration(self, command, argument):
        if command == CMD_CFG_HEAD:
            if self.waiting_write is not None:
                self.notes.append(f"crossing {self.crossing}: waiting write dropped by a new CFG_HEAD")
            write = (argument >> 11) & 1
            target = (argument >> 8) & 7
            address = argument & 0xFF
            if write and target not in (5, 6):
                self.waiting_write = [target, address, []]
            else:
                self.waiting_write = None
                self.readback(target, address)
        elif command == CMD_CFG_DATA and self.waiting_write is not None:
            self.waiting_write[2].append(argument & 0xFF)
            if len(self.waiting_write[2]) == 2:
                target, address, data = self.waiting_write
                self.waiting_write = None
                self.write_register(target, address, (data[0] << 8) | data[1])

    def readback(self, target, address):
        data = self.read_register(target, address)
        self.records.append(Record("readback", self.crossing + 1, [readback_word(target, address, data)]))

    # ------------------------------------------------------------------
    # Hit ports
    # ------------------------------------------------------------------

    def offer_hit(self, superlayer, layer, word):
        partition = self.partitions[superlayer]
        if not (partition.value("layer_mask") >> layer) & 1:
            return "masked"
        tube, bx, fine, width = unpack_hit(word)
        if tube >= TUBES:
            partition.count(f"late{layer}")
            return "illegal"

        # Lateness in the new numbering first, then the previous one
        orbit = partition.value("orbit")
        lateness = (self.live - bx) % orbit
        if lateness > LATE_MAX and self.previous_left > 0:
            lateness = (self.previous - bx) % orbit
        if lateness > LATE_MAX:
            partition.count(f"late{layer}")
            return "late"
        if lateness > LATE_GUARANTEE:
            self.uncertain_hits.append((self.crossing, superlayer, layer, word, lateness))
            if not self.accept_uncertain:
                partition.count(f"late{layer}")
                return "uncertain"

        time = self.crossing - lateness
        if self.buffer_occupancy(superlayer, layer) >= BUFFER_LIMIT:
            partition.count(f"overflow{layer}")
            return "overflow"
        key = (time, self.hit_order)
        position = bisect.bisect(partition.keys[layer], key)
        partition.keys[layer].insert(position, key)
        partition.buffers[layer].insert(position, StoredHit(time, tube, fine, width))
        self.hit_order += 1
        partition.count(f"hits{layer}")
        return "accepted"

    def buffer_occupancy(self, superlayer, layer):
        keys = self.partitions[superlayer].keys[layer]
        boundary = self.crossing - self.top_value("latency") + 1
        for window in self.windows:
            if window.leave is not None and window.leave <= self.crossing:
                continue
            if window.truncated[superlayer] or window.start > self.crossing - self.top_value("latency"):
                continue
            width = window.settings[superlayer]["window"]
            first = bisect.bisect_left(keys, (window.start, -1))
            if first < len(keys) and keys[first][0] < window.start + width:
                boundary = min(boundary, keys[first][0])
        return len(keys) - bisect.bisect_left(keys, (boundary, -1))

    # ------------------------------------------------------------------
    # Triggers
    # ------------------------------------------------------------------

    def outstanding(self, shift=0):
        return sum(1 for window in self.windows
                   if window.leave is None or window.leave + shift > self.crossing)

    def accept_trigger(self):
        if not self.top_value("control") & 1:
            self.withheld_since += 1
            self.top_count("withheld")
            return

        # Admission, at most SLOT_COUNT events not yet built
        nominal = self.outstanding()
        if (self.outstanding(-3) < SLOT_COUNT) != (self.outstanding(3) < SLOT_COUNT):
            self.notes.append(f"crossing {self.crossing}: admission depends on event build timing")
        if nominal >= SLOT_COUNT:
            self.withheld_since += 1
            self.top_count("withheld")
            return

        if self.last_setting_write is not None and self.crossing - self.last_setting_write <= 6:
            self.notes.append(f"crossing {self.crossing}: trigger close to a window setting write")

        start = self.crossing - self.top_value("latency")
        settings = []
        truncated = []
        close = []
        for index, partition in enumerate(self.partitions):
            snapshot = {name: partition.value(name) for name in WINDOW_SETTINGS}
            settings.append(snapshot)
            earlier = [window.close[index] for window in self.windows if not window.truncated[index]]
            open_now = sum(1 for end in earlier if end >= self.crossing)
            open_early = sum(1 for end in earlier if end >= self.crossing - 1)
            open_late = sum(1 for end in earlier if end >= self.crossing + 1)
            if (open_early >= OPEN_MAX) != (open_late >= OPEN_MAX):
                self.notes.append(f"crossing {self.crossing}: window table of u_sl{index} full only near a close")
            if open_now >= OPEN_MAX:
                truncated.append(True)
                close.append(self.crossing)
            else:
                truncated.append(False)
                last_close = max(earlier, default=self.crossing)
                close.append(max(last_close, self.crossing + snapshot["window"] - 1))

        window = Window(self.crossing, start, self.trigger_counter, self.event_number,
                        self.withheld_since, settings, truncated, close)
        self.windows.append(window)
        self.event_number = (self.event_number + 1) % 2048
        self.withheld_since = 0
        self.top_count("triggers")

    # ------------------------------------------------------------------
    # Readout
    # ------------------------------------------------------------------

    def build_block(self, window, index):
        partition = self.partitions[index]
        settings = window.settings[index]
        block = Block(index)
        if window.truncated[index]:
            block.truncated = True
            partition.count("truncated")
        else:
            end = window.start + settings["window"]
            for layer in range(4):
                keys = partition.keys[layer]
                first = bisect.bisect_left(keys, (window.start, -1))
                last = bisect.bisect_left(keys, (end, -1))
                block.hits[layer] = partition.buffers[layer][first:last]
            self.find_candidates(block, window, settings)
            block.loss = (block.candidates_found > CANDIDATE_MAX
                          or any(len(hits) > self.pair_depth for hits in block.hits))
            if block.loss:
                partition.count("cand_loss")

        # Words with the superlayer field filled in
        flags = (int(block.truncated), int(block.cut), int(block.loss))
        for layer in range(4):
            block.words.append(layer_header_word(index, layer, *flags, len(block.hits[layer])))
            for hit in block.hits[layer]:
                bx = (window.trigger_bx + hit.time - window.start) % settings["orbit"]
                block.words.append(hit_word(hit.tube, bx, hit.fine, hit.width))
        block.words.extend(block.candidates)
        block.words.append(sl_trailer_word(index, *flags, len(block.candidates)))
        return block

    def find_candidates(self, block, window, settings):
        paired = []
        for layer in range(4):
            entries = []
            for hit in block.hits[layer][:self.pair_depth]:
                drift = 32 * (hit.time - window.start) + hit.fine - settings["t0"]
                if 0 <= drift <= 1023:
                    entries.append((hit.tube, drift))
            paired.append(entries)

        target = 2 * settings["tmax"]
        found = []
        for tube_set, offsets in ((0, (-1, 0)), (1, (0, 1))):
            first, middle, last = paired[tube_set], paired[tube_set + 1], paired[tube_set + 2]
            for tube_a, time_a in first:
                for tube_c, time_c in last:
                    if tube_c != tube_a:
                        continue
                    for tube_b, time_b in middle:
                        if tube_b - tube_a not in offsets:
                            continue
                        if abs(time_a + 2 * time_b + time_c - target) <= settings["tolerance"]:
                            stagger = int(tube_b != tube_a)
                            found.append(candidate_word(tube_set, tube_a, stagger, time_a, time_c))
        block.candidates_found = len(found)
        block.candidates = found[:CANDIDATE_MAX]

    def build_event(self, window):
        window.blocks = [self.build_block(window, index) for index in range(4)]
        header = event_header_word(window.number, window.trigger_bx, window.withheld)
        body = [word for block in window.blocks for word in block.words]
        if len(body) + 2 > EVENT_BUFFER:
            words = [header, event_trailer_word(1, 0, crc16_words([header]))]
            self.top_count("truncated")
        else:
            words = [header] + body
            words.append(event_trailer_word(0, len(body), crc16_words(words)))
        self.top_count("events")

        # Build time estimate, one word a cycle after the last close
        start = max(self.crossing + 1.0, self.builder_free)
        window.leave = math.ceil(start + len(words) / CYCLES_PER_BX)
        self.builder_free = window.leave
        self.records.append(Record("event", start, words, window))

    # ------------------------------------------------------------------
    # Crossing step
    # ------------------------------------------------------------------

    def step(self, frame, hits=()):
        self.live_history.append(self.live)
        trigger = (frame >> 15) & 1
        command = (frame >> 12) & 7
        argument = frame & 0xFFF

        for superlayer, layer, word in hits:
            self.offer_hit(superlayer, layer, word)

        # A trigger in the frame of an event counter reset keeps the old number
        if trigger:
            self.accept_trigger()
        if command == CMD_ECR:
            self.event_number = 0

        if command in (CMD_CFG_HEAD, CMD_CFG_DATA):
            self.decode_configuration(command, argument)
        elif command > CMD_CFG_DATA:
            self.top_count("reserved")

        # Events leave in trigger order
        for window in self.windows:
            if window.leave is not None:
                continue
            if max(window.close) > self.crossing:
                break
            self.build_event(window)

        self.advance(command == CMD_BCR)

    def advance(self, bcr):
        orbit = self.top_value("orbit")
        if bcr:
            self.previous = (self.live + 1) % orbit
            self.live = 0
            self.previous_left = PREVIOUS_SPAN
        else:
            self.live = (self.live + 1) % orbit
            if self.previous_left > 1:
                self.previous_left -= 1
                self.previous = (self.previous + 1) % orbit
            else:
                self.previous_left = 0
                self.previous = self.live

        if self.pending_bcr == self.crossing:
            self.trigger_counter = 0
            self.pending_bcr = None
        else:
            self.trigger_counter = (self.trigger_counter + 1) % orbit
        if bcr:
            self.pending_bcr = self.crossing + self.top_value("latency")

        self.crossing += 1

    def live_number(self, crossing):
        if crossing == self.crossing:
            return self.live
        return self.live_history[crossing]

    def pending(self):
        return any(window.leave is None for window in self.windows)

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def uplink_records(self):
        records = sorted(self.records, key=lambda record: record.time)
        for readback in (record for record in records if record.kind == "readback"):
            for event in (record for record in records if record.kind == "event"):
                note = f"readback {readback.words[0]:08x} may go either side of event {event.window.number}"
                if abs(readback.time - event.time) <= 2 and note not in self.notes:
                    self.notes.append(note)
        return records

    def uplink_words(self):
        return [word for record in self.uplink_records() for word in record.words]

    def events(self):
        return [record for record in self.records if record.kind == "event"]


# ============================================================================
# Case files
# ============================================================================


def parse_number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def case_frames(case):
    frames = {}
    commands = {}

    def put(crossing, command, argument):
        if crossing in commands:
            raise ValueError(f"two commands in the frame of crossing {crossing}")
        commands[crossing] = (command, argument)

    for item in case.get("frames", []):
        crossing = item["crossing"]
        if "frame" in item:
            value = parse_number(item["frame"])
            frames[crossing] = frames.get(crossing, 0) | (value & 0x8000)
            put(crossing, (value >> 12) & 7, value & 0xFFF)
            continue
        if item.get("trigger"):
            frames[crossing] = frames.get(crossing, 0) | 0x8000
        if "command" in item:
            put(crossing, COMMAND_NAMES[item["command"]], parse_number(item.get("argument", 0)))
        if "write" in item:
            write = item["write"]
            value = parse_number(write["value"])
            head = (1 << 11) | (write["target"] << 8) | parse_number(write["address"])
            put(crossing, CMD_CFG_HEAD, head)
            put(crossing + 1, CMD_CFG_DATA, value >> 8)
            put(crossing + 2, CMD_CFG_DATA, value & 0xFF)
        if "read" in item:
            read = item["read"]
            put(crossing, CMD_CFG_HEAD, (read["target"] << 8) | parse_number(read["address"]))

    for crossing, (command, argument) in commands.items():
        frames[crossing] = frames.get(crossing, 0) | frame_word(False, command, argument)
    return frames


def case_hits(case):
    hits = {}
    ports = set()
    for item in case.get("hits", []):
        port = item["port"]
        key = (port, item["sl"], item["layer"])
        if key in ports:
            raise ValueError(f"two words on port s{item['sl']} l{item['layer']} in crossing {port}")
        ports.add(key)
        hits.setdefault(port, []).append(item)
    return hits


def hit_from_item(model, item):
    if "word" in item:
        return parse_number(item["word"])
    if "bx" in item:
        bx = item["bx"]
    else:
        bx = model.live_number(item["port"] - item.get("late", 0))
    return hit_word(item["tube"], bx, item.get("fine", 0), item.get("width", 0))


def run_case(case, **options):
    model = ConcentratorModel(**options)
    frames = case_frames(case)
    hits = case_hits(case)
    last = max([case.get("crossings", 0) - 1] + list(frames) + list(hits))
    while model.crossing <= last or model.pending():
        crossing = model.crossing
        words = [(item["sl"], item["layer"], hit_from_item(model, item))
                 for item in hits.get(crossing, [])]
        model.step(frames.get(crossing, 0), words)
    return model


def load_case(path):
    with open(path) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description="Print the uplink words of a case file.")
    parser.add_argument("case")
    parser.add_argument("--pair-depth", type=int, default=PAIR_DEPTH)
    parser.add_argument("--accept-uncertain", action="store_true",
                        help="accept hits 5 or 6 crossings late instead of dropping them")
    arguments = parser.parse_args()

    model = run_case(load_case(arguments.case), pair_depth=arguments.pair_depth,
                     accept_uncertain=arguments.accept_uncertain)
    for word in model.uplink_words():
        print(f"{word:08x}")
    for crossing, superlayer, layer, word, lateness in model.uncertain_hits:
        print(f"note: hit {word:08x} on s{superlayer} l{layer} at crossing {crossing} "
              f"is {lateness} crossings late and may be accepted or dropped", file=sys.stderr)
    for note in model.notes:
        print(f"note: {note}", file=sys.stderr)


if __name__ == "__main__":
    main()
