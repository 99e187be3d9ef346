import bisect
import math
import random

import fixed

SUBCARRIERS = 16
LANES = 4
BLOCK_SYMBOLS = 512
LANE_PERIOD_PS = 952
SYMBOL_PERIOD_PS = 8000
BLOCK_PERIOD_CYCLES = 4302
LEVELS = (-48, -16, 16, 48)

# REGISTER MAP

ID_VALUE = 0x534F5054
ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_R = 0x00C
ADDRESS_Q = 0x040
ADDRESS_X0 = 0x0C0
ADDRESS_P0 = 0x140
ADDRESS_ENGINE_STATUS = 0x200
ADDRESS_PASS_COUNT = 0x204
ADDRESS_COEF_COUNT = 0x208
ADDRESS_SKIP_COUNT = 0x20C
ADDRESS_DROP_COUNT = 0x210
ADDRESS_OVERFLOW_COUNT = 0x220
ADDRESS_INNOV_ABS_SUM = 0x230
ADDRESS_INNOV_ABS_MAX = 0x234
ADDRESS_UPDATE_MAX_CYCLES = 0x238
ADDRESS_STATE = 0x280

FIELD_MASK = 0x3FFFF
WORD_MASK = 0xFFFFFFFF


class Config:
    def __init__(self):
        self.run = 0
        self.R = 256
        self.Q = [16] * fixed.STATES
        self.X0 = [0] * fixed.STATES
        self.P0 = [4096] * fixed.STATES
        self.Q[4] = 0
        self.P0[4] = 0

    def write(self, address, data):
        field = data & FIELD_MASK
        if address == ADDRESS_CTRL:
            self.run = data & 1
        elif address == ADDRESS_R:
            self.R = field
        elif ADDRESS_Q <= address < ADDRESS_Q + 80:
            index = (address - ADDRESS_Q) // 4
            if index != 4:
                self.Q[index] = field
        elif ADDRESS_X0 <= address < ADDRESS_X0 + 80:
            self.X0[(address - ADDRESS_X0) // 4] = field
        elif ADDRESS_P0 <= address < ADDRESS_P0 + 80:
            index = (address - ADDRESS_P0) // 4
            if index != 4:
                self.P0[index] = field
        else:
            raise ValueError("not a configuration register: 0x%03X" % address)

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CTRL:
            return self.run
        if address == ADDRESS_STATUS:
            return 1
        if address == ADDRESS_R:
            return self.R
        for base, values in ((ADDRESS_Q, self.Q), (ADDRESS_X0, self.X0), (ADDRESS_P0, self.P0)):
            if base <= address < base + 80:
                return values[(address - base) // 4]
        raise ValueError("not a configuration register: 0x%03X" % address)

    def addresses(self):
        listed = [ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_R]
        for base in (ADDRESS_Q, ADDRESS_X0, ADDRESS_P0):
            listed += [base + 4 * i for i in range(fixed.STATES)]
        return listed


# BLOCK-LEVEL MODEL

class Tracker:
    def __init__(self, config):
        self.config = config
        self.initialized = False
        self.x = [0] * fixed.STATES
        self.P = fixed.initial_cov([0] * fixed.STATES)
        self.pass_count = 0
        self.coef_count = 0
        self.skip_count = 0
        self.drop_count = [0] * LANES
        self.locked_drops = [0] * LANES
        self.overflow_count = [0] * LANES
        self.innov_abs_sum = 0
        self.innov_abs_max = 0
        self.trace = None

    def initialize(self):
        self.x = [value & fixed.ANGLE_MASK for value in self.config.X0]
        self.x[4] = 0
        self.P = fixed.initial_cov(self.config.P0)
        self.initialized = True

    def run_pass(self, blocks):
        """blocks[s] holds the 512 symbols taken for subcarrier s, or None for a skip."""
        assert self.initialized and self.config.run
        R = self.config.R
        Q = list(self.config.Q)
        writes = []
        abs_sum = 0
        abs_max = 0
        first = True
        for s in range(SUBCARRIERS):
            if blocks[s] is None:
                self.skip_count += 1
                continue
            lane_fields = fixed.correction(self.x, s)
            totals = fixed.lane_sums(blocks[s], lane_fields)
            h1, h2, y1, y2 = fixed.measurements(totals, s)
            self.P, self.x, y2_corrected, stats = fixed.subcarrier(
                self.P, self.x, h1, h2, y1, y2, s, R, Q, first)
            first = False
            if self.trace is not None:
                self.trace.append((self.pass_count, s, stats))
            abs_sum = min(abs_sum + stats["abs_sum"], WORD_MASK)
            abs_max = max(abs_max, stats["abs_max"])
            writes.append((s, fixed.pack_coef(fixed.correction(self.x, s))))
        self.pass_count = (self.pass_count + 1) & WORD_MASK
        self.coef_count = (self.coef_count + len(writes)) & WORD_MASK
        self.innov_abs_sum = abs_sum
        self.innov_abs_max = abs_max
        return writes

    def read(self, address):
        if address == ADDRESS_ENGINE_STATUS:
            return int(self.initialized)
        if address == ADDRESS_PASS_COUNT:
            return self.pass_count
        if address == ADDRESS_COEF_COUNT:
            return self.coef_count
        if address == ADDRESS_SKIP_COUNT:
            return self.skip_count
        if ADDRESS_DROP_COUNT <= address < ADDRESS_DROP_COUNT + 16:
            return self.drop_count[(address - ADDRESS_DROP_COUNT) // 4]
        if ADDRESS_OVERFLOW_COUNT <= address < ADDRESS_OVERFLOW_COUNT + 16:
            return self.overflow_count[(address - ADDRESS_OVERFLOW_COUNT) // 4]
        if address == ADDRESS_INNOV_ABS_SUM:
            return self.innov_abs_sum
        if address == ADDRESS_INNOV_ABS_MAX:
            return self.innov_abs_max
        if ADDRESS_STATE <= address < ADDRESS_STATE + 80:
            return self.x[(address - ADDRESS_STATE) // 4]
        return self.config.read(address)

    def registers(self):
        listed = self.config.addresses()
        listed += [ADDRESS_ENGINE_STATUS, ADDRESS_PASS_COUNT, ADDRESS_COEF_COUNT, ADDRESS_SKIP_COUNT]
        listed += [ADDRESS_DROP_COUNT + 4 * k for k in range(LANES)]
        listed += [ADDRESS_OVERFLOW_COUNT + 4 * k for k in range(LANES)]
        listed += [ADDRESS_INNOV_ABS_SUM, ADDRESS_INNOV_ABS_MAX]
        listed += [ADDRESS_STATE + 4 * i for i in range(fixed.STATES)]
        return [(address, self.read(address)) for address in listed]


# CHANNEL

def float_correction(angles, s):
    """Correction matrix of a state given in radians, as a 2x2 list of complex values."""
    theta1, theta2, theta3, phi = angles[:4]
    phase = phi + angles[4 + s]
    r1 = [[complex(math.cos(theta1), -math.sin(theta1)), 0], [0, complex(math.cos(theta1), math.sin(theta1))]]
    r2 = [[math.cos(theta2), -1j * math.sin(theta2)], [-1j * math.sin(theta2), math.cos(theta2)]]
    r3 = [[math.cos(theta3), -math.sin(theta3)], [math.sin(theta3), math.cos(theta3)]]
    rotation = complex(math.cos(phase), math.sin(phase))
    m21 = matrix_product(r2, r1)
    m321 = matrix_product(r3, m21)
    return [[rotation * m321[i][k] for k in range(2)] for i in range(2)]


def matrix_product(a, b):
    return [[a[i][0] * b[0][k] + a[i][1] * b[1][k] for k in range(2)] for i in range(2)]


def clip8(value):
    return max(-128, min(127, int(round(value))))


def pack_symbol(xi, xq, yi, yq):
    return ((xi & 255) << 24) | ((xq & 255) << 16) | ((yi & 255) << 8) | (yq & 255)


class Channel:
    """Random 16QAM symbols through a drifting polarization and phase state.

    drift gives the standard deviation per block, in radians, of theta1..3, phi and every psi.
    """

    def __init__(self, seed, blocks, noise, drift, start):
        self.blocks = blocks
        self.count = blocks * BLOCK_SYMBOLS
        rng = random.Random(seed)
        state = list(start)
        state[4] = 0.0
        step = [value / math.sqrt(BLOCK_SYMBOLS) for value in drift]

        self.truth = []
        self.symbols = [[0] * self.count for _ in range(SUBCARRIERS)]
        for n in range(self.count):
            self.truth.append(list(state))
            for s in range(SUBCARRIERS):
                matrix = float_correction(state, s)
                d = [complex(rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(2)]
                r = [matrix[0][i].conjugate() * d[0] + matrix[1][i].conjugate() * d[1] for i in range(2)]
                values = [r[0].real, r[0].imag, r[1].real, r[1].imag]
                values = [clip8(value + rng.gauss(0.0, noise)) for value in values]
                self.symbols[s][n] = pack_symbol(*values)
            for i in range(fixed.STATES):
                term = min(i, 4)
                if i != 4:
                    state[i] += rng.gauss(0.0, step[term])

    def truth_lsb(self, n):
        return [value * 2**18 / (2 * math.pi) for value in self.truth[n]]


def tracking_error(x, truth_lsb):
    """RMS over the active terms of the wrapped state error, in radians."""
    total = 0.0
    terms = [i for i in range(fixed.STATES) if i != 4]
    for i in terms:
        error = (x[i] - truth_lsb[i]) % 2**18
        if error >= 2**17:
            error -= 2**18
        total += (error * 2 * math.pi / 2**18) ** 2
    return math.sqrt(total / len(terms))


# LANE STREAMS

def lane_line(start, sc, sym):
    return (start << 35) | (1 << 34) | (sc << 32) | sym


def nominal_lanes(symbols, blocks, offsets_ps, early_starts=()):
    """Symbol n of subcarrier s at n x 8 ns + 2 ns x (s mod 4) + the lane offset.

    early_starts lists (s, n): a start marker on symbol n of subcarrier s, clearing the
    marker that would have been at the next block boundary.
    """
    moved = {}
    for s, n in early_starts:
        moved.setdefault(s, []).append(n)
    lanes = []
    count = blocks * BLOCK_SYMBOLS
    for k in range(LANES):
        events = {}
        for local in range(4):
            s = 4 * k + local
            markers = set(range(0, count, BLOCK_SYMBOLS))
            for n in moved.get(s, []):
                markers.discard(n + (-n) % BLOCK_SYMBOLS)
                markers.add(n)
            for n in range(count):
                time_ps = n * SYMBOL_PERIOD_PS + 2000 * local + offsets_ps[k]
                cycle = time_ps // LANE_PERIOD_PS
                assert cycle not in events
                events[cycle] = lane_line(int(n in markers), local, symbols[s][n])
        lanes.append([events.get(cycle, 0) for cycle in range(max(events) + 1)])
    return lanes


def burst_lanes(symbols, blocks, offsets_cycles):
    """Four symbols in four consecutive cycles, four idle, block starts 4,302 cycles apart."""
    lanes = []
    for k in range(LANES):
        events = {}
        for block in range(blocks):
            for j in range(BLOCK_SYMBOLS):
                for local in range(4):
                    s = 4 * k + local
                    cycle = offsets_cycles[k] + block * BLOCK_PERIOD_CYCLES + 8 * j + local
                    events[cycle] = lane_line(int(j == 0), local, symbols[s][block * BLOCK_SYMBOLS + j])
        lanes.append([events.get(cycle, 0) for cycle in range(max(events) + 1)])
    return lanes


def placed_lanes(symbols, starts, spacing):
    """Whole blocks at given start cycles, one symbol every `spacing` lane cycles.

    starts[s] lists the lane cycles of the start markers of subcarrier s, in order, and its blocks
    take its symbols in order.
    """
    lanes = []
    for k in range(LANES):
        events = {0: 0}
        for local in range(4):
            s = 4 * k + local
            n = 0
            free = 0
            for first in starts.get(s, ()):
                assert first >= free, "blocks of subcarrier %d overlap" % s
                for j in range(BLOCK_SYMBOLS):
                    cycle = first + spacing * j
                    assert cycle not in events or events[cycle] == 0
                    events[cycle] = lane_line(int(j == 0), local, symbols[s][n])
                    n += 1
                free = first + spacing * BLOCK_SYMBOLS
        lanes.append([events.get(cycle, 0) for cycle in range(max(events) + 1)])
    return lanes


def truncate_lane(lanes, k, blocks):
    """Lane k ends with the last symbol of its block number blocks - 1."""
    lines = lanes[k]
    completed = 0
    counts = [0] * 4
    for cycle, line in enumerate(lines):
        if (line >> 34) & 1:
            local = (line >> 32) & 3
            counts[local] += 1
            if counts[local] == blocks * BLOCK_SYMBOLS:
                completed += 1
                if completed == 4:
                    lanes[k] = lines[:cycle + 1]
                    return lanes
    raise ValueError("lane has fewer blocks")


def pause_lane(lanes, k, stop, pause, rejoin):
    """Lane k's clock stops at lane cycle `stop` for `pause` cycles, inside a block.

    The rest of the open blocks follows the pause, and the lane then sends nothing until the start
    of its block number `rejoin` (counted from 0), which comes at its place in the stream.
    """
    lines = lanes[k]
    markers = [cycle for cycle, line in enumerate(lines) if (line >> 34) & 3 == 3 and (line >> 32) & 3 == 0]
    end = min([cycle for cycle in markers if cycle > stop], default=len(lines))
    resume = markers[rejoin] if rejoin < len(markers) else len(lines)
    if end + pause > resume:
        raise ValueError("the open blocks of lane %d end after its block %d starts" % (k, rejoin))
    lanes[k] = lines[:stop] + [0] * pause + lines[stop:end] + [0] * (resume - end - pause) + lines[resume:]
    return lanes


def check_lane_rules(lanes):
    """Violations of the equalizer's rules; lane and core periods are taken as equal."""
    violations = []
    starts = [[] for _ in range(SUBCARRIERS)]
    for k, lines in enumerate(lanes):
        valid_cycles = [cycle for cycle, line in enumerate(lines) if (line >> 34) & 1]
        for index in range(len(valid_cycles) - 4):
            if valid_cycles[index + 4] - valid_cycles[index] < 8:
                violations.append("lane %d: five valid within eight cycles at %d" % (k, valid_cycles[index]))
        last = [None] * 4
        for cycle in valid_cycles:
            line = lines[cycle]
            local = (line >> 32) & 3
            if last[local] is not None and cycle - last[local] < 8:
                violations.append("lane %d: subcarrier %d twice within eight cycles at %d" % (k, 4 * k + local, cycle))
            last[local] = cycle
            if (line >> 35) & 1:
                starts[4 * k + local].append((cycle, cycle * LANE_PERIOD_PS / 1000))
    for s in range(SUBCARRIERS):
        for previous, current in zip(starts[s], starts[s][1:]):
            if current[0] - previous[0] < BLOCK_PERIOD_CYCLES:
                violations.append("subcarrier %d: block starts %d cycles apart" % (s, current[0] - previous[0]))
    for block in range(min(len(times) for times in starts)):
        times = [starts[s][block][1] for s in range(SUBCARRIERS)]
        if max(times) - min(times) > 200:
            violations.append("block %d: starts spread over %.1f ns" % (block, max(times) - min(times)))
    return violations


# BUFFER WRITER

LOCK_MIN = 128      # one read a cycle
LOCK_MAX = 176      # read latency, and a retry for every word that the subcarrier's writer stores
LOCK_MARGIN = 8


class Block:
    def __init__(self, s, index, start, half, position):
        self.s = s
        self.position = position
        self.index = index
        self.start = start
        self.half = half
        self.complete = None
        self.symbols = []


def subcarrier_events(lanes):
    """Valid symbols of each subcarrier as (lane cycle, start, symbol)."""
    events = [[] for _ in range(SUBCARRIERS)]
    for k, lines in enumerate(lanes):
        for cycle, line in enumerate(lines):
            if (line >> 34) & 1:
                events[4 * k + ((line >> 32) & 3)].append((cycle, (line >> 35) & 1, line & WORD_MASK))
    return events


def read_lock(reads, half, when):
    """True if a block start at sequencer cycle `when` finds `half` locked by one of the reads,
    False if it finds it free, None if it falls too near the start or end of a read to tell.
    """
    for begin, read_half in reads:
        if read_half != half:
            continue
        if begin + LOCK_MARGIN <= when <= begin + LOCK_MIN - LOCK_MARGIN:
            return True
        if begin - LOCK_MARGIN <= when <= begin + LOCK_MAX + LOCK_MARGIN:
            return None
    return False


def write_blocks(s, events, reads=(), latency=0, opened=None, strict=True):
    """Blocks of subcarrier s as its writer keeps them.

    reads lists the reads of this subcarrier's blocks as (sequencer cycle of the take, half). The
    sequencer sees a lane cycle `latency` cycles later, for a block start as for a completion.
    Returns the completed blocks, the block starts that found no block open as (lane cycle, half),
    the number of blocks cut short and the number of block starts dropped at a locked half. If
    opened is a list, the lane cycle of every start that opens a block is appended to it. A start
    too near the edge of a read raises, or counts as free if strict is false.
    """
    blocks = []
    starts = []
    cut = 0
    locked = 0
    open_block = None
    half = 0
    for position, (cycle, start, symbol) in enumerate(events):
        if start:
            if open_block is not None:
                cut += 1
            else:
                starts.append((cycle, half))
                lock = read_lock(reads, half, cycle + latency)
                if lock is None and strict:
                    raise ValueError("subcarrier %d: the block start at lane cycle %d is too near the edge of a read"
                                     % (s, cycle))
                if lock:
                    locked += 1
                    continue
            open_block = Block(s, len(blocks), cycle, half, position)
            if opened is not None:
                opened.append(cycle)
        if open_block is None:
            continue
        open_block.symbols.append(symbol)
        if len(open_block.symbols) == BLOCK_SYMBOLS:
            open_block.complete = cycle
            blocks.append(open_block)
            half ^= 1
            open_block = None
    return blocks, starts, cut, locked


def parse_lanes(lanes):
    """Completed blocks per subcarrier and blocks cut short per lane, with no read in progress."""
    events = subcarrier_events(lanes)
    blocks = []
    drops = [0] * LANES
    for s in range(SUBCARRIERS):
        found, _, cut, _ = write_blocks(s, events[s])
        blocks.append(found)
        drops[s // 4] += cut
    return blocks, drops


# BLOCK SETS

SET_GAP = 4096
SET_WINDOW = 256
SET_MARGIN = 8


def group_sets(starts):
    """Lane cycles of the block starts that open a set, from the lane cycles of every block start.

    A start at least SET_GAP cycles after the start that opened the current set opens the next one,
    and every other start joins the current set.
    """
    openings = []
    for cycle in sorted(starts):
        if openings:
            gap = cycle - openings[-1]
            # The lanes cross to the core separately, so a start this near the gap could open a
            # set or join one.
            if abs(gap - SET_GAP) < SET_MARGIN:
                raise ValueError("the block start at lane cycle %d is too near the set gap" % cycle)
            if gap < SET_GAP:
                continue
        openings.append(cycle)
    return openings


# BLOCK SEQUENCER

def newest_ready(ready, taken, when):
    """Index of the ready block at sequencer cycle `when`, or None."""
    index = None
    for candidate in range(taken + 1, len(ready) - 1):
        if ready[candidate] <= when:
            index = candidate
    return index


def schedule(blocks, step, latency, turn=0, finish=0, openings=None):
    """Blocks taken per pass, with a fixed subcarrier step and a fixed ready latency.

    turn is the wait for the lanes' correction after a pass start or a skip, and finish the cycles
    from the end of a pass to the next pass start. openings lists the lane cycles of the starts
    that open a set, by default grouped from the starts of the blocks given. Returns the passes as
    lists of 16 block indices (None for a skip) and the takes as (s, index, cycle).
    """
    if openings is None:
        openings = group_sets(block.start for found in blocks for block in found)
    opened = [cycle + latency for cycle in openings] + [math.inf, math.inf]
    sets = [[bisect.bisect_right(openings, block.start) - 1 for block in found] for found in blocks]
    ready = [[block.complete + latency for block in found] + [math.inf] for found in blocks]
    taken = [-1] * SUBCARRIERS
    served = set()
    idle = 0
    passes = []
    takes = []
    while True:
        # Pass start on a ready block of an eligible set
        candidates = []
        edges = []
        for s in range(SUBCARRIERS):
            for index in range(taken[s] + 1, len(blocks[s])):
                number = sets[s][index]
                if number in served:
                    continue
                closes = opened[number + 1] + SET_WINDOW
                begin = max(ready[s][index], idle)
                if begin < min(ready[s][index + 1], closes):
                    candidates.append((begin, number))
                if ready[s][index + 1] > closes - SET_MARGIN:
                    edges.append((begin, closes))
        start = min([begin for begin, _ in candidates], default=math.inf)
        for begin, closes in edges:
            if begin <= start + SET_MARGIN and abs(begin - closes) < SET_MARGIN:
                raise ValueError("a pass start falls too near the end of a set's window at sequencer cycle %d"
                                 % closes)
        if not candidates:
            return passes, takes
        number = min(candidate for begin, candidate in candidates if begin == start)
        served.add(number)
        discard = opened[number + 2]

        # Subcarriers in order, taking only blocks of the served set
        now = start
        wait = turn
        entries = []
        for s in range(SUBCARRIERS):
            deadline = start + 256 + 264 * s
            times = {now, now + wait, max(now, deadline), max(now + wait, deadline)}
            times |= {when for when in ready[s][taken[s] + 1:] + [discard] if now < when < math.inf}
            for when in sorted(times):
                index = newest_ready(ready[s], taken[s], when)
                usable = index is not None and sets[s][index] == number and when < discard
                if usable and when >= now + wait:
                    break
                if not usable and when >= deadline:
                    break
            if now - SET_MARGIN <= discard <= when + SET_MARGIN and any(
                    sets[s][later] == number and ready[s][later] <= when + SET_MARGIN
                    for later in range(taken[s] + 1, len(blocks[s]))):
                raise ValueError("subcarrier %d: a decision falls too near the discard of its set at sequencer "
                                 "cycle %d" % (s, discard))
            if usable:
                entries.append(index)
                taken[s] = index
                takes.append((s, index, when))
                now = when + step
                wait = 0
            else:
                entries.append(None)
                now = when
                wait = turn
        passes.append(entries)
        idle = now + finish


# WRITERS AND SEQUENCER

STEPS = (180, 200, 232, 250, 264)
LATENCIES = (4, 12, 24, 40)
TURNS = (0, 40)
FINISHES = (0, 8)


def write_subcarrier(s, events, reads=(), latency=0, strict=True):
    """write_blocks with the lane cycles of the starts that opened a block appended."""
    opened = []
    return write_blocks(s, events, reads, latency, opened, strict) + (opened,)


def settle(events, free, step, latency, turn, finish):
    """Writers and sequencer at one timing. Each read locks its half, which can drop a later block
    start of its subcarrier, and that changes the blocks and sets of later passes, so the two are
    repeated until the reads no longer change.
    """
    written = free
    reads = None
    for _ in range(100):
        blocks = [result[0] for result in written]
        openings = group_sets(cycle for result in written for cycle in result[4])
        passes, takes = schedule(blocks, step, latency, turn, finish, openings)
        new_reads = [[] for _ in range(SUBCARRIERS)]
        for s, index, when in takes:
            new_reads[s].append((when, blocks[s][index].half))
        if new_reads == reads:
            # The reads of a round before this one came from other blocks, so a start near the
            # edge of one of them is no hazard. Only the settled reads must leave every start clear.
            for s in range(SUBCARRIERS):
                for cycle, half in written[s][1]:
                    if read_lock(reads[s], half, cycle + latency) is None:
                        raise ValueError("subcarrier %d: the block start at lane cycle %d is too near the edge of a "
                                         "settled read" % (s, cycle))
            return blocks, passes, [result[2] for result in written], [result[3] for result in written]
        reads = new_reads
        written = []
        for s in range(SUBCARRIERS):
            starts = free[s][1]
            if any(read_lock(reads[s], half, cycle + latency) is not False for cycle, half in starts):
                written.append(write_subcarrier(s, events[s], reads[s], latency, strict=False))
            else:
                written.append(free[s])
    raise ValueError("the writers and the sequencer do not settle")


def robust_run(lanes, steps=STEPS, latencies=LATENCIES, turns=TURNS, finishes=FINISHES):
    """Blocks, passes and drops, required to be the same for every timing given: subcarrier steps
    from 180 to 264 cycles, ready latencies from 4 to 40 cycles, up to 40 cycles for the lanes'
    correction after a pass start or a skip, and up to 8 cycles from one pass to the next.

    Returns the blocks per subcarrier, the passes, and the drops per lane of blocks cut short and
    of block starts at a locked half.
    """
    events = subcarrier_events(lanes)
    free = [write_subcarrier(s, events[s]) for s in range(SUBCARRIERS)]
    reference = None
    for step in steps:
        for latency in latencies:
            for turn in turns:
                for finish in finishes:
                    blocks, passes, cut, locked = settle(events, free, step, latency, turn, finish)
                    key = (passes, [[block.position for block in found] for found in blocks], cut, locked)
                    if reference is None:
                        reference = key
                        result = blocks, passes, cut, locked
                    elif key != reference:
                        raise ValueError("the blocks taken or dropped depend on the timing")
    blocks, passes, cut, locked = result
    cut_lanes = [sum(cut[4 * k:4 * k + 4]) for k in range(LANES)]
    locked_lanes = [sum(locked[4 * k:4 * k + 4]) for k in range(LANES)]
    return blocks, passes, cut_lanes, locked_lanes


def run_model(config, lanes, channel=None, report=None):
    """Runs the block-level model over lane streams; returns the tracker and its coefficient writes."""
    blocks, passes, cut, locked = robust_run(lanes)
    tracker = Tracker(config)
    tracker.initialize()
    tracker.drop_count = [cut[k] + locked[k] for k in range(LANES)]
    tracker.locked_drops = locked
    if report is not None:
        tracker.trace = []
        report["trace"] = tracker.trace
    writes = []
    errors = []
    for entries in passes:
        taken = [None if index is None else blocks[s][index].symbols for s, index in enumerate(entries)]
        writes += tracker.run_pass(taken)
        if channel is not None:
            used = [blocks[s][index] for s, index in enumerate(entries) if index is not None]
            middle = min(used[-1].position + BLOCK_SYMBOLS // 2, channel.count - 1)
            errors.append(tracking_error(tracker.x, channel.truth_lsb(middle)))
    if report is not None:
        report["passes"] = passes
        report["errors"] = errors
    return tracker, writes
