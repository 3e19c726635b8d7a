import csv
import random
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gds_layers.py"
sys.path.insert(0, str(ROOT / "scripts"))
import gds_layers  # noqa: E402

ACTIV = (1, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
UNKNOWN = (8, 99)


# LAYOUT BUILDERS
def block(changes=None):
    """A small block: a cell with Activ and Metal1 placed twice, a via cell and top-level routing."""
    changes = changes or {}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("zel")
    inverter = layout.create_cell("sg13g2_inv_1")
    via = layout.create_cell("via_m1_m2")

    inverter.shapes(layout.layer(*ACTIV)).insert(changes.get("activ_in_cell", db.Box(100, 200, 900, 1400)))
    inverter.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 1000, 160))
    inverter.shapes(layout.layer(*METAL1)).insert(db.Box(0, 3620, 1000, 3780))
    via.shapes(layout.layer(*METAL1)).insert(db.Box(-100, -100, 100, 100))
    via.shapes(layout.layer(*VIA1)).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layout.layer(*METAL2)).insert(db.Box(-100, -100, 100, 100))

    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), changes.get("second_place", db.Trans(2000, 0))))
    for x in changes.get("vias", [500, 2500]):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 2000)))
    route = db.Path([db.Point(500, 2000), db.Point(2500, 2000)], 200)
    top.shapes(layout.layer(*METAL2)).insert(changes.get("metal2", route))
    top.shapes(layout.layer(*METAL1_TEXT)).insert(db.Text(changes.get("label", "VDD"), db.Trans(500, 3700)))
    if "activ_in_top" in changes:
        top.shapes(layout.layer(*ACTIV)).insert(changes["activ_in_top"])
    if "unknown" in changes:
        top.shapes(layout.layer(*UNKNOWN)).insert(changes["unknown"])
    return layout


def write(layout, path):
    layout.write(str(path))
    return path


def run(tmp_path, layout_a, layout_b, top="zel"):
    path_a = write(layout_a, tmp_path / "a.gds")
    path_b = write(layout_b, tmp_path / "b.gds")
    report = tmp_path / "layers.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), str(path_a), str(path_b), top, str(report)],
                            capture_output=True, text=True, timeout=120)
    rows = list(csv.DictReader(open(report))) if report.is_file() else []
    return result, rows


def changed(rows):
    return {row["name"] for row in rows if row["changed"] == "yes"}


def row_of(rows, name):
    return next(row for row in rows if row["name"] == name)


# METAL-ONLY CHANGES
def test_identical_files_pass(tmp_path):
    result, rows = run(tmp_path, block(), block())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS: no layer changed" in result.stdout
    assert changed(rows) == set()
    listed = {row["name"] for row in rows}
    assert listed == {"Activ.drawing", "Metal1.drawing", "Metal1.text", "Via1.drawing", "Metal2.drawing"}
    assert row_of(rows, "Metal1.drawing")["flat_shapes_a"] == "6"


def test_metal2_shape_passes(tmp_path):
    moved = db.Path([db.Point(500, 2000), db.Point(2500, 2000)], 240)
    result, rows = run(tmp_path, block(), block({"metal2": moved}))
    assert result.returncode == 0, result.stdout
    assert changed(rows) == {"Metal2.drawing"}
    metal2 = row_of(rows, "Metal2.drawing")
    assert (metal2["shapes_removed"], metal2["shapes_added"], metal2["cells_changed"]) == ("1", "1", "1")
    assert "only metal and via layers changed" in result.stdout


def test_added_via1_cut_passes(tmp_path):
    result, rows = run(tmp_path, block(), block({"vias": [500, 1500, 2500]}))
    assert result.returncode == 0, result.stdout
    assert changed(rows) == {"Via1.drawing", "Metal1.drawing", "Metal2.drawing"}
    assert row_of(rows, "Via1.drawing")["instances_added"] == "1"
    assert row_of(rows, "Via1.drawing")["flat_shapes_b"] == "3"


def test_label_change_passes(tmp_path):
    result, rows = run(tmp_path, block(), block({"label": "VSS"}))
    assert result.returncode == 0, result.stdout
    assert changed(rows) == {"Metal1.text"}


# BASE LAYER CHANGES
def test_activ_shape_fails(tmp_path):
    result, rows = run(tmp_path, block({"activ_in_top": db.Box(0, 0, 500, 500)}),
                       block({"activ_in_top": db.Box(0, 0, 500, 600)}))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "Activ.drawing (1/0)" in result.stdout
    assert changed(rows) == {"Activ.drawing"}


def test_moved_instance_fails(tmp_path):
    result, rows = run(tmp_path, block(), block({"second_place": db.Trans(2400, 0)}))
    assert result.returncode == 1
    assert changed(rows) == {"Activ.drawing", "Metal1.drawing"}
    assert "changed Activ.drawing (1/0)" in result.stdout and "changed Metal1.drawing (8/0)" in result.stdout
    failure = next(line for line in result.stdout.splitlines() if line.startswith("FAIL"))
    assert "Activ.drawing" in failure and "Metal1" not in failure
    for name in ("Activ.drawing", "Metal1.drawing"):
        assert (row_of(rows, name)["instances_removed"], row_of(rows, name)["instances_added"]) == ("1", "1")


def test_changed_cell_definition_fails(tmp_path):
    result, rows = run(tmp_path, block(), block({"activ_in_cell": db.Box(100, 200, 900, 1500)}))
    assert result.returncode == 1
    assert changed(rows) == {"Activ.drawing"}
    activ = row_of(rows, "Activ.drawing")
    assert (activ["cells_changed"], activ["shapes_removed"], activ["shapes_added"]) == ("1", "1", "1")
    assert activ["flat_shapes_b"] == "2"


def test_unknown_layer_fails(tmp_path):
    assert UNKNOWN not in gds_layers.read_layer_table(gds_layers.LAYER_TABLE)
    result, rows = run(tmp_path, block(), block({"unknown": db.Box(0, 0, 100, 100)}))
    assert result.returncode == 1
    assert "unknown (8/99)" in result.stdout
    assert row_of(rows, "unknown")["metal_only"] == "no"


def test_unknown_layer_unchanged_passes(tmp_path):
    extra = {"unknown": db.Box(0, 0, 100, 100)}
    result, rows = run(tmp_path, block(extra), block(extra))
    assert result.returncode == 0, result.stdout
    assert row_of(rows, "unknown")["changed"] == "no"


# HIERARCHY
def test_renamed_cell_is_unchanged(tmp_path):
    renamed = block()
    renamed.rename_cell(renamed.cell("sg13g2_inv_1").cell_index(), "inverter_copy")
    result, rows = run(tmp_path, block(), renamed)
    assert result.returncode == 0, result.stdout
    assert changed(rows) == set()


def test_cell_outside_top_is_ignored(tmp_path):
    spare = block()
    loose = spare.create_cell("unplaced")
    loose.shapes(spare.layer(*ACTIV)).insert(db.Box(0, 0, 100, 100))
    result, rows = run(tmp_path, block(), spare)
    assert result.returncode == 0, result.stdout
    assert changed(rows) == set()


def test_moved_instance_two_levels_down_fails(tmp_path):
    def nested(offset):
        layout = block()
        group = layout.create_cell("group")
        group.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans(offset, 5000)))
        layout.cell("zel").insert(db.CellInstArray(group.cell_index(), db.Trans(0, 0)))
        return layout

    result, rows = run(tmp_path, nested(0), nested(480))
    assert result.returncode == 1
    assert changed(rows) == {"Activ.drawing", "Metal1.drawing"}


def test_array_split_reports_a_change(tmp_path):
    def placed(as_array):
        layout = db.Layout()
        top = layout.create_cell("zel")
        cell = layout.create_cell("strap")
        cell.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 100, 1000))
        if as_array:
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(), db.Vector(500, 0), db.Vector(0, 0), 2, 1))
        else:
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(500, 0)))
        return layout

    # Equal flattened content, reported as a change by design
    result, rows = run(tmp_path, placed(True), placed(False))
    assert result.returncode == 0, result.stdout
    assert changed(rows) == {"Metal1.drawing"}


def test_array_pitch_change_is_found(tmp_path):
    def vias(pitch):
        layout = block()
        via = layout.cell("via_m1_m2").cell_index()
        array = db.CellInstArray(via, db.Trans(0, 6000), db.Vector(pitch, 0), db.Vector(0, 400), 4, 2)
        layout.cell("zel").insert(array)
        return layout

    result, rows = run(tmp_path, vias(500), vias(600))
    assert result.returncode == 0, result.stdout
    assert changed(rows) == {"Metal1.drawing", "Via1.drawing", "Metal2.drawing"}
    assert row_of(rows, "Via1.drawing")["flat_shapes_b"] == "10"


def test_placement_key_keeps_full_magnification():
    layout = db.Layout()
    top = layout.create_cell("zel")
    child = layout.create_cell("strap")
    exact = top.insert(db.CellInstArray(child.cell_index(), db.ICplxTrans(1.0, 0, False, 0, 0)))
    scaled = top.insert(db.CellInstArray(child.cell_index(), db.ICplxTrans(1.0000000001, 0, False, 0, 0)))
    assert str(exact.cplx_trans) == str(scaled.cplx_trans)
    assert gds_layers.placement_key(exact) != gds_layers.placement_key(scaled)


# INPUT ERRORS
def test_missing_top_cell_fails(tmp_path):
    result, rows = run(tmp_path, block(), block(), top="zel_top")
    assert result.returncode == 2
    assert "has no cell zel_top" in result.stdout
    assert rows == []


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.gds"), str(tmp_path / "none.gds"),
                             "zel", str(tmp_path / "layers.csv")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "is missing" in result.stdout


def test_unreadable_file_fails(tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(bytes(range(256)) * 4)
    good = write(block(), tmp_path / "a.gds")
    result = subprocess.run([sys.executable, str(SCRIPT), str(good), str(broken), "zel", str(tmp_path / "layers.csv")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "cannot read" in result.stdout
    assert not (tmp_path / "layers.csv").exists()


def test_layer_table_must_match_the_kit(tmp_path):
    table = tmp_path / "layers.lyp"
    table.write_text("<layer-properties><properties><name>Activ.drawing</name><source>8/0</source></properties>"
                     "</layer-properties>")
    with pytest.raises(gds_layers.CompareError, match="names layer 8 Activ.drawing, not Metal1"):
        gds_layers.read_layer_table(table)
    with pytest.raises(gds_layers.CompareError, match="is missing"):
        gds_layers.read_layer_table(tmp_path / "none.lyp")


def test_kit_layer_table_is_read():
    names = gds_layers.read_layer_table(gds_layers.LAYER_TABLE)
    assert names[ACTIV] == "Activ.drawing"
    assert names[VIA1] == "Via1.drawing"
    assert names[(134, 0)] == "TopMetal2.drawing"


# FLATTENED CONTENT AGAINST THE METHOD
def random_hierarchy(seed):
    rng = random.Random(seed)
    layout = db.Layout()
    top = layout.create_cell("zel")
    leaves = [layout.create_cell(f"leaf{index}") for index in range(3)]
    middle = layout.create_cell("middle")
    layers = [layout.layer(*pair) for pair in (ACTIV, METAL1, METAL2)]
    for leaf in leaves:
        for _ in range(rng.randint(1, 3)):
            x, y = rng.randint(0, 20) * 10, rng.randint(0, 20) * 10
            leaf.shapes(rng.choice(layers)).insert(db.Box(x, y, x + 50, y + 80))
    for _ in range(3):
        place = db.Trans(rng.randint(0, 3), False, rng.randint(0, 9) * 100, 0)
        middle.insert(db.CellInstArray(rng.choice(leaves).cell_index(), place))
    for _ in range(4):
        child = rng.choice(leaves + [middle])
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(rng.randint(0, 9) * 300, rng.randint(0, 9) * 300)))
    top.shapes(rng.choice(layers)).insert(db.Box(0, 0, 40, 40))
    return layout


def mutate(layout, seed):
    rng = random.Random(seed)
    choice = rng.randint(0, 2)
    cell = layout.cell(rng.choice(["leaf0", "leaf1", "leaf2", "middle", "zel"]))
    instances = list(cell.each_inst())
    if choice == 0 or not instances:
        x = rng.randint(0, 20) * 10
        cell.shapes(layout.layer(*rng.choice((ACTIV, METAL1, METAL2)))).insert(db.Box(x, x, x + 30, x + 30))
    elif choice == 1:
        instances[0].transform(db.Trans(rng.choice([0, 10, 300]), 0))
    else:
        instances[0].delete()


def flattened(layout, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return Counter()
    shapes = db.RecursiveShapeIterator(layout, layout.cell("zel"), index)
    found = Counter()
    while not shapes.at_end():
        found[str(shapes.shape().polygon.transformed(shapes.trans()))] += 1
        shapes.next()
    return found


def test_flattened_change_is_never_missed(tmp_path):
    names = {ACTIV: "Activ.drawing", METAL1: "Metal1.drawing", METAL2: "Metal2.drawing"}
    differing = 0
    for seed in range(20):
        layout_a = random_hierarchy(seed)
        layout_b = random_hierarchy(seed)
        mutate(layout_b, seed + 1000)
        result, rows = run(tmp_path, layout_a, layout_b)
        assert result.returncode in (0, 1), result.stdout
        for pair, name in names.items():
            if flattened(layout_a, pair) != flattened(layout_b, pair):
                differing += 1
                assert name in changed(rows), f"seed {seed}: {name} differs after flattening"
        assert (result.returncode == 1) == ("Activ.drawing" in changed(rows))

    # The mutations must change flattened content in most cases, or the test proves little.
    assert differing >= 10
