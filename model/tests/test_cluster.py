# =============================================================================
# test_cluster.py  -  jobs, drain, masks, counters and registers
# =============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import mxu_model as mxu

A = mxu.ADDRESS


def random_block(generator, listed=4):
    rows = [[generator.randint(-8, 7) for _ in range(mxu.COLS)] for _ in range(mxu.LANES)]
    places = generator.sample([(r, c) for r in range(mxu.LANES) for c in range(mxu.COLS)], listed)
    for row, col in places:
        rows[row][col] = generator.randint(-128, 127)
    return rows, places


def random_vector(generator, outliers=2):
    lanes = [generator.randint(-8, 7) for _ in range(mxu.LANES)]
    for lane in generator.sample(range(mxu.LANES), outliers):
        lanes[lane] = generator.choice([-128, 127, 100, -9, 8])
    return lanes


def start(cluster, rows, passes, first_slot=0):
    cluster.apb_write(A["JOB"], mxu.job_word(rows, passes, first_slot))
    cluster.apb_write(A["CTRL"], mxu.CTRL_GATE_EN | mxu.CTRL_START)


def dot(lanes, rows, col):
    return sum(lanes[lane] * rows[lane][col] for lane in range(mxu.LANES))


# Jobs and drain

def test_two_pass_job_with_different_blocks():
    generator = random.Random(5)
    cluster = mxu.Cluster()
    blocks = {}
    for tile in range(mxu.TILES):
        for slot in (31, 0):
            blocks[tile, slot] = random_block(generator)
            cluster.load_block(tile, slot, *blocks[tile, slot])

    rows = 3
    start(cluster, rows, passes=2, first_slot=31)
    vectors = [random_vector(generator, outliers=generator.randint(0, 5)) for _ in range(2 * rows)]
    for lanes in vectors:
        cluster.push_vector(lanes)
    results = cluster.take_results()

    assert len(results) == mxu.TILES * rows
    assert [beat.last for beat in results] == [False] * (mxu.TILES * rows - 1) + [True]
    for tile in range(mxu.TILES):
        for row in range(rows):
            expected = [mxu.wrap32(dot(vectors[row], blocks[tile, 31][0], col)
                                   + dot(vectors[rows + row], blocks[tile, 0][0], col))
                        for col in range(mxu.COLS)]
            assert results[tile * rows + row].columns() == expected


def test_pass_zero_overwrites_old_rows():
    generator = random.Random(6)
    cluster = mxu.Cluster()
    for tile in range(mxu.TILES):
        cluster.load_block(tile, 0, *random_block(generator))
    vectors = [random_vector(generator) for _ in range(4)]

    runs = []
    for _ in range(2):
        start(cluster, rows=4, passes=1)
        for lanes in vectors:
            cluster.push_vector(lanes)
        runs.append(cluster.take_results())
    assert runs[0] == runs[1]


def test_masked_tile_and_column():
    generator = random.Random(7)
    cluster = mxu.Cluster()
    for tile in range(mxu.TILES - 1):
        cluster.load_block(tile, 0, *random_block(generator))
    cluster.tiles[5].accumulators[0][0] = 12345

    cluster.apb_write(A["COLMASK0"], 1 << 3 | 1 << (8 * 2 + 0))
    cluster.apb_write(A["COLMASK1"], 0xFF00)
    start(cluster, rows=2, passes=1)
    for _ in range(2):
        cluster.push_vector([100] * mxu.LANES)
    results = cluster.take_results()

    tile5 = results[10:12]
    assert [beat.data for beat in tile5] == [0, 0]
    assert results[-1].last
    assert cluster.tiles[5].accumulators[0][0] == 12345
    assert cluster.tiles[5].memory.unwritten_reads == []
    assert results[0].columns()[3] == 0
    assert results[4].columns()[0] == 0
    assert all(value != 0 for index, value in enumerate(results[0].columns()) if index != 3)


def test_masked_column_keeps_its_accumulator():
    cluster = mxu.Cluster()
    cluster.load_block(1, 0, [[1] * mxu.COLS] * mxu.LANES)
    cluster.tiles[1].accumulators[0][6] = -77
    cluster.apb_write(A["COLMASK0"], 1 << (8 + 6))
    start(cluster, rows=1, passes=1)
    cluster.push_vector([1] * mxu.LANES)
    cluster.take_results()
    assert cluster.tiles[1].accumulators[0] == [32] * 6 + [-77, 32]


def test_vectors_wait_for_a_job_and_start_is_queued():
    cluster = mxu.Cluster()
    for tile in range(mxu.TILES):
        cluster.load_block(tile, 0, [[1] * mxu.COLS] * mxu.LANES)
        cluster.load_block(tile, 1, [[2] * mxu.COLS] * mxu.LANES)

    cluster.push_vector([1] * mxu.LANES)
    assert cluster.take_results() == []

    start(cluster, rows=2, passes=1)
    assert cluster.apb_read(A["STATUS"]) == (mxu.STATUS_BUSY, False)
    cluster.apb_write(A["JOB"], mxu.job_word(1, 1, first_slot=1))
    cluster.apb_write(A["CTRL"], mxu.CTRL_START)
    cluster.apb_write(A["CTRL"], mxu.CTRL_START)
    assert cluster.apb_read(A["STATUS"]) == (mxu.STATUS_BUSY | mxu.STATUS_PENDING, False)

    cluster.push_vector([1] * mxu.LANES)
    first_job = cluster.take_results()
    assert len(first_job) == 12
    assert cluster.apb_read(A["STATUS"]) == (mxu.STATUS_BUSY, False)

    cluster.push_vector([1] * mxu.LANES)
    second_job = cluster.take_results()
    assert [beat.columns()[0] for beat in second_job] == [64] * 6
    assert cluster.apb_read(A["STATUS"]) == (0, False)
    assert len(cluster.jobs) == 2


# Counters and throughput

def test_counters():
    cluster = mxu.Cluster()
    start(cluster, rows=4, passes=1)
    for outliers in (0, 5, 2, 3):
        lanes = [100 if lane < outliers else 0 for lane in range(mxu.LANES)]
        cluster.push_vector(lanes)
    read = {name: cluster.apb_read(A[name])[0] for name in mxu.COUNTERS}
    assert read == {"CNT_VECTORS": 4, "CNT_BEATS": 7, "CNT_OUTLIERS": 10,
                    "CNT_STALLS": 2, "CNT_RESULTS": 24}

    cluster.apb_write(A["CTRL"], mxu.CTRL_CLEAR)
    assert all(cluster.apb_read(A[name]) == (0, False) for name in mxu.COUNTERS)


def test_counters_wrap():
    cluster = mxu.Cluster()
    cluster.registers[A["CNT_RESULTS"]] = mxu.MASK32 - 2
    start(cluster, rows=1, passes=1)
    cluster.push_vector([0] * mxu.LANES)
    assert cluster.apb_read(A["CNT_RESULTS"]) == (3, False)


def test_short_pass_holds():
    cluster = mxu.Cluster()
    start(cluster, rows=8, passes=2)
    for _ in range(16):
        cluster.push_vector([0] * mxu.LANES)
    job = cluster.jobs[-1]
    assert cluster.register("CNT_STALLS") == 4
    assert job.vector_phase_cycles() == 20
    assert job.vectors_per_kcycle() == 800


def test_stall_counter_matches_acceptance_cycles():
    generator = random.Random(8)
    cluster = mxu.Cluster()
    start(cluster, rows=5, passes=4)
    for _ in range(20):
        cluster.push_vector(random_vector(generator, outliers=generator.randint(0, 6)))
    job = cluster.jobs[-1]
    assert cluster.register("CNT_STALLS") == job.stall_cycles()
    assert job.stall_cycles() == job.vector_phase_cycles() - job.vectors


@pytest.mark.parametrize("rows, passes", [(12, 1), (12, 3), (128, 32), (40, 2)])
def test_full_rate_at_n_min(rows, passes):
    job = mxu.JobRecord(rows, passes, 0, (), 0, beats=[1] * (rows * passes))
    assert job.vectors_per_kcycle() == 1000
    assert job.stall_cycles() == 0
    assert mxu.job_rate(passes) == Fraction(passes, passes + 6)
    assert job.job_vectors_per_kcycle() == 1000 * passes // (passes + 6)


def test_one_row_short_of_n_min():
    job = mxu.JobRecord(11, 2, 0, (), 0, beats=[1] * 22)
    assert job.stall_cycles() == 1
    assert job.vectors_per_kcycle() == 956


# Registers

def test_register_reset_values():
    cluster = mxu.Cluster()
    expected = {
        0x000: 0x4D58_5501, 0x004: 0x0000_0100, 0x008: 0, 0x00C: 0,
        0x010: 0x7777_7777, 0x014: 0x7777_7777, 0x018: 0x7777_7777, 0x01C: 0x7777_7777,
        0x020: 0, 0x024: 0, 0x040: 0, 0x044: 0, 0x048: 0, 0x04C: 0, 0x050: 0,
    }
    assert {addr: cluster.apb_read(addr) for addr in expected} == \
        {addr: (value, False) for addr, value in expected.items()}


def test_register_field_masks():
    cluster = mxu.Cluster()
    for name, mask in [("JOB", 0x001F_1F7F), ("THRESH2", 0x7777_7777), ("COLMASK0", 0xFFFF_FFFF),
                       ("COLMASK1", 0x0000_FFFF)]:
        assert cluster.apb_write(A[name], 0xFFFF_FFFF) is False
        assert cluster.apb_read(A[name]) == (mask, False)
    cluster.apb_write(A["CTRL"], 0xFFFF_FFFE)
    assert cluster.apb_read(A["CTRL"]) == (0x100, False)
    cluster.apb_write(A["CTRL"], 0)
    assert cluster.apb_read(A["CTRL"]) == (0, False)


def test_read_only_and_unmapped_addresses():
    cluster = mxu.Cluster()
    assert cluster.apb_write(A["ID"], 0) is False
    assert cluster.apb_write(A["CNT_VECTORS"], 5) is False
    assert cluster.apb_read(A["ID"]) == (0x4D58_5501, False)
    assert cluster.apb_read(A["CNT_VECTORS"]) == (0, False)
    for addr in (0x001, 0x028, 0x03C, 0x054, 0xFFC):
        assert cluster.apb_read(addr) == (0, True)
        assert cluster.apb_write(addr, 0xFFFF_FFFF) is True


def test_threshold_per_lane():
    thresholds = [7] * mxu.LANES
    thresholds[9] = 0
    thresholds[31] = 3
    words = mxu.thresh_words(thresholds)
    assert words == [0x7777_7777, 0x7777_7707, 0x7777_7777, 0x3777_7777]

    cluster = mxu.Cluster()
    for index, word in enumerate(words):
        cluster.apb_write(A[f"THRESH{index}"], word)
    start(cluster, rows=1, passes=1)
    lanes = [0] * mxu.LANES
    lanes[9] = 1
    lanes[31] = 4
    lanes[0] = 7
    cluster.push_vector(lanes)
    assert cluster.register("CNT_OUTLIERS") == 2


def test_thresholds_sampled_at_job_start():
    cluster = mxu.Cluster()
    cluster.load_block(0, 0, [[1] * mxu.COLS] * mxu.LANES)
    cluster.apb_write(A["THRESH0"], 0)
    start(cluster, rows=1, passes=1)
    cluster.apb_write(A["THRESH0"], 0x7777_7777)
    cluster.push_vector([5] * mxu.LANES)
    assert cluster.register("CNT_OUTLIERS") == 8
    assert cluster.take_results()[0].columns()[0] == 160


def test_core_reset_keeps_memories():
    cluster = mxu.Cluster()
    cluster.load_block(0, 0, [[3] * mxu.COLS] * mxu.LANES)
    cluster.apb_write(A["JOB"], 0x55)
    start(cluster, rows=2, passes=1)
    cluster.push_vector([1] * mxu.LANES)
    cluster.reset()
    assert cluster.apb_read(A["JOB"]) == (0, False)
    assert cluster.apb_read(A["STATUS"]) == (0, False)
    assert cluster.apb_read(A["CNT_VECTORS"]) == (0, False)
    assert cluster.tiles[0].memory.block(0).weights[0][0] == 3
