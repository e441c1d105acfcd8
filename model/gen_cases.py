#!/usr/bin/env python3
"""Bench cases for the top-level testbench, written to tests/cases/<case>/.

Every case configures the block from reset, shapes the range grid with samples,
runs its views and gives every output beat of every view.
"""

import argparse
import dataclasses
import os
import sys

import numpy as np

import reference
import scene
import view

MEMORY_BYTES = 1 << 20
SOURCE_REGION = 0x00000
SOURCE_PITCHES = (512, 528, 544, 560)
OUTPUT_REGION = 0x60000
OUTPUT_SLOT = 0x5000
OUT_PITCH_PAD = 32
RANGE_SETTLE = 64
MID_VIEW_DELAY = 2000
WATCHED_SECTORS = (2, 8, 91, 134, 177)
WATCHED_ROUNDS = 6
QUEUE_DEPTH = 64

OP_TOP_WRITE = 0x01
OP_SLICE_WRITE = 0x02
OP_PARAM_WRITE = 0x03
OP_VIEW_START = 0x04

TOP_FRAME_BASE_LO = 0x00
TOP_FRAME_BASE_HI = 0x01
TOP_FRAME_PITCH = 0x08
TOP_OUT_BASE_LO = 0x0c
TOP_OUT_BASE_HI = 0x0d
TOP_OUT_PITCH = 0x0e
TOP_RANGE_SHIFT = 0x10
TOP_IRQ_ENABLE = 0x12

CONTROL_WORD = 0x0
CONTROL_LAST = 0x1
CONTROL_WAIT = 0x2
CONTROL_IDLE = 0x3
CONTROL_RANGE = 0x4
CONTROL_END = 0xf

HEADER = "// made by model/gen_cases.py"


def command(opcode, mask, address, data):
    return (opcode << 56) | (mask << 52) | (address << 40) | (data & 0xffffffff)


def source_layout():
    bases = []
    base = SOURCE_REGION
    for pitch in SOURCE_PITCHES:
        bases.append(base)
        base += -(-pitch * scene.BENCH_HEIGHT // 0x1000) * 0x1000
    return bases


def load_sources(memory, bases):
    for camera, (base, pitch) in enumerate(zip(bases, SOURCE_PITCHES)):
        image = scene.source_image(camera)
        for row in range(scene.BENCH_HEIGHT):
            line = image[row].reshape(-1).tobytes()
            memory[base + row * pitch:base + row * pitch + len(line)] = line


class Case:
    def __init__(self, name, parts):
        self.name = name
        self.parts = parts
        self.entries = []
        self.samples = []
        self.views = []
        self.memory = bytearray(MEMORY_BYTES)
        self.bases = source_layout()
        load_sources(self.memory, self.bases)
        self.source_end = max(base + pitch * scene.BENCH_HEIGHT for base, pitch in zip(self.bases, SOURCE_PITCHES))
        self.top = {}
        self.slices = {}
        self.parameters = {}
        self.shift = parts["range_filter"].RANGE_SHIFT_RESET
        self.grids = parts["range_filter"].RangeGrids()

    # command stream

    def packet(self, words):
        for index, word in enumerate(words):
            last = index == len(words) - 1
            self.entries.append((CONTROL_LAST if last else CONTROL_WORD, word))

    def idle(self, cycles):
        self.entries.append((CONTROL_IDLE, cycles))

    def top_registers(self, values):
        words = []
        for address, value in sorted(values.items()):
            if self.top.get(address) != value:
                words.append(command(OP_TOP_WRITE, 0, address, value))
                self.top[address] = value
        if TOP_RANGE_SHIFT in values:
            self.shift = values[TOP_RANGE_SHIFT]
        if words:
            self.packet(words)

    def masked_writes(self, opcode, current, wanted):
        """One write per address and value, with the mask of every slice that needs it."""
        words = []
        addresses = sorted({address for registers in wanted.values() for address in registers})
        for address in addresses:
            groups = {}
            for slice_id, registers in wanted.items():
                if current.get(slice_id, {}).get(address) != registers[address]:
                    groups.setdefault(registers[address], 0)
                    groups[registers[address]] |= 1 << slice_id
            for value, mask in groups.items():
                words.append(command(opcode, mask, address, value))
        for slice_id, registers in wanted.items():
            current.setdefault(slice_id, {}).update(registers)
        return words

    def range_samples(self, samples, gaps):
        """Queue samples and send them. Each one is filtered into the next grid."""
        for sample, gap in zip(samples, gaps):
            self.samples.append((gap, sample))
            self.grids.sample(sample, self.shift)
        self.entries.append((CONTROL_RANGE, len(self.samples)))

    def run_view(self, setup_view, cameras=None, frames=None, during=None, at_start=None, count_reads=False):
        """Configure, start and wait for one view. during() may send range samples while it runs.

        at_start() sends its samples right behind the view start, while the grid copy holds the filter.
        count_reads gives the view's number of AXI reads.
        """
        cameras = cameras or scene.cameras(scene.BENCH_SCALE)
        frame_bases, frame_pitches = frames or (self.bases, SOURCE_PITCHES)
        index = len(self.views)
        out_base = OUTPUT_REGION + index * OUTPUT_SLOT
        out_pitch = 2 * setup_view.frame_size[0] + OUT_PITCH_PAD
        memory_map = view.MemoryMap(list(frame_bases), list(frame_pitches), out_base, out_pitch)

        # the view uses the grid filtered so far
        grid_words = self.grids.view_start()
        setup = view.configure(self.parts, view.Setup(setup_view, cameras, memory_map, grid_words))

        top = {TOP_OUT_BASE_LO: out_base, TOP_OUT_BASE_HI: 0, TOP_OUT_PITCH: out_pitch}
        for camera in range(4):
            top[TOP_FRAME_BASE_LO + 2 * camera] = frame_bases[camera]
            top[TOP_FRAME_BASE_HI + 2 * camera] = 0
            top[TOP_FRAME_PITCH + camera] = frame_pitches[camera]
        self.top_registers(top)

        words = self.masked_writes(OP_SLICE_WRITE, self.slices, setup.registers)
        if words:
            self.packet(words)
        parameters = {slice_id: dict(enumerate(words)) for slice_id, words in setup.parameters.items()}
        words = self.masked_writes(OP_PARAM_WRITE, self.parameters, parameters)
        if words:
            self.packet(words)
        self.packet([command(OP_VIEW_START, 0xf, 0, 0)])
        if at_start:
            at_start()
        if during:
            self.idle(MID_VIEW_DELAY)
            during()
        self.entries.append((CONTROL_WAIT, 0))

        beats, flags = view.render(self.parts, setup, self.memory)
        if max(beats) + 16 > MEMORY_BYTES:
            raise ValueError(f"view {setup_view.name} writes past the bench's memory")
        if count_reads:
            flags["reads"] = predicted_reads(self.parts, setup)
        self.views.append((setup_view.name, beats, flags))

    # files

    def write(self, directory, description):
        os.makedirs(directory, exist_ok=True)
        self.entries.append((CONTROL_END, 0))
        with open(os.path.join(directory, "commands.hex"), "w") as file:
            file.write(f"{HEADER} for case {self.name}: {' '.join(description.split())}\n")
            file.write("// {control[3:0], tdata[63:0]}; control 4 sends range.hex entries up to, not including, entry tdata\n")
            for control, data in self.entries:
                file.write(f"{control:01x}{data:016x}\n")

        with open(os.path.join(directory, "range.hex"), "w") as file:
            file.write(f"{HEADER} for case {self.name}\n")
            file.write("// {gap[7:0], sample[31:0]}\n")
            for gap, sample in self.samples:
                file.write(f"{gap:02x}{sample:08x}\n")

        # only the source frames are loaded; the output region starts unwritten
        with open(os.path.join(directory, "memory.hex"), "w") as file:
            file.write(f"{HEADER}, source frames of the four cameras\n")
            source = bytes(self.memory[:(self.source_end + 15) & ~15])
            for offset in range(0, len(source), 16):
                file.write(source[offset:offset + 16][::-1].hex() + "\n")

        with open(os.path.join(directory, "expected.hex"), "w") as file:
            file.write(f"{HEADER} for case {self.name}\n")
            file.write("// {view[7:0], byte_address[39:0], data[127:0]}\n")
            for index, (name, beats, flags) in enumerate(self.views):
                file.write(f"// view {index} {name}: {len(beats)} beats, NO_CAMERA {int(flags['no_camera'])},"
                           f" REJECTED {int(flags['rejected'])}"
                           + (f", READS {flags['reads']}" if "reads" in flags else "") + "\n")
            for index, (name, beats, flags) in enumerate(self.views):
                for address in sorted(beats):
                    file.write(f"{index:02x}{address:010x}{beats[address][::-1].hex()}\n")

    def summary(self):
        beats = sum(len(beats) for _, beats, _ in self.views)
        return f"{self.name}: {len(self.entries)} command entries, {len(self.samples)} range samples, " \
               f"{len(self.views)} views, {beats} beats"


def predicted_reads(parts, setup):
    """AXI reads of a view, from the order in which each slice's queue entries need their blocks.

    A miss takes the first free way, and with both ways valid the way other than the recent one.
    A line is only sure to be idle when its last entry is QUEUE_DEPTH entries back, so a view that
    would replace a line needed more recently than that is refused, because its reads depend on timing.
    """
    reads = 0
    for rectangle in setup.view.rectangles:
        records = view.pixel_records(parts, setup, rectangle)
        width, height = rectangle.size
        sets = {}
        entry = 0
        for tile_row in range(height // 8):
            for tile_column in range(width // 8):
                for row in range(8):
                    for column in range(8):
                        record = records[(8 * tile_row + row) * width + 8 * tile_column + column]
                        for offset, name in enumerate(("a", "b")):
                            for block in footprint_blocks(rectangle.slice_id, record, name):
                                reads += lookup(sets, block, entry + offset)
                        entry += 2
    return reads


def footprint_blocks(slice_id, record, name):
    projection = record[name]
    if projection is None or not projection[2] or not record["hit"]["accepted"]:
        return []
    camera = reference.slot_camera(slice_id, record["slot_" + name])
    x0 = projection[0] >> 6
    y0 = projection[1] >> 6
    return [(camera, (x0 >> 3) + dx, (y0 >> 3) + dy)
            for dx in range(2 if x0 % 8 == 7 else 1) for dy in range(2 if y0 % 8 == 7 else 1)]


def lookup(sets, block, entry):
    _, bx, by = block
    state = sets.setdefault((by % 8, bx % 4), {"ways": [None, None], "last": [0, 0], "recent": 0})
    ways = state["ways"]
    reads = 0
    if block in ways:
        way = ways.index(block)
    else:
        reads = 8
        if None in ways:
            way = ways.index(None)
        else:
            way = 1 - state["recent"]
            if entry - state["last"][way] < QUEUE_DEPTH:
                raise ValueError(f"entry {entry} replaces the line of entry {state['last'][way]},"
                                 " so the reads depend on timing")
        ways[way] = block
    state["recent"] = way
    state["last"][way] = entry
    return reads


# range samples

def gaps(count, seed):
    generator = np.random.default_rng(seed)
    return [int(value) for value in generator.integers(0, 4, count)]


def bowl_samples(radii):
    return [(sector << 24) | radius for sector, radius in enumerate(radii)]


def start(case, skipped=()):
    """Registers from reset, then one sample per sector at gain 1 to shape the bowl.

    The bowl goes in back to back, one sample per clk_range cycle. Gaps between samples are
    left to the range and basic cases, which send their own samples with gaps.
    """
    case.top_registers({TOP_RANGE_SHIFT: 0, TOP_IRQ_ENABLE: 0x3f})
    case.idle(16)
    samples = [sample for sample in bowl_samples(scene.bowl_radii()) if sample >> 24 not in skipped]
    case.range_samples(samples, [0] * len(samples))
    case.idle(RANGE_SETTLE)


# cases

def case_basic(parts):
    """One small surround view, 16 x 8 pixels per slice, for reset and error runs.

    Five sectors where the top rows hit the wall are shaped first, by six samples each at gain 1/2
    from the far radius, and never at gain 1. A false sample that the range FIFO hands on after a
    core reset therefore still moves their wall by 1 to 4 m. The short reset run sends its own
    samples to the sectors of the first five entries of range.hex, which are these.
    """
    case = Case("basic", parts)
    case.top_registers({TOP_RANGE_SHIFT: 1, TOP_IRQ_ENABLE: 0x3f})
    case.idle(16)
    radii = scene.bowl_radii()
    samples = [(sector << 24) | radii[sector] for _ in range(WATCHED_ROUNDS) for sector in WATCHED_SECTORS]
    case.range_samples(samples, gaps(len(samples), 5))
    case.idle(RANGE_SETTLE)
    start(case, skipped=WATCHED_SECTORS)
    case.run_view(scene.surround_view(16, 8))
    return case


def case_workload(parts):
    """Two views of 64 x 32 pixels per slice back to back, at about one source pixel per output pixel."""
    case = Case("workload", parts)
    start(case)
    case.run_view(scene.workload_view())
    case.run_view(scene.workload_view())
    return case


def case_seam(parts):
    """Every slice aimed at a seam, with half of the pixels in a seam band, then every slice turned
    past its right neighbor's axis, so that hits fall in all eight azimuth octants.

    In the last view, sample b of pixel (11, 1) of slice 0, which takes queue entry 23, needs four
    blocks, and its last two blocks lie in different ways of the cache.
    """
    case = Case("seam", parts)
    start(case)
    case.run_view(scene.seam_view(32, 16))
    case.run_view(scene.turned_view(16, 8))
    case.run_view(scene.seam_view(16, 8, name="seam corner", distance=6.8, turn=0.9, tilt=-0.9,
                                  horizontal_fov=12.0, vertical_fov=13.0))
    return case


def case_misses(parts):
    """Views aligned to the source blocks, for the run with slow memory, and a view in which only slice 2 reads.

    In the aligned views pixel 6 of every tile needs four blocks, two of them new, so its ways
    are read back from the queue after their fills.
    """
    case = Case("misses", parts)
    start(case)
    case.run_view(scene.corner_view(width=24, height=8))

    # In block rows 12 and 13, blocks (b, r), (b + 4, r) and for b = 10 also (18, r) share a set, and
    # two tile rows need each of these block rows in turn. The third block evicts the way other than
    # the recent one, so the later tile row misses on all three. The view runs twice, so a line whose
    # use count the first copy leaves raised cannot take a block in the second, and a block is then
    # read twice.
    four_sets = scene.corner_view(width=64, height=24, origin=(82, 92), offset=0.5, name="four sets")
    case.run_view(four_sets, count_reads=True)
    case.run_view(dataclasses.replace(four_sets, name="four sets again"), count_reads=True)

    # Slices 0, 1 and 3 read nothing in the last view, so held read data delays slice 2 alone. Its
    # rectangle is narrower, because it starts late in the bench's run and should not end last.
    case.run_view(scene.lone_view(), count_reads=True)
    return case


def case_range(parts):
    """Four views with samples before and during them at gain 1/2. Sectors 40 to 55 are never sampled."""
    case = Case("range", parts)

    # sectors 40 to 55 get no sample and keep the far radius of the reset
    start(case, skipped=range(40, 56))
    case.run_view(scene.workload_view(16, 8, name="range 0"))

    # an obstacle closing in at the front, over sectors 250 to 255 and 0 to 13
    front = [sector % 256 for sector in range(250, 270)]
    case.top_registers({TOP_RANGE_SHIFT: 1})
    case.idle(16)
    first = [(sector << 24) | int(3.2 * 256) for sector in front]
    case.range_samples(first + first, gaps(len(first) * 2, 2))
    case.idle(RANGE_SETTLE)

    # samples while view 1 runs land in the grid of view 2, on other sectors only
    rear = list(range(112, 150))

    def during():
        samples = [(sector << 24) | int(4.1 * 256) for sector in rear]
        case.range_samples(samples, gaps(len(samples), 3))

    case.run_view(scene.workload_view(32, 16, name="range 1"), during=during)
    case.idle(RANGE_SETTLE)

    # a burst without gaps while the copy of view 2 holds the filter fills the range FIFO,
    # and slices 1 and 3 see most of its sectors in view 3
    sides = list(range(58, 70)) + list(range(186, 198))

    def burst():
        samples = [(sector << 24) | int(3.0 * 256) for sector in sides]
        case.range_samples(samples, [0] * len(samples))

    case.run_view(scene.workload_view(16, 8, name="range 2"), at_start=burst)

    # the front sectors again, filtered on from their state of view 1
    second = [(sector << 24) | int(5.5 * 256) for sector in front]
    case.range_samples(second, gaps(len(second), 4))
    case.idle(RANGE_SETTLE)
    case.run_view(scene.workload_view(16, 8, name="range 3"))
    return case


def case_params(parts):
    """New camera parameters between views.

    The third calibration adds 1.8 mm to the x translation of the front camera and gives it the focal
    length and principal point of the words 246102 and 113187. For pixel (0, 7) of slice 0, x^2 + y^2
    then lies less than 2^11 below a rounding step of r^2, and u lies one unit left of the frame, so
    a change of the low bits of x^2 moves that sample into the frame.
    """
    case = Case("params", parts)
    start(case)
    case.run_view(scene.workload_view(16, 8, name="first calibration"))
    cameras = scene.recalibrated_cameras(scene.BENCH_SCALE)
    case.run_view(scene.workload_view(16, 8, name="second calibration"), cameras=cameras)
    third = list(cameras)
    third[0] = dataclasses.replace(cameras[0], translation=cameras[0].translation + np.array([0.0018, 0.0, 0.0]),
                                   fx=246102 / 2048, cx=113187 / 2048)
    case.run_view(scene.workload_view(16, 8, name="third calibration"), cameras=third)
    return case


def case_rebase(parts):
    """Two views with the same blocks and the frame bases rotated by one camera.

    The second view stacks the rectangles at column 0 from output rows 264, 3696, 6968 and 9360,
    so that its pitch is 64 bytes and each of y bits 8 to 13 is set in one rectangle and clear in
    another. Bits 9:8 and bits 11:10 take all four values.
    """
    case = Case("rebase", parts)
    start(case)
    case.run_view(scene.workload_view(16, 8, name="own frames"))
    bases = case.bases[1:] + case.bases[:1]
    pitches = SOURCE_PITCHES[1:] + SOURCE_PITCHES[:1]

    rotated = scene.workload_view(16, 8, name="rotated frames")
    rows = (0x0108, 0x0e70, 0x1b38, 0x2490)
    rotated.rectangles = [dataclasses.replace(rectangle, origin=(0, row))
                          for rectangle, row in zip(rotated.rectangles, rows)]
    rotated.frame_size = (16, max(rows) + 8)
    case.run_view(rotated, frames=(bases, pitches))
    return case


def case_horizon(parts):
    """Rows from 3 degrees above to 12 degrees below the horizon, then the same rows with the far
    distance at 1500 m, so that the first wall pass starts from points up to 1500 m out and its
    products reach their widest operands. A last view finds the wall 1390 to 1680 m ahead and behind,
    where the pose products take the top Booth digit of 2."""
    case = Case("horizon", parts)
    start(case)
    case.run_view(scene.horizon_view(32, 16))
    far = scene.horizon_view(16, 8, name="far horizon")
    far.far_t = 1500.0
    case.run_view(far)
    case.run_view(scene.far_wall_view(), cameras=scene.raised_cameras(scene.BENCH_SCALE))
    return case


CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "seam": case_seam,
    "misses": case_misses,
    "range": case_range,
    "params": case_params,
    "rebase": case_rebase,
    "horizon": case_horizon,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", default=os.path.join(view.MODEL_DIRECTORY, "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    try:
        parts = view.load_parts()
    except view.MissingPart as missing:
        print(f"FAIL: {missing}")
        return 1

    for name in args.cases:
        case = CASES[name](parts)
        case.write(os.path.join(args.output, name), CASES[name].__doc__)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
