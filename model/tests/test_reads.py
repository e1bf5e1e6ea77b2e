"""Bank reads that the model gives each pixel, for the testbench's read check."""

import helpers
import ewa_model as em
from helpers import fixed, flat, position

SOF = em.FLAG_START_OF_FIELD
EOL = em.FLAG_END_OF_LINE
ABOVE = (em.ROWS - 1) // 2
BELOW = em.ROWS // 2


def wide(u, v, flags=EOL):
    """A wide circle that takes every candidate row and three words."""
    return em.Footprint(u=position(u), v=position(v), a=fixed(0.01), c=fixed(0.01), flags=flags)


def field(lines, tag_base=None):
    model = em.Model()
    for y in range(lines):
        tag = None if tag_base is None else tag_base + y
        model.send_line(helpers.make_line(y, flat(200), flat(300), flat(400)), y == 0, 240, tag=tag)
    return model


def test_each_word_reads_each_row_of_the_window():
    # The two-tap box of test_model: luma rows 6 to 10 and words 6 and 7.
    # Seen to fail with the reads given as the box rows without the words.
    model = field(12)
    fp = em.Footprint(u=position(20.5), v=position(8), a=fixed(1), c=fixed(1), flags=SOF | EOL)
    boxes = em.precheck(fp, em.Settings())
    pixel = model.accept(fp, em.Settings())
    luma_lines, luma_words, chroma_lines, chroma_words = pixel.reads
    assert luma_lines == boxes.luma.rows == (6, 7, 8, 9, 10) and luma_words == len(boxes.luma.words) == 2
    assert chroma_lines == boxes.chroma.rows and chroma_words == len(boxes.chroma.words)


def test_reads_name_lines_by_their_tags():
    # Seen to fail with the tags of the lines ignored.
    model = field(12, tag_base=100)
    pixel = model.accept(wide(20, 5, flags=SOF | EOL), em.Settings())
    rows = tuple(range(5 - ABOVE, 5 + BELOW + 1))
    assert pixel.reads == (tuple(100 + y for y in rows), 3, tuple(100 + y for y in rows), 3)


def test_late_rows_and_black_footprints_read_nothing():
    # Rows that have left the window are not read, and a footprint before the
    # first start of field reads no bank.
    # Seen to fail with every box row read, late or not.
    model = field(40)
    before = model.accept(wide(20, 10), em.Settings())
    assert before.data == em.BLACK and before.reads == ((), 0, (), 0)
    model.accept(wide(20, 30, flags=SOF | EOL), em.Settings())
    late = model.accept(wide(20, 10), em.Settings())
    assert late.status & em.STATUS_LATE_ROW and late.reads == ((), 3, (), 3)
