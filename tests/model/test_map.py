# ============================================================================
# test_map.py : classing, expansion and substitution
# ============================================================================

import pytest

import srp_model as srp

HIGH, MEDIUM, LOW = 4, 2, 0
ALL_PRESENT = {p: srp.PRESENT for p in srp.PARTS}


def towers(cells):
    return sorted(srp.tower_index(r, c) for r, c in cells)


def block(rows, cols):
    return towers((r, c) for r in rows for c in cols)


def marked(cfg, own, neighbor=None, state=None):
    entries = srp.make_map(cfg, own, state or ALL_PRESENT, neighbor or {})
    return [t for t, e in enumerate(entries) if e.marked]


def quiet():
    return [LOW] * srp.TOWERS


# ----------------------------------------------------------------------------
# classing
# ----------------------------------------------------------------------------
def test_default_class_table():
    table = srp.Config().class_table
    assert [srp.class_of(table, f) for f in range(8)] == [0, 0, 1, 1,
                                                          2, 2, 2, 2]


def test_class_three_counts_as_high():
    cfg = srp.Config(class_table=0xFFFF)
    entries = srp.make_map(cfg, [1] + [LOW] * 23, ALL_PRESENT, {})
    assert entries[0].class_code == 3
    assert all(e.marked for e in entries)


# ----------------------------------------------------------------------------
# expansion
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("window, rows, cols", [
    (False, range(0, 3), range(1, 4)),
    (True, range(0, 4), range(0, 5)),
])
def test_own_high_tower(window, rows, cols):
    own = quiet()
    own[srp.tower_index(1, 2)] = HIGH
    assert marked(srp.Config(window_5x5=window), own) == block(rows, cols)


@pytest.mark.parametrize("cell, window, expected", [
    ((0, 6), False, [(0, 5), (1, 5)]),
    ((0, 6), True, [(r, c) for r in range(3) for c in (4, 5)]),
    ((4, 6), False, [(3, 5)]),
    ((4, 6), True, [(2, 4), (2, 5), (3, 4), (3, 5)]),
    ((5, 7), False, []),
    ((5, 7), True, [(3, 5)]),
    ((-2, -2), True, [(0, 0)]),
    ((-1, 2), False, [(0, 1), (0, 2), (0, 3)]),
])
def test_neighbor_high_tower(cell, window, expected):
    assert marked(srp.Config(window_5x5=window), quiet(),
                  {cell: HIGH}) == towers(expected)


def test_medium_marks_nothing():
    own = [MEDIUM] * srp.TOWERS
    entries = srp.make_map(srp.Config(), own, ALL_PRESENT, {})
    assert not any(e.marked for e in entries)
    assert all(e.class_code == srp.CLASS_MEDIUM for e in entries)


def test_map_word_packing():
    own = quiet()
    own[0] = HIGH
    own[23] = MEDIUM
    entries = srp.make_map(srp.Config(), own, ALL_PRESENT, {})
    assert srp.map_words(entries) == [0x0046, 0x4400, 0, 0, 0, 0x1000]


# ----------------------------------------------------------------------------
# substitution for missing parts
# ----------------------------------------------------------------------------
FORCED_3X3 = {
    "N": block([3], range(6)), "NE": [23], "E": block(range(4), [5]),
    "SE": [5], "S": block([0], range(6)), "SW": [0],
    "W": block(range(4), [0]), "NW": [18],
}
FORCED_5X5 = {
    "N": block([2, 3], range(6)), "NE": block([2, 3], [4, 5]),
    "E": block(range(4), [4, 5]), "SE": block([0, 1], [4, 5]),
    "S": block([0, 1], range(6)), "SW": block([0, 1], [0, 1]),
    "W": block(range(4), [0, 1]), "NW": block([2, 3], [0, 1]),
}


@pytest.mark.parametrize("window, table", [(False, FORCED_3X3),
                                           (True, FORCED_5X5)])
@pytest.mark.parametrize("part", srp.PARTS)
def test_missing_part_forces_its_towers(window, table, part):
    cfg = srp.Config(window_5x5=window)
    state = dict(ALL_PRESENT, **{part: srp.MISSING})
    # the missing part's own flags, if any reached the board, are ignored
    neighbor = {cell: HIGH for cell in srp.part_cells(part)}
    entries = srp.make_map(cfg, quiet(), state, neighbor)
    forced = [t for t, e in enumerate(entries) if e.forced]
    assert forced == table[part]
    assert all(entries[t].class_code == srp.CLASS_HIGH for t in forced)
    radius = cfg.radius()
    spread = set()
    for t in forced:
        row, col = srp.tower_position(t)
        spread |= {srp.tower_index(r, c)
                   for r in range(row - radius, row + radius + 1)
                   for c in range(col - radius, col + radius + 1)
                   if 0 <= r < 4 and 0 <= c < 6}
    assert [t for t, e in enumerate(entries) if e.marked] == sorted(spread)


@pytest.mark.parametrize("window", [False, True])
def test_missing_own_flags_forces_all(window):
    entries = srp.make_map(srp.Config(window_5x5=window), None, ALL_PRESENT,
                           {})
    assert all(e.code() == 0xE for e in entries)


def test_absent_part_is_low_and_never_forced():
    state = dict(ALL_PRESENT, E=srp.ABSENT, NE=srp.ABSENT, SE=srp.ABSENT)
    neighbor = {cell: HIGH for p in ("E", "NE", "SE")
                for cell in srp.part_cells(p)}
    entries = srp.make_map(srp.Config(window_5x5=True), quiet(), state,
                           neighbor)
    assert not any(e.forced or e.marked for e in entries)
