"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rake_model import (ANTENNAS, CHIPS, DQPSK_CHANGE, GENERATED, RESET_CONFIG, TAPS, Config, Receiver,
                        bus_word, seed_words, transmit_chips)

ROOT = Path(__file__).resolve().parent.parent
UNIT = (1, 1j, -1, -1j)

# the second sample of a chip sees each path slightly weaker and turned
PHASE_ONE = 0.88 + 0.17j

STANDARD = ((0, 28), (4, 12), (11, 8), (23, 6))
STANDARD_CONFIG = Config((0, 4, 11, 23), 0, 3, 30)


def unit_phasor(rng):
    while True:
        real = 2 * rng.random() - 1
        imag = 2 * rng.random() - 1
        radius = math.sqrt(real * real + imag * imag)
        if 0.1 < radius <= 1:
            return complex(real / radius, imag / radius)


def noise(rng):
    return sum(rng.random() for _ in range(12)) - 6


def nearest(value):
    return math.floor(value + 0.5)


def make_channel(rng, profile, common=False):
    """Path gains as channel[phase][antenna][delay], with one path phase for all antennas if common."""
    channel = [[{} for _ in range(ANTENNAS)] for _ in range(2)]
    phasors = {delay: unit_phasor(rng) for delay, _ in profile}
    for antenna in range(ANTENNAS):
        gain = 0.75 + 0.4 * rng.random()
        for delay, amplitude in profile:
            path = amplitude * gain * (phasors[delay] if common else unit_phasor(rng))
            wobble = complex(rng.random() - 0.5, rng.random() - 0.5)
            channel[0][antenna][delay] = path
            channel[1][antenna][delay] = path * PHASE_ONE + wobble
    return channel


def make_samples(rng, chips, channel, sigma, length, scale=1.0):
    samples = np.zeros((length, 2, ANTENNAS, 2), dtype=np.int64)
    for position in range(length):
        for phase in range(2):
            for antenna in range(ANTENNAS):
                value = 0j
                for delay, path in channel[phase][antenna].items():
                    chip = position - delay
                    if 0 <= chip < len(chips):
                        value += path * UNIT[chips[chip]]
                value *= scale
                sample_i = nearest(value.real + sigma * noise(rng))
                sample_q = nearest(value.imag + sigma * noise(rng))
                samples[position, phase, antenna] = (max(-128, min(127, sample_i)),
                                                     max(-128, min(127, sample_q)))
    return samples


def make_seed(rng, channel, phase, error, scale=1.0):
    taps = np.zeros((ANTENNAS, TAPS, 2), dtype=np.int64)
    for antenna in range(ANTENNAS):
        for delay in range(TAPS):
            path = 16 * scale * channel[phase][antenna].get(delay, 0j)
            for part, value in enumerate((path.real, path.imag)):
                tap = nearest(value) + rng.randint(-error, error)
                taps[antenna, delay, part] = max(-2048, min(2047, tap))
    return taps


@dataclass
class Packet:
    data: list
    samples: np.ndarray
    chips: int


def make_packet(rng, symbols, channel, sigma, largest_delay, scale=1.0):
    """Packet of random bytes, with samples for any finger delay and the chip count sent."""
    # samples run a full delay spread past the packet because the candidates of a late switch
    # still use the old, longer delays, and only the chips that the final setting needs are sent
    data = [rng.randrange(256) for _ in range(symbols)]
    length = CHIPS * symbols + TAPS + CHIPS
    samples = make_samples(rng, transmit_chips(data), channel, sigma, length, scale)
    return Packet(data, samples, CHIPS * symbols + largest_delay)


# candidate families

@dataclass
class Stream:
    event: int
    results: list
    updates: int
    prefix: int = None

    @property
    def words(self):
        return [result.codeword_word for result in self.results]


def single(packet, seed, config):
    receiver = Receiver(packet.samples, seed)
    results = receiver.run(config, len(packet.data))
    return [Stream(None, results, receiver.applied_updates)]


def switch_family(packet, seed, config, change):
    """Streams with change(receiver) applied before symbol j, for j = 0 .. N."""
    symbols = len(packet.data)
    receiver = Receiver(packet.samples, seed)
    states = []
    results = []
    for _ in range(symbols):
        states.append(receiver.copy())
        results.append(receiver.step(config))
    states.append(receiver.copy())

    streams = []
    for event in range(symbols + 1):
        branch = states[event]
        new_config = change(branch) or config
        tail = branch.run(new_config, symbols - event)
        streams.append(Stream(event, results[:event] + tail, branch.applied_updates))
    return streams


def full_stream(packet, seed, config):
    """The receiver's state before each symbol, and the full stream."""
    receiver = Receiver(packet.samples, seed)
    states = []
    results = []
    for _ in range(len(packet.data)):
        states.append(receiver.copy())
        results.append(receiver.step(config))
    return states, [Stream(None, results, receiver.applied_updates)]


def restart_family(packet, seed, config, fresh_seed):
    """The full stream, then fresh runs from j = 1 .. N-1."""
    symbols = len(packet.data)
    states, streams = full_stream(packet, seed, config)

    for event in range(1, symbols):
        branch = Receiver(packet.samples, seed) if fresh_seed else states[event]
        branch.restart(event)
        streams.append(Stream(event, branch.run(config, symbols - event), branch.applied_updates))
    return streams


def skip_family(packet, seed, config, delivered, events):
    """The full stream, then fresh runs from j in events for each count p in delivered.

    A run from j after p codewords holds the tracker updates of symbols up to p-3 in
    its taps, or up to p-2 where symbol p took its snapshot and was dropped while its
    pass 2 waited for the update of p-2. Each run may only follow the first p codewords
    of the full stream.
    """
    symbols = len(packet.data)
    states, streams = full_stream(packet, seed, config)

    for count in delivered:
        runs = {}
        for before in (count + 1, count + 2):
            for event in events:
                branch = states[before].copy()
                branch.restart(event)
                stream = Stream(event, branch.run(config, symbols - event), branch.applied_updates, count)
                if event not in runs or runs[event].words != stream.words:
                    runs.setdefault(event, stream)
                    streams.append(stream)
    return streams


# cases

@dataclass
class Case:
    name: str
    packet: Packet
    seed: np.ndarray
    configs: list
    streams: list
    packet_b: Packet = None
    seed_b: np.ndarray = None
    streams_b: list = None
    notes: list = field(default_factory=list)


def standard_packet(rng, symbols, config, profile=STANDARD, sigma=4.0):
    channel = make_channel(rng, profile)
    packet = make_packet(rng, symbols, channel, sigma, max(config.delays))
    return channel, packet


def case_workload(rng):
    config = STANDARD_CONFIG
    channel, packet = standard_packet(rng, 200, config)
    seed = make_seed(rng, channel, config.phase, 2)
    return Case("workload", packet, seed, [config], single(packet, seed, config))


def sent_candidates(data):
    candidates = []
    q = 0
    for symbol, value in enumerate(data):
        bits = [(value >> bit) & 1 for bit in range(8)]
        q = (q + DQPSK_CHANGE[(bits[0], bits[1])] + 2 * (symbol % 2)) % 4
        codeword = sum((2 * bits[2 + 2 * place] + bits[3 + 2 * place]) << (2 * place)
                       for place in range(3))
        candidates.append(4 * codeword + q)
    return candidates


def case_fingers(rng):
    config = Config((0, 5, 6, 63), 1, 4, 255)

    # one path phase on every antenna, so the inter-chip terms of the paths at 5 and 6
    # add up over the antennas and pass 1 gets some symbols wrong
    channel = make_channel(rng, ((0, 24), (5, 22), (6, 20), (63, 8)), common=True)
    packet = make_packet(rng, 60, channel, 18.0, max(config.delays))
    seed = make_seed(rng, channel, config.phase, 2)
    streams = single(packet, seed, config)

    sent = sent_candidates(packet.data)
    first = [result.decisions[0].candidate for result in streams[0].results]
    second = [result.decisions[1].candidate for result in streams[0].results]
    changed = sum(a != b for a, b in zip(first, second))
    corrected = sum(a != wanted and b == wanted for a, b, wanted in zip(first, second, sent))
    assert changed >= 3 and corrected >= 3, \
        f"fingers: pass 2 changed {changed} decisions and corrected {corrected}"
    return Case("fingers", packet, seed, [config], streams)


def case_gaps(rng):
    config = Config((2, 9, 15, 30), 0, 2, 20)
    channel, packet = standard_packet(rng, 60, config, ((2, 26), (9, 13), (15, 9), (30, 6)))
    seed = make_seed(rng, channel, config.phase, 2)
    return Case("gaps", packet, seed, [config], single(packet, seed, config))


def case_seed_commit(rng):
    config = STANDARD_CONFIG
    channel, packet = standard_packet(rng, 100, config)
    seed = make_seed(rng, channel, config.phase, 2)

    # a second acquisition that sees the channel 20% weaker, so every symbol tells the halves apart
    seed_b = make_seed(rng, channel, config.phase, 3, 0.8)
    streams = switch_family(packet, seed, config, lambda receiver: receiver.commit_seed(seed_b))
    case = Case("seed_commit", packet, seed, [config], streams, seed_b=seed_b)
    middle = streams[len(streams) // 2]
    assert middle.updates > streams[-1].updates // 4, "seed_commit: no updates after the switch"
    return case


def case_ring_update(rng):
    old = Config((3, 10, 17, 40), 0, 4, 255)
    new = Config((0, 5, 9, 12), 0, 4, 255)
    profile = ((3, 22), (12, 16), (0, 12), (10, 9), (40, 7), (5, 6), (17, 5), (9, 4))
    channel = make_channel(rng, profile)
    packet = make_packet(rng, 100, channel, 2.0, max(new.delays))
    seed = make_seed(rng, channel, 0, 2)
    streams = switch_family(packet, seed, old, lambda receiver: new)
    assert max(old.delays) == 40 and max(new.delays) == 12
    return Case("ring_update", packet, seed, [old, new], streams)


def case_reset_smp(rng):
    config = Config((0, 4, 11, 23), 0, 3, 100)
    channel = make_channel(rng, STANDARD)
    seed = make_seed(rng, channel, config.phase, 2)

    # packet A arrives 45% weaker than the seed, so its quality stays at or below the
    # threshold and no tracker update is made before the reset, wherever it falls
    packet = make_packet(rng, 60, channel, 4.0, max(config.delays), 0.55)
    packet_b = make_packet(rng, 40, channel, 4.0, max(config.delays))
    streams = single(packet, seed, config)
    assert all(result.update is None for result in streams[0].results), \
        "reset_smp: packet A updates the taps"
    streams_b = single(packet_b, seed, config)
    assert streams_b[0].updates > 0, "reset_smp: packet B makes no tracker update"
    return Case("reset_smp", packet, seed, [config], streams, packet_b=packet_b,
                streams_b=streams_b)


def case_reset_core(rng):
    config = STANDARD_CONFIG
    channel, packet = standard_packet(rng, 100, config)
    seed = make_seed(rng, channel, config.phase, 2)
    return Case("reset_core", packet, seed, [config], restart_family(packet, seed, config, True))


def case_reset_mac(rng):
    config = STANDARD_CONFIG
    channel, packet = standard_packet(rng, 80, config)
    seed = make_seed(rng, channel, config.phase, 2)
    return Case("reset_mac", packet, seed, [config], single(packet, seed, config))


def case_reset_ring(rng):
    config = STANDARD_CONFIG
    channel = make_channel(rng, STANDARD)
    packet = make_packet(rng, 80, channel, 4.0, max(RESET_CONFIG.delays))
    seed = make_seed(rng, channel, config.phase, 2)
    streams = switch_family(packet, seed, config, lambda receiver: RESET_CONFIG)
    return Case("reset_ring", packet, seed, [config, RESET_CONFIG], streams)


def case_reset_all(rng):
    config = STANDARD_CONFIG
    channel = make_channel(rng, STANDARD)
    seed = make_seed(rng, channel, config.phase, 2)
    packet = make_packet(rng, 40, channel, 4.0, max(config.delays))
    packet_b = make_packet(rng, 40, channel, 4.0, max(config.delays))
    return Case("reset_all", packet, seed, [config], single(packet, seed, config),
                packet_b=packet_b, streams_b=single(packet_b, seed, config))


def case_overrun(rng):
    config = Config((0, 4, 11, 23), 0, 4, 255)
    channel, packet = standard_packet(rng, 120, config)
    seed = make_seed(rng, channel, config.phase, 2)
    return Case("overrun", packet, seed, [config], restart_family(packet, seed, config, False))


def case_long_overrun(rng):
    config = Config((0, 4, 11, 23), 0, 4, 255)
    channel, packet = standard_packet(rng, 110, config)
    seed = make_seed(rng, channel, config.phase, 2)
    return Case("long_overrun", packet, seed, [config], restart_family(packet, seed, config, False))


# the testbench floods bank 0 once 8 codewords are out, so 7 to 12 come out before the
# skip, and a flood of 6,300 to 7,000 cycles ends with a restart at symbol 50 to 88
def case_long_overrun_tracker(rng):
    config = Config((0, 4, 11, 23), 0, 3, 0)
    channel, packet = standard_packet(rng, 110, config)
    seed = make_seed(rng, channel, config.phase, 2)
    streams = skip_family(packet, seed, config, range(7, 13), range(50, 89))
    assert streams[0].updates > 50, "long_overrun_tracker: too few tracker updates"
    return Case("long_overrun_tracker", packet, seed, [config], streams)


CASES = {
    "workload": (case_workload, 11),
    "fingers": (case_fingers, 16),
    "gaps": (case_gaps, 13),
    "seed_commit": (case_seed_commit, 14),
    "ring_update": (case_ring_update, 20),
    "reset_smp": (case_reset_smp, 16),
    "reset_core": (case_reset_core, 17),
    "reset_mac": (case_reset_mac, 18),
    "reset_ring": (case_reset_ring, 19),
    "reset_all": (case_reset_all, 22),
    "overrun": (case_overrun, 21),
    "long_overrun": (case_long_overrun, 23),
    "long_overrun_tracker": (case_long_overrun_tracker, 24),
}


# files

def write_lines(path, values, digits):
    text = [GENERATED] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(text) + "\n")


def sample_words(packet):
    words = []
    for position in range(packet.chips):
        for phase in range(2):
            words.append(bus_word(packet.samples[position, phase, :, 0],
                                  packet.samples[position, phase, :, 1]))
    return words


def expected_words(streams):
    words = []
    for stream in streams:
        words.append(0x20000 | (0xFFFF if stream.event is None else stream.event))
        if stream.prefix is not None:
            words.append(0x40000 | stream.prefix)
        words.extend(stream.words)
        words.append(0x10000)
    words.append(0x30000)
    return words


def write_case(case, directory):
    for streams in (case.streams, case.streams_b or []):
        distinct = len({(stream.event, stream.prefix, tuple(stream.words)) for stream in streams})
        assert distinct == len(streams), f"{case.name}: two candidates are the same stream"

    directory.mkdir(parents=True, exist_ok=True)
    for old in directory.glob("*.hex"):
        old.unlink()

    write_lines(directory / "samples.hex", sample_words(case.packet), 16)
    write_lines(directory / "seed.hex", seed_words(case.seed), 10)
    write_lines(directory / "config.hex", [config.ring_word() for config in case.configs], 10)
    write_lines(directory / "expected.hex", expected_words(case.streams), 5)
    if case.packet_b is not None:
        write_lines(directory / "samples_b.hex", sample_words(case.packet_b), 16)
        write_lines(directory / "expected_b.hex", expected_words(case.streams_b), 5)
    if case.seed_b is not None:
        write_lines(directory / "seed_b.hex", seed_words(case.seed_b), 10)

    meta = [
        case.packet.chips,
        case.packet_b.chips if case.packet_b is not None else 0,
        max(case.configs[0].delays),
        max(case.configs[1].delays) if len(case.configs) > 1 else 0,
        len(case.streams),
        int(case.configs[0].threshold < 255),
    ]
    write_lines(directory / "meta.hex", meta, 4)


def summary(case):
    def describe(packet, streams):
        full = streams[0] if streams[0].event is None else streams[-1]
        changed = sum(result.decisions[0].candidate != result.decisions[1].candidate
                      for result in full.results)
        errors = sum(result.data != sent for result, sent in zip(full.results, packet.data))
        return (f"{len(packet.data)} symbols, {len(streams)} candidates, "
                f"{changed} pass-2 corrections, {full.updates} tracker updates, "
                f"{errors} byte errors")

    text = f"{case.name}: {describe(case.packet, case.streams)}"
    if case.packet_b is not None:
        text += f"; packet B {describe(case.packet_b, case.streams_b)}"
    return text


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help=f"any of {' '.join(CASES)}, all when none given")
    options = parser.parse_args()
    unknown = set(options.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {' '.join(sorted(unknown))}")

    for name in options.cases or CASES:
        build, seed = CASES[name]
        case = build(random.Random(seed))
        write_case(case, options.out / name)
        print(summary(case))


if __name__ == "__main__":
    main()
