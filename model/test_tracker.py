import concurrent.futures
import multiprocessing
import time

import numpy as np
import pytest

import cases
import fixed
import tracker

LOW = np.int64(-(1 << 17))
HIGH = np.int64((1 << 17) - 1)
ZERO = np.int64(0)
I, J = np.meshgrid(np.arange(fixed.STATES), np.arange(fixed.STATES), indexing="ij")
LOWER_INDEX = np.minimum(I, J).ravel()
UPPER_INDEX = np.maximum(I, J).ravel()
DIAGONAL = fixed.STATES + 1
COLUMNS = [np.array(fixed.active_set(s)) for s in range(tracker.SUBCARRIERS)]
LONG_BLOCKS = 100_000
WORKERS = 4


# COVARIANCE KERNEL

def covariance_update(P, h, columns, R):
    """One update of the flat 400-entry P in place; same arithmetic as fixed.update."""
    matrix = P.reshape(fixed.STATES, fixed.STATES)
    u = matrix.take(columns, axis=1).dot(h)
    u >>= 14
    np.minimum(u, HIGH, out=u)
    np.maximum(u, LOW, out=u)
    q = int(u.take(columns).dot(h)) >> 14
    s_var = min(max(q, 0) + max(R, 1), (1 << 24) - 1)
    r, n = fixed.recip(s_var)
    k = u * r
    k >>= n + 2
    np.minimum(k, HIGH, out=k)
    np.maximum(k, LOW, out=k)
    change = k.take(LOWER_INDEX)
    change *= u.take(UPPER_INDEX)
    change >>= 14
    P -= change
    np.minimum(P, HIGH, out=P)
    np.maximum(P, LOW, out=P)
    diagonal = P[::DIAGONAL]
    np.maximum(diagonal, ZERO, out=diagonal)
    return u, k, q


def predict(P, Q):
    diagonal = P[::DIAGONAL]
    diagonal += Q
    np.minimum(diagonal, np.int64((1 << 17) - 1), out=diagonal)
    np.maximum(diagonal, ZERO, out=diagonal)


def measurement_matrices():
    """Linear maps from the eight lane totals to the Jacobian rows, probed from fixed.measurements."""
    matrices = np.zeros((3, 2, 5, 8), dtype=np.int64)
    for residue in range(3):
        for part in range(8):
            totals = [0] * 8
            totals[part] = 16
            h1, h2, _, _ = fixed.measurements(totals, 3 + residue)
            matrices[residue, 0, :, part] = h1
            matrices[residue, 1, :, part] = h2
    return matrices


def synthetic_rows(rng, blocks):
    """Jacobian rows of nominal blocks: A parts near 327,680 (both polarizations in lock)."""
    totals = rng.normal(0.0, 20000.0, size=(blocks, tracker.SUBCARRIERS, 8))
    totals[:, :, 0] += 327680.0 + rng.normal(0.0, 4000.0, size=(blocks, tracker.SUBCARRIERS))
    totals[:, :, 4] += 327680.0 + rng.normal(0.0, 4000.0, size=(blocks, tracker.SUBCARRIERS))
    totals = np.rint(totals).astype(np.int64)
    matrices = measurement_matrices()
    rows = np.empty((blocks, tracker.SUBCARRIERS, 2, 5), dtype=np.int64)
    for s in range(tracker.SUBCARRIERS):
        rows[:, s] = np.einsum("mej,bj->bme", matrices[s % 3], totals[:, s]) >> 4
    np.clip(rows, int(LOW), int(HIGH), out=rows)
    rows[:, 0, :, 4] = 0
    return rows


def long_run(settings):
    name, R, Q, P0, blocks, seed = settings
    rng = np.random.default_rng(seed)
    Q_array = np.array(Q, dtype=np.int64)
    Q_array[4] = 0
    P = np.array(fixed.initial_cov(P0), dtype=np.int64).ravel()
    peak = P.copy()
    trough = P.copy()
    u_peak = 0
    k_peak = 0
    q_low = 0
    chunk = 1000
    start = time.time()
    for first_block in range(0, blocks, chunk):
        rows = synthetic_rows(rng, min(chunk, blocks - first_block))
        u_buffer = np.zeros((len(rows), 2 * tracker.SUBCARRIERS, fixed.STATES), dtype=np.int64)
        k_buffer = np.zeros_like(u_buffer)
        for block in range(len(rows)):
            predict(P, Q_array)
            np.maximum(peak, P, out=peak)
            for s in range(tracker.SUBCARRIERS):
                for row in range(2):
                    u, k, q = covariance_update(P, rows[block, s, row], COLUMNS[s], R)
                    u_buffer[block, 2 * s + row] = u
                    k_buffer[block, 2 * s + row] = k
                    q_low = min(q_low, q)
                    np.maximum(peak, P, out=peak)
                    np.minimum(trough, P, out=trough)
        u_peak = max(u_peak, int(np.abs(u_buffer).max()))
        k_peak = max(k_peak, int(np.abs(k_buffer).max()))
    return {
        "name": name,
        "seconds": time.time() - start,
        "peak": peak.reshape(fixed.STATES, fixed.STATES),
        "trough": trough.reshape(fixed.STATES, fixed.STATES),
        "u_peak": u_peak,
        "k_peak": k_peak,
        "q_low": q_low,
        "final": P.reshape(fixed.STATES, fixed.STATES).copy(),
    }


def workload_settings():
    config = cases.tracking_config(cases.NOISE, cases.DRIFT)
    return config.R, config.Q, config.P0


def test_kernel_matches_fixed():
    rng = np.random.default_rng(7)
    P_list = fixed.initial_cov([5000] * fixed.STATES)
    P = np.array(P_list, dtype=np.int64).ravel()
    Q = [int(value) for value in rng.integers(0, 3000, size=fixed.STATES)]
    rows = synthetic_rows(rng, 20)
    R = 900
    for block in range(len(rows)):
        predict(P, np.array([0 if i == 4 else Q[i] for i in range(fixed.STATES)], dtype=np.int64))
        first = True
        for s in range(tracker.SUBCARRIERS):
            for row in range(2):
                h = [int(value) for value in rows[block, s, row]]
                result = fixed.update(P_list, [0] * fixed.STATES, h, 0, s, R, Q, first)
                first = False
                u, k, q = covariance_update(P, rows[block, s, row], COLUMNS[s], R)
                P_list = result["P"]
                assert u.tolist() == result["u"]
                assert k.tolist() == result["k"]
                assert q == result["q"]
                assert P.reshape(fixed.STATES, fixed.STATES).tolist() == P_list


def test_synthetic_rows_follow_measurements():
    rng = np.random.default_rng(8)
    totals = [int(value) for value in rng.integers(-300000, 300000, size=8)]
    matrices = measurement_matrices()
    for s in range(tracker.SUBCARRIERS):
        h1, h2, _, _ = fixed.measurements(totals, s)
        rows = (matrices[s % 3] @ np.array(totals, dtype=np.int64)) >> 4
        if s == 0:
            rows[:, 4] = 0
        assert rows[0].tolist() == h1
        assert rows[1].tolist() == h2


def long_settings():
    R, Q, P0 = workload_settings()
    flat = [4096] * fixed.STATES
    return [
        ("reset defaults", 256, [16] * fixed.STATES, flat, LONG_BLOCKS, 1),
        ("workload", R, Q, P0, LONG_BLOCKS, 2),
        ("low noise, slow drift", 256, [16] * fixed.STATES, flat, LONG_BLOCKS, 3),
        ("high noise, fast drift", 20000, [4096] * fixed.STATES, flat, LONG_BLOCKS, 4),
    ]


@pytest.fixture(scope="module")
def long_results():
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS, mp_context=context) as pool:
        results = list(pool.map(long_run, long_settings()))
    return {result["name"]: result for result in results}


@pytest.mark.long
@pytest.mark.parametrize("name", [settings[0] for settings in long_settings()])
def test_covariance_bounded_long_run(long_results, name):
    result = long_results[name]
    peak = result["peak"]
    trough = result["trough"]
    diagonal_low = min(trough[i][i] for i in range(fixed.STATES) if i != 4)
    print("%s: %d blocks in %.0f s, P in [%d, %d], diagonal at least %d, |u| at most %d, |k| at most %d, "
          "q at least %d" % (name, LONG_BLOCKS, result["seconds"], trough.min(), peak.max(), diagonal_low,
                             result["u_peak"], result["k_peak"], result["q_low"]))
    assert peak.max() < HIGH and trough.min() > LOW, "a covariance entry saturated"
    assert result["u_peak"] < HIGH and result["k_peak"] < HIGH, "u or k saturated"
    assert diagonal_low > 0, "a diagonal entry reached the floor"
    assert result["q_low"] >= 0, "h^T P h was negative"
    assert not np.any(peak[4]) and not np.any(trough[4]), "the reference row is not zero"


# BLOCK-LEVEL MODEL

def test_workload_settings_track():
    channel = tracker.Channel(11, 6, cases.NOISE, cases.DRIFT, cases.start_state(0.7))
    lanes = tracker.nominal_lanes(channel.symbols, 6, cases.NOMINAL_OFFSETS_PS)
    config = cases.tracking_config(cases.NOISE, cases.DRIFT)
    config.run = 1
    report = {}
    model, writes = tracker.run_model(config, lanes, channel, report)
    start = tracker.tracking_error(config.X0, channel.truth_lsb(0))
    errors = report["errors"]
    print("tracking error (rad): start %.4f, passes %s" % (start, " ".join("%.4f" % e for e in errors)))
    assert len(writes) == 96
    assert errors[-1] < 0.5 * start
    assert errors[-1] < 0.02
    assert errors[-1] < errors[0]


def test_lane_rules_nominal_and_burst():
    channel = tracker.Channel(12, 2, cases.NOISE, cases.DRIFT, cases.start_state(0.0))
    assert tracker.check_lane_rules(tracker.nominal_lanes(channel.symbols, 2, cases.NOMINAL_OFFSETS_PS)) == []
    assert tracker.check_lane_rules(tracker.burst_lanes(channel.symbols, 2, [0, 3, 5, 7])) == []


def test_lane_rules_catch_bad_streams():
    channel = tracker.Channel(13, 2, cases.NOISE, cases.DRIFT, cases.start_state(0.0))
    lanes = tracker.burst_lanes(channel.symbols, 2, [0, 0, 0, 0])
    crowded = list(lanes[1])
    crowded[4] = crowded[8] & ~(1 << 35)
    crowded[8] = 0
    lanes[1] = crowded
    violations = tracker.check_lane_rules(lanes)
    assert any("five valid" in text for text in violations)
    assert any("twice within eight" in text for text in violations)

    lanes = tracker.nominal_lanes(channel.symbols, 2, [0, 0, 0, 250000])
    assert any("spread" in text for text in tracker.check_lane_rules(lanes))


def test_short_block_is_dropped():
    channel = tracker.Channel(14, 3, cases.NOISE, cases.DRIFT, cases.start_state(0.0))
    lanes = tracker.nominal_lanes(channel.symbols, 3, cases.NOMINAL_OFFSETS_PS, early_starts=[(6, 1020)])
    blocks, drops = tracker.parse_lanes(lanes)
    assert drops == [0, 1, 0, 0]
    assert [len(found) for found in blocks] == [3] * 6 + [2] + [3] * 9
    assert blocks[6][1].position == 1020
    _, passes, cut, locked = tracker.robust_run(lanes)
    assert cut == [0, 1, 0, 0]
    assert locked == [0, 0, 0, 0]
    assert passes[1][6] is None
    assert passes[2][6] == 1


@pytest.mark.parametrize("lane", [0, 1, 2, 3])
def test_stopped_lane_skips(lane):
    channel = tracker.Channel(15, 3, cases.NOISE, cases.DRIFT, cases.start_state(0.0))
    lanes = tracker.truncate_lane(tracker.nominal_lanes(channel.symbols, 3, cases.NOMINAL_OFFSETS_PS), lane, 1)
    _, passes, _, _ = tracker.robust_run(lanes)
    assert len(passes) == 3
    assert passes[0] == [0] * 16
    stopped = range(4 * lane, 4 * lane + 4)
    for entries in passes[1:]:
        assert [entries[s] for s in stopped] == [None] * 4
        assert all(entries[s] is not None for s in range(16) if s not in stopped)


# BLOCK SETS

def nominal_stop(k, block, symbol):
    """Lane cycle of symbol `symbol` of block `block` of lane k's first subcarrier."""
    n = block * tracker.BLOCK_SYMBOLS + symbol
    return (n * tracker.SYMBOL_PERIOD_PS + cases.NOMINAL_OFFSETS_PS[k]) // tracker.LANE_PERIOD_PS


def test_restarted_lane_block_out_of_step_is_discarded():
    # Lane 2 stops 200 symbols into block 1, and its block 1 completes late in pass 2, after the
    # deadlines of subcarriers 8 to 11. The lane rejoins at block 4.
    channel = tracker.Channel(15, 6, cases.NOISE, cases.DRIFT, cases.start_state(0.0))
    lanes = tracker.nominal_lanes(channel.symbols, 6, cases.NOMINAL_OFFSETS_PS)
    lanes = tracker.pause_lane(lanes, 2, nominal_stop(2, 1, 200), 7780, 4)
    blocks, passes, cut, locked = tracker.robust_run(lanes)
    assert (cut, locked) == ([0] * 4, [0] * 4)
    assert blocks[4][2].complete < blocks[8][1].complete < blocks[4][3].complete

    stopped = range(8, 12)
    assert len(passes) == 6
    for number, entries in enumerate(passes):
        for s in range(tracker.SUBCARRIERS):
            if s not in stopped:
                assert entries[s] == number
            elif number in (1, 2, 3):
                assert entries[s] is None
            else:
                assert entries[s] == {0: 0, 4: 2, 5: 3}[number]


def test_set_served_across_next_opening():
    # One symbol every 8 cycles and blocks 4,302 cycles apart. Lanes 1 and 2 open every set,
    # lane 0 starts 236 cycles later and lane 3 1,000 cycles later, so their blocks complete
    # after the next set opens, lane 3's after that set's window. Lane 0's first block starts
    # 400 cycles late, misses the deadline of subcarrier 0 and stays ready, untaken.
    spacing = 8
    sets = 4
    lags = (236, 0, 0, 1000)
    starts = {}
    for s in range(tracker.SUBCARRIERS):
        lane, local = divmod(s, 4)
        starts[s] = [tracker.BLOCK_PERIOD_CYCLES * number + lags[lane] + 2 * local for number in range(sets)]
        if lane == 0:
            starts[s][0] = 400 + 2 * local
    lanes = tracker.placed_lanes(counting_symbols(sets), starts, spacing)
    blocks, passes, cut, locked = tracker.robust_run(lanes)
    assert (cut, locked) == ([0] * 4, [0] * 4)
    for number in range(1, sets - 1):
        opening = blocks[4][number + 1].start
        assert blocks[4][number].complete < opening < blocks[0][number].complete
        assert blocks[15][number].complete > opening + tracker.SET_WINDOW

    assert passes[0] == [None] + [0] * 15
    assert passes[1:] == [[number] * 16 for number in range(1, sets)]


def test_stopped_lane_zero_costs_only_its_subcarriers():
    # Lane 0 stops 200 symbols into block 1, completes it during pass 2 and rejoins at block 4.
    channel = tracker.Channel(15, 6, cases.NOISE, cases.DRIFT, cases.start_state(0.0))
    lanes = tracker.nominal_lanes(channel.symbols, 6, cases.NOMINAL_OFFSETS_PS)
    lanes = tracker.pause_lane(lanes, 0, nominal_stop(0, 1, 200), 5800, 4)
    blocks, passes, cut, locked = tracker.robust_run(lanes)
    assert (cut, locked) == ([0] * 4, [0] * 4)
    assert blocks[4][2].complete < blocks[0][1].complete < blocks[4][3].complete

    assert len(passes) == 6
    for number, entries in enumerate(passes):
        assert entries[4:] == [number] * 12
        assert entries[:4] == [{0: 0, 4: 2, 5: 3}.get(number)] * 4


@pytest.mark.parametrize("lane", [3, 0])
def test_lane_half_a_block_out_of_step_costs_only_its_subcarriers(lane):
    # The lane's symbols come 2,087.8 ns after the run starts, about 2,170 cycles later than lane
    # 0's, so its block starts fall about halfway between the starts of the other lanes.
    channel = tracker.Channel(1, 6, cases.NOISE, cases.DRIFT, cases.start_state(0.7))
    offsets = list(cases.NOMINAL_OFFSETS_PS)
    offsets[lane] = 2087800
    lanes = tracker.nominal_lanes(channel.symbols, 6, offsets)
    blocks, passes, cut, locked = tracker.robust_run(lanes)
    assert (cut, locked) == ([0] * 4, [0] * 4)

    shifted = range(4 * lane, 4 * lane + 4)
    assert len(passes) == 6
    for number, entries in enumerate(passes):
        for s in range(tracker.SUBCARRIERS):
            if s in shifted:
                assert entries[s] in (None, number)
            else:
                assert entries[s] == number


def placed_block(s, index, start, complete):
    block = tracker.Block(s, index, start, index % 2, 0)
    block.complete = complete
    return block


def test_set_gap_edge_raises():
    gap = 4096
    assert tracker.group_sets([0, 200, 2300, gap + 300, gap + 5000]) == [0, gap + 300, gap + 5000]
    assert tracker.group_sets([0, gap - tracker.SET_MARGIN, gap + 200]) == [0, gap + 200]
    assert tracker.group_sets([100, gap + 100 + tracker.SET_MARGIN]) == [100, gap + 100 + tracker.SET_MARGIN]
    for offset in (-tracker.SET_MARGIN + 1, 0, tracker.SET_MARGIN - 1):
        with pytest.raises(ValueError):
            tracker.group_sets([100, gap + 100 + offset])


def test_window_edge_raises():
    # Subcarrier 0's block belongs to the set that subcarrier 1's start closes.
    opening = 4400
    closes = opening + tracker.SET_WINDOW
    blocks = [[] for _ in range(tracker.SUBCARRIERS)]
    blocks[1] = [placed_block(1, 0, opening, 9000)]
    later = [None, 0] + [None] * 14
    for complete, expected in ((closes - 60, [[0] + [None] * 15, later]), (closes + 60, [later])):
        blocks[0] = [placed_block(0, 0, 0, complete)]
        passes, _ = tracker.schedule(blocks, 200, 0)
        assert passes == expected
    for complete in (closes - 4, closes + 4):
        blocks[0] = [placed_block(0, 0, 0, complete)]
        with pytest.raises(ValueError):
            tracker.schedule(blocks, 200, 0)


def test_discard_edge_raises():
    # The pass serves the set of subcarriers 0 and 15 and starts 26 cycles before that set leaves
    # its window, and subcarrier 3's start opens the set two after it while the pass turns to
    # subcarrier 15 at cycle 8,292.
    turn_15 = 4340 + 256 + 264 * 14
    blocks = [[] for _ in range(tracker.SUBCARRIERS)]
    blocks[0] = [placed_block(0, 0, 0, 4340)]
    blocks[15] = [placed_block(15, 0, 200, 8000)]
    blocks[2] = [placed_block(2, 0, 4110, 12000)]
    for opening, taken in ((turn_15 + 50, 0), (turn_15 - 50, None)):
        blocks[3] = [placed_block(3, 0, opening, 13000)]
        passes, _ = tracker.schedule(blocks, 200, 0)
        assert passes[0][15] == taken
    for opening in (turn_15 - 4, turn_15 + 4):
        blocks[3] = [placed_block(3, 0, opening, 13000)]
        with pytest.raises(ValueError):
            tracker.schedule(blocks, 200, 0)


def counting_symbols(blocks):
    return [[n for n in range(blocks * tracker.BLOCK_SYMBOLS)] for _ in range(tracker.SUBCARRIERS)]


def test_start_at_locked_half_is_dropped():
    spacing = 2
    block_cycles = spacing * tracker.BLOCK_SYMBOLS
    marker = 2 * block_cycles + 40
    lanes = tracker.placed_lanes(counting_symbols(3), {6: [0, block_cycles, marker]}, spacing)
    events = tracker.subcarrier_events(lanes)[6]

    # block 1 leaves the writer on half 0, and the read of half 0 ends before the third start
    blocks, starts, cut, locked = tracker.write_blocks(6, events, [(marker - 200, 0)])
    assert (cut, locked) == (0, 0)
    assert [block.half for block in blocks] == [0, 1, 0]

    blocks, starts, cut, locked = tracker.write_blocks(6, events, [(marker - 40, 0)])
    assert (cut, locked) == (0, 1)
    assert [block.position for block in blocks] == [0, 512]
    assert starts == [(0, 0), (block_cycles, 1), (marker, 0)]

    # the same read of the other half, and reads whose edges lie too near the start
    blocks, _, _, locked = tracker.write_blocks(6, events, [(marker - 40, 1)])
    assert locked == 0 and len(blocks) == 3
    for begin in (marker + 4, marker - 4, marker - tracker.LOCK_MIN + 4, marker - tracker.LOCK_MAX):
        with pytest.raises(ValueError):
            tracker.write_blocks(6, events, [(begin, 0)])


def test_start_near_edge_of_settled_read_raises():
    # Subcarrier 6's first block is read from the deadline of subcarrier 5 at cycle 2,614. Its
    # second block completes 60 or 148 cycles into that read, and the third start comes 2 cycles
    # later on the half being read.
    spacing = 2
    block_cycles = spacing * (tracker.BLOCK_SYMBOLS - 1)
    read = 16 + block_cycles + 256 + 264 * 5
    for into, locked in ((60, 1), (148, None)):
        starts = {6: [16, read + into - block_cycles, read + into + spacing]}
        events = tracker.subcarrier_events(tracker.placed_lanes(counting_symbols(3), starts, spacing))
        free = [tracker.write_subcarrier(s, events[s]) for s in range(tracker.SUBCARRIERS)]
        if locked is None:
            with pytest.raises(ValueError):
                tracker.settle(events, free, 200, 0, 0, 0)
        else:
            blocks, passes, cut, dropped = tracker.settle(events, free, 200, 0, 0, 0)
            assert dropped[6] == locked and passes[0][6] == 0


def test_dropped_start_ignores_its_symbols_until_the_next():
    spacing = 2
    block_cycles = spacing * tracker.BLOCK_SYMBOLS
    starts = {6: [0, block_cycles, 2 * block_cycles, 3 * block_cycles + 300]}
    lanes = tracker.placed_lanes(counting_symbols(4), starts, spacing)
    events = tracker.subcarrier_events(lanes)[6]
    blocks, _, cut, locked = tracker.write_blocks(6, events, [(2 * block_cycles - 40, 0)])
    assert (cut, locked) == (0, 1)
    assert [block.position for block in blocks] == [0, 512, 1536]
    assert [block.half for block in blocks] == [0, 1, 0]


def test_locked_half_case():
    lanes = tracker.placed_lanes(counting_symbols(7), cases.locked_half_starts(), cases.LOCKED_SPACING)
    blocks, passes, cut, locked = tracker.robust_run(lanes)
    assert cut == [0, 0, 0, 0]
    assert locked == [0, 1, 1, 1]
    assert len(passes) == cases.LOCKED_PASSES - 1
    for entries in passes:
        assert all(entries[s] is None for s in range(tracker.SUBCARRIERS) if s not in cases.LOCKED_SUBCARRIERS)

    # The reads of the first pass drop the second starts of subcarriers 6, 9 and 12, so the next
    # set opens at subcarrier 3's third start. Subcarrier 12's last block belongs to the third set,
    # which the last pass has served.
    def positions(found, entries):
        return [None if entries[s] is None else found[s][entries[s]].position for s in cases.LOCKED_SUBCARRIERS]

    taken = [positions(blocks, entries) for entries in passes]
    assert taken == [[0, 0, 0, 0], [1024, 1536, 1536, 1536], [2048, 2560, 2560, 2560]]
    assert blocks[12][-1].position == 3072

    # A writer that took the locked starts would hand the later passes other blocks.
    free = tracker.parse_lanes(lanes)[0]
    free_passes, _ = tracker.schedule(free, 232, 24, 20, 4)
    taken_free = [positions(free, entries) for entries in free_passes]
    assert taken[0] == taken_free[0]
    assert all(taken[index] != taken_free[index] for index in range(1, len(taken)))


def test_registers():
    config = tracker.Config()
    config.write(tracker.ADDRESS_Q + 16, 0x3FFFF)
    config.write(tracker.ADDRESS_P0 + 16, 0x3FFFF)
    config.write(tracker.ADDRESS_X0 + 8, 0xFFFFFFFF)
    assert config.read(tracker.ADDRESS_Q + 16) == 0
    assert config.read(tracker.ADDRESS_P0 + 16) == 0
    assert config.read(tracker.ADDRESS_X0 + 8) == 0x3FFFF
    assert config.read(tracker.ADDRESS_R) == 256
    assert config.read(tracker.ADDRESS_ID) == 0x534F5054
    model = tracker.Tracker(config)
    addresses = [address for address, _ in model.registers()]
    assert tracker.ADDRESS_UPDATE_MAX_CYCLES not in addresses
    assert len(addresses) == len(set(addresses))


def test_cases_are_current(tmp_path):
    cases.main(tmp_path)
    for folder in sorted(tmp_path.iterdir()):
        for generated in sorted(folder.iterdir()):
            kept = cases.CASES / folder.name / generated.name
            assert kept.exists(), kept
            assert kept.read_bytes() == generated.read_bytes(), kept
        generated_names = sorted(path.name for path in folder.iterdir())
        assert sorted(path.name for path in (cases.CASES / folder.name).iterdir()) == generated_names
