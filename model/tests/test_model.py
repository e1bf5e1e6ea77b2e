"""Pixels, window, fields, resets and chroma pairing of the model."""

import helpers
import ewa_model as em
from helpers import fixed, flat, position

SOF = em.FLAG_START_OF_FIELD
EOL = em.FLAG_END_OF_LINE

# candidate rows above and below the center line at BOX.ROWS = ROWS
ABOVE = (em.ROWS - 1) // 2
BELOW = em.ROWS // 2


def wide(u, v, flags=EOL, **fields):
    """A wide circle that takes every candidate row and three words.

    The end-of-line flag by default keeps each footprint a Cb in turn.
    """
    return em.Footprint(u=position(u), v=position(v), a=fixed(0.01), c=fixed(0.01),
                        flags=flags, **fields)


def ramp_model(lines, line_words=240):
    """A model with one field whose samples tell their line and position."""
    model = em.Model()
    helpers.send_field(model, lines,
                       lambda x, y: (x + 16 * y) % 1024,
                       lambda x, y: (3 * x + y) % 1024,
                       lambda x, y: (5 * x + 2 * y) % 1024,
                       line_words)
    return model


# Hand-worked pixels

def test_hand_example_small_circle():
    # A = C = 4 at u = 10, v = 5. Luma: only the center tap has a weight
    # (Q = 0, GAUSS[0] = 244), so Y is the center sample. Chroma (n = 2):
    # the center Cb tap weighs 244 and the Cb taps one line up and down
    # have Q = 2^20, i = 16, GAUSS[16] = 61. With Cb 500 at the center and
    # 100 elsewhere, P = 244 * 500 + 2 * 61 * 100 = 134200, W = 366, and
    # the normalizer gives 367.
    # Seen to fail with GAUSS[16] given as 62.
    model = em.Model()
    helpers.send_field(model, 12,
                       lambda x, y: 50 if (x, y) == (10, 5) else 900,
                       lambda x, y: 500 if (x, y) == (10, 5) else 100,
                       flat(0))
    fp = em.Footprint(u=position(10), v=position(5), a=fixed(4), c=fixed(4), flags=SOF | EOL)
    pixel = model.accept(fp, em.Settings())
    assert (pixel.luma, pixel.chroma, pixel.status, pixel.flags) == (50, 367, 0, SOF | EOL)
    assert not pixel.undefined


def test_hand_example_two_taps():
    # A = C = 1 at u = 20.5, v = 8, so A' = C' = 1024 and du = 16 x - 328.
    # Luma samples are 100 at x = 20 and 300 at x = 21 of line 8, and 0
    # elsewhere. The box is lines 6 to 10 and words 6 and 7 (x = 18 to 23).
    # Weights, with i = Q >> 14:
    #   line 8, |du| = 8, 24, 40: Q = 65536, 589824, 1638400, i = 4, 36, 100
    #   lines 7 and 9, the same |du|: i = 20, 52, 116
    #   lines 6 and 10: i = 68 and more
    # so W = 2 (173 + 11) + 4 (43 + 3) = 552 and P = 173 * 400 = 69200.
    # Normalizer: lz = 5, Wn = 17664, j = 5, f = 0, R = RV[5] = 60787,
    # Y = (69200 * 60787 + 2^24) >> 25 = 125 (exact quotient 125.4).
    # Seen to fail with GAUSS[20] set to 0.
    model = em.Model()
    luma = {(20, 8): 100, (21, 8): 300}
    helpers.send_field(model, 12, lambda x, y: luma.get((x, y), 0), flat(512), flat(512))
    fp = em.Footprint(u=position(20.5), v=position(8), a=fixed(1), c=fixed(1), flags=SOF | EOL)
    settings = em.Settings()
    boxes = em.precheck(fp, settings)
    assert boxes.luma.rows == (6, 7, 8, 9, 10) and boxes.luma.words == (6, 7)
    assert [em.GAUSS[i] for i in (4, 36, 20, 52)] == [173, 11, 43, 3]
    assert em.reciprocal(552) == (5, 60787)
    assert em.normalize(69200, 552, "luma") == 125
    pixel = model.accept(fp, settings)
    assert (pixel.luma, pixel.chroma, pixel.status) == (125, 512, 0)


# Window

def test_window_moves_on_demand():
    # Seen to fail with a window of ROWS + 1 lines.
    model = ramp_model(30)
    settings = em.Settings()
    assert model.window() == []
    model.accept(wide(20, 2, flags=SOF | EOL), settings)
    assert model.window() == list(range(0, 2 + BELOW + 1))
    model.accept(wide(20, 10), settings)
    full = list(range(10 - ABOVE, 10 + BELOW + 1))
    assert len(full) == em.WINDOW_LINES and model.window() == full
    # Needs the same rows again, no move.
    pixel = model.accept(wide(40, 10.9), settings)
    assert pixel.status == 0 and model.window() == full
    # Rows 5 - ABOVE to 9 - ABOVE have left the window.
    pixel = model.accept(wide(20, 5), settings)
    assert pixel.status == em.STATUS_LATE_ROW
    assert model.window() == full


def test_late_rows_take_no_weight():
    # Seen to fail with late rows not flagged.
    model = ramp_model(40)
    settings = em.Settings()
    model.accept(wide(20, 30, flags=SOF | EOL), settings)
    assert model.window() == list(range(30 - ABOVE, 30 + BELOW + 1))
    # Every row of a footprint at v = 10 has left: black and both bits.
    pixel = model.accept(wide(20, 10), settings)
    assert pixel.data == em.BLACK
    assert pixel.status == em.STATUS_LATE_ROW | em.STATUS_ZERO_WEIGHT


def test_footprint_waits_for_lines():
    # Seen to fail with the row inequality of the model turned round.
    model = em.Model()
    helpers.send_field(model, 4, flat(200), flat(300), flat(400))
    settings = em.Settings()
    fp = wide(20, 3, flags=SOF | EOL)
    last = 3 + BELOW
    try:
        model.accept(fp, settings)
    except em.WouldWait:
        pass
    else:
        raise AssertionError(f"footprint needing line {last} of 4 was accepted")
    assert model.window() == []
    for y in range(4, last + 1):
        model.send_line(helpers.make_line(y, flat(200), flat(300), flat(400)), False, 240)
    pixel = model.accept(fp, settings)
    assert (pixel.luma, pixel.chroma, pixel.status) == (200, 300, 0)
    assert model.window() == list(range(0, last + 1))


def test_cropped_start_passes_every_line():
    # Seen to fail with a window of ROWS + 1 lines.
    model = ramp_model(110)
    settings = em.Settings()
    model.accept(wide(20, 100, flags=SOF | EOL), settings)
    assert model.window() == list(range(100 - ABOVE, 100 + BELOW + 1))


# Fields

def test_field_end_makes_missing_rows_late():
    # Seen to fail with old-field footprints still waiting after the field
    # ended.
    model = em.Model()
    helpers.send_field(model, 5, flat(200), flat(300), flat(400))
    settings = em.Settings()
    model.accept(wide(20, 0.5, flags=SOF | EOL), settings)
    fp = wide(20, 4)
    try:
        model.accept(fp, settings)
    except em.WouldWait:
        pass
    else:
        raise AssertionError("old-field footprint did not wait before the field ended")
    model.send_line(helpers.make_line(0, flat(600), flat(700), flat(800)), True, 240)
    pixel = model.accept(fp, settings)
    assert pixel.status == em.STATUS_LATE_ROW
    assert (pixel.luma, pixel.chroma) == (200, 300)
    assert model.window() == list(range(0, 5))


def test_start_of_field_waits_and_drops_old_lines():
    # Seen to fail with the start of field keeping the old window.
    model = em.Model()
    helpers.send_field(model, 20, flat(200), flat(300), flat(400))
    settings = em.Settings()
    model.accept(wide(20, 2, flags=SOF | EOL), settings)
    fp = wide(20, 1, flags=SOF | EOL)
    try:
        model.accept(fp, settings)
    except em.WouldWait:
        pass
    else:
        raise AssertionError("start of field accepted before the next field began")
    # Lines 3 + BELOW to 19 of the old field are never needed and are dropped.
    helpers.send_field(model, 6, flat(600), flat(700), flat(800))
    pixel = model.accept(fp, settings)
    assert (pixel.luma, pixel.chroma, pixel.status) == (600, 700, 0)
    assert model.window() == list(range(0, 1 + BELOW + 1))


def test_short_field_then_start_of_field():
    # Seen to fail with old-field footprints still waiting after the field
    # ended.
    model = em.Model()
    helpers.send_field(model, 3, flat(200), flat(300), flat(400))
    helpers.send_field(model, 8, flat(600), flat(700), flat(800))
    settings = em.Settings()
    first = model.accept(wide(20, 1, flags=SOF | EOL), settings)
    assert first.status == em.STATUS_LATE_ROW and first.luma == 200
    assert model.window() == [0, 1, 2]
    second = model.accept(wide(20, 1, flags=SOF | EOL), settings)
    assert second.status == 0 and second.luma == 600


# Core reset

def test_core_reset_recovers_at_next_field():
    # Seen to fail with lines kept before the first ln_sof after reset.
    model = ramp_model(10)
    settings = em.Settings()
    model.accept(wide(20, 2, flags=SOF | EOL), settings)
    model.core_reset()
    # Words before ln_sof are dropped.
    assert model.send_line(helpers.make_line(5, flat(1), flat(2), flat(3)), False, 240) == 0
    assert model.send_line([7, 8, 9], False, 240) == 0
    # Footprints before the start of field are black with no status, even
    # out of turn, and leave the pairing alone.
    for fp in (wide(20, 3, cr=1), wide(20, 4, cr=1, flags=EOL), wide(20, 5)):
        pixel = model.accept(fp, settings)
        assert (pixel.data, pixel.status, pixel.flags) == (em.BLACK, 0, fp.flags)
    try:
        model.accept(wide(20, 1, flags=SOF | EOL), settings)
    except em.WouldWait:
        pass
    else:
        raise AssertionError("start of field accepted with no field after reset")
    helpers.send_field(model, 8, flat(600), flat(700), flat(800))
    pixel = model.accept(wide(20, 1, flags=SOF | EOL), settings)
    assert (pixel.luma, pixel.chroma, pixel.status) == (600, 700, 0)


# Line length

def test_line_length_status():
    model = em.Model()
    line = helpers.make_line(0, flat(200), flat(300), flat(400))
    assert model.send_line(line, True, 240) == 0
    assert model.send_line(line[:-1], False, 240) == em.STATUS_LINE_LENGTH
    assert model.send_line(line + [0], False, 240) == em.STATUS_LINE_LENGTH
    assert model.send_line(line[:100], False, 256) == em.STATUS_LINE_LENGTH
    # A line cut by ln_sof is dropped, and the status comes with the cut.
    # Seen to fail with the cut words kept as the start of the next line.
    other = helpers.make_line(0, flat(5), flat(6), flat(7))
    assert model.send_line(other[:10], False, 240, eol=False) == 0
    assert model.send_line(line, True, 240) == em.STATUS_LINE_LENGTH
    assert len(model._fields[-1].lines) == 1
    assert model._fields[-1].lines[0] == em._store_line(line, 240)
    assert len(model._fields[0].lines) == 4


def test_long_line_wraps_in_chroma_half():
    # Seen to fail with the line length check removed.
    model = em.Model()
    luma = [helpers.pack(1, 1, 1)] * 4
    chroma = [helpers.pack(2, 2, 2)] * 256 + [helpers.pack(3, 3, 3)]
    assert model.send_line(luma + chroma, True, 4) == em.STATUS_LINE_LENGTH
    bank = model._fields[0].lines[0]
    assert bank[256] == helpers.pack(3, 3, 3) and bank[257] == helpers.pack(2, 2, 2)
    assert bank[3] == helpers.pack(1, 1, 1) and 4 not in bank


def test_unwritten_words_are_undefined():
    # Seen to fail with the undefined flag never set.
    model = em.Model()
    helpers.send_field(model, 8, flat(200), flat(300), flat(400), line_words=16)
    settings = em.Settings()
    pixel = model.accept(wide(20, 3, flags=SOF | EOL), settings)
    assert (pixel.luma, pixel.chroma, pixel.undefined) == (200, 300, False)
    pixel = model.accept(wide(47, 3), settings)
    assert pixel.undefined


def test_black_without_walk():
    # Seen to fail with rows of empty boxes counted as needed.
    model = ramp_model(10)
    settings = em.Settings(col_first=100, col_last=110)
    pixel = model.accept(wide(20, 3, flags=SOF | EOL), settings)
    assert (pixel.data, pixel.status) == (em.BLACK, 0)
    assert model.window() == []


def test_luma_can_miss_every_sample():
    # The largest coefficients (A = C = 16 at sharpness 1.0) leave luma
    # samples half a sample and half a line away outside the table, while
    # chroma reaches its samples through the shift. Seen to fail with the
    # zero-weight status removed.
    model = em.Model()
    helpers.send_field(model, 12, flat(200), flat(300), flat(400))
    fp = em.Footprint(u=position(10.5), v=position(5.5), a=65535, c=65535, flags=SOF | EOL)
    boxes = em.precheck(fp, em.Settings())
    assert boxes.luma.rows == (5, 6) and boxes.luma.words == (3,)
    pixel = model.accept(fp, em.Settings())
    assert pixel.status == em.STATUS_ZERO_WEIGHT
    assert (pixel.luma, pixel.chroma) == (64, 300)


# Chroma pairing

def test_chroma_order():
    # Seen to fail with the end-of-line flag ignored.
    model = ramp_model(30)
    settings = em.Settings()
    sequence = [
        (wide(20, 5, flags=SOF), 0),
        (wide(21, 5, cr=1, flags=0), 0),
        (wide(22, 5, cr=1, flags=0), em.STATUS_CHROMA_ORDER),
        (wide(23, 5, flags=0), 0),
        (wide(24, 5, flags=EOL), em.STATUS_CHROMA_ORDER),
        (wide(20, 6, flags=0), 0),
        (wide(21, 6, cr=1, flags=EOL), 0),
        (wide(20, 7, cr=1, flags=0), em.STATUS_CHROMA_ORDER),
        (wide(21, 7, flags=0), 0),
    ]
    for fp, status in sequence:
        pixel = model.accept(fp, settings)
        assert pixel.status == status, (fp, pixel)


def test_out_of_turn_cr_uses_its_own_center():
    # Seen to fail with every Cr taken as paired.
    model = ramp_model(30)
    settings = em.Settings()
    model.accept(wide(20, 5, flags=SOF), settings)
    in_turn = model.accept(wide(40, 5, cr=1), settings)
    out_of_turn = model.accept(wide(40, 5, cr=1), settings)
    reference = ramp_model(30)
    alone = reference.accept(wide(40, 5, cr=1, flags=SOF | EOL), settings)
    assert out_of_turn.chroma == alone.chroma
    assert in_turn.chroma != out_of_turn.chroma
    assert in_turn.luma == out_of_turn.luma


def direct_cr(field_cr, cb_fp, settings):
    """Cr value of a pair, from the Cb footprint's ellipse by plain sums."""
    ellipse = em.Ellipse.from_footprint(cb_fp, settings)
    shift = ellipse.shift
    rows = em.box_rows(ellipse, settings, shift)
    words = em.box_words(ellipse, settings, shift, 1)
    w_sum = 0
    p_sum = 0
    for y in rows:
        for x in range(0, 720, 2):
            if (x + 1) // 3 in words:
                weight = ellipse.weight(x, y, shift)
                w_sum += weight
                p_sum += weight * field_cr(x, y)
    return em.normalize(p_sum, w_sum, "chroma")


def test_review_case_cr_rows_from_cb_ellipse():
    # Cb at v = 100.25 and Cr at v = 100.5, circles with A = C = 2. The Cr
    # luma needs rows 100 and 101 only, and its chroma, taken with the Cb
    # ellipse (n = 1), needs rows 99 to 102, so row 99 must be read.
    # Seen to fail with the Cr chroma rows and center taken from the Cr
    # footprint.
    cr_value = lambda x, y: (8 * y + x) % 1024  # noqa: E731
    model = em.Model()
    helpers.send_field(model, 110, flat(500), flat(300), cr_value)
    settings = em.Settings()
    cb = em.Footprint(u=position(60), v=position(100.25), a=fixed(2), c=fixed(2))
    model.accept(wide(60, 95, flags=SOF | EOL), settings)
    for cr_v in (100.5, 101.25):
        cr = em.Footprint(u=position(61), v=position(cr_v), a=fixed(2), c=fixed(2), cr=1)
        model.accept(cb, settings)
        assert model.needed_rows(cr, settings)[0] == 99
        pixel = model.accept(cr, settings)
        assert pixel.status == 0
        assert pixel.chroma == direct_cr(cr_value, cb, settings)
    assert em.precheck(cb, settings).luma.rows == (99, 100, 101)
    assert em.precheck(cr, settings).chroma.rows == (100, 101, 102, 103)
    cr = em.Footprint(u=position(61), v=position(100.5), a=fixed(2), c=fixed(2), cr=1)
    assert em.precheck(cr, settings).luma.rows == (100, 101)
    own_center = em.Model()
    helpers.send_field(own_center, 110, flat(500), flat(300), cr_value)
    own_center.accept(wide(60, 95, flags=SOF | EOL), settings)
    alone = own_center.accept(em.Footprint(u=cr.u, v=cr.v, a=cr.a, c=cr.c, cr=1,
                                           flags=EOL), settings)
    assert alone.chroma != pixel.chroma


def test_flat_cr_field_comes_back_exactly():
    # Seen to fail with the normalizer's rounding term left out.
    model = em.Model()
    helpers.send_field(model, 110, flat(500), flat(300), flat(777))
    settings = em.Settings()
    model.accept(wide(60, 95, flags=SOF | EOL), settings)
    model.accept(em.Footprint(u=position(60), v=position(100.25), a=fixed(2), c=fixed(2)),
                 settings)
    pixel = model.accept(em.Footprint(u=position(61), v=position(100.5), a=fixed(2),
                                      c=fixed(2), cr=1), settings)
    assert (pixel.luma, pixel.chroma, pixel.status) == (500, 777, 0)


def test_cr_takes_the_cb_settings():
    # Seen to fail with the Cr footprint's own settings used for its chroma
    # words.
    model = ramp_model(30)
    cb_settings = em.Settings(box_words=1)
    model.accept(wide(20, 5, flags=SOF), cb_settings)
    cr = wide(20, 5, cr=1)
    assert em.precheck(cr, em.Settings()).chroma.words == (6, 7, 8)
    luma, chroma, _, _ = model._boxes(cr, em.Settings())
    assert chroma.words == (7,) and luma.words == (5, 6, 7)
