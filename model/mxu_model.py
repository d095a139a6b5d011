#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mxu_model.py
# Bit-exact transaction model of the engine
# ---------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Sizes
COLUMNS = 8
TILES = 8
INPUTS = 32
BANKS = 2
BANK_GROUPS = 32
MAX_K_BLOCKS = 8
MAX_CHANNEL_GROUPS = 4
MAX_PIXEL_SETS = (1 << 16) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# Job timing at full rate, in clk cycles
BLOCK_CYCLES = 8
FIRST_PLANE_CYCLES = 10
SLOT_DELAY = 6
SLOT_TO_BUFFER_CYCLES = 11
READ_TO_PORT_CYCLES = 2

# Test case operation words
OP_END = 0x0000_0000
OP_LOAD = 0x1000_0000
OP_JOB = 0x2000_0000
OP_FIGURE = 0x3000_0000
OP_CYCLES = 0x4000_0000
OP_SET_CYCLES = 0x5000_0000
OP_KIND_MASK = 0xF000_0000
LOAD_FULL_WIDTH = 1 << 15


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def saturate(value):
    """Clamp to the INT32 range."""
    return max(INT32_MIN, min(INT32_MAX, value))


def weight_width(weights):
    """Smallest two's-complement width, 1 to 8, that holds every weight."""
    for width in range(1, 9):
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= weight <= high for weight in weights):
            return width
    raise ValueError("weight outside the INT8 range")


def group_planes(group, width):
    """Bit-planes of a group, sign plane first.

    Bit 32*c+i of plane p is bit width-1-p of the weight of input i for
    column c, which is the bank word 8*g+p that the loader writes.
    """
    planes = []
    for plane in range(width):
        bit = width - 1 - plane
        word = 0
        for column, weights in enumerate(group):
            for index, weight in enumerate(weights):
                word |= ((weight >> bit) & 1) << (INPUTS * column + index)
        planes.append(word)
    return planes


def plane_sum(bits, activations):
    """Signed sum of the activations whose plane bit is 1."""
    return sum(value for index, value in enumerate(activations) if (bits >> index) & 1)


def shift_accumulate(plane_sums, sign_plane_negative=True):
    """Column shift-accumulator: acc = first ? -s : 2*acc + s."""
    acc = 0
    for plane, total in enumerate(plane_sums):
        if plane == 0:
            acc = -total if sign_plane_negative else total
        else:
            acc = 2 * acc + total
    return acc


def dot(weights, activations):
    return sum(weight * value for weight, value in zip(weights, activations))


# ---------------------------------------------------------------------------
# Stalls and cycle counts
# ---------------------------------------------------------------------------

@dataclass
class JobCycles:
    """Edges at which a DRAIN job's result words are taken.

    first_set counts from the edge that takes the first set's last activation
    beat to the edge that takes that set's last word, set_cycles is the gap
    between the last words of consecutive sets, and cycles is the count to
    the job's last word.
    """
    first_set: int
    set_cycles: int
    cycles: int


def block_planes(k_blocks, channel_groups, widths):
    """Planes of each K-block, the sum of its groups' widths."""
    if len(widths) != k_blocks * channel_groups:
        raise ValueError("one width is needed for each group of the job")
    return [sum(widths[block * channel_groups:(block + 1) * channel_groups]) for block in range(k_blocks)]


def sequencer_set_cycles(k_blocks, channel_groups, widths):
    """Start-to-start gap of the final K-blocks of consecutive sets of a DRAIN job.

    Every K-block but the job's last lasts at least 8 cycles, and a final
    K-block waits for the previous set's slots, the last of which is issued
    8*C + 5 cycles after that set's last plane.
    """
    planes = block_planes(k_blocks, channel_groups, widths)
    lengths = [max(count, BLOCK_CYCLES) for count in planes]
    return max(sum(lengths), planes[-1] + 8 * channel_groups + SLOT_DELAY - 1)


def set_length(k_blocks, channel_groups, widths):
    """Steady-state cycles per set with res_ready at 1 (S of the stall table)."""
    return max(sequencer_set_cycles(k_blocks, channel_groups, widths), 16 * channel_groups)


def job_cycles(k_blocks, channel_groups, widths, pixel_sets, drain=True):
    """Cycle counts of a job with activations at one beat a cycle and res_ready at 1.

    Returns None for a job without DRAIN, which sends no word, and for a job
    of more than one set whose sets are shorter than 16*C cycles, because the
    port reads of one set then meet the next set's buffer writes and the
    specification fixes no count.
    """
    if not drain:
        return None
    planes = block_planes(k_blocks, channel_groups, widths)
    set_cycles = sequencer_set_cycles(k_blocks, channel_groups, widths)
    if pixel_sets > 1 and set_cycles < 16 * channel_groups:
        return None

    # First plane, final K-block, its last plane, the last slot, the port
    earlier = sum(max(count, BLOCK_CYCLES) for count in planes[:-1])
    last_plane = FIRST_PLANE_CYCLES + earlier + planes[-1] - 1
    last_slot = last_plane + SLOT_DELAY + 8 * channel_groups - 1
    first_set = last_slot + SLOT_TO_BUFFER_CYCLES + 8 * channel_groups + READ_TO_PORT_CYCLES
    return JobCycles(first_set, set_cycles, first_set + (pixel_sets - 1) * set_cycles)


# ---------------------------------------------------------------------------
# Port word packing
# ---------------------------------------------------------------------------

def pack_bytes(values):
    """INT8 values into one word, value i in bits 8*i+7 to 8*i."""
    word = 0
    for index, value in enumerate(values):
        if not -128 <= value <= 127:
            raise ValueError(f"value {value} outside the INT8 range")
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count):
    values = []
    for index in range(count):
        byte = (word >> (8 * index)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def pack_result(values):
    """INT32 results into one result word, column j in bits 32*j+31 to 32*j."""
    word = 0
    for column, value in enumerate(values):
        if not INT32_MIN <= value <= INT32_MAX:
            raise ValueError(f"result {value} outside the INT32 range")
        word |= (value & 0xFFFF_FFFF) << (32 * column)
    return word


def unpack_result(word, columns=COLUMNS):
    values = []
    for column in range(columns):
        value = (word >> (32 * column)) & 0xFFFF_FFFF
        values.append(value - (1 << 32) if value & 0x8000_0000 else value)
    return values


def weight_beats(group):
    """The 2*COLUMNS weight beats of one group, in stream order.

    Beat b holds output channel b/2, inputs 16*(b%2) to 16*(b%2)+15.
    """
    beats = []
    for beat in range(2 * len(group)):
        first = 16 * (beat % 2)
        beats.append(pack_bytes(group[beat // 2][first:first + 16]))
    return beats


def group_from_beats(beats):
    group = []
    for channel in range(len(beats) // 2):
        group.append(unpack_bytes(beats[2 * channel], 16) + unpack_bytes(beats[2 * channel + 1], 16))
    return group


def activation_beats(pixels, k_blocks):
    """The 8*K activation beats of one pixel set; beat t*K+k is pixel t, K-block k."""
    beats = []
    for pixel in pixels:
        for block in range(k_blocks):
            beats.append(pack_bytes(pixel[INPUTS * block:INPUTS * (block + 1)]))
    return beats


def pixels_from_beats(beats, k_blocks):
    pixels = []
    for tile in range(TILES):
        values = []
        for block in range(k_blocks):
            values += unpack_bytes(beats[tile * k_blocks + block], INPUTS)
        pixels.append(values)
    return pixels


# ---------------------------------------------------------------------------
# Jobs and results
# ---------------------------------------------------------------------------

@dataclass
class Job:
    """Fields of the JOB register."""
    k_blocks: int
    channel_groups: int
    bank: int = 0
    clear: bool = True
    drain: bool = True

    @property
    def register(self):
        return ((self.k_blocks - 1)
                | (self.channel_groups - 1) << 4
                | self.bank << 8
                | int(self.clear) << 12
                | int(self.drain) << 13)

    @classmethod
    def from_register(cls, value):
        return cls(k_blocks=(value & 0x7) + 1,
                   channel_groups=((value >> 4) & 0x3) + 1,
                   bank=(value >> 8) & 1,
                   clear=bool((value >> 12) & 1),
                   drain=bool((value >> 13) & 1))


@dataclass
class LoadResult:
    accepted: bool
    reason: str = ""
    widths: list = field(default_factory=list)


@dataclass
class JobResult:
    """Outcome of a START; a refused START has accepted False and a reason.

    words and last are the result port's words and res_last bits in port
    order; a word is None where it depends on an accumulator that was never
    cleared. ideal_cycles is the sum of w over every group of every set, and
    stretched_cycles adds the stall that stretches a K-block to 8 planes.
    timing is the job's JobCycles, or None where no count is fixed.
    """
    accepted: bool
    reason: str = ""
    words: list = field(default_factory=list)
    last: list = field(default_factory=list)
    ideal_cycles: int = 0
    stretched_cycles: int = 0
    timing: object = None


@dataclass
class Group:
    width: int
    planes: list
    weights: list


@dataclass
class Bank:
    ready: bool = False
    groups: list = field(default_factory=list)
    full_width: bool = False


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

class MxuModel:
    """Transaction-level model of Monteria-MXU.

    sign_plane_negative and check_planes exist for the self-test, which
    builds a variant with a positive sign plane to show that its checks fail.
    """

    def __init__(self, columns=COLUMNS, check_planes=True, sign_plane_negative=True):
        self.columns = columns
        self.check_planes = check_planes
        self.sign_plane_negative = sign_plane_negative
        self.banks = [Bank() for _ in range(BANKS)]
        self.accumulators = self._undefined_store()
        self.result_store = self._undefined_store()

    def _undefined_store(self):
        return [[[None] * self.columns for _ in range(MAX_CHANNEL_GROUPS)] for _ in range(TILES)]

    # Weight loading

    def load(self, bank, groups, full_width=False):
        """LOAD of a bank with groups[g][column][input] INT8 weights.

        With full_width (LOAD.FULL_WIDTH, release 1.3) every group is stored
        at w = 8 whatever its weights, and the next load of the bank sets
        the widths anew.
        """
        if bank not in range(BANKS):
            raise ValueError("bank must be 0 or 1")
        if not 1 <= len(groups) <= BANK_GROUPS:
            return LoadResult(False, f"GROUPS {len(groups)} is 0 or over {BANK_GROUPS}")

        loaded = []
        for group in groups:
            if len(group) != self.columns or any(len(weights) != INPUTS for weights in group):
                raise ValueError(f"a group is {self.columns} channels of {INPUTS} weights")
            width = 8 if full_width else weight_width([weight for weights in group for weight in weights])
            loaded.append(Group(width, group_planes(group, width), [list(weights) for weights in group]))

        self.banks[bank] = Bank(ready=True, groups=loaded, full_width=bool(full_width))
        return LoadResult(True, widths=[group.width for group in loaded])

    def load_beats(self, bank, beats, full_width=False):
        """LOAD of a bank from its weight beats, 2*COLUMNS a group."""
        count = 2 * self.columns
        if len(beats) % count:
            raise ValueError(f"a group is {count} beats")
        return self.load(bank, [group_from_beats(beats[first:first + count])
                                for first in range(0, len(beats), count)], full_width)

    # Job

    def start(self, job, pixel_sets, activations):
        """START of a job on activations[set][tile][input], 32*K inputs a pixel."""
        k_blocks = job.k_blocks
        channel_groups = job.channel_groups
        if not 1 <= k_blocks <= MAX_K_BLOCKS or not 1 <= channel_groups <= MAX_CHANNEL_GROUPS:
            raise ValueError("K-blocks or channel groups outside the JOB fields")
        if job.bank not in range(BANKS) or not 0 <= pixel_sets <= MAX_PIXEL_SETS:
            raise ValueError("bank or pixel sets outside the register fields")

        # Refused START
        bank = self.banks[job.bank]
        if pixel_sets == 0:
            return JobResult(False, "PIXEL_SETS is 0")
        if pixel_sets > 1 and not (job.clear and job.drain):
            return JobResult(False, "PIXEL_SETS is over 1 and CLEAR or DRAIN is 0")
        if not bank.ready:
            return JobResult(False, f"bank {job.bank} is not ready")
        if k_blocks * channel_groups > len(bank.groups):
            return JobResult(False, f"K_BLOCKS * CHANNEL_GROUPS is over the {len(bank.groups)} groups of bank {job.bank}")

        if len(activations) != pixel_sets:
            raise ValueError("one activation set is needed for each pixel set")
        for pixels in activations:
            if len(pixels) != TILES or any(len(values) != INPUTS * k_blocks for values in pixels):
                raise ValueError(f"a pixel set is {TILES} pixels of {INPUTS * k_blocks} activations")
            for values in pixels:
                if any(not -128 <= value <= 127 for value in values):
                    raise ValueError("activation outside the INT8 range")

        result = JobResult(True)
        for pixels in activations:
            self._run_set(job, bank, pixels)
            if job.drain:
                for tile in range(TILES):
                    for group in range(channel_groups):
                        values = self.result_store[tile][group]
                        result.words.append(None if None in values else pack_result(values))
                        result.last.append(int(tile == TILES - 1 and group == channel_groups - 1))

        for block in range(k_blocks):
            widths = sum(bank.groups[block * channel_groups + group].width for group in range(channel_groups))
            result.ideal_cycles += widths * pixel_sets
            result.stretched_cycles += max(widths, 8) * pixel_sets
        job_widths = [group.width for group in bank.groups[:k_blocks * channel_groups]]
        result.timing = job_cycles(k_blocks, channel_groups, job_widths, pixel_sets, job.drain)
        return result

    def _run_set(self, job, bank, pixels):
        for block in range(job.k_blocks):
            clear = job.clear and block == 0
            final = job.drain and block == job.k_blocks - 1
            for channel_group in range(job.channel_groups):
                group = bank.groups[block * job.channel_groups + channel_group]
                for tile in range(TILES):
                    inputs = pixels[tile][INPUTS * block:INPUTS * (block + 1)]
                    for column in range(self.columns):
                        acc = self._column(group, column, inputs)
                        previous = self.accumulators[tile][channel_group][column]
                        if clear:
                            total = acc
                        elif previous is None:
                            total = None
                        else:
                            total = saturate(previous + acc)

                        # The final K-block writes the result store and leaves the accumulator as it was
                        if final:
                            self.result_store[tile][channel_group][column] = total
                        else:
                            self.accumulators[tile][channel_group][column] = total

    def _column(self, group, column, inputs):
        sums = []
        for plane in group.planes:
            bits = (plane >> (INPUTS * column)) & 0xFFFF_FFFF
            sums.append(plane_sum(bits, inputs))
        acc = shift_accumulate(sums, self.sign_plane_negative)
        if self.check_planes:
            exact = dot(group.weights[column], inputs)
            assert acc == exact, f"plane sum {acc} differs from dot product {exact}"
        return acc

    # Register view

    def bank_ready(self, bank):
        return self.banks[bank].ready

    def bank_groups(self, bank):
        """Group count of a bank, 0 while it is not ready."""
        return len(self.banks[bank].groups) if self.banks[bank].ready else 0

    def widths(self, bank):
        return [group.width for group in self.banks[bank].groups] if self.banks[bank].ready else []

    def full_width(self, bank):
        return self.banks[bank].full_width if self.banks[bank].ready else False

    def status_register(self):
        """STATUS between transactions: only the bank READY bits can be 1."""
        return int(self.bank_ready(0)) << 2 | int(self.bank_ready(1)) << 3

    def bank_groups_register(self):
        return self.bank_groups(0) | self.bank_groups(1) << 8

    # Resets

    def engine_reset(self):
        """rst_n alone: banks not ready, accumulators and result store undefined."""
        self.banks = [Bank() for _ in range(BANKS)]
        self.accumulators = self._undefined_store()
        self.result_store = self._undefined_store()

    def register_reset(self):
        """aresetn alone: both banks not ready, accumulators kept."""
        for bank in self.banks:
            bank.ready = False


# ---------------------------------------------------------------------------
# Test case files
# ---------------------------------------------------------------------------

def read_hex(path):
    """Words of a $readmemh file, skipping comment lines."""
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits, header):
    lines = [header] + [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


@dataclass
class CaseRun:
    loads: int = 0
    jobs: int = 0
    ideal_cycles: int = 0
    timed_jobs: int = 0
    words: list = field(default_factory=list)
    last: list = field(default_factory=list)
    labels: list = field(default_factory=list)


def replay_case(folder, model=None):
    """Run a case folder's ops, weights and activations through the model."""
    folder = Path(folder)
    model = model or MxuModel()
    ops = read_hex(folder / "ops.hex")
    weights = read_hex(folder / "weights.hex")
    acts = read_hex(folder / "acts.hex")
    run = CaseRun()
    figure = None
    cycles = None
    set_cycles = None
    position = 0
    weight_position = 0
    act_position = 0

    while True:
        op = ops[position]
        position += 1
        kind = op & OP_KIND_MASK
        if op == OP_END:
            break

        if kind == OP_LOAD:
            groups = (op >> 8) & 0x3F
            bank = op & 1
            full_width = bool(op & LOAD_FULL_WIDTH)
            count = 2 * model.columns * groups
            outcome = model.load_beats(bank, weights[weight_position:weight_position + count], full_width)
            if not outcome.accepted:
                raise ValueError(f"load refused: {outcome.reason}")
            weight_position += count
            run.loads += 1
        elif kind == OP_FIGURE:
            figure = op & 0x0FFF_FFFF
        elif kind == OP_CYCLES:
            cycles = op & 0x0FFF_FFFF
        elif kind == OP_SET_CYCLES:
            set_cycles = op & 0x0FFF_FFFF
        elif kind == OP_JOB:
            job = Job.from_register(op & 0x3FFF)
            pixel_sets = ops[position]
            position += 1
            count = TILES * job.k_blocks
            activations = []
            for _ in range(pixel_sets):
                activations.append(pixels_from_beats(acts[act_position:act_position + count], job.k_blocks))
                act_position += count
            outcome = model.start(job, pixel_sets, activations)
            if not outcome.accepted:
                raise ValueError(f"job {run.jobs} refused: {outcome.reason}")
            if figure is not None and figure != outcome.ideal_cycles:
                raise ValueError(f"figure {figure} differs from the job's ideal cycles {outcome.ideal_cycles}")
            if figure is not None:
                run.ideal_cycles += figure
            figure = None

            # A count word is written exactly where the model fixes a count
            timing = outcome.timing
            expected_cycles = None if timing is None else timing.cycles
            expected_set_cycles = None if timing is None or pixel_sets == 1 else timing.set_cycles
            if (cycles, set_cycles) != (expected_cycles, expected_set_cycles):
                raise ValueError(f"job {run.jobs}: cycle words {cycles} and {set_cycles}, "
                                 f"the model gives {expected_cycles} and {expected_set_cycles}")
            run.timed_jobs += cycles is not None
            cycles = None
            set_cycles = None
            words_per_set = TILES * job.channel_groups
            for index, word in enumerate(outcome.words):
                pixel_set, within = divmod(index, words_per_set)
                tile, group = divmod(within, job.channel_groups)
                run.labels.append(f"job {run.jobs} set {pixel_set} pixel {tile} group {group}")
            run.words += outcome.words
            run.last += outcome.last
            run.jobs += 1
        else:
            raise ValueError(f"unknown operation word {op:08x}")

    if weight_position != len(weights) or act_position != len(acts):
        raise ValueError("weight or activation beats left over after the last operation")
    counts = read_hex(folder / "counts.hex")
    expected_counts = [len(ops), len(weights), len(acts), len(run.words)]
    if counts != expected_counts:
        raise ValueError(f"counts.hex holds {counts}, the files hold {expected_counts}")
    return run


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Replay a test case folder through the model and compare the results.")
    parser.add_argument("case", nargs="+", help="test case folder (tests/cases/NAME)")
    parser.add_argument("--print", action="store_true", dest="show",
                        help="print every result word as INT32 values")
    options = parser.parse_args(arguments)

    failures = 0
    for case in options.case:
        folder = Path(case)
        run = replay_case(folder)
        expected = read_hex(folder / "results.hex")
        expected_last = read_hex(folder / "last.hex")
        mismatches = sum(1 for word, want in zip(run.words, expected) if word != want)
        mismatches += sum(1 for bit, want in zip(run.last, expected_last) if bit != want)
        mismatches += abs(len(run.words) - len(expected)) + abs(len(run.last) - len(expected_last))

        if options.show:
            for label, word, last in zip(run.labels, run.words, run.last):
                values = "undefined" if word is None else " ".join(f"{value:11d}" for value in unpack_result(word))
                print(f"{label:36s} {values}{'  last' if last else ''}")

        verdict = "match" if mismatches == 0 else f"{mismatches} mismatches"
        print(f"{folder.name}: {run.loads} loads, {run.jobs} jobs, {len(run.words)} result words, "
              f"ideal_cycles {run.ideal_cycles}, {run.timed_jobs} timed jobs, {verdict}")
        failures += mismatches != 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
