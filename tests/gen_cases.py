#!/usr/bin/env python3
"""Stimulus and expected pixels of the testbench runs, from the reference model.

Each run gets a folder RUN/ of $readmemh files that the testbench
(tb/malanga_ewa_tb.sv) reads with +test=RUN. Run from the project root:

    python3 tests/gen_cases.py [--rows N] [--out DIR] [RUN ...]

Without names it writes every run of the table below. One process writes the
data of one level: --rows sets the model's ROWS before the model is imported,
7 (malanga_ewa, into tests/cases) by default or 8 (malanga_ewa_r8, into
tests/cases/r8). DIR/rows.hex holds ROWS, so that the testbench can refuse
data of the other level. The data of the workload run at 7 rows is the
specification's and stays as it is: its builder is kept so that the model's
checks still run on it (python3 tests/gen_cases.py workload rewrites the same
files).

Besides the pixels, every run checks at each acceptance that the line link has
delivered every line that the footprint needs and at most one line more
(admission.hex), because the window moves on demand only.

A scenario whose purpose rests on the size of the window checks that purpose
through the model as it is built, and generation fails when the scenario no
longer tests it at the level's ROWS.

Runs and the review findings they cover:

    run           covers
    ------------  ----------------------------------------------------------------
    workload      sustained worst footprints (3 + 3 words, ROWS rows) back to back,
                  cycles per pixel, latency and bypass figures; R8 latency figure
    flat          R9 flat fields (black, white, mid grey, 0, 1023) for footprint
                  sizes from 0.5 samples to the clamps; small chroma ellipse on
                  flat red; Cr with the Cb ellipse on a flat Cr field
    scan          R1 1:1 with the line source a line ahead and 2x vertical zoom
                  with the line source always valid; rows test direction;
                  R5 one-row footprints on the oldest line L while the next one
                  pulls in line L + ROWS, so the window waits for the reader
    late_lines    R2 latency with lines arriving late (latency monitor on every
                  pixel); R5 a line joins the window during every footprint;
                  paired Cr footprints whose luma needs a line below their Cb's
                  chroma rows; chroma rows one line past the luma rows
    rotation      R4 small positive and negative rotations, LATE_ROW read over
                  APB inside (clear) and beyond (set) the served rotation, the
                  falling one needing every line of the window; a chroma row
                  just inside its bound that has left the window
    fields        R3 bottom of a field into the next field, crop with borders on
                  all four sides; R7 pictures pushed off each edge; lines that no
                  footprint needs (pan and crop) never block the next field
    chroma        R6 colour bars at unity scale and broken Cb/Cr sequences with
                  CHROMA_ORDER; Cr with the Cb ellipse and small chroma ellipses
                  on random content; then (column extent) columns at both edges
                  of a circle whose squares lie inside the column extent h2 by
                  less than bit 12 of the scaled C adds to it, white taps on
                  black there, so the pixel shows the outer words
    settings      R10 every setting changed in mid-stream, register map, slave
                  errors, LINE_WORDS changes (0 acting as 256) between fields;
                  BOX.ROWS 7 (8 rows) acting as ROWS at 7 rows and filling the
                  window at 8; A, B and C saturating;
                  APB setup phases without an access phase
    status        R12 each status event raised once, read over APB and cleared;
                  LINE_LENGTH for short, long and cut lines, and for old-field
                  lines dropped while a start-of-field footprint waits; BOX.ROWS
                  of 1 with both boxes empty
    core_reset    core reset alone in mid-traffic with transfers offered in the
                  first cycle after it; recovery at the next field; R10 core
                  reset and configuration load; test mode during a core reset
    apb_reset     APB reset alone in mid-traffic with an access in the first
                  pclk cycle after it; APB reset during a configuration load
                  (SD line length, because the reset restores the defaults)
    sd_rotation   R4 at SD size, v falling by ROWS - 4 lines along a 720-sample
                  line, which needs every line of the window; R1 with the line
                  source sending a word every cycle;
                  px_ready held low for exact lengths, so the FIFO fills and
                  admission stops; then, at 4 words a line: (early window) a
                  paired Cr whose own chroma rows reach a line below the pair's,
                  with the next Cb on the link at once, and Cbs behind it on the
                  pair's lines, so the window must not take that line for it
                  (admission bounds); (line drop) a start-of-field footprint
                  that needs no line, accepted while the writer holds line 0,
                  which stage 1 must not load again, or the held line is dropped
                  and the field moves up by one line

Each scenario added to a run follows the run's own last STATUS read, so every
transfer that the run applied and checked before is applied and checked at
the same cycle.

R11 (reset synchronizers in scan) is covered by the scan shift simulation and
R13 by the floorplan check, not by this testbench.
"""

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field, replace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

# data folder of each level, by its ROWS
LEVEL_CASES = {7: os.path.join(ROOT, "tests", "cases"), 8: os.path.join(ROOT, "tests", "cases", "r8")}


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rows", type=int, default=7, choices=sorted(LEVEL_CASES),
                        help="ROWS of the level, 7 by default")
    parser.add_argument("--out", help="data folder, by default the level's own")
    parser.add_argument("runs", nargs="*", metavar="RUN")
    return parser.parse_args(argv)


# The model derives its window and register defaults from ROWS at import, so
# the level is set first.
if __name__ == "__main__":
    ARGUMENTS = parse_arguments(sys.argv[1:])
    os.environ["EWA_ROWS"] = str(ARGUMENTS.rows)

import ewa_model as ewa  # noqa: E402

CASES = LEVEL_CASES.get(ewa.ROWS)
HEADER = "// Generated by tests/gen_cases.py, do not edit"

# registers
SHARPNESS = 0x00
COLUMNS = 0x04
LINES = 0x08
BOX = 0x0C
LINE_WORDS = 0x10
STATUS = 0x14
LOAD = 0x18

# BOX with ROWS rows and three words, its reset value
BOX_FULL = 0x200 | (ewa.ROWS - 1)

DEFAULTS = {SHARPNESS: 0x40, COLUMNS: 0x00EF0000, LINES: 0x011F0000, BOX: BOX_FULL,
            LINE_WORDS: 0xF0}
WRITABLE = {SHARPNESS: 0xFF, COLUMNS: 0x00FF00FF, LINES: 0x07FF07FF, BOX: 0x307, LINE_WORDS: 0x1FF}

# APB program operations, as decoded by the testbench
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_READ_ERROR = 3
OP_POLL = 4
OP_WAIT_FOOTPRINTS = 5
OP_WAIT_PIXELS = 6
OP_FOOTPRINT_LIMIT = 7
OP_WORD_LIMIT = 8
OP_EVENT_BEGIN = 9
OP_EVENT_DONE = 10
OP_APB_RESET = 11
OP_APB_RELEASE = 12
OP_CORE_RESET = 13
OP_CORE_RELEASE = 14
OP_WAIT_PCLK = 15
OP_WAIT_CLK = 16
OP_PIXEL_STALL = 17
OP_PIXEL_HOLD = 18
OP_SETUP_ONLY = 19
OP_TEST_MODE = 20

UNLIMITED = 0x7FFFFFFF
ANY_WORDS = 0x7FFFFFFF
EVENT_WINDOW = 8
MID_RESET_WINDOW = 4
STATUS_ALL = 0xF

# lines that v may fall along an output line while an ellipse four rows high
# keeps every row in the window
SERVED_FALL = ewa.WINDOW_LINES - 4


class CaseError(Exception):
    pass


# Source pictures

def pack(first, second, third, top=0):
    return first | second << 10 | third << 20 | (top & 3) << 30


def make_line(line_words, luma, chroma, rng=None):
    """Words of one line from lists of 3 * line_words luma samples and chroma components."""
    words = []
    for half in (luma, chroma):
        for word in range(line_words):
            top = rng.randrange(4) if rng else 0
            words.append(pack(*half[3 * word:3 * word + 3], top=top))
    return words


def picture(kind, lines, line_words, rng, value=None):
    """Luma and chroma component lists of each line of a test picture."""
    width = 3 * line_words
    rows = []
    for y in range(lines):
        if kind == "random":
            luma = [rng.randrange(1024) for _ in range(width)]
            chroma = [rng.randrange(1024) for _ in range(width)]
        elif kind == "flat":
            y_value, cb_value, cr_value = value
            luma = [y_value] * width
            chroma = [cb_value if m % 2 == 0 else cr_value for m in range(width)]
        elif kind == "ramp":
            luma = [(37 * x + 91 * y + 64) % 1024 for x in range(width)]
            chroma = [(53 * m + 29 * y + 512) % 1024 for m in range(width)]
        elif kind == "bars":
            bars = [(940, 512, 512), (840, 64, 585), (680, 663, 64), (580, 215, 137),
                    (420, 809, 887), (320, 361, 960), (160, 960, 439), (64, 512, 512)]
            bar_width = max(2, width // len(bars)) // 2 * 2
            luma = [bars[min(x // bar_width, 7)][0] for x in range(width)]
            chroma = [bars[min((m - m % 2) // bar_width, 7)][1 + m % 2] for m in range(width)]
        elif kind == "columns":
            # white luma samples and Cb components at the listed positions, black elsewhere
            luma = [1023 if x in value else 0 for x in range(width)]
            chroma = [1023 if m in value and m % 2 == 0 else 0 for m in range(width)]
        elif kind == "line_steps":
            # every line flat, luma and chroma each rising by a step per line
            (luma_first, luma_step), (chroma_first, chroma_step) = value
            luma = [luma_first + luma_step * y] * width
            chroma = [chroma_first + chroma_step * y] * width
        else:
            raise ValueError(kind)
        rows.append((luma, chroma))
    return rows


# Footprints

def footprint(u, v, a, c, b=0.0, cr=0, flags=0):
    """Footprint from a real center and real coefficients."""
    fp = ewa.Footprint(u=round(u * 64), v=round(v * 64),
                       a=min(max(round(a * 4096), 0), 0xFFFF),
                       c=min(max(round(c * 4096), 0), 0xFFFF),
                       b=min(max(round(b * 4096), -0x8000), 0x7FFF),
                       cr=cr, flags=flags)
    fp.check()
    return fp


def conic(jacobian):
    """Ellipse coefficients of an affine map, with the reconstruction radius at least 2 samples."""
    (j00, j01), (j10, j11) = jacobian
    # singular values of J, clamped to 1 so that magnification keeps the unit filter
    m00 = j00 * j00 + j01 * j01
    m01 = j00 * j10 + j01 * j11
    m11 = j10 * j10 + j11 * j11
    trace = m00 + m11
    det = m00 * m11 - m01 * m01
    disc = math.sqrt(max(trace * trace / 4 - det, 0))
    big = trace / 2 + disc
    small = max(trace / 2 - disc, 1e-9)
    if abs(m01) > 1e-12:
        vector = (big - m11, m01)
    elif m00 >= m11:
        vector = (1.0, 0.0)
    else:
        vector = (0.0, 1.0)
    norm = math.hypot(*vector)
    ex, ey = vector[0] / norm, vector[1] / norm
    big = max(big, 1.0)
    small = max(small, 1.0)
    # inverse of R diag(big, small) R^T
    a = ex * ex / big + ey * ey / small
    b = 2 * (ex * ey / big - ex * ey / small)
    c = ey * ey / big + ex * ex / small
    return a, b, c


def output_line(y_out, x_range, mapping, jacobian, flags_first=0, pairs=True):
    """Footprints of one output line under an affine map (x, y) -> (u, v)."""
    a, b, c = conic(jacobian)
    result = []
    xs = list(x_range)
    for position, x in enumerate(xs):
        u, v = mapping(x, y_out)
        flags = 0
        if position == 0:
            flags |= flags_first
        if position == len(xs) - 1:
            flags |= ewa.FLAG_END_OF_LINE
        cr = position % 2 if pairs else 0
        result.append(footprint(u, v, a, c, b, cr=cr, flags=flags))
    return result


# Cases

def op(kind, address=0, data=0, aux=0):
    return ("op", kind, address, data, aux)


@dataclass
class Line:
    words: list
    sof: bool
    eol: bool
    line_words: int
    start: int


@dataclass
class Region:
    """Footprints start to start + length whose settings set depends on the clocks."""
    ident: int
    start: int
    length: int
    sets: list


class Case:
    def __init__(self, name, seed, fp_gap=0, ln_gap=0, px_stall=0, stall_burst=1,
                 workload=False):
        self.name = name
        self.rng = random.Random(seed)
        self.fp_gap = fp_gap
        self.ln_gap = ln_gap
        self.px_stall = px_stall
        self.stall_burst = stall_burst
        self.workload = workload
        self.footprints = []
        self.footprint_registers = []
        self.lines = []
        self.word_count = 0
        self.registers = dict(DEFAULTS)
        self.ops = []
        self.regions = []
        self.quiet_resets = set()
        self.mid_reset = None
        self.flat_fields = {}
        self.flat_value = None
        self.line_words_changes = []
        # (footprint, line): every line before this one is consumed before that footprint
        self.lines_consumed_before = []

    # stream building

    def add_line(self, words, sof=False, eol=True):
        line_words = self.registers[LINE_WORDS] & 0x1FF or 256
        self.lines.append(Line(list(words), sof, eol, line_words, self.word_count))
        self.word_count += len(words)

    def add_field(self, rows, line_words=None, count=None):
        line_words = line_words or (self.registers[LINE_WORDS] & 0x1FF or 256)
        for y, (luma, chroma) in enumerate(rows[:count]):
            self.add_line(make_line(line_words, luma, chroma, self.rng), sof=(y == 0))

    def add_footprint(self, fp):
        fp.check()
        self.footprints.append(fp)
        self.footprint_registers.append(dict(self.registers))
        if self.flat_value is not None:
            self.flat_fields[len(self.footprints) - 1] = self.flat_value

    def add_footprints(self, fps):
        for fp in fps:
            self.add_footprint(fp)

    @property
    def position(self):
        return len(self.footprints)

    # APB program

    def emit(self, *ops):
        self.ops.extend(ops)

    def start(self, registers, check_defaults=False, release=True):
        """Reset values, programming, first load, then the links start."""
        if check_defaults:
            for address, value in DEFAULTS.items():
                self.emit(op(OP_READ, address, value, 0xFFFFFFFF))
            self.emit(op(OP_READ, STATUS, 0, 0xFFFFFFFF), op(OP_READ, LOAD, 0, 0xFFFFFFFE))
        for address, value in registers.items():
            self.registers[address] = value & WRITABLE[address]
            self.emit(op(OP_WRITE, address, value))
        for address in registers:
            self.emit(op(OP_READ, address, self.registers[address], 0xFFFFFFFF))
        self.emit(op(OP_EVENT_DONE, 0, 0))
        if release:
            self.emit(op(OP_WORD_LIMIT, 0, UNLIMITED), op(OP_FOOTPRINT_LIMIT, 0, UNLIMITED))

    def quiet_change(self, registers):
        """Change settings while no footprint is offered and the line source waits at this point.

        Footprints declared before take the old set and those declared after the new one. Lines
        declared after start after the load, so they take the new LINE_WORDS. A change of
        LINE_WORDS needs every line before it consumed before the load, or a line that the
        writer drops later would start with the new length.
        """
        here = self.position
        if LINE_WORDS in registers:
            self.line_words_changes.append((here, len(self.lines)))
        self.emit(op(OP_FOOTPRINT_LIMIT, 0, here), op(OP_WORD_LIMIT, 0, self.word_count),
                  op(OP_WAIT_FOOTPRINTS, 0, here))
        for address, value in registers.items():
            self.registers[address] = value & WRITABLE[address]
            self.emit(op(OP_WRITE, address, value))
        self.emit(op(OP_EVENT_DONE, 0, 0))
        for address in registers:
            self.emit(op(OP_READ, address, self.registers[address], 0xFFFFFFFF))
        self.emit(op(OP_WORD_LIMIT, 0, UNLIMITED), op(OP_FOOTPRINT_LIMIT, 0, UNLIMITED))

    def live_change(self, steps, window=EVENT_WINDOW):
        """Change settings while footprints flow.

        Each step is ("write", address, value), ("apb_reset", release_cycles) or ("read",
        address, value). The footprints from here to here + window may take any of the sets
        that the steps make, in order, and those after take the last.
        """
        here = self.position
        ident = len(self.regions) + 1
        sets = [dict(self.registers)]
        self.emit(op(OP_WAIT_FOOTPRINTS, 0, here),
                  op(OP_FOOTPRINT_LIMIT, 0, here + window),
                  op(OP_EVENT_BEGIN, 0, ident))
        for step in steps:
            if step[0] == "write":
                _, address, value = step
                self.registers[address] = value & WRITABLE[address]
                self.emit(op(OP_WRITE, address, value))
                sets.append(dict(self.registers))
            elif step[0] == "apb_reset":
                self.registers = dict(DEFAULTS)
                self.emit(op(OP_APB_RESET), op(OP_APB_RELEASE, 0, step[1]))
                sets.append(dict(self.registers))
            elif step[0] == "read":
                _, address, value = step
                self.emit(op(OP_READ, address, value, 0xFFFFFFFF))
            elif step[0] == "wait":
                self.emit(op(OP_WAIT_PCLK, 0, step[1]))
            else:
                raise ValueError(step)
        if len(sets) > 3:
            raise CaseError(f"{self.name}: at most two setting changes in one event")
        if any(s[LINE_WORDS] != sets[0][LINE_WORDS] for s in sets):
            raise CaseError(f"{self.name}: LINE_WORDS changes only between fields")
        self.emit(op(OP_EVENT_DONE, 0, ident), op(OP_FOOTPRINT_LIMIT, 0, UNLIMITED))
        self.regions.append(Region(ident, here, window + 1, sets))

    def quiet_core_reset(self, cycles=5, test_mode=False):
        """Core reset with every pixel out, at the start of a field.

        The footprint source holds the start-of-field footprint and the line source the
        next field's first word during the reset, so both are offered in the first cycle
        after it. With test_mode, test_mode is high for part of the reset. The clock gates
        then stay open, so it is never high while a footprint is in flight.
        """
        here = self.position
        self.quiet_resets.add(here)
        self.emit(op(OP_FOOTPRINT_LIMIT, 0, here), op(OP_WORD_LIMIT, 0, self.word_count),
                  op(OP_WAIT_PIXELS, 0, here), op(OP_WAIT_CLK, 0, 10),
                  op(OP_CORE_RESET, 0, 0))
        if test_mode:
            self.emit(op(OP_TEST_MODE, 0, 1), op(OP_WAIT_CLK, 0, 8), op(OP_TEST_MODE, 0, 0))
        self.emit(op(OP_FOOTPRINT_LIMIT, 0, UNLIMITED), op(OP_WORD_LIMIT, 0, UNLIMITED),
                  op(OP_CORE_RELEASE, 0, cycles))

    def mid_core_reset(self, cycles=4):
        """Core reset while footprints and pixels are in flight, after this footprint."""
        here = self.position
        if self.mid_reset is not None:
            raise CaseError(f"{self.name}: one mid-traffic core reset per run")
        self.mid_reset = here
        self.emit(op(OP_WAIT_FOOTPRINTS, 0, here),
                  op(OP_FOOTPRINT_LIMIT, 0, here + MID_RESET_WINDOW),
                  op(OP_CORE_RESET, 0, 1),
                  op(OP_FOOTPRINT_LIMIT, 0, UNLIMITED),
                  op(OP_CORE_RELEASE, 0, cycles))

    def check_status(self, clear=True, expect=None):
        """Stop both sources, wait for every pixel, read STATUS and clear it.

        With expect given, the model must agree that exactly those bits are set.
        """
        here = self.position
        self.emit(op(OP_FOOTPRINT_LIMIT, 0, here), ("word_limit_at", here),
                  op(OP_WAIT_PIXELS, 0, here), op(OP_WAIT_PCLK, 0, 8),
                  ("status_at", here, expect))
        if clear:
            self.emit(op(OP_WRITE, STATUS, STATUS_ALL), op(OP_EVENT_DONE, 0, 0),
                      op(OP_POLL, STATUS, 0, 0xFFFFFFFF), ("cleared_at", here))
        self.emit(op(OP_WORD_LIMIT, 0, UNLIMITED), op(OP_FOOTPRINT_LIMIT, 0, UNLIMITED))

    def finish(self, expect=None):
        self.check_status(clear=False, expect=expect)

    # settings of a footprint in a variant

    def settings_for(self, index, switches):
        for region in self.regions:
            if region.start <= index < region.start + region.length:
                points = switches.get(region.ident)
                if points is None:
                    chosen = region.sets[-1]
                else:
                    chosen = region.sets[sum(1 for k in points if k <= index)]
                return ewa.Settings.from_registers(chosen)
        return ewa.Settings.from_registers(self.footprint_registers[index])


# Model runs

@dataclass
class Outcome:
    pixels: list
    line_status: list
    lines_consumed: list = field(default_factory=list)
    before_start: list = field(default_factory=list)


@dataclass
class Window:
    """Window lines of a field before and after one acceptance, and the rows that it needed."""
    field: int
    before: tuple
    after: tuple
    needed: tuple


def line_ordinals(lines):
    """Number of each line on the link, as the testbench counts them.

    A word starts a line when it is the first word, carries ln_sof or follows
    a word with ln_eol, so a line sent in parts keeps the number of its first
    part.
    """
    ordinals = []
    count = -1
    open_line = False
    for line in lines:
        if line.sof or not open_line:
            count += 1
        ordinals.append(count)
        open_line = not line.eol
    return ordinals


def simulate(case, switches, mid_reset=False, window_lines=ewa.WINDOW_LINES, trace=None):
    """Model run of the case, with the windows of every acceptance appended to trace if given."""
    model = ewa.Model(window_lines)
    ordinals = line_ordinals(case.lines)
    field_number = 0
    next_line = 0
    pixels = []
    line_status = [0] * len(case.lines)
    consumed = []
    before_start = []
    awaiting_start = True
    for index, fp in enumerate(case.footprints):
        if index in case.quiet_resets or (mid_reset and index == case.mid_reset):
            model.core_reset()
            awaiting_start = True
        if fp.flags & ewa.FLAG_START_OF_FIELD:
            awaiting_start = False
        before_start.append(awaiting_start)
        settings = case.settings_for(index, switches)
        while True:
            try:
                if trace is not None:
                    before = tuple(model.window())
                    needed = tuple(model.needed_rows(fp, settings))
                pixel = model.accept(fp, settings)
                break
            except ewa.WouldWait:
                if next_line >= len(case.lines):
                    raise CaseError(f"{case.name}: footprint {index} {fp} waits for lines "
                                    f"that never come")
                line = case.lines[next_line]
                line_status[next_line] = model.send_line(line.words, line.sof, line.line_words,
                                                         eol=line.eol, tag=ordinals[next_line])
                next_line += 1
        if trace is not None:
            if fp.flags & ewa.FLAG_START_OF_FIELD:
                field_number += 1
                before = ()
            trace.append(Window(field_number, before, tuple(model.window()), needed))
        pixels.append(pixel)
        consumed.append(next_line)
    return Outcome(pixels, line_status, consumed, before_start)


def window_trace(case, window_lines=ewa.WINDOW_LINES):
    """Windows and pixels of the case as built so far, with the settings of its baseline."""
    trace = []
    outcome = simulate(case, {}, window_lines=window_lines, trace=trace)
    return trace, outcome


def check_whole_window(case, first, what):
    """Footprints from first on lose a row in a window one line shorter than the block's.

    A fall of v that a window of WINDOW_LINES - 1 lines would also serve
    leaves the window's last line untested.
    """
    _, outcome = window_trace(case, ewa.WINDOW_LINES - 1)
    if not any(pixel.status & ewa.STATUS_LATE_ROW for pixel in outcome.pixels[first:]):
        raise CaseError(f"{what}: footprints {first} to {case.position - 1} keep every row in "
                        f"a window of {ewa.WINDOW_LINES - 1} lines too")


def reader_waits(trace, indices):
    """Footprints among indices whose window move takes a line that the footprint before still reads.

    The footprint before is still in setup or in its walk when the next one
    asks for a newer line, so the block must hold the move until its reads
    of the oldest line are done.
    """
    waits = []
    for index in indices:
        if index == 0 or trace[index].field != trace[index - 1].field:
            continue
        evicted = set(trace[index].before) - set(trace[index].after)
        if evicted & set(trace[index - 1].needed):
            waits.append(index)
    return waits


def admission_bounds(case, outcome):
    """Line words transferred at each acceptance: at least every line needed, at most one more line.

    A footprint that ends the old field needs only the first word of the next
    field. After a core reset and before the start-of-field footprint the
    writer drops words without limit.
    """
    bounds = []
    for index, consumed in enumerate(outcome.lines_consumed):
        if outcome.before_start[index]:
            bounds.append([0, ANY_WORDS])
            continue
        low = 0
        if consumed:
            last = case.lines[consumed - 1]
            low = last.start + (1 if last.sof or not last.eol else len(last.words))
        high = case.word_count
        for line in case.lines[consumed:]:
            if line.eol:
                high = line.start + len(line.words)
                break
        bounds.append([low, high])
    return bounds


def merge_bounds(bounds, more):
    for entry, other in zip(bounds, more):
        entry[0] = min(entry[0], other[0])
        entry[1] = max(entry[1], other[1])


def monotone_points(count, start, stop):
    """Every non-decreasing tuple of count switch points from start to stop."""
    if count == 0:
        yield ()
        return
    for first in range(start, stop + 1):
        for rest in monotone_points(count - 1, first, stop):
            yield (first,) + rest


def data_care(pixel):
    return pixel.data, 0 if pixel.undefined else 0xFFFFF


class Expected:
    """Per footprint: region, number of sets and the pixel for each (set, partner set)."""

    def __init__(self, count):
        self.region = [0] * count
        self.sets = [0] * count
        self.flags = [0] * count
        self.values = [dict() for _ in range(count)]
        # the bank reads of every variant in which the footprint was run
        self.reads = [set() for _ in range(count)]

    def record(self, index, set_index, partner_set, pixel, case):
        key = (set_index, partner_set)
        value = data_care(pixel)
        old = self.values[index].get(key)
        if old is not None and old != value:
            raise CaseError(f"{case.name}: footprint {index} differs between variants with "
                            f"sets {key}: {old} and {value}; its pixel depends on more than "
                            f"its own set and its partner's")
        self.values[index][key] = value
        self.flags[index] = pixel.flags
        self.reads[index].add(pixel.reads)


def expected_pixels(case, mid_reset=False):
    """Expected records and the baseline outcome, with every settings region checked."""
    baseline = simulate(case, {}, mid_reset)
    bounds = admission_bounds(case, baseline)
    count = len(case.footprints)
    expected = Expected(count)
    for index, pixel in enumerate(baseline.pixels):
        expected.record(index, 0, 0, pixel, case)
    status_must = [p.status for p in baseline.pixels]
    status_may = [0] * count
    for region in case.regions:
        sets = len(region.sets) - 1
        stop = region.start + region.length - 1
        for index in range(region.start, min(stop + 1, count)):
            expected.values[index] = {}
            expected.reads[index] = set()
            expected.region[index] = region.ident
            expected.sets[index] = sets
        for points in monotone_points(sets, region.start, stop):
            outcome = simulate(case, {region.ident: points}, mid_reset)
            merge_bounds(bounds, admission_bounds(case, outcome))
            for index, pixel in enumerate(outcome.pixels):
                inside = region.start <= index <= stop
                if inside:
                    own = sum(1 for k in points if k <= index)
                    partner = sum(1 for k in points if k <= index - 1) if index > region.start else 0
                    expected.record(index, own, partner, pixel, case)
                    status_may[index] |= pixel.status ^ status_must[index]
                    status_must[index] &= pixel.status
                elif (data_care(pixel) != data_care(baseline.pixels[index])
                      or pixel.reads != baseline.pixels[index].reads):
                    raise CaseError(f"{case.name}: footprint {index} outside region "
                                    f"{region.ident} depends on its switch points {points}")
            if outcome.line_status != baseline.line_status:
                raise CaseError(f"{case.name}: line status depends on region {region.ident}")
    return expected, baseline, status_must, status_may, bounds


# Checks of the generated data against the specification's own promises

def check_flat(case, outcome):
    for index, (y_value, cb_value, cr_value) in case.flat_fields.items():
        pixel = outcome.pixels[index]
        fp = case.footprints[index]
        settings = case.settings_for(index, {})
        boxes = ewa.precheck(fp, settings)
        if pixel.status & (ewa.STATUS_LATE_ROW | ewa.STATUS_ZERO_WEIGHT) or pixel.undefined:
            continue
        chroma_value = cr_value if fp.cr else cb_value
        if not boxes.luma.empty and pixel.luma != y_value:
            raise CaseError(f"{case.name}: flat field {y_value} returns luma {pixel.luma} "
                            f"for footprint {index} {fp}")
        if not boxes.chroma.empty and pixel.chroma != chroma_value:
            raise CaseError(f"{case.name}: flat field {chroma_value} returns chroma "
                            f"{pixel.chroma} for footprint {index} {fp}")


# Output files

def write_hex(path, width_digits, values):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write(f"{value:0{width_digits}x}\n")


def footprint_word(fp):
    return ((fp.u & 0x3FFFF) | (fp.v & 0x3FFFF) << 18 | fp.a << 36 | (fp.b & 0xFFFF) << 52
            | fp.c << 68 | fp.cr << 84 | fp.flags << 85)


def combination(set_index, partner_set):
    return set_index * (set_index + 1) // 2 + partner_set


def expect_word(expected, index):
    """Pixels for each (set, partner set), with a bit for each combination that can occur."""
    sets = expected.sets[index]
    word = expected.region[index] << 244 | sets << 242 | expected.flags[index] << 240
    for set_index in range(sets + 1):
        for partner_set in range(set_index + 1):
            value = expected.values[index].get((set_index, partner_set))
            if value is None:
                continue
            data, care = value
            slot = combination(set_index, partner_set)
            word |= 1 << (250 + slot) | (care << 20 | data) << (40 * slot)
    return word


def reads_word(case, index, variants):
    """Bounds of one footprint's bank reads over the variants that it can take.

    For each kind, from bit 0 for luma and bit 96 for chroma: the union and
    the intersection of the lines read (first and last, 16 bits each, an empty
    range as first 1 and last 0), the fewest and most box words, and the fewest
    and most reads.
    """
    word = 0
    for kind in range(2):
        ranges = []
        words = []
        totals = []
        for reads in variants:
            lines, count = reads[2 * kind], reads[2 * kind + 1]
            if lines and list(lines) != list(range(lines[0], lines[0] + len(lines))):
                raise CaseError(f"{case.name}: footprint {index} reads lines {lines}, which do not "
                                f"follow each other on the link")
            ranges.append((lines[0], lines[-1]) if lines else None)
            words.append(count)
            totals.append(len(lines) * count)
        present = [r for r in ranges if r is not None]
        union = (min(r[0] for r in present), max(r[1] for r in present)) if present else (1, 0)
        if present and len(present) == len(ranges):
            common = (max(r[0] for r in present), min(r[1] for r in present))
        else:
            common = (1, 0)
        if common[0] > common[1]:
            common = (1, 0)
        fields = [union[0], union[1], common[0], common[1]]
        if max(fields) > 0xFFFF or max(totals) > 0xFF:
            raise CaseError(f"{case.name}: footprint {index} reads out of the record's range")
        value = (union[0] | union[1] << 16 | common[0] << 32 | common[1] << 48
                 | min(words) << 64 | max(words) << 72 | min(totals) << 80 | max(totals) << 88)
        word |= value << (96 * kind)
    return word


def reads_words(case, expected, bounded):
    """The run's read record: a header (bit 0 bounded, bits 8 to 31 the number of lines, bits 32
    to 63 the number of footprints), then one word per footprint, never zero."""
    ordinals = line_ordinals(case.lines)
    line_count = ordinals[-1] + 1 if ordinals else 0
    words = [int(bounded) | line_count << 8 | len(case.footprints) << 32]
    for index in range(len(case.footprints)):
        variants = expected.reads[index]
        if not bounded and len(variants) != 1:
            raise CaseError(f"{case.name}: footprint {index} has {len(variants)} sets of reads in "
                            f"a run held to equality")
        words.append(reads_word(case, index, sorted(variants)))
    return words


def resolve_ops(case, baseline, status_must, status_may, reset_outcome=None):
    """Replace the placeholders of the APB program with values from the model runs.

    STATUS reads expect the bits that every timing must raise and ignore those that
    depend on the clocks: settings sets in live changes, footprints around a
    mid-traffic core reset, and what a core reset does to the sticky bits before it.
    """
    ops = []
    footprint_from = 0
    line_from = 0
    must = 0
    may = 0
    mid = case.mid_reset
    for entry in case.ops:
        if entry[0] == "op":
            ops.append(entry[1:])
            continue
        kind, here = entry[0], entry[1]
        consumed = baseline.lines_consumed[here - 1] if here else 0
        if reset_outcome is not None and here:
            consumed = max(consumed, reset_outcome.lines_consumed[here - 1])
        if kind == "word_limit_at":
            last = case.lines[consumed - 1] if consumed else None
            ops.append((OP_WORD_LIMIT, 0, last.start + len(last.words) if last else 0, 0))
        elif kind == "status_at":
            for index in range(footprint_from, here):
                if index in case.quiet_resets or (reset_outcome is not None and index == mid):
                    may |= must
                    must = 0
                # lines that this footprint waited for
                lines_to = baseline.lines_consumed[index]
                if reset_outcome is not None:
                    lines_to = max(lines_to, reset_outcome.lines_consumed[index])
                for line in range(line_from, lines_to):
                    if reset_outcome is not None:
                        must |= baseline.line_status[line] & reset_outcome.line_status[line]
                        may |= baseline.line_status[line] ^ reset_outcome.line_status[line]
                    else:
                        must |= baseline.line_status[line]
                line_from = max(line_from, lines_to)
                if reset_outcome is not None and mid <= index < mid + MID_RESET_WINDOW:
                    may |= baseline.pixels[index].status | reset_outcome.pixels[index].status
                elif reset_outcome is not None and index >= mid:
                    must |= reset_outcome.pixels[index].status
                else:
                    must |= status_must[index]
                    may |= status_may[index]
            may &= ~must
            expect = entry[2]
            if expect is not None and (must != expect or may != 0):
                raise CaseError(f"{case.name}: STATUS before footprint {here} is {must:04b} "
                                f"(uncertain {may:04b}), the run expects {expect:04b}")
            ops.append((OP_READ, STATUS, must, 0xFFFFFFFF & ~may))
            footprint_from = here
        elif kind == "cleared_at":
            must = 0
            may = 0
        else:
            raise ValueError(kind)
    ops.append((OP_END, 0, 0, 0))
    return schedule_limits(case, ops)


def schedule_limits(case, ops):
    """Release each source only up to its next pause point.

    A source that was released without a limit could run past a pause point
    before the program reaches the operation that sets it.
    """
    following = {OP_FOOTPRINT_LIMIT: UNLIMITED, OP_WORD_LIMIT: UNLIMITED}
    result = []
    for kind, address, data, aux in reversed(ops):
        if kind in following:
            if data == UNLIMITED:
                data = following[kind]
            else:
                following[kind] = data
        result.append((kind, address, data, aux))
    result.reverse()
    current = {OP_FOOTPRINT_LIMIT: 0, OP_WORD_LIMIT: 0}
    for kind, address, data, aux in result:
        if kind in current:
            if data < current[kind]:
                raise CaseError(f"{case.name}: pause points out of order ({data} after "
                                f"{current[kind]})")
            current[kind] = data
    return result


def write_case(case, cases=CASES):
    if not case.footprints:
        raise CaseError(f"{case.name}: no footprints")
    expected, baseline, status_must, status_may, bounds = expected_pixels(case)
    for here, lines in case.line_words_changes:
        if here and baseline.lines_consumed[here - 1] != lines:
            raise CaseError(f"{case.name}: LINE_WORDS changes at footprint {here} with lines "
                            f"{baseline.lines_consumed[here - 1]} to {lines - 1} not yet needed")
    for here, lines in case.lines_consumed_before:
        if here and baseline.lines_consumed[here - 1] != lines:
            raise CaseError(f"{case.name}: footprint {here} finds lines "
                            f"{baseline.lines_consumed[here - 1]} to {lines - 1} not yet consumed")
    check_flat(case, baseline)
    reset_expected = None
    reset_outcome = None
    if case.mid_reset is not None:
        reset_expected, reset_outcome, _, _, reset_bounds = expected_pixels(case, mid_reset=True)
        check_mid_reset(case, baseline)
    ops = resolve_ops(case, baseline, status_must, status_may, reset_outcome)

    folder = os.path.join(cases, case.name)
    os.makedirs(folder, exist_ok=True)
    words = []
    for line in case.lines:
        for position, data in enumerate(line.words):
            sof = line.sof and position == 0
            eol = line.eol and position == len(line.words) - 1
            words.append(data | sof << 32 | eol << 33)
    cycles = len(case.footprints) * 6 + len(words)
    params = [len(case.footprints), len(words), len(ops), case.fp_gap, case.ln_gap,
              case.px_stall, case.stall_burst, int(case.workload), 4000,
              20 * cycles + 200000, int(case.mid_reset is not None)]
    write_hex(os.path.join(folder, "params.hex"), 8, params)
    write_hex(os.path.join(folder, "footprints.hex"), 22, [footprint_word(fp) for fp in case.footprints])
    write_hex(os.path.join(folder, "words.hex"), 9, words)
    write_hex(os.path.join(folder, "apb.hex"), 20,
              [k << 72 | a << 64 | (d & 0xFFFFFFFF) << 32 | (x & 0xFFFFFFFF) for k, a, d, x in ops])
    write_hex(os.path.join(folder, "expect.hex"), 64,
              [expect_word(expected, i) for i in range(len(case.footprints))])
    write_hex(os.path.join(folder, "admission.hex"), 16, [high << 32 | low for low, high in bounds])
    # Runs whose footprints can take one of several settings sets or be lost
    # to a core reset are held between bounds, the others to equality.
    bounded = bool(case.regions) or case.mid_reset is not None
    write_hex(os.path.join(folder, "reads.hex"), 48, reads_words(case, expected, bounded))
    reset_paths = [os.path.join(folder, name)
                   for name in ("expect_reset.hex", "admission_reset.hex", "reads_reset.hex")]
    if reset_expected is not None:
        write_hex(reset_paths[0], 64, [expect_word(reset_expected, i) for i in range(len(case.footprints))])
        write_hex(reset_paths[1], 16, [high << 32 | low for low, high in reset_bounds])
        write_hex(reset_paths[2], 48, reads_words(case, reset_expected, bounded))
    else:
        for path in reset_paths:
            if os.path.exists(path):
                os.remove(path)

    statuses = 0
    for pixel in baseline.pixels:
        statuses |= pixel.status
    for status in baseline.line_status:
        statuses |= status
    undefined = sum(1 for p in baseline.pixels if p.undefined)
    black = sum(1 for p in baseline.pixels if p.data == ewa.BLACK)
    print(f"{case.name:12s} {len(case.footprints):5d} footprints {len(words):6d} words "
          f"{len(ops):4d} operations, status seen {statuses:04b}, {black} black, "
          f"{undefined} undefined, {len(case.regions)} live changes")


def check_mid_reset(case, baseline):
    """The reset must hit the old field early enough that its next field's first word is still ahead."""
    here = case.mid_reset
    latest = min(here + MID_RESET_WINDOW, len(case.footprints)) - 1
    consumed = baseline.lines_consumed[latest]
    for line in case.lines[consumed:consumed + 2]:
        if line.sof:
            raise CaseError(f"{case.name}: the mid-traffic core reset is too close to the next field")
    for index in range(here, latest + 1):
        if case.footprints[index].flags & ewa.FLAG_START_OF_FIELD:
            raise CaseError(f"{case.name}: a start-of-field footprint follows the reset too closely")


# The runs

def field_window(lines, footprints, settings):
    """Window after the footprints of a field, all its lines sent ahead."""
    model = ewa.Model()
    for line in lines:
        model.send_line(line.words, line.sof, line.line_words, eol=line.eol)
    for fp in footprints:
        model.accept(fp, settings)
    return model.window()


def raster(case, lines, columns, mapping, jacobian, sof=True, pairs=True):
    for row, y_out in enumerate(lines):
        case.add_footprints(output_line(y_out, columns, mapping, jacobian,
                                        flags_first=ewa.FLAG_START_OF_FIELD if (sof and row == 0) else 0,
                                        pairs=pairs))


def workload():
    case = Case("workload", 101, workload=True)
    line_words = 12
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: 15 << 16, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    case.add_field(picture("random", 16, line_words, case.rng))
    rng = case.rng
    count = 600
    for index in range(count):
        u = 4.0 + (index * 0.37) % 27.5
        v = 3.5 + rng.random() * 0.45
        a = rng.uniform(0.05, 0.12)
        c = rng.uniform(0.05, 0.12)
        b = rng.uniform(-0.5, 0.5) * math.sqrt(a * c)
        flags = ewa.FLAG_START_OF_FIELD if index == 0 else 0
        if index % 40 == 39:
            flags |= ewa.FLAG_END_OF_LINE
        fp = footprint(u, v, a, c, b, cr=index % 2, flags=flags)
        boxes = ewa.precheck(fp, ewa.Settings.from_registers(case.registers))
        worst = (len(boxes.luma.words), len(boxes.chroma.words), len(boxes.luma.rows),
                 len(boxes.chroma.rows)) == (3, 3, ewa.ROWS, ewa.ROWS)
        if not worst:
            raise CaseError(f"workload footprint {index} is not a worst footprint: {boxes}")
        case.add_footprint(fp)
    case.finish()
    return case


def flat():
    case = Case("flat", 102, fp_gap=20, ln_gap=20, px_stall=20, stall_burst=6)
    line_words = 6
    lines = 12
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: (lines - 1) << 16,
                BOX: BOX_FULL, LINE_WORDS: line_words})
    rng = case.rng
    fields = [((64, 512, 512), 0x40), ((940, 512, 512), 0x40), ((512, 512, 512), 0x55),
              ((0, 0, 0), 0x30), ((1023, 1023, 1023), 0x80), ((326, 380, 960), 0x40)]
    for number, (value, sharpness) in enumerate(fields):
        if number:
            case.quiet_change({SHARPNESS: sharpness})
        case.flat_value = value
        case.add_field(picture("flat", lines, line_words, rng, value))
        groups = []
        for index in range(44):
            radius = math.exp(rng.uniform(math.log(0.45), math.log(6.0)))
            stretch = math.exp(rng.uniform(-1.0, 1.0))
            angle = rng.uniform(0, math.pi)
            r1, r2 = max(radius * stretch, 0.3), max(radius / stretch, 0.3)
            ca, sa = math.cos(angle), math.sin(angle)
            # Q = 4 on the ellipse with semi-axes r1 and r2
            a = 4 * (ca * ca / (r1 * r1) + sa * sa / (r2 * r2))
            c = 4 * (sa * sa / (r1 * r1) + ca * ca / (r2 * r2))
            b = 8 * ca * sa * (1 / (r1 * r1) - 1 / (r2 * r2))
            if index % 11 == 5:
                b = 2.2 * math.sqrt(a * c)
            a, b, c = min(a, 15.9), max(min(b, 7.9), -7.9), min(c, 15.9)
            u = rng.uniform(0.5, 3 * line_words - 1.5)
            v = rng.uniform(0.0, lines - 1.0)
            groups.append([(None, u, v, a, b, c)])
        # small chroma ellipses, and a Cr footprint filtered with the Cb ellipse
        groups.append([(None, 7.0, 5.5, 1.0, 0.0, 1.0)])
        groups.append([(None, 8.0, 5.5, 4.0, 0.0, 4.0)])
        groups.append([(0, 8.0, 5.25, 2.04, 0.0, 2.04), (1, 9.0, 5.5, 2.04, 0.0, 2.04)])
        groups.sort(key=lambda group: group[0][2])
        expected_cr = 0
        footprints = []
        for group in groups:
            if group[0][0] == 0 and expected_cr == 1:
                kind, u, v, a, b, c, flags = footprints[-1]
                footprints[-1] = (kind, u, v, a, b, c, flags | ewa.FLAG_END_OF_LINE)
                expected_cr = 0
            for kind, u, v, a, b, c in group:
                kind = expected_cr if kind is None else kind
                footprints.append((kind, u, v, a, b, c, 0))
                expected_cr = 1 - kind
        for index, (kind, u, v, a, b, c, flags) in enumerate(footprints):
            if index == 0:
                flags |= ewa.FLAG_START_OF_FIELD
            if index == len(footprints) - 1:
                flags |= ewa.FLAG_END_OF_LINE
            case.add_footprint(footprint(u, v, a, c, b, cr=kind, flags=flags))
        case.flat_value = None
    case.finish()
    return case


def scan():
    case = Case("scan", 103, fp_gap=10, ln_gap=0, px_stall=10, stall_burst=4)
    line_words = 8
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: 23 << 16, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    width = 3 * line_words
    # 1:1, the line source always a line ahead
    case.add_field(picture("random", 16, line_words, case.rng))
    raster(case, range(14), range(width), lambda x, y: (x + 0.25, y + 0.5), ((1, 0), (0, 1)))
    # 2x vertical zoom, line source always valid
    case.add_field(picture("random", 12, line_words, case.rng))
    raster(case, range(20), range(0, width, 2), lambda x, y: (x + 0.5, y / 2 + 0.25), ((1, 0), (0, 0.5)))
    # rows about the center: small and fractional centers, random content
    case.add_field(picture("ramp", 14, line_words, case.rng))
    rng = case.rng
    for row in range(6):
        for column in range(12):
            v = 2.0 + row + rng.choice([0.0, 0.125, 0.5, 0.875])
            u = 2.0 * column + rng.random()
            size = rng.choice([1.0, 2.0, 4.0, 0.3])
            flags = ewa.FLAG_START_OF_FIELD if row == 0 and column == 0 else 0
            if column == 11:
                flags |= ewa.FLAG_END_OF_LINE
            case.add_footprint(footprint(u, v, size, size, 0.0, cr=column % 2, flags=flags))
    # One-row boxes: each footprint A reads only the oldest line L of the
    # window while the next one, B, needs line L + ROWS, so the window must
    # wait for A's walk before the oldest bank takes that line. A third
    # footprint gives the writer time to fill the next line. The first
    # footprint fills the window, so that B evicts L from the first line on.
    case.quiet_change({BOX: 0x200})
    case.add_field(picture("random", 24, line_words, case.rng))
    case.add_footprint(footprint(12.0, ewa.WINDOW_LINES - 1.0, 1.0, 1.0, 0.0, cr=0,
                                 flags=ewa.FLAG_START_OF_FIELD | ewa.FLAG_END_OF_LINE))
    evicting = []
    for line in range(16):
        evicting.append(case.position + 1)
        for u, v in ((1.0 + line % 2, line), (12.0, line + ewa.WINDOW_LINES), (18.0, line + 4)):
            case.add_footprint(footprint(u, v, 1.0, 1.0, 0.0, cr=0, flags=ewa.FLAG_END_OF_LINE))
    trace, _ = window_trace(case)
    waits = reader_waits(trace, evicting)
    if waits != evicting:
        raise CaseError(f"scan: {len(waits)} of the {len(evicting)} one-row footprints after "
                        f"one on line L take the window past L while it is read")
    case.finish(expect=0)
    return case


def late_lines():
    case = Case("late_lines", 104, fp_gap=0, ln_gap=75, px_stall=0)
    line_words = 4
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: 63 << 16, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    width = 3 * line_words
    # one new line for every footprint
    case.add_field(picture("random", 40, line_words, case.rng))
    for index in range(36):
        flags = ewa.FLAG_START_OF_FIELD if index == 0 else 0
        if index % 12 == 11:
            flags |= ewa.FLAG_END_OF_LINE
        u = 1.0 + (index * 2.7) % (width - 2)
        case.add_footprint(footprint(u, 1.5 + index, 1.0, 1.0, 0.0, cr=(index % 12) % 2, flags=flags))
    trace, _ = window_trace(case)
    still = [index for index in range(1, 36) if trace[index].after[-1] <= trace[index - 1].after[-1]]
    if still:
        raise CaseError(f"late_lines: footprints {still} need no new line")
    # vertical minification by 2, lines late
    case.add_field(picture("random", 40, line_words, case.rng))
    raster(case, range(18), range(0, width, 2), lambda x, y: (x + 0.5, 2 * y + 1.5), ((1, 0), (0, 2)))
    # 1:1 block
    case.add_field(picture("random", 12, line_words, case.rng))
    raster(case, range(10), range(width), lambda x, y: (x, y + 0.5), ((1, 0), (0, 1)))
    # Each Cr reaches a line below its Cb's chroma rows, with its luma rows alone
    case.add_field(picture("random", 22, line_words, case.rng))
    settings = ewa.Settings.from_registers(case.registers)
    for pair in range(8):
        u = 2.0 + (pair * 3) % 8
        cb = footprint(u, 2 * pair + 0.5, 4.0, 4.0, 0.0, cr=0,
                       flags=ewa.FLAG_START_OF_FIELD if pair == 0 else 0)
        cr = footprint(u + 1, 2 * pair + 2.5, 4.0, 4.0, 0.0, cr=1,
                       flags=ewa.FLAG_END_OF_LINE if pair == 7 else 0)
        if max(ewa.precheck(cr, settings).luma.rows) <= max(ewa.precheck(cb, settings).chroma.rows):
            raise CaseError("late_lines: the Cr footprint needs no line beyond its Cb's chroma rows")
        case.add_footprints([cb, cr])
    # chroma rows that reach one line past the luma rows, so that line comes late for chroma alone
    case.add_field(picture("random", 22, line_words, case.rng))
    for index in range(14):
        fp = footprint(2.0 + 2 * (index % 5), index + 0.9375, 1.7, 1.7, 0.0, cr=0,
                       flags=ewa.FLAG_END_OF_LINE | (ewa.FLAG_START_OF_FIELD if index == 0 else 0))
        boxes = ewa.precheck(fp, settings)
        if max(boxes.chroma.rows) != max(boxes.luma.rows) + 1:
            raise CaseError(f"late_lines: chroma rows {boxes.chroma.rows} do not reach past {boxes.luma.rows}")
        case.add_footprint(fp)
    case.finish()
    return case


def rotation():
    case = Case("rotation", 105, fp_gap=5, ln_gap=10, px_stall=0)
    line_words = 8
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: 31 << 16, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    width = 3 * line_words
    for slope in (SERVED_FALL / width, -SERVED_FALL / width):
        case.add_field(picture("random", 14, line_words, case.rng))
        angle = math.atan(slope)
        jacobian = ((math.cos(angle), -math.sin(angle)), (math.sin(angle), math.cos(angle)))
        base = 4.5 if slope < 0 else 0.5
        first = case.position
        raster(case, range(8), range(width), lambda x, y, s=slope, o=base: (x, y + o + s * x), jacobian)
        if slope < 0:
            check_whole_window(case, first, "rotation")
        case.check_status(expect=0)
    # beyond the served rotation: rows leave the window
    slope = -(SERVED_FALL + 3.0) / width
    case.add_field(picture("random", 14, line_words, case.rng))
    raster(case, range(5), range(width), lambda x, y: (x, y + 7.5 + slope * x), ((1, 0), (0, 1)))
    case.check_status(expect=ewa.STATUS_LATE_ROW)
    # A tall ellipse whose chroma rows reach line 3, one line above its luma rows
    # and just inside the chroma bound. The window has moved on to start at
    # line 4, so that line 3 has left and LATE_ROW is set. At 7 rows the tall
    # ellipse's own rows take the window there; at 8 rows the small footprint
    # before it must, so that one moves down a line at a time until the window
    # starts at line 4.
    first_line = len(case.lines)
    case.add_field(picture("random", 14, line_words, case.rng))
    settings = ewa.Settings.from_registers(case.registers)
    tall = footprint(8.0, 6.25, 2.5, 0.75, 0.0, cr=0, flags=ewa.FLAG_END_OF_LINE)
    boxes = ewa.precheck(tall, settings)
    if min(boxes.chroma.rows) != 3 or min(boxes.luma.rows) != 4:
        raise CaseError(f"rotation: tall ellipse rows {boxes.luma.rows} and {boxes.chroma.rows}")
    for lead_v in (8.5, 9.5, 10.5, 11.5):
        lead = footprint(9.0, lead_v, 4.0, 4.0, 0.0, cr=0,
                         flags=ewa.FLAG_START_OF_FIELD | ewa.FLAG_END_OF_LINE)
        window = field_window(case.lines[first_line:], [lead, tall], settings)
        if window[0] == 4:
            break
    else:
        raise CaseError(f"rotation: no footprint before the tall ellipse moves the window to "
                        f"start at line 4 (last {window})")
    case.add_footprint(lead)
    case.add_footprint(tall)
    case.check_status(expect=ewa.STATUS_LATE_ROW)
    case.finish(expect=0)
    return case


def fields():
    case = Case("fields", 106, fp_gap=15, ln_gap=15, px_stall=15, stall_burst=5)
    line_words = 8
    width = 3 * line_words
    # crop with borders on all four sides
    case.start({SHARPNESS: 0x40, COLUMNS: 1 | 6 << 16, LINES: 2 | 13 << 16, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    case.add_field(picture("random", 16, line_words, case.rng))
    raster(case, [y - 2.5 for y in range(0, 20, 2)], range(-3, width + 3, 2),
           lambda x, y: (x + 0.5, y + 0.5), ((1, 0), (0, 1)))
    # bottom of a field that ends early: the last footprints need lines that never come
    case.quiet_change({COLUMNS: (line_words - 1) << 16, LINES: 287 << 16})
    case.add_field(picture("random", 12, line_words, case.rng))
    raster(case, range(6, 14), range(0, width, 3), lambda x, y: (x, y + 0.5), ((1, 0), (0, 1)))
    # a pan that leaves the bottom half of the field unused
    case.add_field(picture("random", 16, line_words, case.rng))
    raster(case, range(0, 5), range(0, width, 2), lambda x, y: (x + 0.5, y + 0.5), ((1, 0), (0, 1)))
    # a crop that starts at line 8, so lines 0 to 4 are never needed
    case.add_field(picture("random", 16, line_words, case.rng))
    raster(case, range(8, 13), range(0, width, 2), lambda x, y: (x, y + 0.5), ((1, 0), (0, 1)))
    # pictures pushed off each edge, then partly off
    case.add_field(picture("random", 12, line_words, case.rng))
    pushes = [(-40.0, 5.5), (-2.5, 5.5), (width + 30.0, 5.5), (width + 1.5, 5.5), (10.0, -30.5),
              (10.0, -1.5), (10.0, 11.5), (10.0, 40.5), (-1000.0, -1000.0), (2000.0, 1500.0)]
    for index, (u, v) in enumerate(pushes):
        flags = ewa.FLAG_START_OF_FIELD if index == 0 else 0
        if index == len(pushes) - 1:
            flags |= ewa.FLAG_END_OF_LINE
        case.add_footprint(footprint(u, v, 1.0, 1.0, 0.0, cr=index % 2, flags=flags))
    # the next field's first footprint is on the link long before its lines come
    case.add_field(picture("random", 10, line_words, case.rng))
    raster(case, range(0, 8), range(0, width, 3), lambda x, y: (x + 0.5, y + 0.25), ((1, 0), (0, 1)))
    case.finish()
    return case


def chroma():
    case = Case("chroma", 107, fp_gap=10, ln_gap=10, px_stall=10, stall_burst=3)
    line_words = 8
    width = 3 * line_words
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: 15 << 16, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    # colour bars at unity scale
    case.add_field(picture("bars", 10, line_words, case.rng))
    raster(case, range(2, 6), range(width), lambda x, y: (x, y + 0.5), ((1, 0), (0, 1)))
    case.check_status()
    # broken Cb/Cr sequences: (u, cr, end of line)
    case.add_field(picture("random", 10, line_words, case.rng))
    sequence = [(2, 1, 0), (3, 0, 0), (4, 1, 0), (5, 1, 0), (6, 0, 0), (7, 0, 0), (8, 1, 1),
                (9, 1, 0), (10, 0, 1), (11, 0, 0), (12, 1, 0), (13, 0, 1), (14, 1, 0), (15, 0, 0)]
    for index, (u, cr, eol) in enumerate(sequence):
        flags = (ewa.FLAG_START_OF_FIELD if index == 0 else 0) | (ewa.FLAG_END_OF_LINE if eol else 0)
        case.add_footprint(footprint(u + 0.3, 4.5 + 0.1 * index, 1.2, 0.9, 0.2, cr=cr, flags=flags))
    case.check_status()
    # Cr with the Cb ellipse (ripple) and small chroma ellipses, on random content
    case.add_field(picture("random", 12, line_words, case.rng))
    rng = case.rng
    for index in range(40):
        k = 3 + index // 8
        u = 2.0 + 2 * (index % 8) + (index % 2)
        if index % 2 == 0:
            v = k + 0.25 + rng.choice([0.0, 0.1])
            a = c = 2.04
        else:
            v = k + 0.5 + rng.choice([0.0, 0.2, 0.4])
            a = c = rng.choice([2.04, 1.0, 4.0])
        flags = ewa.FLAG_START_OF_FIELD if index == 0 else 0
        if index % 8 == 7:
            flags |= ewa.FLAG_END_OF_LINE
        case.add_footprint(footprint(u, v, a, c, 0.0, cr=index % 2, flags=flags))
    for index in range(16):
        u = 3.0 + index + rng.choice([0.0, 0.5])
        size = rng.choice([1.0, 1.7, 3.0, 4.0])
        flags = ewa.FLAG_END_OF_LINE if index == 15 else 0
        case.add_footprint(footprint(u, 8.5, size, size, 0.0, cr=index % 2, flags=flags))
    case.check_status(clear=False)
    # after the run's own last STATUS read: the column extent
    add_column_extent(case)
    case.finish()
    return case


def settings():
    case = Case("settings", 108, fp_gap=10, ln_gap=10, px_stall=10, stall_burst=4)
    line_words = 8
    width = 3 * line_words
    # register map before programming
    case.start({}, check_defaults=True, release=False)
    for address in (0x1C, 0x20, 0x40, 0x80, 0xFC):
        case.emit(op(OP_READ_ERROR, address), op(OP_WRITE, address, 0xFFFFFFFF, 1))
    case.emit(op(OP_WRITE, 0x01, 0xFFFFFFFF), op(OP_READ, SHARPNESS, 0xFF, 0xFFFFFFFF),
              op(OP_READ, 0x03, 0xFF, 0xFFFFFFFF))
    for address, mask in WRITABLE.items():
        case.emit(op(OP_WRITE, address, 0xFFFFFFFF), op(OP_READ, address, mask, 0xFFFFFFFF))
    case.emit(op(OP_WRITE, LOAD, 0xFFFFFFFF), op(OP_EVENT_DONE, 0, 0),
              op(OP_READ, LOAD, 0, 0xFFFFFFFF), op(OP_READ, STATUS, 0, 0xFFFFFFFF))
    case.registers.update({address: mask for address, mask in WRITABLE.items()})
    # setup phases that never reach their access phase write nothing and start no load
    for address in (SHARPNESS, BOX, STATUS):
        case.emit(op(OP_SETUP_ONLY, address, 0x12345612, 1 << 31 | 3))
    case.emit(op(OP_READ, SHARPNESS, 0xFF, 0xFFFFFFFF), op(OP_READ, BOX, 0x307, 0xFFFFFFFF),
              op(OP_READ, LOAD, 0, 0xFFFFFFFF))
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: 15 << 16, BOX: 0x307,
                LINE_WORDS: line_words})

    case.add_field(picture("random", 13, line_words, case.rng))
    mapping = (lambda x, y: (x + 0.5, y + 0.5))
    jacobian = ((1.5, 0.2), (-0.1, 1.3))
    raster(case, range(0, 2), range(width), mapping, jacobian)
    case.live_change([("write", SHARPNESS, 0x70)])
    raster(case, range(2, 4), range(width), mapping, jacobian, sof=False)
    case.live_change([("write", COLUMNS, 2 | 5 << 16)])
    raster(case, range(4, 6), range(width), mapping, jacobian, sof=False)
    case.live_change([("write", BOX, 0x104)])
    raster(case, range(6, 8), range(width), mapping, jacobian, sof=False)
    case.live_change([("write", LINES, 6 | 12 << 16)])
    raster(case, range(8, 10), range(width), mapping, jacobian, sof=False)
    case.live_change([("write", SHARPNESS, 0x28), ("write", BOX, BOX_FULL)])
    raster(case, range(10, 12), range(width), mapping, jacobian, sof=False)

    # Sharpness 0xA0 with A or C at 16 and B at +-7.9, on random content. Every
    # scaled coefficient saturates, A and C from products between 2^23 and
    # 3 * 2^22, so the clamp must look at every bit above its range.
    case.quiet_change({SHARPNESS: 0xA0})
    for index in range(6):
        flags = ewa.FLAG_END_OF_LINE if index == 5 else 0
        case.add_footprint(footprint(2.0 + 3.5 * index, 11.375, 0.5, 16.0, 0.0, cr=index % 2, flags=flags))
    for index in range(6):
        flags = ewa.FLAG_END_OF_LINE if index == 5 else 0
        case.add_footprint(footprint(2.375 + 3.5 * index, 10.0 + 0.25 * index, 16.0, 0.5, 0.0, cr=index % 2,
                                     flags=flags))
    for index, b in enumerate((7.9, -7.9, 7.9, -7.9)):
        flags = ewa.FLAG_END_OF_LINE if index == 3 else 0
        case.add_footprint(footprint(6.3 + 4 * index, 11.3, 16.0, 16.0, b, cr=index % 2, flags=flags))

    # Shorter lines from the next field on, and BOX.ROWS at its largest, 7
    # (8 rows). At 7 rows that is one row above ROWS and must act as ROWS. At
    # 8 rows no value of the 3-bit field exceeds ROWS, and 7 asks for the
    # whole window.
    line_words = 5
    width = 3 * line_words
    box_rows = 8
    case.quiet_change({LINE_WORDS: line_words, COLUMNS: (line_words - 1) << 16, LINES: 15 << 16,
                       SHARPNESS: 0x40, BOX: 0x200 | (box_rows - 1)})
    case.add_field(picture("random", 8, line_words, case.rng))
    # Wide footprints whose rows fill the window. At 7 rows, taken as 8 rows,
    # each would need one line too many and lose its top row.
    box_settings = ewa.Settings.from_registers(case.registers)
    for index in range(4):
        flags = ewa.FLAG_START_OF_FIELD if index == 0 else 0
        if index == 3:
            flags |= ewa.FLAG_END_OF_LINE
        wide = footprint(3.0 + 2 * index, 3.5, 0.05, 0.05, 0.0, cr=index % 2, flags=flags)
        boxes = ewa.precheck(wide, box_settings)
        if len(boxes.luma.rows) != ewa.ROWS or len(boxes.chroma.rows) != ewa.ROWS:
            raise CaseError(f"settings: the wide footprint has rows {boxes.luma.rows} and "
                            f"{boxes.chroma.rows}, not a box of {ewa.ROWS} rows")
        if box_rows > ewa.ROWS:
            unclamped = ewa.precheck(wide, replace(box_settings, box_rows=box_rows))
            if len(unclamped.luma.rows) <= ewa.WINDOW_LINES:
                raise CaseError(f"settings: BOX.ROWS {box_rows - 1} taken as written still fits "
                                f"the window ({unclamped.luma.rows})")
        case.add_footprint(wide)
    raster(case, range(0, 6), range(width), (lambda x, y: (x, y + 0.75)), ((1, 0), (0, 1)),
           sof=False)

    # LINE_WORDS 0 is 256 words
    case.quiet_change({LINE_WORDS: 0, COLUMNS: 255 << 16})
    case.add_field(picture("random", 7, 256, case.rng))
    raster(case, range(0, 3), range(700, 768, 4), (lambda x, y: (x + 0.5, y + 0.5)), ((1, 0), (0, 1)))
    case.emit(op(OP_READ, LINE_WORDS, 0, 0xFFFFFFFF))

    case.finish()
    return case


def status():
    case = Case("status", 109, fp_gap=10, ln_gap=10, px_stall=10, stall_burst=3)
    line_words = 6
    width = 3 * line_words
    case.start({SHARPNESS: 0x40, COLUMNS: (line_words - 1) << 16, LINES: 31 << 16, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    rows = picture("random", 24, line_words, case.rng)
    one_to_one = ((1, 0), (0, 1))

    # ZERO_WEIGHT: a thin ellipse between samples, whose box is not empty
    case.add_field(rows, count=12)
    raster(case, range(2, 4), range(0, width, 2), lambda x, y: (x, y + 0.5), one_to_one)
    case.check_status(expect=0)
    case.add_footprint(find_zero_weight(case))
    case.check_status(expect=ewa.STATUS_ZERO_WEIGHT)

    # LATE_ROW: back up until one row has left the window
    raster(case, range(8, 10), range(0, width, 3), lambda x, y: (x, y + 0.5), one_to_one, sof=False)
    case.check_status(expect=0)
    raster(case, range(4, 5), range(0, width, 3), lambda x, y: (x, y + 0.5), one_to_one, sof=False)
    case.check_status(expect=ewa.STATUS_LATE_ROW)

    # LINE_LENGTH: a short line, a long line, and a line cut by the next ln_sof
    for kind in ("short", "long", "cut"):
        for y in range(10):
            luma, chroma = rows[y]
            words = make_line(line_words, luma, chroma, case.rng)
            if y == 3 and kind == "short":
                words = words[:2 * line_words - 4]
            if y == 3 and kind == "long":
                words = words + words[line_words:line_words + 3]
            if y == 9 and kind == "cut":
                case.add_line(words[:5], eol=False)
                continue
            case.add_line(words, sof=(y == 0))
        raster(case, range(1, 6), range(0, width, 2), lambda x, y: (x + 0.5, y + 0.5), one_to_one)
        if kind != "cut":
            case.check_status(expect=ewa.STATUS_LINE_LENGTH)
    case.check_status(expect=0)

    # the cut shows once the next field starts; then CHROMA_ORDER from two Cr footprints in turn
    case.add_field(rows, count=10)
    for index, cr in enumerate((0, 1, 0, 1, 1, 0)):
        flags = ewa.FLAG_START_OF_FIELD if index == 0 else 0
        if index == 5:
            flags |= ewa.FLAG_END_OF_LINE
        case.add_footprint(footprint(4.0 + index, 4.5, 1.0, 1.0, 0.0, cr=cr, flags=flags))
        if index == 1:
            case.check_status(expect=ewa.STATUS_LINE_LENGTH)
    case.check_status(expect=ewa.STATUS_CHROMA_ORDER)

    # LINE_LENGTH from a short and a long old-field line that no footprint
    # needs, so the writer drops it while the next start-of-field footprint waits
    for kind in ("short", "long", "none"):
        for y in range(12):
            luma, chroma = rows[y]
            words = make_line(line_words, luma, chroma, case.rng)
            if y == 9 and kind == "short":
                words = words[:2 * line_words - 3]
            if y == 9 and kind == "long":
                words = words + words[:2]
            case.add_line(words, sof=(y == 0))
        raster(case, range(1, 4), range(0, width, 3), lambda x, y: (x + 0.5, y + 0.5), one_to_one)
        case.check_status(expect=0 if kind == "short" else ewa.STATUS_LINE_LENGTH)

    # BOX.ROWS of 1 with the center line outside the chroma bound: both boxes
    # are empty, so the pixel is black and no status is set
    case.quiet_change({BOX: 0x200})
    case.add_field(rows, count=10)
    case.add_footprint(footprint(4.0, 4.0, 1.0, 1.0, 0.0, cr=0,
                                 flags=ewa.FLAG_START_OF_FIELD | ewa.FLAG_END_OF_LINE))
    outside = footprint(8.5, 4.9375, 0.3, 6.0, 0.0, cr=0, flags=ewa.FLAG_END_OF_LINE)
    boxes = ewa.precheck(outside, ewa.Settings.from_registers(case.registers))
    if not boxes.luma.empty or not boxes.chroma.empty or not boxes.chroma.words:
        raise CaseError(f"status: the one-row footprint has boxes {boxes.luma} and {boxes.chroma}")
    case.add_footprint(outside)
    case.check_status(expect=0)
    case.finish(expect=0)
    return case


def find_zero_weight(case):
    """A footprint whose luma box is not empty but whose taps all weigh zero."""
    settings = ewa.Settings.from_registers(case.registers)
    rng = random.Random(7)
    for _ in range(200000):
        u = 8 + rng.choice([0.25, 0.5, 0.75]) + rng.random() * 0.2
        v = 2 + rng.choice([0.25, 0.5, 0.75]) + rng.random() * 0.2
        a = rng.uniform(4, 15.9)
        c = rng.uniform(4, 15.9)
        b = rng.uniform(-2, 2) * math.sqrt(a * c) * 0.99
        fp = footprint(u, v, a, c, b, cr=0, flags=ewa.FLAG_END_OF_LINE)
        boxes = ewa.precheck(fp, settings)
        if boxes.luma.empty:
            continue
        ellipse = boxes.ellipse
        total = 0
        for y in boxes.luma.rows:
            for word in boxes.luma.words:
                for s in range(3):
                    total += ellipse.weight(3 * word + s, y, 0)
        if total == 0 and max(boxes.luma.rows) <= 5:
            return fp
    raise CaseError("no zero-weight footprint found")


def core_reset():
    case = Case("core_reset", 110, fp_gap=5, ln_gap=5, px_stall=5, stall_burst=3)
    line_words = 2
    width = 3 * line_words
    # every setting away from its default, so that a footprint that took the reset values shows
    case.start({SHARPNESS: 0x50, COLUMNS: (line_words - 1) << 16, LINES: 20 << 16, BOX: 0x105,
                LINE_WORDS: line_words})
    mapping = (lambda x, y: (x + 0.5, y + 0.5))
    case.add_field(picture("random", 20, line_words, case.rng))
    raster(case, range(0, 3), range(width), mapping, ((1, 0), (0, 1)))
    case.mid_core_reset()
    raster(case, range(3, 18), range(width), mapping, ((1, 0), (0, 1)), sof=False)
    # recovery at the next field
    case.add_field(picture("random", 12, line_words, case.rng))
    raster(case, range(0, 10), range(width), mapping, ((1, 0), (0, 1)))
    # A reset at the field boundary, the first footprint needing only the first
    # lines. Test mode, raised during the reset, passes the reset port straight
    # to the core, which must stay quiet.
    case.quiet_core_reset(test_mode=True)
    for address in (SHARPNESS, COLUMNS, LINES, BOX, LINE_WORDS):
        case.emit(op(OP_READ, address, case.registers[address], 0xFFFFFFFF))
    case.add_field(picture("random", 12, line_words, case.rng))
    case.add_footprint(footprint(1.0, 0.0, 8.0, 8.0, 0.0, cr=0, flags=ewa.FLAG_START_OF_FIELD))
    case.add_footprint(footprint(2.0, 0.0, 8.0, 8.0, 0.0, cr=1, flags=ewa.FLAG_END_OF_LINE))
    raster(case, range(1, 10), range(width), mapping, ((1, 0), (0, 1)), sof=False)
    case.finish()
    return case


def apb_reset():
    case = Case("apb_reset", 111, fp_gap=5, ln_gap=0, px_stall=0)
    # SD line length, because an APB reset restores it
    line_words = 240
    case.start({SHARPNESS: 0x60, COLUMNS: 0x00EF0000, LINES: 0x011F0000, BOX: 0x104,
                LINE_WORDS: line_words})
    mapping = (lambda x, y: (x + 300.5, y + 0.5))
    jacobian = ((2.5, 0.0), (0.0, 1.6))
    case.add_field(picture("random", 12, line_words, case.rng))
    raster(case, range(0, 2), range(0, 36), mapping, jacobian)
    # reset in mid-traffic, a write in the first pclk cycle after it
    case.live_change([("apb_reset", 3), ("write", SHARPNESS, 0x48), ("read", COLUMNS, 0x00EF0000),
                      ("read", LINES, 0x011F0000), ("read", BOX, BOX_FULL), ("read", LINE_WORDS, 0xF0),
                      ("read", SHARPNESS, 0x48)])
    raster(case, range(2, 5), range(0, 36), mapping, jacobian, sof=False)
    case.live_change([("write", BOX, 0x103), ("wait", 1), ("apb_reset", 4),
                      ("read", SHARPNESS, 0x40), ("read", BOX, BOX_FULL)])
    raster(case, range(5, 8), range(0, 36), mapping, jacobian, sof=False)
    case.finish()
    return case


def sd_rotation():
    case = Case("sd_rotation", 112, fp_gap=0, ln_gap=0, px_stall=0)
    line_words = 240
    case.start({SHARPNESS: 0x40, COLUMNS: 0x00EF0000, LINES: 0x011F0000, BOX: BOX_FULL,
                LINE_WORDS: line_words})
    width = 3 * line_words
    # v falls by SERVED_FALL lines along each 720-sample output line, the rotation that
    # the window serves
    slope = -math.atan(SERVED_FALL / width)
    jacobian = ((math.cos(slope), -math.sin(slope)), (math.sin(slope), math.cos(slope)))
    case.add_field(picture("random", 10, line_words, case.rng))
    first = case.position
    raster(case, range(2), range(width), lambda x, y: (x, y + 4.5 + math.tan(slope) * x), jacobian)
    check_whole_window(case, first, "sd_rotation")
    # px_ready held low while footprints keep coming: the FIFO fills and admission stops
    for number, cycles in enumerate((150, 47, 48, 49, 50, 51, 52, 53, 54, 300)):
        case.emit(op(OP_WAIT_FOOTPRINTS, 0, 100 + 120 * number), op(OP_PIXEL_HOLD, 0, cycles))
    case.check_status(clear=False, expect=0)
    # After the run's own last STATUS read: a footprint on the field's last
    # lines, so that every line is consumed before LINE_WORDS changes, then the
    # early window and the line drop at 4 words a line.
    case.add_footprint(footprint(360.0, 7.5, 1.0, 1.0, cr=0, flags=ewa.FLAG_END_OF_LINE))
    case.quiet_change({LINE_WORDS: 4, COLUMNS: 3 << 16, LINES: 11 << 16})
    add_early_window(case)
    add_line_drop(case)
    case.finish(expect=0)
    return case


RUNS = {
    "workload": workload,
    "flat": flat,
    "scan": scan,
    "late_lines": late_lines,
    "rotation": rotation,
    "fields": fields,
    "chroma": chroma,
    "settings": settings,
    "status": status,
    "core_reset": core_reset,
    "apb_reset": apb_reset,
    "sd_rotation": sd_rotation,
}


# Scenarios added to a run after its own last STATUS read

def add_column_extent(case):
    """A field of white columns 8 and 12, and a circle on x = 10 whose box must reach them.

    Needs 8 words a line, COLUMNS.LAST 7 and SHARPNESS 0x40.
    """
    if (case.registers[LINE_WORDS], case.registers[COLUMNS], case.registers[SHARPNESS]) != \
            (8, 7 << 16, 0x40):
        raise CaseError(f"{case.name}: the column extent scenario needs 8 words, "
                        f"COLUMNS.LAST 7 and SHARPNESS 0x40")
    case.add_field(picture("columns", 12, 8, case.rng, (8, 12)))
    # A circle of radius 2.008 samples on x = 10. Columns 8 and 12 have the
    # square 1024 against a column extent h2 of 1035, of which bit 12 of the
    # scaled C gives 16. Without that bit both boxes lose their outer words
    # and the two white taps.
    probe = footprint(10.0, 4.125, 4064 / 4096, 4064 / 4096, cr=0,
                      flags=ewa.FLAG_START_OF_FIELD | ewa.FLAG_END_OF_LINE)
    boxes = ewa.precheck(probe, ewa.Settings.from_registers(case.registers))
    if boxes.luma.words != (2, 3, 4) or boxes.chroma.words != (2, 3, 4):
        raise CaseError(f"{case.name}: column extent words {boxes.luma.words} and "
                        f"{boxes.chroma.words}, expected 2 to 4")
    # the white taps of the outer words must weigh in every row range of the level
    ellipse = boxes.ellipse
    for kind, box, shift in (("luma", boxes.luma, 0), ("chroma", boxes.chroma, ellipse.shift)):
        if not any(ellipse.weight(x, y, shift) for x in (8, 12) for y in box.rows):
            raise CaseError(f"{case.name}: the white {kind} taps of the outer words weigh "
                            f"nothing in rows {box.rows}")
    case.add_footprint(probe)


def add_early_window(case):
    """A paired Cr whose own chroma rows reach a line below the pair's, then Cbs on the pair's lines.

    Needs 4 words a line, COLUMNS.LAST 3 and LINES.LAST 11, and a footprint
    source without gaps, so that the Cb behind the Cr is on the link at once.
    Ends with every line of its field consumed.
    """
    if (case.registers[LINE_WORDS], case.registers[COLUMNS], case.registers[LINES]) != \
            (4, 3 << 16, 11 << 16) or case.fp_gap:
        raise CaseError(f"{case.name}: the early window scenario needs 4 words, COLUMNS.LAST 3, "
                        f"LINES.LAST 11 and no footprint gaps")
    first_line = len(case.lines)
    case.add_field(picture("line_steps", 12, 4, case.rng, ((64, 70), (100, 70))))
    # The Cr's own chroma rows reach line 5, one below the pair's lines. The
    # window must stay at line 4 until the Cb behind it is accepted, which its
    # admission bound checks. The Cbs after it need lines 0 to 4 too, and each
    # is accepted later, so a window that took line 5 early shows there with
    # more of line 6 taken by the writer.
    cb = footprint(5.0, 2.0, 2.0, 2.0, cr=0, flags=ewa.FLAG_START_OF_FIELD)
    cr = footprint(6.0, 3.0, 2.0, 2.0, cr=1)
    settings = ewa.Settings.from_registers(case.registers)
    cb_boxes = ewa.precheck(cb, settings)
    cr_boxes = ewa.precheck(cr, settings)
    pair_last = max(cb_boxes.luma.rows + cb_boxes.chroma.rows + cr_boxes.luma.rows)
    if max(cr_boxes.chroma.rows) <= pair_last:
        raise CaseError(f"{case.name}: the Cr's own chroma rows {cr_boxes.chroma.rows} end "
                        f"within the pair's lines 0 to {pair_last}")
    case.add_footprints([cb, cr])
    behind_pair = []
    for u in (7.0, 9.0, 3.0, 8.0):
        behind = footprint(u, 2.0, 2.0, 2.0, cr=0, flags=ewa.FLAG_END_OF_LINE)
        boxes = ewa.precheck(behind, settings)
        if max(boxes.luma.rows + boxes.chroma.rows) > pair_last:
            raise CaseError(f"{case.name}: the Cb at {u} needs a line beyond the pair's")
        behind_pair.append(behind)
        case.add_footprint(behind)
    window = field_window(case.lines[first_line:], [cb, cr] + behind_pair, settings)
    if window != list(range(pair_last + 1)):
        raise CaseError(f"{case.name}: the window behind the pair holds lines {window}, "
                        f"not 0 to {pair_last}")
    case.add_footprint(footprint(5.0, 8.0, 2.0, 2.0, cr=0, flags=ewa.FLAG_END_OF_LINE))
    # the last lines, so that the writer can take the next field's first line
    case.add_footprint(footprint(5.0, 10.5, 2.0, 2.0, cr=0, flags=ewa.FLAG_END_OF_LINE))
    return first_line


def add_line_drop(case):
    """A start-of-field footprint that needs no line, accepted while the writer holds line 0.

    Needs 4 words a line and COLUMNS.LAST 3, every line before it consumed and
    both sources free. The line source is released first and the footprint
    source 100 cycles later, so the writer holds line 0. Line 0 must stay and
    be read by the next footprint.
    """
    if (case.registers[LINE_WORDS], case.registers[COLUMNS]) != (4, 3 << 16) or case.fp_gap \
            or case.ln_gap:
        raise CaseError(f"{case.name}: the line drop scenario needs 4 words, COLUMNS.LAST 3 "
                        f"and both sources free")
    here = case.position
    case.emit(op(OP_FOOTPRINT_LIMIT, 0, here), op(OP_WAIT_PIXELS, 0, here),
              op(OP_WORD_LIMIT, 0, UNLIMITED), op(OP_WAIT_CLK, 0, 100),
              op(OP_FOOTPRINT_LIMIT, 0, UNLIMITED))
    first_line = len(case.lines)
    case.add_field(picture("line_steps", 6, 4, case.rng, ((64, 150), (512, 0))))
    first = footprint(5.0, -10.0, 1.0, 1.0, cr=0,
                      flags=ewa.FLAG_START_OF_FIELD | ewa.FLAG_END_OF_LINE)
    if ewa.Model().needed_rows(first, ewa.Settings.from_registers(case.registers)):
        raise CaseError(f"{case.name}: the start-of-field footprint needs a line")
    case.add_footprint(first)
    case.add_footprint(footprint(5.0, 0.0, 1.0, 1.0, cr=0, flags=ewa.FLAG_END_OF_LINE))
    # reads lines 1 to 5, so the line source runs to the end of the field
    case.add_footprint(footprint(5.0, 3.0, 4.0, 4.0, cr=0, flags=ewa.FLAG_END_OF_LINE))
    case.lines_consumed_before.append((here, first_line))
    return first_line


def check_model_rows(rows):
    """The model must have taken the level's ROWS before it derived anything from it."""
    taken = {"ROWS": ewa.ROWS, "WINDOW_LINES": ewa.WINDOW_LINES,
             "default BOX.ROWS": ewa.Settings().box_rows,
             "BOX.ROWS at reset": ewa.Settings.from_registers({}).box_rows,
             "BOX.ROWS of BOX_FULL": ewa.Settings.from_registers({BOX: BOX_FULL}).box_rows}
    wrong = {name: value for name, value in taken.items() if value != rows}
    if wrong:
        raise SystemExit(f"gen_cases: the model took {wrong} for ROWS {rows}")


def main(arguments):
    check_model_rows(arguments.rows)
    cases = arguments.out or CASES
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        raise SystemExit(f"gen_cases: no run {', '.join(unknown)}")
    os.makedirs(cases, exist_ok=True)
    write_hex(os.path.join(cases, "rows.hex"), 8, [ewa.ROWS])
    failed = False
    for name in arguments.runs or list(RUNS):
        try:
            write_case(RUNS[name](), cases)
        except CaseError as error:
            print(f"{name}: {error}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(ARGUMENTS))
