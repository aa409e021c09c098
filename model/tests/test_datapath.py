# =============================================================================
# test_datapath.py  -  splitter, compactor, weight layout and products
# =============================================================================

import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import mxu_model as mxu


def vector(**lanes):
    values = [0] * mxu.LANES
    for name, value in lanes.items():
        values[int(name[1:])] = value
    return values


def block(entries=(), **weights):
    rows = [[0] * mxu.COLS for _ in range(mxu.LANES)]
    for name, value in weights.items():
        row, col = (int(part) for part in name[1:].split("_"))
        rows[row][col] = value
    words = mxu.block_words(rows, list(entries), slot=0)
    memory = mxu.WeightMemory()
    for mem, addr, data in words:
        memory.write(mem, addr, data)
    return memory.block(0)


def first_beat_sums(lanes, weights, thresholds=None):
    thresholds = thresholds or [7] * mxu.LANES
    dense, outliers = mxu.split(lanes, thresholds)
    beats = mxu.compact(dense, outliers)
    totals = [0] * mxu.COLS
    for beat in beats:
        totals = [a + b for a, b in zip(totals, mxu.beat_sums(beat, weights))]
    return totals


# Splitter

@pytest.mark.parametrize("threshold, value, dense, residual", [
    (0, -128, -1, -127),
    (0,  127,  0,  127),
    (0,   -1, -1,    0),
    (0,    0,  0,    0),
    (7, -128, -8, -120),
    (7,  127,  7,  120),
    (7,   -1, -1,    0),
    (7,    0,  0,    0),
    (7,   -8, -8,    0),
    (7,    8,  7,    1),
    (3,   -5, -4,   -1),
])
def test_split_clamp_edges(threshold, value, dense, residual):
    assert mxu.split_lane(value, threshold) == (dense, residual, residual != 0)


def test_split_rejects_out_of_range():
    with pytest.raises(ValueError):
        mxu.split_lane(128, 7)
    with pytest.raises(ValueError):
        mxu.split_lane(0, 8)


# Compactor

@pytest.mark.parametrize("outliers, beats", [(0, 1), (1, 1), (2, 1), (3, 2), (4, 2), (5, 3), (32, 16)])
def test_beat_count(outliers, beats):
    lanes = [100 if lane < outliers else 1 for lane in range(mxu.LANES)]
    dense, found = mxu.split(lanes, [7] * mxu.LANES)
    assert len(found) == outliers
    assert len(mxu.compact(dense, found)) == beats


def test_five_outliers_take_three_beats():
    lanes = vector(l30=-100, l2=9, l17=127, l5=-9, l11=8, l0=3)
    dense, outliers = mxu.split(lanes, [7] * mxu.LANES)
    beats = mxu.compact(dense, outliers)

    assert [beat.first for beat in beats] == [True, False, False]
    assert [beat.pairs for beat in beats] == [
        ((2, 2), (5, -1)),
        ((11, 1), (17, 120)),
        ((30, -92),),
    ]

    fields = beats[2].port_fields()
    assert fields["bc_out_valid"] == 0b01
    assert fields["bc_out_lane"] == 30
    assert fields["bc_out_value"] == (-92) & 0xFF
    fields = beats[0].port_fields()
    assert fields["bc_out_lane"] == 2 | 5 << 5
    assert fields["bc_out_value"] == 2 | 0xFF << 8
    assert fields["bc_dense"] >> 8 & 0xF == 7
    assert fields["bc_dense"] >> 20 & 0xF == (-8) & 0xF


# Weight memory layout

def test_block_word_layout():
    rows = [[0] * mxu.COLS for _ in range(mxu.LANES)]
    rows[17][3] = -5
    rows[0][7] = 127
    words = mxu.block_words(rows, [(17, 3)], slot=5)

    by_place = {(mem, addr): data for mem, addr, data in words}
    assert by_place[(1, 40)] == (0xFB << 24) << 64
    assert by_place[(0, 40)] == 0x7F << 56
    assert by_place[(2, 40)] == 1 << 31 | 17 << 8 | 3
    assert by_place[(2, 41)] == 0
    assert len(words) == 20


def test_list_words_beyond_four_are_never_read():
    memory = mxu.WeightMemory()
    for mem, addr, data in mxu.block_words([[0] * 8] * 32, [], slot=2):
        memory.write(mem, addr, data)
    memory.write(mxu.MEM_LIST, 8 * 2 + 4, 1 << 31 | 3 << 8 | 1)
    assert not any(entry.valid for entry in memory.block(2).entries)


def test_entry_word_ignores_other_bits():
    entry = mxu.ListEntry.from_word(0xFFFF_E0F8 | 0x1F00 | 0x5)
    assert entry == mxu.ListEntry(True, 31, 5)


def test_reserved_memory_and_tiles_6_7_dropped():
    cluster = mxu.Cluster()
    assert not cluster.load_weight(0, mxu.MEM_RESERVED, 0, 123)
    assert not cluster.load_weight(6, mxu.MEM_BUFFER0, 0, 123)
    assert not cluster.load_weight(7, mxu.MEM_LIST, 0, 123)
    assert all(word is None for tile in cluster.tiles
               for words in tile.memory.words.values() for word in words)


# Products

def test_unlisted_weight_outlier():
    lanes = vector(l0=8)
    assert first_beat_sums(lanes, block(w0_0=100))[0] == 149


def test_listed_weight_outlier_is_exact():
    lanes = vector(l0=8)
    assert first_beat_sums(lanes, block([(0, 0)], w0_0=100))[0] == 800


def test_product_sets_separately():
    lanes = vector(l0=8)
    dense, outliers = mxu.split(lanes, [7] * mxu.LANES)
    beat = mxu.compact(dense, outliers)[0]
    assert mxu.beat_products(beat, block([(0, 0)], w0_0=100))[0] == (49, 100, 651)


def test_duplicate_entries_each_count():
    lanes = vector(l0=8)
    assert first_beat_sums(lanes, block([(0, 0), (0, 0)], w0_0=100))[0] == 149 + 2 * 651


def test_entry_in_other_column_adds_nothing_here():
    lanes = vector(l0=8)
    sums = first_beat_sums(lanes, block([(0, 1)], w0_0=100, w0_1=-100))
    assert sums[0] == 149
    assert sums[1] == 7 * -8 + 1 * -100 + 7 * -92


def test_entry_beyond_cols_ignored():
    rows = [[0] * 4 for _ in range(mxu.LANES)]
    rows[0][3] = 100
    memory = mxu.WeightMemory()
    for mem, addr, data in mxu.block_words(rows, [(0, 3), (0, 7), (0, 5)], slot=0):
        memory.write(mem, addr, data)
    weights = memory.block(0, cols=4)
    dense, outliers = mxu.split(vector(l0=8), [7] * mxu.LANES)
    beat = mxu.compact(dense, outliers)[0]
    assert mxu.beat_sums(beat, weights, cols=4) == [0, 0, 0, 800]


def test_exact_when_every_weight_outlier_is_listed():
    generator = random.Random(11)
    for _ in range(50):
        rows = [[generator.randint(-8, 7) for _ in range(mxu.COLS)] for _ in range(mxu.LANES)]
        places = generator.sample([(r, c) for r in range(mxu.LANES) for c in range(mxu.COLS)], 4)
        for row, col in places:
            rows[row][col] = generator.choice([-128, 127, generator.randint(-128, 127)])
        memory = mxu.WeightMemory()
        for mem, addr, data in mxu.block_words(rows, places, slot=9):
            memory.write(mem, addr, data)
        lanes = [generator.randint(-128, 127) for _ in range(mxu.LANES)]
        thresholds = [generator.randint(0, 7) for _ in range(mxu.LANES)]
        exact = [sum(lanes[l] * rows[l][c] for l in range(mxu.LANES)) for c in range(mxu.COLS)]
        assert first_beat_sums(lanes, memory.block(9), thresholds) == exact


def test_int32_wraps():
    assert mxu.wrap32(2**31) == -2**31
    assert mxu.wrap32(-2**31 - 1) == 2**31 - 1

    tile = mxu.Tile()
    weights = block(w0_0=1)
    dense, outliers = mxu.split(vector(l0=1), [7] * mxu.LANES)
    beat = replace(mxu.compact(dense, outliers)[0], row=4)
    tile.accumulators[4][0] = 2**31 - 1
    tile.apply(beat, weights, col_mask=0)
    assert tile.accumulators[4][0] == -2**31

    tile.apply(replace(beat, overwrite=True), weights, col_mask=0)
    assert tile.accumulators[4][0] == 1
