"""Bit-exact reference model of the Malanga-EWA prefilter.

The model takes footprints and source lines in the order in which they reach
the block and returns each pixel exactly as the RTL must produce it. Every
quantity is an integer and every shift a floor, as in the specification.

The window that a footprint sees follows from the footprint sequence and the
field lengths alone while the settings do not change within the field, so
the model needs no cycle timing. A caller feeds lines
with ``Model.send_line`` and footprints with ``Model.accept``. When the block
would hold a footprint on its link until more lines arrive, ``accept`` raises
``WouldWait`` and leaves the model unchanged, and the caller sends more lines
first. Lines may be sent ahead of the footprints that need them.

Only the standard library is used, so the testbench's case generator can
import the model anywhere.
"""

import os
from dataclasses import dataclass

# Status bits
STATUS_ZERO_WEIGHT = 1 << 0
STATUS_LATE_ROW = 1 << 1
STATUS_LINE_LENGTH = 1 << 2
STATUS_CHROMA_ORDER = 1 << 3

# Footprint flags
FLAG_START_OF_FIELD = 1 << 0
FLAG_END_OF_LINE = 1 << 1

BLACK_LUMA = 64
BLACK_CHROMA = 512
BLACK = BLACK_CHROMA << 10 | BLACK_LUMA

# Rows walked in parallel, the RTL's ROWS, and so the lines in the window.
# It is read once, here, because the window, the register defaults and the
# callers' own figures all derive from it: set EWA_ROWS before the import.
ROWS = int(os.environ.get("EWA_ROWS", "7"))
if not 6 <= ROWS <= 8:
    raise ValueError(f"EWA_ROWS is {ROWS}, the block walks 6 to 8 rows")
WINDOW_LINES = ROWS
CHROMA_BASE = 256
COEFFICIENT_MAX = 16383
COEFFICIENT_MIN = -16384
EXTENT_MAX = 65535


# Tables

def _gauss_entry(index):
    value = round(255 * 2.0 ** (-(2 * index + 1) / 16))
    # Confirm the rounding with integers: (v - 1/2)^16 < 255^16 2^-(2i+1) < (v + 1/2)^16.
    target = 510 ** 16
    scale = 2 ** (2 * index + 1)
    assert (2 * value - 1) ** 16 * scale < target < (2 * value + 1) ** 16 * scale
    return value


GAUSS = [_gauss_entry(index) for index in range(64)]
RECIP_VALUE = [(2 ** 23 + (64 + j)) // (2 * (64 + j)) for j in range(65)]
EXTENT_RECIP = [-(-32768 // mant) for mant in range(64, 128)]


def gauss(index):
    """Weight of radius index ``index``, zero outside the table."""
    if 0 <= index < 64:
        return GAUSS[index]
    return 0


# Settings and footprints

@dataclass
class Settings:
    sharpness: int = 64
    col_first: int = 0
    col_last: int = 239
    line_first: int = 0
    line_last: int = 287
    box_rows: int = ROWS
    box_words: int = 3
    line_words: int = 240

    @classmethod
    def from_registers(cls, regs):
        """Settings from APB register offsets and their 32-bit values."""
        defaults = {
            0x00: 0x40,
            0x04: 0x00EF0000,
            0x08: 0x011F0000,
            0x0C: 0x00000200 | (ROWS - 1),
            0x10: 0xF0,
        }
        values = dict(defaults)
        values.update({offset & 0xFC: value for offset, value in regs.items()})
        columns = values[0x04]
        lines = values[0x08]
        box = values[0x0C]
        line_words = values[0x10] & 0x1FF
        return cls(
            sharpness=values[0x00] & 0xFF,
            col_first=columns & 0xFF,
            col_last=(columns >> 16) & 0xFF,
            line_first=lines & 0x7FF,
            line_last=(lines >> 16) & 0x7FF,
            box_rows=min((box & 0x7) + 1, ROWS),
            box_words=min((box >> 8) & 0x3, 2) + 1,
            line_words=min(line_words, 256) if line_words else 256,
        )


@dataclass
class Footprint:
    u: int
    v: int
    a: int
    c: int
    b: int = 0
    cr: int = 0
    flags: int = 0

    def check(self):
        if not -(1 << 17) <= self.u < (1 << 17) or not -(1 << 17) <= self.v < (1 << 17):
            raise ValueError(f"center out of range: {self}")
        if not 0 <= self.a < (1 << 16) or not 0 <= self.c < (1 << 16):
            raise ValueError(f"coefficient out of range: {self}")
        if not -(1 << 15) <= self.b < (1 << 15):
            raise ValueError(f"coefficient out of range: {self}")
        if self.cr not in (0, 1) or not 0 <= self.flags < 4:
            raise ValueError(f"kind or flags out of range: {self}")


@dataclass
class Pixel:
    data: int
    flags: int
    status: int = 0
    undefined: bool = False
    # bank reads that the footprint makes, for each kind (luma, chroma): the
    # lines read, each once for each box word, and the box words
    reads: tuple = ((), 0, (), 0)

    @property
    def luma(self):
        return self.data & 0x3FF

    @property
    def chroma(self):
        return self.data >> 10


class WouldWait(Exception):
    """The block would hold this footprint on its link for lines not yet sent."""


# Footprint arithmetic

def scale_coefficient(raw, sharpness):
    scaled = raw * sharpness >> 8
    return max(min(scaled, COEFFICIENT_MAX), COEFFICIENT_MIN)


def chroma_shift(a, b, c):
    bound = a + (abs(b) >> 1) + (c >> 2)
    for shift in range(5):
        if bound < 1 << (11 + shift):
            return shift
    raise AssertionError("scaled coefficients exceed their range")


def extent(t, dq, shift):
    """Bound h2 on the squared distance, in 1/16 units, of rows or columns."""
    if dq <= 0:
        return EXTENT_MAX
    e = dq.bit_length()
    if e >= 7:
        mant = dq >> (e - 7)
    else:
        mant = dq << (7 - e)
    recip = EXTENT_RECIP[mant - 64]
    amount = 14 + shift - e
    if amount >= 0:
        h2 = t * recip << amount
    else:
        h2 = t * recip >> -amount
    return min(h2, EXTENT_MAX)


@dataclass(frozen=True)
class Ellipse:
    u16: int
    v16: int
    a: int
    b: int
    c: int
    shift: int

    @classmethod
    def from_footprint(cls, fp, settings):
        a = scale_coefficient(fp.a, settings.sharpness)
        b = scale_coefficient(fp.b, settings.sharpness)
        c = scale_coefficient(fp.c, settings.sharpness)
        return cls(u16=fp.u >> 2, v16=fp.v >> 2, a=a, b=b, c=c, shift=chroma_shift(a, b, c))

    @property
    def dq(self):
        return 4 * self.a * self.c - self.b * self.b

    def radius(self, x, y):
        du = 16 * x - self.u16
        dv = 16 * y - self.v16
        return self.a * du * du + self.b * du * dv + self.c * dv * dv

    def weight(self, x, y, shift):
        q = self.radius(x, y)
        if q < 0:
            return 0
        return gauss(q >> (14 + shift))


@dataclass(frozen=True)
class Box:
    rows: tuple
    words: tuple

    @property
    def empty(self):
        return not self.rows or not self.words


def box_rows(ellipse, settings, shift):
    h2 = extent(ellipse.a, ellipse.dq, shift)
    fv = ellipse.v16 >> 4
    first = max(fv - (settings.box_rows - 1) // 2, settings.line_first)
    last = min(fv + settings.box_rows // 2, settings.line_last)
    return tuple(y for y in range(first, last + 1) if (16 * y - ellipse.v16) ** 2 <= h2)


def box_words(ellipse, settings, shift, kind, column_extent=extent):
    h2 = column_extent(ellipse.c, ellipse.dq, shift)
    fu = ellipse.u16 >> 4
    inside = [x for x in range(fu - 4, fu + 6) if (16 * x - ellipse.u16) ** 2 <= h2]
    if not inside:
        return ()
    center_word = (fu + kind) // 3
    first = max((inside[0] + kind) // 3,
                center_word - (settings.box_words - 1) // 2,
                settings.col_first)
    last = min((inside[-1] + kind) // 3,
               center_word + settings.box_words // 2,
               settings.col_last)
    return tuple(range(first, last + 1))


@dataclass(frozen=True)
class Precheck:
    ellipse: Ellipse
    luma: Box
    chroma: Box


def precheck(fp, settings):
    """Boxes of a footprint taken on its own, with its own center for chroma."""
    fp.check()
    ellipse = Ellipse.from_footprint(fp, settings)
    luma = Box(box_rows(ellipse, settings, 0), box_words(ellipse, settings, 0, 0))
    chroma = Box(box_rows(ellipse, settings, ellipse.shift),
                 box_words(ellipse, settings, ellipse.shift, fp.cr))
    return Precheck(ellipse, luma, chroma)


# Normalizer

def reciprocal(w_sum):
    """Leading zeros and interpolated reciprocal R of a weight sum 1 to 32767."""
    lz = 15 - w_sum.bit_length()
    wn = w_sum << lz
    j = (wn >> 8) & 63
    f = wn & 255
    return lz, RECIP_VALUE[j] - ((RECIP_VALUE[j] - RECIP_VALUE[j + 1]) * f >> 8)


def normalize(p_sum, w_sum, kind):
    """Quotient of a kind's sums, ``kind`` being "luma" or "chroma"."""
    if kind not in ("luma", "chroma"):
        raise ValueError(f"unknown kind {kind!r}")
    if w_sum == 0:
        return BLACK_LUMA if kind == "luma" else BLACK_CHROMA
    lz, recip = reciprocal(w_sum)
    return min(1023, (p_sum * recip + (1 << (29 - lz))) >> (30 - lz))


# Line storage

class _Field:
    def __init__(self):
        self.lines = []
        # the caller's tag of each stored line, None where it gave none
        self.tags = []

    def __repr__(self):
        return f"_Field({len(self.lines)} lines)"


def _store_line(words, line_words):
    """Bank contents written by one line, as address to word."""
    bank = {}
    for index, word in enumerate(words):
        if index < line_words:
            address = index
        else:
            address = CHROMA_BASE + (index - line_words) % CHROMA_BASE
        bank[address] = word & 0xFFFFFFFF
    return bank


@dataclass(frozen=True)
class _ChromaSource:
    ellipse: Ellipse
    settings: Settings
    rows: tuple


@dataclass
class KindSums:
    weight: int = 0
    product: int = 0
    late: bool = False
    undefined: bool = False


def _sums(field, present, ellipse, box, shift, kind):
    """Sums of one kind over its box, ``kind`` None for luma, else 0 (Cb) or 1 (Cr)."""
    sums = KindSums()
    if box.empty:
        return sums
    for y in box.rows:
        if y not in present:
            sums.late = True
            continue
        bank = field.lines[y]
        for word_index in box.words:
            address = word_index if kind is None else CHROMA_BASE + word_index
            word = bank.get(address)
            for component in range(3):
                position = 3 * word_index + component
                if kind is not None:
                    if position % 2 != kind:
                        continue
                    position -= kind
                weight = ellipse.weight(position, y, shift)
                sums.weight += weight
                # A word that this line did not write holds an older line's
                # data, so only the weight is known.
                if word is None:
                    sums.undefined = True
                    continue
                sums.product += weight * ((word >> (10 * component)) & 0x3FF)
    return sums


# The model

class Model:
    def __init__(self, window_lines=WINDOW_LINES):
        self.window_lines = window_lines
        self.core_reset()

    def core_reset(self):
        """State right after a core reset, lines and footprints in flight lost."""
        self._fields = []
        self._field = None
        self._newest = -1
        self._partial = None
        self._partial_line_words = 0
        self._partial_tag = None
        self._dropping = True
        self._awaiting_start = True
        self._expected_cr = 0
        self._cb_source = None

    # Line link

    def send_line(self, words, sof, line_words, eol=True, tag=None):
        """Take a line as sent on the link and return the status bits raised.

        ``sof`` marks the first word of ``words``. With ``eol`` False the line
        stays open, so a following call with ``sof`` can cut it. ``tag`` names
        the line in the reads of the pixels that use it; a line that is
        continued takes the tag of its first part.
        """
        if line_words == 0:
            line_words = 256
        if not 1 <= line_words <= 256:
            raise ValueError("line_words outside 1 to 256 is not specified")
        if not words:
            raise ValueError("a line has at least one word")
        status = 0

        if sof:
            # A cut line is dropped with LINE_LENGTH.
            if self._partial is not None and not self._dropping:
                status |= STATUS_LINE_LENGTH
            self._dropping = False
            self._partial = None
            self._fields.append(_Field())
        elif self._dropping:
            return 0

        if self._partial is None:
            self._partial = []
            self._partial_line_words = line_words
            self._partial_tag = tag
        self._partial.extend(words)
        if not eol:
            return status

        line = self._partial
        line_words = self._partial_line_words
        self._partial = None
        if len(line) != 2 * line_words:
            status |= STATUS_LINE_LENGTH
        self._fields[-1].lines.append(_store_line(line, line_words))
        self._fields[-1].tags.append(self._partial_tag)
        return status

    # Window

    def window(self):
        """Line numbers present in the window, oldest first."""
        return list(range(max(0, self._newest - self.window_lines + 1), self._newest + 1))

    def _field_ended(self, field):
        return field is not self._fields[-1]

    def _next_field(self):
        if self._field is None:
            return self._fields[0] if self._fields else None
        position = self._fields.index(self._field)
        if position + 1 < len(self._fields):
            return self._fields[position + 1]
        return None

    # Footprint link

    def needed_rows(self, fp, settings):
        """Rows that the footprint needs, given the pairing state."""
        luma, chroma, _, _ = self._boxes(fp, settings)
        rows = set()
        for box in (luma, chroma):
            if not box.empty:
                rows.update(box.rows)
        return sorted(rows)

    def _boxes(self, fp, settings):
        own = precheck(fp, settings)
        in_turn = fp.cr == self._expected_cr
        if fp.cr == 1 and in_turn:
            source = self._cb_source
            chroma_ellipse = source.ellipse
            chroma = Box(source.rows,
                         box_words(source.ellipse, source.settings, source.ellipse.shift, 1))
        else:
            chroma_ellipse = own.ellipse
            chroma = own.chroma
        return own.luma, chroma, own, chroma_ellipse

    def accept(self, fp, settings):
        """Accept one footprint and return its pixel."""
        fp.check()
        if self._awaiting_start and not fp.flags & FLAG_START_OF_FIELD:
            return Pixel(BLACK, fp.flags)

        field = self._field
        newest = self._newest
        if fp.flags & FLAG_START_OF_FIELD:
            field = self._next_field()
            if field is None:
                raise WouldWait("start of field waits for the next field's first line")
            newest = -1

        luma, chroma, own, chroma_ellipse = self._boxes(fp, settings)
        needed = set()
        for box in (luma, chroma):
            if not box.empty:
                needed.update(box.rows)

        # Window advance
        if needed:
            last_needed = max(needed)
            if last_needed > newest:
                if last_needed < len(field.lines):
                    newest = last_needed
                elif self._field_ended(field):
                    newest = max(newest, len(field.lines) - 1)
                else:
                    raise WouldWait(f"footprint needs line {last_needed}, "
                                    f"{len(field.lines)} lines sent")
        present = range(max(0, newest - self.window_lines + 1), newest + 1)

        status = 0
        if fp.cr != self._expected_cr:
            status |= STATUS_CHROMA_ORDER
        luma_sums = _sums(field, present, own.ellipse, luma, 0, None)
        chroma_sums = _sums(field, present, chroma_ellipse, chroma, chroma_ellipse.shift, fp.cr)
        for sums, box in ((luma_sums, luma), (chroma_sums, chroma)):
            if sums.late:
                status |= STATUS_LATE_ROW
            if not box.empty and sums.weight == 0:
                status |= STATUS_ZERO_WEIGHT
        # Each box word reads every box row that the window holds, and an
        # empty box reads nothing.
        reads = []
        for box in (luma, chroma):
            if box.empty:
                reads.extend(((), 0))
            else:
                tags = tuple(y if field.tags[y] is None else field.tags[y]
                             for y in box.rows if y in present)
                reads.extend((tags, len(box.words)))
        luma_value = normalize(luma_sums.product, luma_sums.weight, "luma")
        chroma_value = normalize(chroma_sums.product, chroma_sums.weight, "chroma")

        # Commit
        if fp.flags & FLAG_START_OF_FIELD:
            self._fields = self._fields[self._fields.index(field):]
            self._awaiting_start = False
        self._field = field
        self._newest = newest
        if fp.cr == 0:
            self._cb_source = _ChromaSource(own.ellipse, settings, own.chroma.rows)
        self._expected_cr = 0 if fp.flags & FLAG_END_OF_LINE else 1 - fp.cr

        return Pixel(data=chroma_value << 10 | luma_value,
                     flags=fp.flags,
                     status=status,
                     undefined=luma_sums.undefined or chroma_sums.undefined,
                     reads=tuple(reads))
