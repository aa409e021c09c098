#!/usr/bin/env python3
# =============================================================================
# mxu_model.py  -  bit-exact reference model of the matrix cluster
# =============================================================================

import argparse
import json
import sys
from dataclasses import dataclass, field, replace
from fractions import Fraction

# =============================================================================
# Sizes
# =============================================================================

LANES       = 32
TILES       = 6
COLS        = 8
ROWS        = 128
SLOTS       = 32
PAIRS       = 2
LIST_SIZE   = 4
WORDS       = 256
N_MIN       = 12
MAX_PASSES  = 32

MEM_BUFFER0 = 0
MEM_BUFFER1 = 1
MEM_LIST    = 2
MEM_RESERVED = 3

MASK32      = 0xFFFF_FFFF
MASK128     = (1 << 128) - 1
TILE_MASKED = 0xFF


# =============================================================================
# Integer helpers
# =============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap32(value):
    return signed(value, 32)


def clamp(value, low, high):
    return max(low, min(high, value))


def dense_weight(weight):
    return clamp(weight, -8, 7)


def check_int8(value, what):
    if not -128 <= value <= 127:
        raise ValueError(f"{what} {value} is outside INT8")


def pack_lanes(lanes):
    if len(lanes) != LANES:
        raise ValueError(f"a vector has {LANES} lanes, got {len(lanes)}")
    data = 0
    for lane, value in enumerate(lanes):
        check_int8(value, f"lane {lane}")
        data |= (value & 0xFF) << (8 * lane)
    return data


def unpack_lanes(data):
    return [signed(data >> (8 * lane), 8) for lane in range(LANES)]


# =============================================================================
# Splitter and compactor
# =============================================================================

def split_lane(value, threshold):
    """Return the dense value, the residual and the outlier flag of one lane."""
    check_int8(value, "activation")
    if not 0 <= threshold <= 7:
        raise ValueError(f"threshold {threshold} is outside 0..7")
    dense = clamp(value, -threshold - 1, threshold)
    residual = value - dense
    return dense, residual, residual != 0


def split(lanes, thresholds):
    dense = []
    outliers = []
    for lane, (value, threshold) in enumerate(zip(lanes, thresholds, strict=True)):
        lane_dense, residual, is_outlier = split_lane(value, threshold)
        dense.append(lane_dense)
        if is_outlier:
            outliers.append((lane, residual))
    return dense, outliers


@dataclass(frozen=True)
class Beat:
    """One broadcast beat as the tiles see it."""
    first: bool
    dense: tuple
    pairs: tuple
    row: int = 0
    overwrite: bool = False

    def port_fields(self):
        dense_bits = 0
        for lane, value in enumerate(self.dense):
            dense_bits |= (value & 0xF) << (4 * lane)
        out_valid = 0
        out_lane = 0
        out_value = 0
        for index, (lane, residual) in enumerate(self.pairs):
            out_valid |= 1 << index
            out_lane |= lane << (5 * index)
            out_value |= (residual & 0xFF) << (8 * index)
        return {
            "bc_first":     int(self.first),
            "bc_overwrite": int(self.overwrite),
            "bc_row":       self.row,
            "bc_dense":     dense_bits,
            "bc_out_valid": out_valid,
            "bc_out_lane":  out_lane,
            "bc_out_value": out_value,
        }


def beat_count(outliers):
    return max(1, (outliers + PAIRS - 1) // PAIRS)


def compact(dense, outliers):
    """Form a vector's beats: ascending-lane pairs, dense values counted on the first."""
    ordered = sorted(outliers)
    beats = []
    for index in range(beat_count(len(ordered))):
        pairs = tuple(ordered[PAIRS * index:PAIRS * (index + 1)])
        beats.append(Beat(first=index == 0, dense=tuple(dense), pairs=pairs))
    return beats


# =============================================================================
# Weight memories
# =============================================================================

@dataclass(frozen=True)
class ListEntry:
    valid: bool
    row: int
    col: int

    @classmethod
    def from_word(cls, word):
        return cls(valid=bool(word >> 31 & 1), row=word >> 8 & 0x1F, col=word & 0x7)

    def word(self):
        return int(self.valid) << 31 | (self.row & 0x1F) << 8 | (self.col & 0x7)


@dataclass(frozen=True)
class Block:
    """A stationary block: weights[lane][column] and the four list entries."""
    weights: tuple
    entries: tuple


def buffer_place(row):
    """Buffer, word within the slot and bit offset of a block row."""
    return row // 16, (row % 16) // 2, 64 * (row % 2)


def block_words(weights, entries, slot):
    """Weight-port beats (mem, addr, data) that load one block into a slot.

    An entry is a (row, col) pair, a ListEntry or a raw 32-bit list word. Unused
    entries are written invalid.
    """
    if len(weights) != LANES:
        raise ValueError(f"a block has {LANES} rows, got {len(weights)}")
    if len(entries) > LIST_SIZE:
        raise ValueError(f"a block lists at most {LIST_SIZE} entries")
    buffers = [[0] * 8 for _ in range(2)]
    for row, values in enumerate(weights):
        if len(values) > COLS:
            raise ValueError(f"row {row} has more than {COLS} columns")
        row_bits = 0
        for col, value in enumerate(values):
            check_int8(value, f"weight {row},{col}")
            row_bits |= (value & 0xFF) << (8 * col)
        buffer, word, offset = buffer_place(row)
        buffers[buffer][word] |= row_bits << offset

    beats = []
    for buffer in range(2):
        for word in range(8):
            beats.append((buffer, 8 * slot + word, buffers[buffer][word]))
    for index in range(LIST_SIZE):
        entry = entries[index] if index < len(entries) else 0
        if isinstance(entry, ListEntry):
            word = entry.word()
        elif isinstance(entry, int):
            word = entry & MASK32
        else:
            row, col = entry
            word = ListEntry(True, row, col).word()
        beats.append((MEM_LIST, 8 * slot + index, word))
    return beats


class WeightMemory:
    """The two weight buffers and the outlier list of one tile."""

    def __init__(self):
        self.words = {
            MEM_BUFFER0: [None] * WORDS,
            MEM_BUFFER1: [None] * WORDS,
            MEM_LIST:    [None] * WORDS,
        }
        self.unwritten_reads = []

    def write(self, mem, addr, data):
        if mem == MEM_RESERVED:
            return False
        width_mask = MASK32 if mem == MEM_LIST else MASK128
        self.words[mem][addr & 0xFF] = data & width_mask
        return True

    def read(self, mem, addr):
        # A word never written reads as zero here but holds power-up data in
        # the macro, so the read is noted for the testbench to flag.
        value = self.words[mem][addr]
        if value is None:
            self.unwritten_reads.append((mem, addr))
            return 0
        return value

    def block(self, slot, cols=COLS):
        weights = []
        for row in range(LANES):
            buffer, word, offset = buffer_place(row)
            row_bits = self.read(buffer, 8 * slot + word) >> offset
            weights.append(tuple(signed(row_bits >> (8 * col), 8) for col in range(cols)))
        entries = tuple(ListEntry.from_word(self.read(MEM_LIST, 8 * slot + index))
                        for index in range(LIST_SIZE))
        return Block(weights=tuple(weights), entries=entries)


# =============================================================================
# Tile products and accumulators
# =============================================================================

def beat_products(beat, block, cols=COLS):
    """The three product sets of one beat, per column: (dense, outlier activations, weight outliers)."""
    sets = []
    for col in range(cols):
        dense_sum = 0
        weight_outlier_sum = 0
        if beat.first:
            for lane in range(LANES):
                dense_sum += beat.dense[lane] * dense_weight(block.weights[lane][col])
            for entry in block.entries:
                if entry.valid and entry.col == col:
                    weight = block.weights[entry.row][col]
                    weight_outlier_sum += beat.dense[entry.row] * (weight - dense_weight(weight))
        activation_outlier_sum = 0
        for lane, residual in beat.pairs:
            activation_outlier_sum += residual * block.weights[lane][col]
        sets.append((dense_sum, activation_outlier_sum, weight_outlier_sum))
    return sets


def beat_sums(beat, block, cols=COLS):
    return [wrap32(sum(column)) for column in beat_products(beat, block, cols)]


class Tile:
    def __init__(self, cols=COLS):
        if not 4 <= cols <= 8:
            raise ValueError(f"COLS is 4 to 8, got {cols}")
        self.cols = cols
        self.memory = WeightMemory()
        self.accumulators = [[0] * cols for _ in range(ROWS)]

    def apply(self, beat, block, col_mask):
        sums = beat_sums(beat, block, self.cols)
        row = self.accumulators[beat.row]
        for col in range(self.cols):
            if col_mask >> col & 1:
                continue
            if beat.overwrite:
                row[col] = sums[col]
            else:
                row[col] = wrap32(row[col] + sums[col])

    def result_word(self, row, col_mask):
        data = 0
        for col in range(self.cols):
            if not col_mask >> col & 1:
                data |= (self.accumulators[row][col] & MASK32) << (32 * col)
        return data


# =============================================================================
# Job timing figures
# =============================================================================

def pass_holds(beats_per_pass, n_min=N_MIN):
    """Cycles that each pass boundary holds the next pass's first vector."""
    return [max(0, n_min - beats) for beats in beats_per_pass[:-1]]


def acceptance_cycles(beats_per_vector, rows, n_min=N_MIN):
    """Cycle of each accepted vector, counted from the job's first, with act_valid held high."""
    passes = len(beats_per_vector) // rows
    per_pass = [sum(beats_per_vector[rows * p:rows * (p + 1)]) for p in range(passes)]
    holds = pass_holds(per_pass, n_min)
    cycles = []
    now = 0
    for index, beats in enumerate(beats_per_vector):
        cycles.append(now)
        now += beats
        if (index + 1) % rows == 0 and (index + 1) // rows < passes:
            now += holds[index // rows]
    return cycles


def vectors_per_kcycle(vectors, cycles):
    """Throughput figure, rounded down so that it never overstates."""
    return 1000 * vectors // cycles


def job_rate(passes):
    """Best job-level vector rate, since a drain of 6N beats follows N*P vectors."""
    return Fraction(passes, passes + TILES)


@dataclass
class JobRecord:
    rows: int
    passes: int
    first_slot: int
    thresholds: tuple
    col_mask: int
    beats: list = field(default_factory=list)

    def slot(self, pass_index):
        return (self.first_slot + pass_index) % SLOTS

    def tile_mask(self, tile):
        return self.col_mask >> (8 * tile) & 0xFF

    @property
    def vectors(self):
        return self.rows * self.passes

    def vector_phase_cycles(self):
        accepted = acceptance_cycles(self.beats, self.rows)
        return accepted[-1] - accepted[0] + 1

    def stall_cycles(self):
        return self.vector_phase_cycles() - len(self.beats)

    def vectors_per_kcycle(self):
        return vectors_per_kcycle(len(self.beats), self.vector_phase_cycles())

    def job_vectors_per_kcycle(self):
        cycles = self.vector_phase_cycles() + TILES * self.rows
        return vectors_per_kcycle(len(self.beats), cycles)


# =============================================================================
# Register map
# =============================================================================

@dataclass(frozen=True)
class Register:
    name: str
    access: str
    reset: int
    mask: int


REGISTERS = {
    0x000: Register("ID",           "RO", 0x4D58_5501, 0xFFFF_FFFF),
    0x004: Register("CTRL",         "RW", 0x0000_0100, 0x0000_0100),
    0x008: Register("STATUS",       "RO", 0x0000_0000, 0x0000_0007),
    0x00C: Register("JOB",          "RW", 0x0000_0000, 0x001F_1F7F),
    0x010: Register("THRESH0",      "RW", 0x7777_7777, 0x7777_7777),
    0x014: Register("THRESH1",      "RW", 0x7777_7777, 0x7777_7777),
    0x018: Register("THRESH2",      "RW", 0x7777_7777, 0x7777_7777),
    0x01C: Register("THRESH3",      "RW", 0x7777_7777, 0x7777_7777),
    0x020: Register("COLMASK0",     "RW", 0x0000_0000, 0xFFFF_FFFF),
    0x024: Register("COLMASK1",     "RW", 0x0000_0000, 0x0000_FFFF),
    0x040: Register("CNT_VECTORS",  "RO", 0x0000_0000, 0xFFFF_FFFF),
    0x044: Register("CNT_BEATS",    "RO", 0x0000_0000, 0xFFFF_FFFF),
    0x048: Register("CNT_OUTLIERS", "RO", 0x0000_0000, 0xFFFF_FFFF),
    0x04C: Register("CNT_STALLS",   "RO", 0x0000_0000, 0xFFFF_FFFF),
    0x050: Register("CNT_RESULTS",  "RO", 0x0000_0000, 0xFFFF_FFFF),
}
ADDRESS = {register.name: addr for addr, register in REGISTERS.items()}

CTRL_START   = 1 << 0
CTRL_CLEAR   = 1 << 1
CTRL_GATE_EN = 1 << 8

STATUS_BUSY    = 1 << 0
STATUS_PENDING = 1 << 1
STATUS_DRAIN   = 1 << 2

COUNTERS = ("CNT_VECTORS", "CNT_BEATS", "CNT_OUTLIERS", "CNT_STALLS", "CNT_RESULTS")


def job_word(rows, passes, first_slot=0):
    if not 1 <= rows <= ROWS or not 1 <= passes <= MAX_PASSES or not 0 <= first_slot < SLOTS:
        raise ValueError(f"job rows={rows} passes={passes} first_slot={first_slot} out of range")
    return (rows - 1) | (passes - 1) << 8 | first_slot << 16


def thresh_words(thresholds):
    words = [0] * 4
    for lane, threshold in enumerate(thresholds):
        words[lane // 8] |= (threshold & 0x7) << (4 * (lane % 8))
    return words


# =============================================================================
# Cluster
# =============================================================================

@dataclass(frozen=True)
class ResultBeat:
    data: int
    last: bool

    def columns(self, cols=COLS):
        return [signed(self.data >> (32 * col), 32) for col in range(cols)]

    def line(self):
        return f"{int(self.last)} {self.data:064x}"


class Cluster:
    """Transaction-level cluster: registers, weight loads, jobs and the drain.

    A vector pushed while no job is in its vector phase waits, as it would at
    the activation port. The drain runs as soon as a job's last vector is in,
    so STATUS.DRAIN never reads 1 here.
    """

    def __init__(self, cols=COLS):
        self.cols = cols
        self.tiles = [Tile(cols) for _ in range(TILES)]
        self.jobs = []
        self.reset()

    # Reset and registers

    def reset(self):
        """Core reset: registers, counters, job state and queued vectors; memories keep their data."""
        self.registers = {addr: register.reset for addr, register in REGISTERS.items()}
        self.job = None
        self.pending = False
        self.blocks = {}
        self.next_vector = 0
        self.queue = []
        self.results = []

    def register(self, name):
        return self.registers[ADDRESS[name]]

    def _count(self, name, amount):
        addr = ADDRESS[name]
        self.registers[addr] = (self.registers[addr] + amount) & MASK32

    def apb_read(self, addr):
        if addr not in REGISTERS:
            return 0, True
        if REGISTERS[addr].name == "STATUS":
            status = 0
            if self.job is not None:
                status |= STATUS_BUSY
            if self.pending:
                status |= STATUS_PENDING
            return status, False
        return self.registers[addr] & REGISTERS[addr].mask, False

    def apb_write(self, addr, data):
        if addr not in REGISTERS:
            return True
        register = REGISTERS[addr]
        if register.access == "RO":
            return False
        self.registers[addr] = data & register.mask
        if register.name == "CTRL":
            if data & CTRL_CLEAR:
                for name in COUNTERS:
                    self.registers[ADDRESS[name]] = 0
            if data & CTRL_START:
                self._start()
        return False

    # Weight port

    def load_weight(self, tile, mem, addr, data):
        """One weight-port beat. Returns whether it was written."""
        if tile >= TILES:
            return False
        return self.tiles[tile].memory.write(mem, addr, data)

    def load_block(self, tile, slot, weights, entries=()):
        for mem, addr, data in block_words(weights, entries, slot):
            self.load_weight(tile, mem, addr, data)

    # Activation port

    def push_vector(self, lanes):
        if isinstance(lanes, int):
            lanes = unpack_lanes(lanes)
        if len(lanes) != LANES:
            raise ValueError(f"a vector has {LANES} lanes, got {len(lanes)}")
        for lane, value in enumerate(lanes):
            check_int8(value, f"lane {lane}")
        self.queue.append(list(lanes))
        self._advance()

    def take_results(self):
        results = self.results
        self.results = []
        return results

    # Job sequencing

    def _start(self):
        if self.job is None:
            self._begin()
        else:
            self.pending = True

    def _begin(self):
        job = self.register("JOB")
        thresholds = []
        for index in range(4):
            word = self.register(f"THRESH{index}")
            thresholds.extend(word >> (4 * lane) & 0x7 for lane in range(8))
        col_mask = self.register("COLMASK0") | self.register("COLMASK1") << 32
        self.job = JobRecord(rows=(job & 0x7F) + 1, passes=(job >> 8 & 0x1F) + 1,
                             first_slot=job >> 16 & 0x1F, thresholds=tuple(thresholds),
                             col_mask=col_mask)
        self.jobs.append(self.job)
        self.next_vector = 0
        self.blocks = {0: self._shadow_load(0)}
        self._advance()

    def _shadow_load(self, pass_index):
        slot = self.job.slot(pass_index)
        return [None if self.job.tile_mask(tile) == TILE_MASKED
                else self.tiles[tile].memory.block(slot, self.cols)
                for tile in range(TILES)]

    def _advance(self):
        while self.job is not None and self.queue:
            self._accept(self.queue.pop(0))
            if self.next_vector == self.job.vectors:
                self._drain()
                self.job = None
                if self.pending:
                    self.pending = False
                    self._begin()

    def _accept(self, lanes):
        job = self.job
        pass_index, row = divmod(self.next_vector, job.rows)

        # Shadow load of the next pass's block
        # The block is read here, on the pass's first vector, so a weight write
        # to that slot after this point is not seen by the next pass.
        if row == 0 and pass_index + 1 < job.passes:
            self.blocks[pass_index + 1] = self._shadow_load(pass_index + 1)

        dense, outliers = split(lanes, job.thresholds)
        beats = compact(dense, outliers)
        beats = [replace(beat, row=row, overwrite=pass_index == 0 and beat.first) for beat in beats]

        # Counters
        # CNT_STALLS is estimated with act_valid held high and no backpressure:
        # the extra beats of every vector but the job's last, plus the short-pass
        # holds from N_MIN. The last vector's extra beats fall after the vector phase.
        if job.beats:
            stalls = job.beats[-1] - 1
            if row == 0:
                stalls += max(0, N_MIN - sum(job.beats[-job.rows:]))
            self._count("CNT_STALLS", stalls)
        job.beats.append(len(beats))
        self._count("CNT_VECTORS", 1)
        self._count("CNT_BEATS", len(beats))
        self._count("CNT_OUTLIERS", len(outliers))

        for tile, block in enumerate(self.blocks[pass_index]):
            if block is None:
                continue
            for beat in beats:
                self.tiles[tile].apply(beat, block, job.tile_mask(tile))
        self.next_vector += 1

    def _drain(self):
        job = self.job
        words = []
        for tile in range(TILES):
            mask = job.tile_mask(tile)
            for row in range(job.rows):
                words.append(0 if mask == TILE_MASKED else self.tiles[tile].result_word(row, mask))
        for index, data in enumerate(words):
            self.results.append(ResultBeat(data=data, last=index == len(words) - 1))
        self._count("CNT_RESULTS", len(words))


# =============================================================================
# Result comparison
# =============================================================================

def parse_results(text):
    """Read result lines '<last> <64 hex digits>'. Any other line is an error."""
    beats = []
    for number, line in enumerate(text.splitlines(), start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        fields = stripped.split()
        if len(fields) != 2 or fields[0] not in ("0", "1") or len(fields[1]) != 64:
            raise ValueError(f"line {number}: cannot read '{stripped}'")
        try:
            data = int(fields[1], 16)
        except ValueError:
            raise ValueError(f"line {number}: cannot read '{stripped}'") from None
        beats.append(ResultBeat(data=data, last=fields[0] == "1"))
    return beats


def compare(expected, observed):
    """Every difference between two result streams, one message each."""
    problems = []
    if len(expected) != len(observed):
        problems.append(f"expected {len(expected)} result beats, observed {len(observed)}")
    for index, (want, got) in enumerate(zip(expected, observed)):
        if want.last != got.last:
            problems.append(f"beat {index}: res_last {int(got.last)}, expected {int(want.last)}")
        for col in range(8):
            want_word = want.data >> (32 * col) & MASK32
            got_word = got.data >> (32 * col) & MASK32
            if want_word != got_word:
                problems.append(f"beat {index} column {col}: {got_word:08x}, expected {want_word:08x}")
    return problems


# =============================================================================
# Command line
# =============================================================================

def parse_int(value):
    if isinstance(value, int):
        return value
    return int(str(value), 0)


def run_case(case):
    """Run a JSON case. Returns the result beats and the printed lines."""
    cluster = Cluster(cols=parse_int(case.get("cols", COLS)))
    results = []
    lines = []
    for operation in case["ops"]:
        kind, arguments = operation[0], operation[1:]
        if kind == "write":
            addr, data = (parse_int(value) for value in arguments)
            error = cluster.apb_write(addr, data)
            lines.append(f"write 0x{addr:03x} 0x{data & MASK32:08x} {int(error)}")
        elif kind == "read":
            addr = parse_int(arguments[0])
            data, error = cluster.apb_read(addr)
            lines.append(f"read 0x{addr:03x} 0x{data:08x} {int(error)}")
        elif kind == "weight":
            tile, mem, addr, data = (parse_int(value) for value in arguments)
            cluster.load_weight(tile, mem, addr, data)
        elif kind == "block":
            tiles, slot, weights, entries = arguments
            targets = range(TILES) if tiles == "all" else [parse_int(tiles)]
            for tile in targets:
                cluster.load_block(tile, parse_int(slot), weights,
                                   [tuple(entry) if isinstance(entry, list) else parse_int(entry)
                                    for entry in entries])
        elif kind == "vector":
            cluster.push_vector(arguments[0])
        elif kind == "vectors":
            for vector in arguments[0]:
                cluster.push_vector(vector)
        elif kind == "reset":
            cluster.reset()
        else:
            raise ValueError(f"unknown operation '{kind}'")
        for beat in cluster.take_results():
            results.append(beat)
            lines.append(f"res {beat.line()}")
    for name in COUNTERS:
        lines.append(f"counter {name} {cluster.register(name)}")
    return results, lines


def command_run(arguments):
    with open(arguments.case) as handle:
        case = json.load(handle)
    results, lines = run_case(case)
    for line in lines:
        print(line)
    if arguments.expect is None:
        return 0
    try:
        with open(arguments.expect) as handle:
            observed = parse_results(handle.read())
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL cannot read observed results: {error}")
        return 2
    problems = compare(results, observed)
    for problem in problems:
        print(f"mismatch {problem}")
    print("CHECK FAIL" if problems else f"CHECK PASS {len(results)} beats")
    return 1 if problems else 0


def command_regs(arguments):
    print(f"{'addr':<7}{'name':<14}{'access':<8}{'reset':<12}mask")
    for addr, register in REGISTERS.items():
        print(f"0x{addr:03x}  {register.name:<14}{register.access:<8}"
              f"0x{register.reset:08x}  0x{register.mask:08x}")
    return 0


def command_figure(arguments):
    beats = [beat_count(arguments.outliers)] * (arguments.rows * arguments.passes)
    job = JobRecord(rows=arguments.rows, passes=arguments.passes, first_slot=0,
                    thresholds=(), col_mask=0, beats=beats)
    rate = job_rate(arguments.passes)
    print(f"vector_phase_cycles     {job.vector_phase_cycles()}")
    print(f"stall_cycles            {job.stall_cycles()}")
    print(f"vectors_per_kcycle      {job.vectors_per_kcycle()}")
    print(f"job_vectors_per_kcycle  {job.job_vectors_per_kcycle()}")
    print(f"job_rate_bound          {rate} ({float(rate):.4f})")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the matrix cluster.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run a JSON case and print result beats and counters")
    run.add_argument("case")
    run.add_argument("--expect", help="observed result lines to check against the model")
    run.set_defaults(handler=command_run)

    regs = commands.add_parser("regs", help="print the register map")
    regs.set_defaults(handler=command_regs)

    figure = commands.add_parser("figure", help="print the throughput of a uniform job")
    figure.add_argument("--rows", type=int, required=True)
    figure.add_argument("--passes", type=int, default=1)
    figure.add_argument("--outliers", type=int, default=2)
    figure.set_defaults(handler=command_figure)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
