import functools
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from zel import accuracy, lane  # noqa: E402
from zel.formats import round_shift  # noqa: E402

COMMITTED = ROOT / "doc" / "spec" / "accuracy.rst"


@functools.lru_cache(maxsize=None)
def sweep():
    return tuple(accuracy.edge_sweep())


def test_committed_tables_equal_a_fresh_run():
    assert COMMITTED.read_text() == accuracy.report(list(sweep())), \
        "doc/spec/accuracy.rst differs from python3 -m zel.accuracy"


def test_a_changed_figure_is_seen():
    edges = list(sweep())
    index = next(i for i, edge in enumerate(edges) if 1.0 <= edge[0] < 1.25)
    distance, position, *rest = edges[index]
    edges[index] = (distance, position + 0.05, *rest)
    assert COMMITTED.read_text() != accuracy.report(edges)


def test_position_properties():
    """The figures that the Edge solver chapter states in its text."""
    rows = accuracy.distance_table(list(sweep()))
    assert accuracy.within(rows, 0.1) == 1.25
    by_bin = {(low, high): worst for low, high, worst, *_ in rows}
    assert round(by_bin[(2.25, 2.5)], 2) == 0.28
    assert max(worst for low, high, worst, *_ in rows if high <= 1.0) < 0.075
    angles = {(low, high): angle for low, high, _, _, angle, *_ in rows}
    assert max(angle for (low, high), angle in angles.items() if high <= 2.0) < 1.0
    assert angles[(2.0, 2.25)] > 1.0


def test_table_properties():
    errors = accuracy.table_errors()
    assert max(high for _, high in errors[:46]) < 0.0013
    assert max(high for _, high in errors[:58]) < 0.011
    assert round(100 * errors[62][1]) == 24
    assert min(low for low, _ in errors) > -0.001
    # ideal edges up to 3 pixels never reach the table's steep end
    assert max(edge[4] for edge in sweep()) <= 46


def test_step_factor_is_the_solver_s():
    for distance in range(0, lane.DISTANCE_ONE + 1, 3):
        factor = accuracy.step_factor(distance)
        for magnitude in (7, 1000, 123457, 330000):
            expected = min(round_shift(round_shift(magnitude, 3) * factor, 16), 1023)
            assert lane.step_height(magnitude, distance) == expected
            assert lane.step_height(magnitude, -distance) == expected
