"""Source pictures and footprint builders shared by the model tests."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import ewa_model  # noqa: E402,F401


def pack(first, second, third):
    return first | second << 10 | third << 20


def make_line(y, luma, cb, cr, line_words=240):
    """Words of line y, from functions of (x, y) for each component."""
    words = []
    for word in range(line_words):
        words.append(pack(*(luma(3 * word + s, y) for s in range(3))))
    for word in range(line_words):
        components = []
        for s in range(3):
            m = 3 * word + s
            if m % 2 == 0:
                components.append(cb(m, y))
            else:
                components.append(cr(m - 1, y))
        words.append(pack(*components))
    return words


def send_field(model, lines, luma, cb, cr, line_words=240):
    for y in range(lines):
        status = model.send_line(make_line(y, luma, cb, cr, line_words), y == 0, line_words)
        assert status == 0


def flat(value):
    return lambda x, y: value


def fixed(value):
    """Coefficient in 12 fraction bits."""
    return round(value * 4096)


def position(value):
    """Center coordinate in 6 fraction bits."""
    return round(value * 64)
