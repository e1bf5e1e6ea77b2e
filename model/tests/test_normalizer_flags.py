"""The normalizer's pixel flags with their load condition inverted (mutant 31 at 8 rows)."""

import itertools

# Registers of the tap array's sum output and of ewa_normalizer.sv that carry
# the flags, transcribed cycle by cycle. The stage registers sit behind the
# normalizer's clock gate, and the sum register holds its last value.

IDLE = None


def run(events, inverted, start=(0, 0, 0, 0, 0, 0), reset_at=None):
    """Flags of each pixel as it leaves, for a list of per-cycle sum events.

    An event is IDLE or (chroma, flags). start gives flags_1, flags_2,
    pixel_flags and the pixel_last bits of the sum and of stages 1 and 2,
    which no reset clears. A core reset at cycle reset_at clears the valid
    bits and the sum register, as rst_n does.
    """
    flags_1, flags_2, pixel_flags, sum_last, last_1, last_2 = start
    sum_valid = valid_1 = valid_2 = pixel_valid = 0
    sum_flags = 0
    pixels = []
    held = []
    lost = False
    for cycle, event in enumerate(events + [IDLE] * 4):
        held.append(pixel_flags)
        if pixel_valid:
            pixels.append(pixel_flags)
        if cycle == reset_at:
            sum_valid = valid_1 = valid_2 = pixel_valid = 0
            sum_flags = sum_last = 0
            lost = True
            continue
        # the walker restarts with the next footprint's luma
        if lost and event is not IDLE and event[0]:
            event = IDLE
        elif event is not IDLE:
            lost = False

        # one clock edge
        gate = sum_valid or valid_1 or valid_2
        load = not (valid_2 and last_2) if inverted else (valid_2 and last_2)
        next_pixel_valid = valid_2 and last_2
        if gate:
            if load:
                pixel_flags = flags_2
            flags_2, last_2 = flags_1, last_1
            flags_1, last_1 = sum_flags, sum_last
        valid_2, valid_1 = valid_1, sum_valid
        pixel_valid = next_pixel_valid
        if event is IDLE:
            sum_valid = 0
        else:
            sum_valid = 1
            sum_last, sum_flags = event
    return pixels, held


def footprint_sequences(cycles):
    """Every pattern of sum cycles, each footprint a luma sum and later its chroma sum.

    Neighbouring footprints carry different flags, the case in which a stale
    register would show.
    """
    for pattern in itertools.product((0, 1), repeat=cycles):
        events = []
        expected = []
        footprint = 0
        for busy in pattern:
            if not busy:
                events.append(IDLE)
                continue
            chroma = len([e for e in events if e is not IDLE]) % 2
            flags = footprint % 4
            events.append((chroma, flags))
            if chroma:
                expected.append(flags)
                footprint += 1
        if events and events[-1] is not IDLE and not events[-1][0]:
            events[-1] = IDLE
        yield events, expected


def test_inverted_flags_load_changes_no_pixel():
    # Luma and chroma of one footprint carry the same flags, so the value that
    # the inverted load keeps from the luma stage or an idle cycle is that
    # footprint's own. Eight cycles take every gap up to six cycles, and the
    # gate closes after three idle ones, so longer gaps add nothing.
    patterns = 0
    pixels = 0
    register_differs = 0
    starts = [flags + (last,) * 3 for flags in itertools.product(range(4), repeat=3) for last in (0, 1)]
    for events, expected in footprint_sequences(8):
        for start in starts:
            for reset_at in [None] + list(range(len(events))):
                plain, plain_held = run(events, inverted=False, start=start, reset_at=reset_at)
                mutant, mutant_held = run(events, inverted=True, start=start, reset_at=reset_at)
                assert mutant == plain, (events, start, reset_at, plain, mutant)
                if reset_at is None:
                    assert plain == expected, (events, start, plain, expected)
                patterns += 1
                pixels += len(plain)
                register_differs += plain_held != mutant_held
    print(f"     {patterns} patterns, {pixels} pixels: the same flags with the load inverted, "
          f"though pixel_flags differs between pixels in {register_differs}")
    assert pixels > 0 and register_differs > 0


def test_inverted_flags_load_shows_when_kinds_differ():
    # Seen to fail: a chroma sum whose flags differ from its luma sum's, which
    # the walker never sends, leaves the luma's flags on the pixel.
    events = [(0, 1), IDLE, (1, 2)]
    assert run(events, inverted=False)[0] == [2]
    assert run(events, inverted=True)[0] == [1]
