# Tile reference model

from collections import namedtuple
from dataclasses import dataclass, field

from trsv_fp64 import fadd, fmul, fneg

LANES = 8
LOCAL_ROWS = 512
UNKNOWNS = LANES * LOCAL_ROWS
OPEN_ROWS = 8

# Beat kinds
NZ, NZ_LAST, ROW_EMPTY, LOAD_B, LOAD_DINV, LOAD_X, LEVEL_END, RESERVED = range(8)

# ERROR register bits
BAD_KIND = 0
BAD_COLUMN = 1
BAD_PAIR = 2
ROW_LIMIT = 3
ROW_OPEN = 4
INVALID = 5
OVERFLOW = 6
LAST_MISMATCH = 7
START_REFUSED = 8

SPMV = 0
SOLVE = 1

PLUS_ZERO = 0
MINUS_ZERO = 1 << 63

Beat = namedtuple("Beat", "value column row kind last reserved")
# A result with joined set shares a free-order group with the result before it
Result = namedtuple("Result", "row kind value joined", defaults=(False,))


class Hazard(Exception):
    """A stream whose outcome the interface leaves open."""


def make_beat(kind, value=0, column=0, row=0, last=0, reserved=0):
    return (
        (reserved << 93)
        | (last << 92)
        | (kind << 89)
        | (row << 80)
        | (column << 64)
        | value
    )


def split_beat(bits):
    return Beat(
        value=bits & ((1 << 64) - 1),
        column=(bits >> 64) & 0xFFFF,
        row=(bits >> 80) & 0x1FF,
        kind=(bits >> 89) & 0x7,
        last=(bits >> 92) & 1,
        reserved=(bits >> 93) & 0x7,
    )


def result_slot(result):
    return (result.kind << 77) | (1 << 76) | (result.row << 64) | result.value


def result_line(result):
    """Expected result with its group flag in bit 80."""
    return (int(result.joined) << 80) | result_slot(result)


def global_row(lane, local_row):
    return local_row * LANES + lane


def owner(row):
    return row % LANES, row // LANES


@dataclass
class Outcome:
    mode: int
    results: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    beats: list = field(default_factory=lambda: [0] * LANES)
    errors: int = 0
    nonzeros: int = 0
    levels: int = 0
    counts_undefined: bool = False

    @property
    def result_count(self):
        return sum(len(lane) for lane in self.results)


class LaneState:
    def __init__(self, lane):
        self.lane = lane
        self.open = {}
        self.pending_b = None


class TileModel:
    def __init__(self):
        self.x = {}
        self.coefficients = {}
        self.streams = [[] for _ in range(LANES)]
        self.position = [0] * LANES
        self.mismatch_mode = None

    def feed(self, lane, beats):
        self.streams[lane].extend(beats)

    def run(self, mode):
        """Run one operation from the current stream positions and return its Outcome."""
        outcome = Outcome(mode=mode)
        lanes = [LaneState(lane) for lane in range(LANES)]
        start = list(self.position)

        # Follow an operation that ended on a last mismatch. Its lanes that saw last = 0 take
        # beats of this one early, in the old mode, and how many depends on timing.
        if self.mismatch_mode is not None:
            if mode != self.mismatch_mode:
                raise Hazard("operation after a last mismatch runs in another mode")
            outcome.counts_undefined = True
            self.mismatch_mode = None

        while True:
            reads = {}
            writes = {}
            last_bits = []

            # Run every lane up to its next barrier
            for state in lanes:
                last_bits.append(self._run_level(state, outcome, reads, writes))

            # Check gathers against writes of the same level
            for row in reads:
                if row in writes:
                    lane, position = reads[row]
                    raise Hazard(
                        f"lane {lane} beat {position} gathers x[{row}], written in the same level"
                    )

            # Release the barrier
            outcome.levels += 1
            self.x.update(writes)
            if any(last_bits):
                if not all(last_bits):
                    outcome.errors |= 1 << LAST_MISMATCH
                    outcome.counts_undefined = True
                    self.mismatch_mode = mode
                break

        outcome.beats = [self.position[lane] - start[lane] for lane in range(LANES)]
        return outcome

    def _run_level(self, state, outcome, reads, writes):
        lane = state.lane
        stream = self.streams[lane]

        while True:
            position = self.position[lane]
            if position >= len(stream):
                raise Hazard(f"lane {lane} stream ends inside an operation")
            beat = split_beat(stream[position])
            self.position[lane] += 1

            if beat.kind in (NZ, NZ_LAST):
                outcome.nonzeros += 1

            # Check the kind, reserved and last bits
            bad_kind = (
                beat.kind == RESERVED
                or beat.reserved != 0
                or (beat.last and beat.kind != LEVEL_END)
            )
            if bad_kind:
                outcome.errors |= 1 << BAD_KIND
            dropped = bad_kind and beat.kind not in (NZ, NZ_LAST, LEVEL_END)
            malformed = bad_kind and not dropped and beat.kind != LEVEL_END

            # Pair LOAD_B with LOAD_DINV, broken by any other beat, a dropped one too
            if state.pending_b is not None:
                b_row, b_value = state.pending_b
                state.pending_b = None
                if not dropped and beat.kind == LOAD_DINV and beat.row == b_row:
                    row = global_row(lane, beat.row)
                    if row in state.open:
                        raise Hazard(f"lane {lane} beat {position} loads row {row} while it is open")
                    self.coefficients[row] = (b_value, beat.value)
                    continue
                outcome.errors |= 1 << BAD_PAIR
            if dropped:
                continue
            if beat.kind == LOAD_DINV:
                outcome.errors |= 1 << BAD_PAIR
                continue

            if beat.kind == LOAD_B:
                state.pending_b = (beat.row, beat.value)
                continue

            # Write x in stream order, also over a write of the same level
            if beat.kind == LOAD_X:
                writes[global_row(lane, beat.row)] = beat.value
                continue

            if beat.kind == LEVEL_END:
                self._close_open_rows(state, outcome, writes, position)
                return beat.last

            row = global_row(lane, beat.row)

            if beat.kind == ROW_EMPTY:
                if row in state.open:
                    total = state.open.pop(row)
                else:
                    total = self._initial_sum(outcome, row, position)
                self._finish(outcome, lane, row, total, writes, position)
                continue

            # Check the column, also on a nonzero with a bad kind
            if beat.column >= UNKNOWNS:
                outcome.errors |= 1 << BAD_COLUMN
                malformed = True

            # Open the row, or drop a ninth, NZ_LAST included
            if row not in state.open:
                if len(state.open) >= OPEN_ROWS:
                    outcome.errors |= 1 << ROW_LIMIT
                    continue
                state.open[row] = self._initial_sum(outcome, row, position)

            # Add the term
            if malformed:
                term = MINUS_ZERO
            else:
                if beat.column not in self.x:
                    raise Hazard(f"lane {lane} beat {position} gathers x[{beat.column}], never written")
                reads.setdefault(beat.column, (lane, position))
                product, invalid, overflow = fmul(beat.value, self.x[beat.column])
                self._flag(outcome, invalid, overflow)
                term = fneg(product) if outcome.mode == SOLVE else product
            total, invalid, overflow = fadd(state.open[row], term)
            self._flag(outcome, invalid, overflow)
            state.open[row] = total

            if beat.kind == NZ_LAST:
                self._finish(outcome, lane, row, state.open.pop(row), writes, position)

    def _initial_sum(self, outcome, row, position):
        if outcome.mode == SPMV:
            return PLUS_ZERO
        if row not in self.coefficients:
            raise Hazard(f"row {row} at beat {position} is solved without b and 1/d")
        return self.coefficients[row][0]

    def _finish(self, outcome, lane, row, total, writes, position, joined=False):
        if outcome.mode == SPMV:
            outcome.results[lane].append(Result(row, SPMV, total, joined))
            return

        # Scale by 1/d and write x back
        value, invalid, overflow = fmul(total, self.coefficients[row][1])
        self._flag(outcome, invalid, overflow)
        if row in writes:
            raise Hazard(f"lane {lane} beat {position} writes x[{row}] twice in one level")
        writes[row] = value
        outcome.results[lane].append(Result(row, SOLVE, value, joined))

    def _close_open_rows(self, state, outcome, writes, position):
        if not state.open:
            return
        outcome.errors |= 1 << ROW_OPEN

        # Close every open row as one group, whose results come in any order
        for number, (row, total) in enumerate(state.open.items()):
            self._finish(outcome, state.lane, row, total, writes, position, joined=number > 0)
        state.open.clear()

    @staticmethod
    def _flag(outcome, invalid, overflow):
        if invalid:
            outcome.errors |= 1 << INVALID
        if overflow:
            outcome.errors |= 1 << OVERFLOW
