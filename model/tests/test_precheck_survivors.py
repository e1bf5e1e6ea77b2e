"""Footprints that show two mutants of the pre-check that the testbench misses."""

import contextlib
import random

from helpers import send_field

import ewa_model as ewa

plain_box_words = ewa.box_words

LARGEST_SQUARE = 80 * 80


# Column extent of stages 3 and 4 of ewa_precheck.sv, transcribed

def column_extent(c, dq, shift, stuck_low=()):
    """h2 of the columns, or the model's largest extent where c_big takes every column.

    stuck_low lists bits of c_fixed_3 held at 0.
    """
    if dq <= 0:
        return ewa.EXTENT_MAX
    length = dq.bit_length()
    mant = dq >> (length - 7) if length >= 7 else dq << (7 - length)
    recip = ewa.EXTENT_RECIP[mant - 64]
    wide = c << (30 - length)
    if wide >> 21:
        return ewa.EXTENT_MAX
    fixed = wide
    for bit in stuck_low:
        fixed &= ~(1 << bit)
    return fixed * recip >> (16 - shift)


def box_words_with(stuck_low):
    def box_words(ellipse, settings, shift, kind):
        def stuck_extent(c, dq, shift):
            return column_extent(c, dq, shift, stuck_low)
        return plain_box_words(ellipse, settings, shift, kind, stuck_extent)
    return box_words


@contextlib.contextmanager
def fixed_bits_stuck_low(*bits):
    """The model with the column extent of the RTL and these bits of c_fixed_3 at 0."""
    plain = ewa.box_words
    ewa.box_words = box_words_with(bits)
    try:
        yield
    finally:
        ewa.box_words = plain


# c_fixed_3[12] stuck at 0

COLUMN_SETTINGS = ewa.Settings(col_last=7, line_last=11, line_words=8)

# a circle of radius 2.008 samples (a downscale by 0.4%), centered on x = 10
COLUMN_PROBE = ewa.Footprint(u=640, v=264, a=4064, c=4064, b=0, cr=0,
                             flags=ewa.FLAG_START_OF_FIELD | ewa.FLAG_END_OF_LINE)


def edge_columns(x, y):
    return 1023 if x in (8, 12) else 0


def black(x, y):
    return 0


def column_probe_pixel():
    model = ewa.Model()
    send_field(model, 12, edge_columns, edge_columns, black, line_words=8)
    return model.accept(COLUMN_PROBE, COLUMN_SETTINGS)


def test_column_extent_matches_the_model():
    # Wherever the extent decides a column (up to the largest square), the
    # transcription gives the model's h2. Seen to fail with recip taken as
    # floor(32768 / mant).
    rng = random.Random(11)
    for _ in range(20000):
        a = rng.randrange(16384)
        c = rng.randrange(16384)
        b = rng.randrange(-16384, 16384)
        dq = 4 * a * c - b * b
        for shift in range(5):
            reference = ewa.extent(c, dq, shift)
            extent = column_extent(c, dq, shift)
            if extent is None or extent > LARGEST_SQUARE:
                assert reference > LARGEST_SQUARE, (a, b, c, shift)
            else:
                assert extent == reference, (a, b, c, shift)


def test_column_bit_12_takes_edge_taps():
    # C' = 1016 gives c_fixed_3 = 1016 << 8, with bit 12 set. Clearing it
    # lowers h2 from 1035 to 1019, below the square 1024 of columns 8 and 12,
    # which are inside the exact extent (1032) and weigh 1 on line 4. Both
    # boxes lose their outer words and both pixels lose the two bright taps.
    ellipse = ewa.Ellipse.from_footprint(COLUMN_PROBE, COLUMN_SETTINGS)
    assert (ellipse.c << (30 - ellipse.dq.bit_length())) >> 12 & 1
    assert column_extent(ellipse.c, ellipse.dq, 0) == 1035
    assert column_extent(ellipse.c, ellipse.dq, 0, stuck_low=(12,)) == 1019
    assert ellipse.weight(8, 4, 0) == 1 and ellipse.weight(12, 4, 0) == 1

    boxes = ewa.precheck(COLUMN_PROBE, COLUMN_SETTINGS)
    pixel = column_probe_pixel()
    with fixed_bits_stuck_low(12):
        faulty_boxes = ewa.precheck(COLUMN_PROBE, COLUMN_SETTINGS)
        faulty = column_probe_pixel()
    assert boxes.luma.words == boxes.chroma.words == (2, 3, 4)
    assert faulty_boxes.luma.words == faulty_boxes.chroma.words == (3,)
    assert (pixel.luma, pixel.chroma, pixel.status) == (4, 5, 0)
    assert (faulty.luma, faulty.chroma, faulty.status) == (0, 0, 0)


# load_1 without !flush

LINE_SETTINGS = ewa.Settings(col_last=3, line_last=5, line_words=4)
LINE_PROBES = [
    # both boxes empty, every candidate line being before LINES.FIRST
    ewa.Footprint(u=320, v=-640, a=4096, c=4096, cr=0,
                  flags=ewa.FLAG_START_OF_FIELD | ewa.FLAG_END_OF_LINE),
    ewa.Footprint(u=320, v=0, a=4096, c=4096, cr=0, flags=ewa.FLAG_END_OF_LINE),
]


def line_ramp(x, y):
    return 64 + 150 * y


def mid_grey(x, y):
    return 512


def line_probe_pixels(first_line):
    model = ewa.Model()
    send_field(model, 6, lambda x, y: line_ramp(x, y + first_line), mid_grey, mid_grey,
               line_words=4)
    return [model.accept(fp, LINE_SETTINGS) for fp in LINE_PROBES]


def test_line_dropped_after_start_of_field():
    # With load_1 = fp_valid, stage 1 reloads the accepted start-of-field
    # footprint, so head_start_of_field stays high for one cycle after the
    # acceptance, with field_ready already low, and drop_lines throws away
    # the line that the writer holds. Offered after line 0 is in, the first
    # footprint needs no line, so that line is 0, and from then on the
    # window takes line y + 1 as line y. The model shows this as a field
    # that starts one line later.
    model = ewa.Model()
    assert model.needed_rows(LINE_PROBES[0], LINE_SETTINGS) == []
    assert model.needed_rows(LINE_PROBES[1], LINE_SETTINGS) == [0, 1, 2]
    pixels = line_probe_pixels(0)
    faulty = line_probe_pixels(1)
    assert [p.data for p in pixels] == [ewa.BLACK, 512 << 10 | 94]
    assert [p.data for p in faulty] == [ewa.BLACK, 512 << 10 | 244]
    assert not any(p.status for p in pixels + faulty)
