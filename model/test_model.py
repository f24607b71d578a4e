import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
from rake_model import (CODEWORDS, Config, Receiver, bus_word, codeword_phases, correlate_direct,
                        correlate_fwht, data_byte, decide, read_expected, read_hex, read_samples,
                        seed_taps, split_bus_word, transmit_chips)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# straight reading of the rules, one value at a time

def clamp(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def turn(value, phase):
    for _ in range(phase % 4):
        value = (-value[1], value[0])
    return value


def slow_stream(samples, seed, count, config_of, commit=None, start=0):
    taps = {}
    for antenna in range(4):
        for tap in range(64):
            taps[1, antenna, tap] = (int(seed[antenna, tap, 0]), int(seed[antenna, tap, 1]))
    active = 1
    first_chips = {}
    second_chips = {}
    pending = {}
    previous_q = 0
    words = []

    for k in range(start, start + count):
        config = config_of(k)
        delays = config.delays
        if commit is not None and k == commit[0]:
            for antenna in range(4):
                for tap in range(64):
                    taps[1 - active, antenna, tap] = (int(commit[1][antenna, tap, 0]),
                                                      int(commit[1][antenna, tap, 1]))
            active = 1 - active
        if k - 3 in pending:
            half, update_delays, deltas = pending.pop(k - 3)
            if half == active:
                for finger, delay in enumerate(update_delays):
                    for antenna in range(4):
                        old = taps[half, antenna, delay]
                        change = deltas[antenna][finger]
                        taps[half, antenna, delay] = (clamp(old[0] + change[0], 12),
                                                      clamp(old[1] + change[1], 12))
        snapshot = [[taps[active, antenna, delay] for delay in delays] for antenna in range(4)]

        def chip(position, newest):
            symbol = position // 8
            if symbol < start or symbol > newest:
                return None
            chips = first_chips if symbol >= newest - 1 else second_chips
            return chips[symbol][position % 8]

        decisions = []
        cleaned = None
        for number in (1, 2):
            y = []
            cleaned = {}
            for c in range(8):
                total = [0, 0]
                for antenna in range(4):
                    for finger, delay in enumerate(delays):
                        term = [0, 0]
                        for other, other_delay in enumerate(delays):
                            position = 8 * k + c + delay - other_delay
                            if number == 1 and position >= 8 * k:
                                continue
                            if number == 2 and (other_delay == delay or position > 8 * k + 7):
                                continue
                            phase = chip(position, k - 1 if number == 1 else k)
                            if phase is None:
                                continue
                            rotated = turn(snapshot[antenna][other], phase)
                            term[0] += rotated[0]
                            term[1] += rotated[1]
                        sample = samples[8 * k + c + delay, config.phase, antenna]
                        xi = clamp(int(sample[0]) - (term[0] >> 4), 8)
                        xq = clamp(int(sample[1]) - (term[1] >> 4), 8)
                        cleaned[antenna, finger, c] = (xi, xq)
                        hi, hq = snapshot[antenna][finger]
                        total[0] += xi * hi + xq * hq
                        total[1] += xq * hi - xi * hq
                y.append((clamp(total[0] >> 8, 12), clamp(total[1] >> 8, 12)))

            best = None
            for codeword in range(64):
                phases = codeword_phases(codeword & 3, (codeword >> 2) & 3, codeword >> 4)
                for q in range(4):
                    score = sum(turn(y[i], -(q + phases[i]))[0] for i in range(8))
                    if best is None or score > best[0]:
                        best = (score, codeword, q, [(q + phase) % 4 for phase in phases])
            decisions.append(best)
            if number == 1:
                first_chips[k] = best[3]
        second_chips[k] = decisions[1][3]

        score, codeword, q, _ = decisions[1]
        quality = min(255, max(0, score >> 4))
        words.append(quality << 8 | data_byte(codeword, q, previous_q, k))
        previous_q = q

        if decisions[0][1:3] == decisions[1][1:3] and quality > config.threshold:
            deltas = []
            for antenna in range(4):
                row = []
                for finger in range(len(delays)):
                    error = [0, 0]
                    for c in range(8):
                        rotated = turn(cleaned[antenna, finger, c], -decisions[0][3][c])
                        error[0] += rotated[0]
                        error[1] += rotated[1]
                    tap = snapshot[antenna][finger]
                    row.append(((2 * error[0] - tap[0]) >> config.step,
                                (2 * error[1] - tap[1]) >> config.step))
                deltas.append(row)
            pending[k] = (active, delays, deltas)
    return words


def test_model_follows_the_rules_value_by_value():
    rng = random.Random(5)
    channel = make_cases.make_channel(rng, ((7, 26), (0, 12), (3, 10), (20, 8), (33, 6)))
    packet = make_cases.make_packet(rng, 24, channel, 6.0, 40)
    seed = make_cases.make_seed(rng, channel, 1, 3)
    seed_b = make_cases.make_seed(rng, channel, 1, 3, 0.8)
    first = Config((7, 7, 20, 33), 1, 2, 10)
    second = Config((0, 3, 7, 20), 0, 3, 10)

    def config_of(k):
        return first if k < 11 else second

    receiver = Receiver(packet.samples, seed)
    words = []
    for k in range(24):
        if k == 15:
            receiver.commit_seed(seed_b)
        words.append(receiver.step(config_of(k)).codeword_word)
    assert receiver.applied_updates > 5
    assert words == slow_stream(packet.samples, seed, 24, config_of, (15, seed_b))

    receiver = Receiver(packet.samples, seed)
    receiver.restart(9)
    words = [result.codeword_word for result in receiver.run(first, 12)]
    assert words == slow_stream(packet.samples, seed, 12, lambda k: first, start=9)


def test_model_saturates_like_the_rules():
    rng = random.Random(8)
    channel = make_cases.make_channel(rng, ((0, 60), (2, 40), (5, 30)), common=True)
    packet = make_cases.make_packet(rng, 16, channel, 4.0, 5)

    # taps three times too large overshoot the cleaning and clip both x' and y
    seed = make_cases.make_seed(rng, channel, 0, 2, 3.0)
    config = Config((0, 2, 5, 5), 0, 0, 0)
    results = Receiver(packet.samples, seed).run(config, 16)
    cleaned = np.concatenate([np.ravel(result.cleaned[1]) for result in results])
    estimates = np.concatenate([np.ravel(result.y[0]) for result in results])
    assert cleaned.min() == -128 and cleaned.max() == 127
    assert estimates.min() == -2048 and estimates.max() == 2047
    words = [result.codeword_word for result in results]
    assert words == slow_stream(packet.samples, seed, 16, lambda k: config)

    # three fingers on one path with taps far too small drive the tracker into its limits
    seed = make_cases.make_seed(rng, channel, 0, 2, 0.3)
    config = Config((0, 0, 0, 5), 0, 0, 0)
    results = Receiver(packet.samples, seed).run(config, 16)
    taps = np.concatenate([np.ravel((result.taps_i, result.taps_q)) for result in results])
    assert taps.min() == -2048 and taps.max() == 2047
    words = [result.codeword_word for result in results]
    assert words == slow_stream(packet.samples, seed, 16, lambda k: config)


def test_ties_go_to_the_lowest_candidate():
    assert decide(np.zeros(8), np.zeros(8)).candidate == 0
    chips = (CODEWORDS[5] + 0) % 4
    y_i = np.array([[100, -100, -100, 100][chip] for chip in chips])
    y_q = np.array([[100, 100, -100, -100][chip] for chip in chips])
    scores = []
    for codeword in range(64):
        phases = codeword_phases(codeword & 3, (codeword >> 2) & 3, codeword >> 4)
        for q in range(4):
            scores.append(sum(turn((y_i[i], y_q[i]), -(q + phases[i]))[0] for i in range(8)))
    tied = [index for index, score in enumerate(scores) if score == max(scores)]
    assert len(tied) > 1 and 4 * 5 + 1 in tied
    decision = decide(y_i, y_q)
    assert decision.candidate == tied[0] and decision.quality == max(scores) >> 4


def test_codewords_distinct_and_transform_matches_direct_sum():
    assert len({tuple(row) for row in CODEWORDS}) == 64
    rng = np.random.default_rng(3)
    vectors = [rng.integers(-2048, 2048, (2, 8)) for _ in range(300)]
    vectors.append(np.full((2, 8), 2047))
    vectors.append(np.full((2, 8), -2048))
    for y_i, y_q in vectors:
        direct = correlate_direct(y_i, y_q)
        fast = correlate_fwht(y_i, y_q)
        assert np.array_equal(direct[0], fast[0]) and np.array_equal(direct[1], fast[1])


def test_dqpsk_mapping_round_trips_with_odd_rotation():
    rng = random.Random(7)
    data = [rng.randrange(256) for _ in range(200)]
    chips = transmit_chips(data).reshape(-1, 8)
    previous_q = 0
    for symbol, value in enumerate(data):
        q = int(chips[symbol, 7])
        matches = [codeword for codeword in range(64)
                   if np.array_equal((CODEWORDS[codeword] + q) % 4, chips[symbol])]
        assert len(matches) == 1
        assert data_byte(matches[0], q, previous_q, symbol) == value
        previous_q = q

    # a zero phase change still turns an odd symbol by 180 degrees
    still = transmit_chips([0x00, 0x00, 0x00]).reshape(-1, 8)[:, 7]
    assert list(still) == [0, 2, 2]


def single_path_packet(noise):
    rng = random.Random(11)
    channel = make_cases.make_channel(rng, ((0, 30),))
    packet = make_cases.make_packet(rng, 64, channel, noise, 3)
    seed = make_cases.make_seed(rng, channel, 0, 0)
    return packet, seed


def test_noise_free_single_path_decodes_every_byte():
    packet, seed = single_path_packet(0.0)
    results = Receiver(packet.samples, seed).run(Config((0, 1, 2, 3), 0, 4, 255), 64)
    assert [result.data for result in results] == packet.data
    assert all(result.decisions[0].candidate == result.decisions[1].candidate for result in results)


def test_interference_cancellation_lowers_error_on_multipath():
    rng = random.Random(3)
    channel = make_cases.make_channel(rng, ((0, 22), (1, 18), (2, 16), (3, 12)), common=True)
    packet = make_cases.make_packet(rng, 80, channel, 0.0, 3)
    seed = make_cases.make_seed(rng, channel, 0, 0)
    config = Config((0, 1, 2, 3), 0, 4, 255)
    results = Receiver(packet.samples, seed).run(config, 80)

    sent = transmit_chips(packet.data).reshape(-1, 8)
    error = [0, 0]
    for result in results:
        wanted = sum(int(seed[a, d, 0]) ** 2 + int(seed[a, d, 1]) ** 2
                     for a in range(4) for d in config.delays) >> 12
        for number in range(2):
            y_i, y_q = result.y[number]
            for c in range(8):
                ideal = [(wanted, 0), (0, wanted), (-wanted, 0), (0, -wanted)][sent[result.symbol, c]]
                error[number] += (int(y_i[c]) - ideal[0]) ** 2 + (int(y_q[c]) - ideal[1]) ** 2
    assert error[1] * 4 < error[0]


def test_same_delay_pair_excludes_both_terms():
    packet, _ = single_path_packet(2.0)
    seed = np.zeros((4, 64, 2), dtype=np.int64)
    seed[:, 7] = (300, -200)
    config = Config((7, 7, 0, 33), 0, 4, 255)
    results = Receiver(packet.samples, seed).run(config, 6)
    for result in results[1:]:
        s_i, s_q = result.interference[1]
        assert not s_i[:, :2].any() and not s_q[:, :2].any()
        assert s_i[:, 2].any() or s_q[:, 2].any()


def test_tracker_update_is_first_seen_three_symbols_later():
    packet, seed = single_path_packet(3.0)
    config = Config((0, 1, 2, 3), 0, 1, 0)
    results = Receiver(packet.samples, seed).run(config, 8)
    start = results[0].taps_i.copy(), results[0].taps_q.copy()
    assert results[0].update is not None
    for result in results[1:3]:
        assert np.array_equal(result.taps_i, start[0]) and np.array_equal(result.taps_q, start[1])
    update = results[0].update
    assert np.array_equal(results[3].taps_i, np.clip(start[0] + update.delta_i, -2048, 2047))
    assert np.array_equal(results[3].taps_q, np.clip(start[1] + update.delta_q, -2048, 2047))
    assert update.delta_i.any() or update.delta_q.any()


def test_commit_drops_updates_of_the_old_half():
    packet, seed = single_path_packet(3.0)
    seed_b = seed // 2
    config = Config((0, 1, 2, 3), 0, 1, 0)
    receiver = Receiver(packet.samples, seed)
    results = receiver.run(config, 5)
    receiver.commit_seed(seed_b)
    results += receiver.run(config, 4)
    assert all(result.update is not None for result in results)
    for result in results[5:8]:
        assert np.array_equal(result.taps_i, seed_b[:, :4, 0])
        assert np.array_equal(result.taps_q, seed_b[:, :4, 1])
    assert not np.array_equal(results[8].taps_i, seed_b[:, :4, 0])
    assert results[8].applied == (5, results[5].half, True)
    assert results[6].applied == (3, results[3].half, False)


def test_commit_away_and_back_drops_updates():
    packet, seed = single_path_packet(3.0)
    seed_b = seed // 2
    config = Config((0, 1, 2, 3), 0, 1, 0)
    receiver = Receiver(packet.samples, seed)
    results = receiver.run(config, 5)
    receiver.commit_seed(seed // 3)
    receiver.commit_seed(seed_b)
    results += receiver.run(config, 3)
    assert results[5].half == results[4].half
    assert results[5].applied == (2, results[2].half, False)
    for result in results[5:8]:
        assert np.array_equal(result.taps_i, seed_b[:, :4, 0])
        assert np.array_equal(result.taps_q, seed_b[:, :4, 1])


def test_ring_word_and_bus_layout():
    config = Config((1, 2, 62, 63), 1, 9, 200)
    word = config.ring_word()
    assert word & 63 == 1 and (word >> 24) & 1 == 1
    assert (word >> 25) & 15 == 9 and word >> 29 == 200
    assert Config.from_ring_word(word) == config
    assert Config((0, 1, 2, 3), 0, 4, 255).ring_word() == 0x1FE80C2040

    assert bus_word([0, 0, 1, 0], [0, 0, 0, 0]) == 1 << 2
    assert bus_word([0, 0, 0, 0], [0, 0, 0, -128]) == 1 << 63
    sample_i = [-128, 127, -1, 5]
    sample_q = [3, -7, 127, -128]
    assert split_bus_word(bus_word(sample_i, sample_q)) == (sample_i, sample_q)


def case_directories():
    directories = sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []
    if len(directories) != len(make_cases.CASES):
        pytest.fail(f"{CASES} does not hold every case, run model/make_cases.py")
    return directories


def test_case_files_decode_to_their_expected_stream():
    for directory in case_directories():
        meta = read_hex(directory / "meta.hex")
        configs = [Config.from_ring_word(word) for word in read_hex(directory / "config.hex")]
        seed = seed_taps(read_hex(directory / "seed.hex"))
        candidates = read_expected(directory / "expected.hex")
        assert len(candidates) == meta[4]
        assert meta[2] == max(configs[0].delays)

        for suffix, chips in (("", meta[0]), ("_b", meta[1])):
            if not chips:
                continue
            samples = read_samples(directory / f"samples{suffix}.hex")
            assert len(samples) == chips
            event, words = read_expected(directory / f"expected{suffix}.hex")[0]
            assert chips == 8 * len(words) + max(configs[-1].delays)

            # a switch family opens with the new setting taken from symbol 0
            receiver = Receiver(samples, seed)
            config = configs[0]
            if event == 0 and (directory / "seed_b.hex").exists():
                receiver.commit_seed(seed_taps(read_hex(directory / "seed_b.hex")))
            elif event == 0:
                config = configs[1]
            else:
                assert event is None
            results = receiver.run(config, len(words))
            assert [result.codeword_word for result in results] == words, directory.name


def test_generator_is_reproducible(tmp_path):
    case_directories()
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path),
                    "gaps", "fingers"], check=True, capture_output=True)
    for name in ("gaps", "fingers"):
        for path in sorted((CASES / name).glob("*.hex")):
            assert (tmp_path / name / path.name).read_bytes() == path.read_bytes(), path
