import argparse
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

PATCHES = 2048
RANGE_BINS = 128
DOPPLER_BINS = 32
BANKS = 4
BANK_WORDS = 256
BEATS = 512
SUM_MAX = (1 << 32) - 1
PARTIAL_BITS = 25

# CHIRP TIMING
# Cycle 1 is the cycle in which the strobe is at the chirp_start port.
# The strobe register holds it in cycle 2, LOAD takes cycles 3 to 6 and
# RUN deals the first patches in cycle 7. With six register stages from the
# lane input to the bank request registers the first request sits there in
# cycle 13. OUT follows the drain, and the map's last beat leaves
# OUT_LATENCY + 511 cycles after the drain is seen complete.
STROBE_CYCLE = 1
RUN_START = 7
LANE_STAGES = 6
FIRST_REQUEST = RUN_START + LANE_STAGES
OUT_LATENCY = 5
FRAME_ORIGIN = RUN_START


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# DATA FORMATS

@dataclass(frozen=True)
class Patch:
    range_bin: int
    amplitude: int
    ux: int
    uy: int
    lever: int
    bounce: tuple = (False, False)

    def encode(self):
        word = self.range_bin & 0x7F
        word |= (self.amplitude & 0xFFF) << 7
        word |= (self.ux & 0xFFF) << 19
        word |= (self.uy & 0xFFF) << 31
        word |= (self.lever & 0xFFF) << 43
        word |= int(bool(self.bounce[0])) << 55
        word |= int(bool(self.bounce[1])) << 56
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            range_bin=word & 0x7F,
            amplitude=(word >> 7) & 0xFFF,
            ux=signed(word >> 19, 12),
            uy=signed(word >> 31, 12),
            lever=signed(word >> 43, 12),
            bounce=(bool((word >> 55) & 1), bool((word >> 56) & 1)),
        )


@dataclass(frozen=True)
class Reflector:
    range_offset: int = 0
    doppler_offset: int = 0
    coefficient: int = 0
    enable: bool = False

    def register(self):
        value = self.range_offset & 0xFF
        value |= (self.doppler_offset & 0x3F) << 8
        value |= (self.coefficient & 0xFF) << 16
        value |= int(bool(self.enable)) << 24
        return value

    @classmethod
    def from_register(cls, value):
        return cls(
            range_offset=signed(value, 8),
            doppler_offset=signed(value >> 8, 6),
            coefficient=(value >> 16) & 0xFF,
            enable=bool((value >> 24) & 1),
        )


@dataclass
class Scene:
    patches: list
    vx: int
    vy: int
    yaw: int
    bin_factor: int
    reflectors: tuple = (Reflector(), Reflector())

    def ego_beat(self):
        return (self.vx & 0xFFFF) | (self.vy & 0xFFFF) << 16 | (self.yaw & 0xFFFF) << 32


@dataclass(frozen=True)
class Request:
    range_bin: int
    doppler: int
    amplitude: int

    @property
    def bank(self):
        return self.range_bin & 3

    @property
    def word(self):
        return (self.range_bin >> 2) << 3 | self.doppler >> 2

    @property
    def bin(self):
        return self.doppler & 3


# LANE ARITHMETIC

def velocity_sum(patch, scene):
    return scene.vx * patch.ux + scene.vy * patch.uy + scene.yaw * patch.lever


def doppler_bin(patch, scene):
    modulus = 1 << 34
    scaled = (-velocity_sum(patch, scene) % modulus) * scene.bin_factor % modulus
    return ((scaled + (1 << 28)) % modulus) >> 29


def make_request(range_bin, doppler, amplitude):
    if range_bin < 0 or range_bin >= RANGE_BINS or amplitude == 0:
        return None
    return Request(range_bin, doppler, amplitude)


def patch_paths(patch, scene):
    doppler = doppler_bin(patch, scene)
    paths = [make_request(patch.range_bin, doppler, patch.amplitude)]
    for k, reflector in enumerate(scene.reflectors):
        if reflector.enable and patch.bounce[k]:
            paths.append(make_request(
                patch.range_bin + reflector.range_offset,
                (doppler + reflector.doppler_offset) % DOPPLER_BINS,
                (patch.amplitude * reflector.coefficient) >> 8))
        else:
            paths.append(None)
    return paths


# EXPECTED MAP

def expected_map(scene, initial=None):
    sums = np.zeros((RANGE_BINS, DOPPLER_BINS), dtype=np.int64)
    if initial is not None:
        sums += np.asarray(initial, dtype=np.int64)
    for patch in scene.patches:
        for request in patch_paths(patch, scene):
            if request is not None:
                sums[request.range_bin, request.doppler] += request.amplitude
    return np.minimum(sums, SUM_MAX).astype(np.uint32)


def bank_word(power_map, bank, word):
    range_bin = 4 * (word >> 3) + bank
    base = 4 * (word & 7)
    value = 0
    for i in range(4):
        value |= int(power_map[range_bin, base + i]) << (32 * i)
    return value


def map_beats(power_map):
    beats = []
    for j in range(BEATS):
        word = j >> 1
        low_bank = 0 if j % 2 == 0 else 2
        beats.append(bank_word(power_map, low_bank, word) | bank_word(power_map, low_bank + 1, word) << 128)
    return beats


# CYCLE ESTIMATE

def request_vectors(scene, lanes):
    paths = [patch_paths(patch, scene) for patch in scene.patches]
    vectors = []
    for first in range(0, len(paths), lanes):
        for path in range(3):
            vector = []
            for lane in range(lanes):
                n = first + lane
                vector.append(paths[n][path] if n < len(paths) else None)
            vectors.append(vector)
    return vectors


@dataclass
class Entry:
    word: int
    sums: list
    select: int = None
    read_data: list = None


@dataclass
class ChirpEstimate:
    lanes: int
    entries: int
    length: int
    stall_cycles: int
    last_request: int
    drain_done: int
    requests: int
    new_entries: int
    peak_occupancy: list = field(default_factory=list)
    bank_map: np.ndarray = None


class ModelError(Exception):
    pass


def simulate_chirp(scene, lanes, entries, check=True):
    vectors = request_vectors(scene, lanes)
    queues = [[] for _ in range(BANKS)]
    memory = np.zeros((BANKS, BANK_WORDS, 4), dtype=np.int64)
    peak = [0] * BANKS
    stall_cycles = 0
    requests = 0
    new_entries = 0
    taken = 0
    last_request = None
    cycle = FIRST_REQUEST

    while True:
        # retire written entries
        for queue in queues:
            while queue and queue[0].select is not None and queue[0].select + 3 <= cycle:
                queue.pop(0)

        if taken == len(vectors) and not any(queues):
            break

        # bank engines: one SRAM access per bank and cycle
        for bank, queue in enumerate(queues):
            accesses = 0
            for entry in queue:
                if entry.select == cycle:
                    accesses += 1
                    if check:
                        for other in queue:
                            if other is not entry and other.word == entry.word and other.select is not None and other.select < cycle:
                                raise ModelError(f"bank {bank} word {entry.word} read before its earlier write in cycle {cycle}")
                    entry.read_data = list(memory[bank, entry.word])
                elif entry.select is not None and entry.select + 2 == cycle:
                    accesses += 1
                    for i in range(4):
                        memory[bank, entry.word, i] = min(entry.read_data[i] + entry.sums[i], SUM_MAX)
            if accesses > 1:
                raise ModelError(f"bank {bank} has {accesses} accesses in cycle {cycle}")

        # merge and stall decision
        vector = vectors[taken] if taken < len(vectors) else [None] * lanes
        merges = [dict() for _ in range(BANKS)]
        stall = False
        for request in vector:
            if request is None:
                continue
            sums = merges[request.bank].setdefault(request.word, [0, 0, 0, 0])
            sums[request.bin] += request.amplitude
        targets = [dict() for _ in range(BANKS)]
        for bank, queue in enumerate(queues):
            new_words = 0
            for word in merges[bank]:
                owners = [entry for entry in queue if entry.word == word and (entry.select is None or entry.select + 1 > cycle)]
                if check and len(owners) > 1:
                    raise ModelError(f"bank {bank} word {word} has {len(owners)} open entries in cycle {cycle}")
                if owners:
                    targets[bank][word] = owners[0]
                else:
                    new_words += 1
            if new_words > entries - len(queue):
                stall = True

        # selection for the next cycle, from this cycle's registered state
        phase = (cycle + 1 - FRAME_ORIGIN) % 4
        if phase in (0, 1):
            for queue in queues:
                for entry in queue:
                    if entry.select is None:
                        entry.select = cycle + 1
                        break

        # take the requests
        if stall:
            stall_cycles += 1
        else:
            for bank, queue in enumerate(queues):
                for word, sums in merges[bank].items():
                    owner = targets[bank].get(word)
                    if owner is None:
                        queue.append(Entry(word, list(sums)))
                        new_entries += 1
                    else:
                        for i in range(4):
                            owner.sums[i] += sums[i]
                        if check and max(owner.sums) >= 1 << PARTIAL_BITS:
                            raise ModelError(f"partial sum overflow in bank {bank} word {word}")
                    requests += sum(1 for request in vector if request is not None and request.bank == bank and request.word == word)
                peak[bank] = max(peak[bank], len(queue))
            if taken < len(vectors):
                taken += 1
                if taken == len(vectors):
                    last_request = cycle

        cycle += 1

    drain_done = cycle
    length = drain_done + OUT_LATENCY + BEATS - 1 - STROBE_CYCLE + 1
    bank_map = np.zeros((RANGE_BINS, DOPPLER_BINS), dtype=np.uint32)
    for bank in range(BANKS):
        for word in range(BANK_WORDS):
            for i in range(4):
                bank_map[4 * (word >> 3) + bank, 4 * (word & 7) + i] = memory[bank, word, i]
    return ChirpEstimate(lanes, entries, length, stall_cycles, last_request, drain_done, requests, new_entries, peak, bank_map)


def chirp_length(scene, lanes, entries):
    return simulate_chirp(scene, lanes, entries).length


# FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_scene(patch_file, parameter_file):
    patches = [Patch.decode(word) for word in read_hex(patch_file)]
    if len(patches) != PATCHES:
        raise ValueError(f"{patch_file} holds {len(patches)} patches, not {PATCHES}")
    words = read_hex(parameter_file)
    return Scene(
        patches=patches,
        vx=signed(words[0], 16),
        vy=signed(words[1], 16),
        yaw=signed(words[2], 16),
        bin_factor=words[3] & 0xFFFF,
        reflectors=(Reflector.from_register(words[4]), Reflector.from_register(words[5])),
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches")
    parser.add_argument("parameters")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--entries", type=int, default=24)
    parser.add_argument("--map", help="write the expected map beats here")
    arguments = parser.parse_args()

    scene = read_scene(arguments.patches, arguments.parameters)
    estimate = simulate_chirp(scene, arguments.lanes, arguments.entries)
    reference = expected_map(scene)
    if not np.array_equal(estimate.bank_map, reference):
        raise SystemExit("cycle model map differs from the reference map")
    if arguments.map:
        lines = [f"// python3 model/clutter_model.py {arguments.patches} {arguments.parameters} --map {arguments.map}"]
        lines += [f"{beat:064x}" for beat in map_beats(reference)]
        Path(arguments.map).write_text("\n".join(lines) + "\n")
    print(f"chirp_cycles {estimate.length} stall_cycles {estimate.stall_cycles} LANES {arguments.lanes} ENTRIES {arguments.entries}")


if __name__ == "__main__":
    main()
