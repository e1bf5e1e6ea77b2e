"""Word boxes of the pre-check's step 5 over every reachable column pattern."""

import functools
import itertools

COLUMNS = 10
ALL_COLUMNS = (1 << COLUMNS) - 1
LARGEST_SQUARE = 80 * 80


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Step 5 of ewa_precheck.sv, transcribed

def word_offset(remainder, kind, column, fault=None):
    # A fault gives the remainder seen by the numerator r + K + j - 4 and
    # the sum r + K seen by the center term (r + K) / 3 of one column.
    numerator_remainder, center_sum = remainder, remainder + kind
    if fault is not None:
        numerator_remainder, center_sum = fault(remainder, kind, column)
    numerator = numerator_remainder + kind + column - 4
    if numerator >= 0:
        word = numerator // 3
    else:
        word = -((2 - numerator) // 3)
    return signed(word - center_sum // 3, 3)


def word_box(inside, kind, remainder, high, low, third, u_fraction, fault=None):
    offset = [word_offset(remainder, kind, column, fault) for column in range(COLUMNS)]
    taken = [column for column in range(COLUMNS) if inside >> column & 1]
    first_ok = any(offset[column] <= high for column in taken)
    last_ok = any(offset[column] >= low for column in taken)
    first_offset = offset[taken[0]] if taken else 0
    last_offset = offset[taken[-1]] if taken else 0
    first_delta = first_offset if first_offset > low else low
    last_delta = last_offset if last_offset < high else high
    carry = 1 if kind == 1 and remainder == 2 else 0
    center = (third + carry) & 0xFF
    position = signed(3 * (first_delta + carry) - kind - remainder, 8)
    return (first_ok and last_ok and low <= high,
            (center + first_delta) & 0xFF,
            (center + last_delta) & 0xFF,
            (position * 16 - u_fraction) & 0xFF)


# Stage 3 word limits

def word_limits(box_words_m1, high_room, low_room):
    words_up = 1 if box_words_m1 >= 1 else 0
    words_down = -1 if box_words_m1 >= 2 else 0
    if high_room < words_up:
        high = -3 if high_room < -3 else high_room
    else:
        high = words_up
    if low_room > words_down:
        low = 3 if low_room > 3 else low_room
    else:
        low = words_down
    return high, low


# Reachable inputs of step 5

@functools.cache
def column_patterns():
    """Inside columns for each u fraction and every extent."""
    # Squares reach 6400 at most, so every extent above that takes all ten
    # columns, as c_big does.
    patterns = set()
    for u_fraction in range(16):
        squares = [(16 * (column - 4) - u_fraction) ** 2 for column in range(COLUMNS)]
        for extent in range(LARGEST_SQUARE + 2):
            pattern = sum(1 << column for column in range(COLUMNS) if squares[column] <= extent)
            patterns.add((u_fraction, pattern))
        patterns.add((u_fraction, ALL_COLUMNS))
    return tuple(sorted(patterns))


# Rooms beyond -4 to 4 clamp like the ends of that range.
ROOMS = range(-4, 5)
LIMITS = sorted({word_limits(words, high_room, low_room)
                 for words in range(4) for high_room in ROOMS for low_room in ROOMS})
# Any center word will do, because the box only adds it to the offsets.
THIRD = 0x5A


@functools.cache
def reachable_inputs():
    """Remainder fu mod 3, column pattern and word limits."""
    return tuple(itertools.product(range(3), column_patterns(), LIMITS))


def differences(kind, fault):
    found = []
    for remainder, (u_fraction, inside), (high, low) in reachable_inputs():
        arguments = (inside, kind, remainder, high, low, THIRD, u_fraction)
        if word_box(*arguments) != word_box(*arguments, fault=fault):
            found.append(arguments)
    return found


def assert_hidden(name, kind, fault):
    found = differences(kind, fault)
    print(f"     {name}: {len(reachable_inputs())} patterns, {len(found)} differ")
    assert not found, (name, found[:3])


# Mutants

def numerator_bit_low(column):
    """Bit 0 of r stuck at 0 in the numerator of one column (line 495)."""
    def fault(remainder, kind, hit):
        return (remainder & 2 if hit == column else remainder), remainder + kind
    return fault


def center_sum_bit_high(column):
    """Bit 0 of r + K stuck at 1 in the center term of one column (line 501)."""
    def fault(remainder, kind, hit):
        return remainder, ((remainder + kind) | 1 if hit == column else remainder + kind)
    return fault


def test_word_box_matches_the_specification():
    # Against the plan's formula for the word box, with fu = 3 q + r and
    # COLUMNS.FIRST and COLUMNS.LAST placed around the center word.
    # Seen to fail with the first word taken as max(first_offset, 0).
    quotient = THIRD
    checked = 0
    for kind, words, high_room, low_room, remainder, (u_fraction, inside) in itertools.product(
            range(2), range(4), ROOMS, ROOMS, range(3), column_patterns()):
        high, low = word_limits(words, high_room, low_room)
        nonempty, first, last, du0 = word_box(inside, kind, remainder, high, low, quotient, u_fraction)
        fu = 3 * quotient + remainder
        center = (fu + kind) // 3
        taken = [fu + column - 4 for column in range(COLUMNS) if inside >> column & 1]
        box_words = min(words, 2) + 1
        expected = ()
        if taken:
            expected_first = max((taken[0] + kind) // 3, center - (box_words - 1) // 2, center + low_room)
            expected_last = min((taken[-1] + kind) // 3, center + box_words // 2, center + high_room)
            expected = tuple(range(expected_first, expected_last + 1))
        assert nonempty == bool(expected), (kind, words, high_room, low_room, remainder, u_fraction, inside)
        if expected:
            expected_du0 = (16 * (3 * expected[0] - kind - fu) - u_fraction) & 0xFF
            assert (first, last, du0) == (expected[0] & 0xFF, expected[-1] & 0xFF, expected_du0)
            checked += 1
    assert checked > 0


def test_outer_column_mutants_are_hidden():
    # The two survivors of the mutant draw. Column 0 of a K = 0 box already
    # sits at or below the lowest word the box can take (center - 1), and
    # column 9 of a Cr box at or above the highest (center + 1), so moving
    # either one word further out changes no box.
    assert_hidden("line 495, column 0, K = 0", 0, numerator_bit_low(0))
    assert_hidden("line 501, column 9, K = 1", 1, center_sum_bit_high(9))


def test_inner_column_mutants_are_seen():
    # The same faults one column further in do change the boxes.
    planted = [("line 495, column 3, K = 0", 0, numerator_bit_low(3)),
               ("line 501, column 4, K = 1", 1, center_sum_bit_high(4))]
    for name, kind, fault in planted:
        try:
            assert_hidden(name, kind, fault)
        except AssertionError:
            continue
        raise AssertionError(f"{name} was not seen")
