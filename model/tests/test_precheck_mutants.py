"""Tests of a Cr word box's first and last terms under stuck faults."""

from test_precheck_columns import (COLUMNS, LIMITS, THIRD, reachable_inputs, word_box,
                                   word_offset)

CR = 1


def inside_and_below(column, inside, offset, high):
    return inside and offset <= high


def inside_and_above(column, inside, offset, low):
    return inside and offset >= low


def word_box_terms(inside, kind, remainder, high, low, third, u_fraction,
                   first_term=inside_and_below, last_term=inside_and_above):
    """Step 5 with the per-column terms of first_ok and last_ok replaceable.

    Only the nonempty flag reads first_ok and last_ok, so the first word,
    the last word and du0 come from the plain box.
    """
    offset = [word_offset(remainder, kind, column) for column in range(COLUMNS)]
    first_ok = any(first_term(column, bool(inside >> column & 1), offset[column], high)
                   for column in range(COLUMNS))
    last_ok = any(last_term(column, bool(inside >> column & 1), offset[column], low)
                  for column in range(COLUMNS))
    _, first, last, du0 = word_box(inside, kind, remainder, high, low, third, u_fraction)
    return (first_ok and last_ok and low <= high, first, last, du0), (first_ok, last_ok)


# Faults

def inside_stuck_in_last(stuck_column):
    """inside_columns[j] stuck at 1 in the last_ok term (line 529)."""
    def term(column, inside, offset, low):
        return (inside or column == stuck_column) and offset >= low
    return {"last_term": term}


def comparison_stuck_in_first(stuck_column):
    """offset[j] <= high stuck at 1 in the first_ok term (line 526)."""
    def term(column, inside, offset, high):
        return inside and (offset <= high or column == stuck_column)
    return {"first_term": term}


def compare(fault, inputs):
    """Patterns whose box differs, and those whose first_ok or last_ok does."""
    boxes = 0
    terms = 0
    for remainder, (u_fraction, inside), (high, low) in inputs:
        arguments = (inside, CR, remainder, high, low, THIRD, u_fraction)
        box, flags = word_box_terms(*arguments)
        faulty_box, faulty_flags = word_box_terms(*arguments, **fault)
        boxes += box != faulty_box
        terms += flags != faulty_flags
    return boxes, terms


def test_terms_match_the_box():
    for remainder, (u_fraction, inside), (high, low) in reachable_inputs():
        for kind in range(2):
            arguments = (inside, kind, remainder, high, low, THIRD, u_fraction)
            assert word_box_terms(*arguments)[0] == word_box(*arguments)


def test_column_0_faults_change_no_cr_box():
    # Offsets rise with the column, so column 0 holds the lowest one. With
    # inside_columns[0] stuck at 1 in last_ok, last_ok changes only when no
    # column is inside, and then first_ok is 0. With offset[0] <= high stuck
    # at 1 in first_ok, first_ok changes only when offset[0] > high, which
    # needs high <= -2, and the low limit never goes below -1.
    for name, fault in (("line 529, column 0", inside_stuck_in_last(0)),
                        ("line 526, column 0", comparison_stuck_in_first(0))):
        boxes, terms = compare(fault, reachable_inputs())
        print(f"     {name}: {len(reachable_inputs())} patterns, {terms} with another flag, {boxes} with another box")
        assert terms > 0, name
        assert boxes == 0, name


def test_column_0_comparison_rests_on_the_low_limit():
    # A low limit of -3, which stage 3 never sets, lets the line 526 fault
    # through: with high = -2 and column 0 inside, an empty box becomes one.
    inputs = [(remainder, (u_fraction, inside), (-2, -3))
              for remainder, (u_fraction, inside), _ in reachable_inputs()]
    assert (-2, -3) not in LIMITS
    boxes, _ = compare(comparison_stuck_in_first(0), inputs)
    assert boxes > 0


def test_inner_column_faults_change_cr_boxes():
    # The same faults further in do change boxes.
    for name, fault in (("line 529, column 7", inside_stuck_in_last(7)),
                        ("line 526, column 4", comparison_stuck_in_first(4))):
        boxes, _ = compare(fault, reachable_inputs())
        print(f"     {name}: {boxes} patterns with another box")
        assert boxes > 0, name
