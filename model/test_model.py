"""Reference model checks"""

import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import merge_model as mm  # noqa: E402
import tiles as tt  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class RandomReference:
    """Seeded 10-bit picture of 256x256 samples, padded at its edges"""

    def __init__(self, seed=7):
        self.samples = np.random.default_rng(seed).integers(0, 1024, size=(256, 256))

    def block(self, lst, ref, x, y, width, height):
        xs = np.clip(np.arange(x, x + width), 0, 255)
        ys = np.clip(np.arange(y, y + height), 0, 255)
        return self.samples[np.ix_(ys, xs)]


def motion(mvx, mvy=0, ref=0, direction=1):
    return mm.Motion(mv0x=mvx, mv0y=mvy, ref0=ref, dir=direction)


def kinds(entries):
    return [kind for _, kind in entries]


def test_filter_rows_sum_to_64():
    for phase, row in enumerate(mm.FILTER):
        print(f"phase {phase}: taps sum to {row.sum()}")
        assert row.sum() == 64


@pytest.mark.parametrize("mvx, mvy", [(0, 0), (32, -48), (-16, 16), (-160, 96)])
def test_integer_phase_gives_shifted_reference(mvx, mvy):
    reference = RandomReference()
    p = mm.predict_list(reference, 0, 0, 64, 80, 16, mvx, mvy)
    expected = reference.block(0, 0, 64 + mvx // 16, 80 + mvy // 16, 16, 16)
    assert np.array_equal(p, expected << 4)
    assert np.array_equal(mm.predict(reference, motion(mvx, mvy), 64, 80, 16), expected)


def test_pairwise_rounds_negative_odd_sums_toward_zero():
    cases = [(-3, 0, -1), (-1, 0, 0), (-5, 2, -1), (-7, 2, -2), (3, 0, 1), (1, 0, 0), (4, 2, 3), (-4, -2, -3)]
    for a, b, expected in cases:
        assert mm.average(a, b) == expected, f"average({a}, {b})"
    first = mm.Motion(mv0x=-3, mv0y=5, mv1x=7, mv1y=-9, ref0=1, ref1=0, dir=3)
    second = mm.Motion(mv0x=0, mv0y=-2, ref0=0, dir=1)
    assert mm.pairwise_candidate(first, second) == mm.Motion(mv0x=-1, mv0y=1, mv1x=7, mv1y=-9, ref0=1, ref1=0,
                                                             dir=3)


def test_temporal_scaling_rounds_and_clips():
    config = mm.Config()
    config.write(mm.SCALE_L0, 171)
    config.write(mm.SCALE_L1, -128 & 0x1FFF)
    candidate = mm.temporal_candidate(config, motion(3, -3))
    # 171 * 3 = 513 and (513 + 127) >> 8 = 2; -128 * 3 = -384 and (384 + 127) >> 8 = 1
    assert candidate == mm.Motion(mv0x=2, mv0y=-2, mv1x=-1, mv1y=1, dir=3)
    config.write(mm.SCALE_L0, 4095)
    assert mm.temporal_candidate(config, motion(32000, -32000)).vector(0) == (32767, -32768)


def test_a1_equal_to_b1_is_pruned():
    config = mm.Config()
    spatial = {"B1": motion(16), "A1": motion(16), "B0": motion(48)}
    entries = mm.merge_list(config, spatial, None, [])
    assert kinds(entries)[:2] == ["B1", "B0"]
    assert "A1" not in kinds(entries)


def test_b2_skipped_with_four_spatial_entries():
    config = mm.Config()
    spatial = {"B1": motion(16), "A1": motion(32), "B0": motion(48), "A0": motion(64), "B2": motion(80)}
    assert kinds(mm.merge_list(config, spatial, None, []))[:5] == ["B1", "A1", "B0", "A0", "pairwise"]
    del spatial["A0"]
    assert kinds(mm.merge_list(config, spatial, None, []))[:4] == ["B1", "A1", "B0", "B2"]


def test_zero_candidates_use_the_smaller_count():
    config = mm.Config()
    config.write(mm.REF_CONFIG, 0x16)
    refs = [entry.ref0 for entry, _ in mm.merge_list(config, {}, None, [])]
    assert refs == [0, 1, 0, 0, 0, 0]


def test_history_removes_identical_entry():
    table = []
    for value in range(5):
        mm.update_history(table, motion(16 * value))
    mm.update_history(table, motion(32))
    assert table == [motion(0), motion(16), motion(48), motion(64), motion(32)]
    mm.update_history(table, motion(80))
    assert table == [motion(16), motion(48), motion(64), motion(32), motion(80)]


def test_corner_store_serves_both_b2_of_the_32x32_plane():
    nobody = mm.Motion()
    externals = mm.Externals([nobody] * 8, [nobody] * 8, nobody, nobody)
    store = mm.NeighbourStore(4)
    winners = {}
    corners = {}
    for cu in mm.ctu_units():
        if cu.size != 32:
            continue
        corners[(cu.cx, cu.cy)] = mm.spatial_neighbours(cu, externals, store).get("B2")
        winners[(cu.cx, cu.cy)] = motion(16 * cu.number + 1)
        store.write(cu.cx, cu.cy, winners[(cu.cx, cu.cy)])
    assert corners[(1, 3)] == winners[(0, 2)]
    assert corners[(2, 2)] == winners[(1, 1)]


def test_bottom_ctu_evaluates_68_cus():
    config = mm.Config()
    units = mm.evaluated_units(config, 10, 16)
    assert len(units) == 68
    assert sum(1 for cu in units if cu.size == 32) == 12

    # Run the CTU through the engine: every result keeps its CU number
    records = [10 | 16 << 8]
    records += [mm.KIND_LEFT << 93] * 8 + [mm.KIND_ABOVE << 93] * 8
    records += [mm.KIND_ABOVE_RIGHT << 93, mm.KIND_ABOVE_LEFT << 93]
    records += [mm.KIND_COLLOCATED << 93] * 68
    beats = [0] * sum(cu.size * cu.size // 2 for cu in units)
    engine = mm.MergeEngine(RandomReference(), config)
    numbers = [report.result >> 16 & 0x7F for report in engine.run(records, beats)]
    assert numbers == [cu.number for cu in units]
    assert not {50, 55, 70, 75} & set(numbers)
    assert not engine.order_error


def test_tile_identifier_holds_rows_past_511():
    for fields in [(1, 2, -3, 545), (0, 3, 511, -2048), (1, 0, -512, 2047)]:
        tile = mm.tile_key(*fields)
        assert tile >> 25 == 0
        assert mm.tile_fields(tile) == fields


def test_column_zero_header_drops_every_tile():
    nobody = mm.Motion()
    externals = mm.Externals([nobody] * 8, [nobody] * 8, nobody, nobody)
    engine = mm.MergeEngine(RandomReference())
    engine.start_ctu(0)
    report = engine.evaluate(0, 0, mm.ctu_units()[0], externals, motion(40, -24), np.zeros((32, 32), dtype=np.int64))
    assert report.drop
    tracker = tt.TileTracker()
    first = tracker.process(report).misses
    assert sum(first) > 0
    assert tracker.process(replace(report, drop=False)).misses == [0] * tt.LANES
    assert tracker.process(report).misses == first


@pytest.mark.parametrize("name", ["workload", "bottom", "small", "storm", "zero", "select", "column", "filter",
                                  "history", "picture", "reach", "wide", "tall", "resident"])
def test_committed_case_reproduces(name):
    folder = CASES / name
    if not folder.is_dir():
        pytest.skip(f"{folder} not generated")
    assert mm.check_case(folder)
