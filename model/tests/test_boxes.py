"""Row and column boxes, chroma shift and the tap range."""

import random

import helpers
import ewa_model as em
from helpers import fixed, position


# Rows against a direct evaluation of Q

def row_inside(ellipse, y, shift):
    h2 = em.extent(ellipse.a, ellipse.dq, shift)
    return (16 * y - ellipse.v16) ** 2 <= h2


def row_inside_reversed(ellipse, y, shift):
    # Row test with the inequality turned round, 16 A 2^s <= k^2 (4AC - B^2).
    dv = 16 * y - ellipse.v16
    return ellipse.a * (1 << (22 + shift)) <= dv * dv * ellipse.dq


def column_inside(ellipse, x, shift):
    h2 = em.extent(ellipse.c, ellipse.dq, shift)
    return (16 * x - ellipse.u16) ** 2 <= h2


def weighted(ellipse, x, y, shift):
    return ellipse.weight(x, y, shift) > 0


def row_has_weight(ellipse, y, shift):
    """True if some sample of line y has a weight, from Q at its minimum."""
    # Q is negative somewhere unless the form is definite, and all rows are
    # then taken anyway.
    if ellipse.dq <= 0:
        return True
    dv = 16 * y - ellipse.v16
    center = (ellipse.u16 - ellipse.b * dv / (2 * ellipse.a)) / 16
    return any(weighted(ellipse, x, y, shift) for x in (int(center // 1), int(center // 1) + 1))


def column_has_weight(ellipse, x, shift):
    if ellipse.dq <= 0:
        return True
    du = 16 * x - ellipse.u16
    center = (ellipse.v16 - ellipse.b * du / (2 * ellipse.c)) / 16
    return any(weighted(ellipse, x, y, shift) for y in (int(center // 1), int(center // 1) + 1))


def random_ellipse(generator):
    coefficient = generator.choice([
        lambda: generator.randint(0, 16383),
        lambda: generator.randint(0, 2048),
        lambda: generator.randint(900, 1100),
    ])
    a = coefficient()
    c = coefficient()
    b = generator.randint(-16384, 16383)
    if generator.random() < 0.7:
        # Mostly true ellipses, |B| below 2 sqrt(AC).
        limit = int(2 * (a * c) ** 0.5)
        b = generator.randint(-limit, limit) if limit else 0
        b = max(min(b, 16383), -16384)
    return em.Ellipse(u16=generator.randint(-4000, 4000), v16=generator.randint(-4000, 4000),
                      a=a, b=b, c=c, shift=em.chroma_shift(a, b, c))


def extent_misses(inside, cases, seed):
    """Rows and columns that hold a weighted tap but fail the inside test."""
    generator = random.Random(seed)
    misses = []
    for _ in range(cases):
        ellipse = random_ellipse(generator)
        for shift in range(5):
            fv = ellipse.v16 >> 4
            for y in range(fv - 12, fv + 13):
                if row_has_weight(ellipse, y, shift) and not inside(ellipse, y, shift):
                    misses.append(("row", ellipse, y, shift))
            fu = ellipse.u16 >> 4
            for x in range(fu - 12, fu + 13):
                if column_has_weight(ellipse, x, shift) and not column_inside(ellipse, x, shift):
                    misses.append(("column", ellipse, x, shift))
    return misses


def test_rows_and_columns_hold_every_weighted_tap():
    # Seen to fail with EXTENT_RECIP taken as a floor.
    misses = extent_misses(row_inside, 4000, 1)
    assert not misses, misses[:3]


def test_extent_check_catches_reversed_rows():
    # Seen to fail when given the correct row test.
    assert extent_misses(row_inside_reversed, 200, 2)


def test_row_has_weight_is_direct():
    # The minimum search above agrees with a plain scan over samples.
    # Seen to fail with the sign of the B term turned round in the search.
    generator = random.Random(3)
    for _ in range(300):
        ellipse = random_ellipse(generator)
        fv = ellipse.v16 >> 4
        fu = ellipse.u16 >> 4
        for y in range(fv - 6, fv + 7):
            scan = any(weighted(ellipse, x, y, 0) for x in range(fu - 300, fu + 300))
            if ellipse.dq > 0:
                assert scan == row_has_weight(ellipse, y, 0), (ellipse, y)


def test_review_case_unit_circle_rows():
    # A = C = 1, B = 0 at an integer center: rows at k = 0 and 1 are inside,
    # k = 3 is outside. Seen to fail with the row inequality of the model
    # turned round.
    fp = em.Footprint(u=position(50), v=position(20), a=fixed(1), c=fixed(1))
    ellipse = em.precheck(fp, em.Settings()).ellipse
    assert ellipse.a == 1024 and ellipse.c == 1024 and ellipse.b == 0
    assert em.extent(ellipse.a, ellipse.dq, 0) == 1024
    for k in (0, 1, -1):
        assert row_inside(ellipse, 20 + k, 0)
    for k in (3, -3):
        assert not row_inside(ellipse, 20 + k, 0)
    assert em.precheck(fp, em.Settings()).luma.rows == (18, 19, 20, 21, 22)


def test_rows_clamp_and_words():
    settings = em.Settings(box_words=3, line_first=0, line_last=287)
    assert settings.box_rows == em.ROWS
    # A very wide ellipse takes every candidate, fv - floor((R - 1) / 2) to
    # fv + floor(R / 2).
    fp = em.Footprint(u=position(30.5), v=position(100.25), a=fixed(0.01), c=fixed(0.01))
    boxes = em.precheck(fp, settings)
    assert boxes.luma.rows == tuple(range(100 - (em.ROWS - 1) // 2, 101 + em.ROWS // 2))
    assert len(boxes.luma.rows) == em.ROWS
    assert boxes.luma.words == (9, 10, 11)
    for rows, first, last in ((1, 100, 100), (2, 100, 101), (7, 97, 103), (8, 97, 104)):
        boxes = em.precheck(fp, em.Settings(box_rows=rows))
        assert boxes.luma.rows == tuple(range(first, last + 1)), rows
    narrow = em.Settings(box_rows=3, box_words=1, line_first=98, line_last=100, col_first=0,
                         col_last=9)
    boxes = em.precheck(fp, narrow)
    assert boxes.luma.rows == (99, 100)
    assert boxes.luma.words == ()
    assert boxes.luma.empty
    # Cr words of a center at u = 30.5 are floor((x + 1) / 3) around 10.
    # Seen to fail with the Cr center word taken as floor(fu / 3).
    cr = em.Footprint(u=position(30.5), v=position(100.25), a=fixed(0.01), c=fixed(0.01), cr=1)
    assert em.precheck(cr, settings).chroma.words == (9, 10, 11)
    cr_edge = em.Footprint(u=position(29.5), v=position(100.25), a=fixed(0.01),
                           c=fixed(0.01), cr=1)
    assert em.precheck(cr_edge, settings).chroma.words == (9, 10, 11)
    assert em.precheck(cr_edge, settings).luma.words == (8, 9, 10)


def test_off_picture_is_empty():
    # Seen to fail with the COLUMNS.FIRST clamp removed.
    fp = em.Footprint(u=position(-360), v=position(20), a=fixed(1), c=fixed(1))
    boxes = em.precheck(fp, em.Settings())
    assert boxes.luma.empty and boxes.chroma.empty


# Chroma shift

def test_shift_examples():
    # Seen to fail with the shift fixed at 0.
    assert em.chroma_shift(1024, 0, 1024) == 0
    assert em.chroma_shift(4096, 0, 4096) == 2
    assert em.chroma_shift(16383, -16384, 16383) == 4


def test_chroma_shift_case():
    # Radius 1 circle at u = 101, v = 50.5 on a flat red field: the nearest
    # Cb samples are at u = 100 and 102, and both chroma kinds come back red.
    # Seen to fail with the normalizer's rounding term left out.
    red = (324, 360, 960)
    model = em.Model()
    helpers.send_field(model, 60, helpers.flat(red[0]), helpers.flat(red[1]),
                       helpers.flat(red[2]))
    settings = em.Settings()
    cb = em.Footprint(u=position(101), v=position(50.5), a=fixed(1), c=fixed(1),
                      flags=em.FLAG_START_OF_FIELD)
    cr = em.Footprint(u=position(102), v=position(50.5), a=fixed(1), c=fixed(1), cr=1)
    boxes = em.precheck(cb, settings)
    field = model._fields[0]
    window = range(0, 60)
    sums = em._sums(field, window, boxes.ellipse, boxes.chroma, boxes.ellipse.shift, 0)
    assert sums.weight > 0
    first = model.accept(cb, settings)
    second = model.accept(cr, settings)
    assert (first.luma, first.chroma, first.status) == (324, 360, 0)
    assert (second.luma, second.chroma, second.status) == (324, 960, 0)


def test_small_circle_needs_the_shift():
    # Radius 0.5 (A = C = 4) at u = 101, v = 50.5 reaches no Cb sample with
    # the luma radius, and does with the shift n = 2. Seen to fail with the
    # shift fixed at 0.
    fp = em.Footprint(u=position(101), v=position(50.5), a=fixed(4), c=fixed(4))
    boxes = em.precheck(fp, em.Settings())
    ellipse = boxes.ellipse
    assert ellipse.shift == 2
    assert boxes.chroma.words == (33, 34)
    unshifted = [ellipse.weight(x, y, 0) for x in (100, 102) for y in (50, 51)]
    shifted = [ellipse.weight(x, y, 2) for x in (100, 102) for y in (50, 51)]
    assert sum(unshifted) == 0
    assert min(shifted) > 0


def test_chroma_always_reaches_a_sample():
    # Random footprints over a flat field, centers rising so that no row is
    # late: chroma is never zero weight and comes back exactly.
    # Seen to fail with chroma_shift fixed at 0.
    generator = random.Random(5)
    model = em.Model()
    helpers.send_field(model, 120, helpers.flat(500), helpers.flat(300), helpers.flat(700))
    centers = sorted(generator.uniform(4, 110) for _ in range(1500))
    flags = em.FLAG_START_OF_FIELD
    for index, v in enumerate(centers):
        settings = em.Settings(sharpness=generator.choice([64, 64, 100, 255]))
        fp = em.Footprint(u=position(generator.uniform(8, 700)), v=position(v),
                          a=generator.randint(0, 65535), c=generator.randint(0, 65535),
                          b=generator.randint(-32768, 32767), cr=index % 2, flags=flags)
        flags = 0
        pixel = model.accept(fp, settings)
        assert pixel.chroma == (300 if fp.cr == 0 else 700), (fp, pixel)
        assert pixel.luma in (500, 64)
        assert not pixel.status & em.STATUS_LATE_ROW


# Tap range

def test_counted_taps_fit_the_radius_register():
    # Seen to fail with the bound lowered to |du| < 90.
    generator = random.Random(9)
    worst = [0, 0, 0]
    for _ in range(3000):
        settings = em.Settings(sharpness=generator.randint(0, 255))
        fp = em.Footprint(u=generator.randint(0, 720 * 64), v=generator.randint(0, 287 * 64),
                          a=generator.randint(0, 65535), c=generator.randint(0, 65535),
                          b=generator.randint(-32768, 32767), cr=generator.randint(0, 1))
        boxes = em.precheck(fp, settings)
        ellipse = boxes.ellipse
        for kind, box in ((None, boxes.luma), (fp.cr, boxes.chroma)):
            for y in box.rows:
                for word in box.words:
                    for component in range(3):
                        x = 3 * word + component
                        if kind is not None:
                            if x % 2 != kind:
                                continue
                            x -= kind
                        du = 16 * x - ellipse.u16
                        dv = 16 * y - ellipse.v16
                        q = ellipse.radius(x, y)
                        worst = [max(worst[0], abs(du)), max(worst[1], abs(dv)),
                                 max(worst[2], abs(q))]
    assert worst[0] < 112 and worst[1] < 80 and worst[2] < 2 ** 29, worst
