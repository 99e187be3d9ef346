import csv
import importlib.util
import pathlib

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "hold_cost.py"
spec = importlib.util.spec_from_file_location("hold_cost", SCRIPT)
hold_cost = importlib.util.module_from_spec(spec)
spec.loader.exec_module(hold_cost)

# A slice of one tap: two leaves under one stand-in, three flops on one chain, one delay cell
# on the hop between the two flops of the first leaf.
INSTANCES = [
    ("clk_trunk_root", "BUFx16f_ASAP7_75t_SL", {"A": "core_clk"}, {"Y": "trunk"}),
    ("clk_tap_0", "BUFx12f_ASAP7_75t_SL", {"A": "trunk"}, {"Y": "tap"}),
    ("clk_stand_in_0_0", "BUFx4f_ASAP7_75t_SL", {"A": "tap"}, {"Y": "stand_in"}),
    ("clk_stand_in_0_0_0_leaf0", "BUFx4f_ASAP7_75t_SL", {"A": "stand_in"}, {"Y": "leaf0"}),
    ("clk_stand_in_0_0_0_leaf1", "BUFx4f_ASAP7_75t_SL", {"A": "stand_in"}, {"Y": "leaf1"}),
    ("first", "SDFHx1_ASAP7_75t_L", {"CLK": "leaf0", "SI": "scan_in", "D": "data", "SE": "scan_en"}, {"QN": "first_q"}),
    ("hold1", "HB1xp67_ASAP7_75t_R", {"A": "first_q"}, {"Y": "held"}),
    ("second", "SDFHx1_ASAP7_75t_L", {"CLK": "leaf0", "SI": "held", "D": "data", "SE": "scan_en"}, {"QN": "second_q"}),
    ("third", "SDFHx1_ASAP7_75t_L", {"CLK": "leaf1", "SI": "second_q", "D": "data", "SE": "scan_en"}, {"QN": "scan_out"}),
]
PORTS = [("core_clk", "INPUT"), ("scan_in", "INPUT"), ("data", "INPUT"), ("scan_en", "INPUT"), ("scan_out", "OUTPUT")]
SLACK = {"first/SI": 40.0, "second/SI": 16.0, "third/SI": 30.0, "first/D": 50.0, "second/D": 50.0, "third/D": 50.0}
POWER_MW = {"clk_tap_0": 1.0, "clk_stand_in_0_0_0_leaf0": 0.5, "hold1": 0.25, "first": 2.0, "second": 2.0, "third": 2.0}


def write_layout(path, instances, with_pins=True):
    with open(path, "w") as out:
        for name, master, inputs, outputs in instances:
            sequential = 1 if master.startswith("SDF") else 0
            out.write(f"inst\t{name}\t{master}\tCORE\t{sequential}\n")
            if not with_pins:
                continue
            for pin, net in inputs.items():
                out.write(f"pin\t{name}\t{pin}\tINPUT\t{net}\n")
            for pin, net in outputs.items():
                out.write(f"pin\t{name}\t{pin}\tOUTPUT\t{net}\n")
        if with_pins:
            for name, direction in PORTS:
                out.write(f"port\t{name}\t{direction}\t{name}\n")


def write_signoff(folder, slack, power):
    for mode in hold_cost.MODES:
        for corner in hold_cost.CORNERS:
            timing = folder / "timing" / mode / corner
            timing.mkdir(parents=True)
            with open(timing / "sta.tsv", "w") as out:
                for endpoint, value in slack.items():
                    shifted = value + (2.0 if mode == "shift" else 0.0) + {"SS": 20.0, "TT": 10.0, "FF": 0.0}[corner]
                    out.write(f"slack\tmin\thold\t0\t{shifted / 1000.0}\t{endpoint}\t-\n")
    (folder / "power").mkdir()
    with open(folder / "power" / "instances.tsv", "w") as out:
        writer = csv.writer(out, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        for name, master, inputs, outputs in INSTANCES:
            total = power.get(name, 0.0) / 1000.0
            writer.writerow([name, master, total * 0.75, total * 0.25, 0.0, total])


def arguments(folder, total_mw=7.75):
    return ["--final", str(folder / "final.tsv"), "--stage", f"place={folder / 'place.tsv'}",
            "--stage", f"tree={folder / 'tree.tsv'}", "--log", f"tree={folder / 'tree.log'}",
            "--signoff", str(folder / "signoff"), "--power-total", str(total_mw), "--out", str(folder / "out")]


@pytest.fixture
def design(tmp_path):
    write_layout(tmp_path / "final.tsv", INSTANCES)
    write_layout(tmp_path / "place.tsv", [item for item in INSTANCES if item[0] != "hold1"], with_pins=False)
    write_layout(tmp_path / "tree.tsv", INSTANCES, with_pins=False)
    (tmp_path / "tree.log").write_text("read shift.sdc\n[INFO RSZ-0032] Inserted 1 hold buffers.\n")
    write_signoff(tmp_path / "signoff", SLACK, POWER_MW)
    return tmp_path


def read_rows(path):
    with open(path) as lines:
        return list(csv.DictReader(lines, delimiter="\t"))


def test_delay_cell_on_a_same_leaf_hop(design):
    assert hold_cost.main(arguments(design)) == 0
    rows = read_rows(design / "out" / "delay_cells.tsv")
    assert len(rows) == 1
    assert rows[0]["class"] == "scan hop: same leaf net"
    assert rows[0]["first_stage"] == "tree"
    assert rows[0]["repair_run"] == "tree shift 1"
    assert rows[0]["binding"] == "func FF"
    assert rows[0]["endpoint"] == "second/SI"
    classes = {row["class"]: row for row in read_rows(design / "out" / "delay_cells_by_class.tsv")}
    assert classes["scan hop: same leaf net"]["scan hops"] == "1"
    assert classes["scan hop: different leaves of one level-1 cell"]["scan hops"] == "1"
    assert classes["from a scan input port"]["scan hops"] == "1"


def test_power_groups(design):
    assert hold_cost.main(arguments(design)) == 0
    groups = {row["group"]: row for row in read_rows(design / "out" / "power_by_group.tsv")}
    assert groups["clock: taps"]["total_mw"] == "1.000"
    assert groups["clock: leaves"]["total_mw"] == "0.500"
    assert groups["delay cells"]["total_mw"] == "0.250"
    assert groups["flops"]["total_mw"] == "6.000"


def test_fails_on_a_delay_cell_that_feeds_nothing(design, capsys):
    cut = [(name, master, inputs, {} if name == "hold1" else outputs) for name, master, inputs, outputs in INSTANCES]
    write_layout(design / "final.tsv", cut)
    assert hold_cost.main(arguments(design)) == 1
    assert "hold1 feeds no endpoint" in capsys.readouterr().err


def test_fails_on_a_power_total_that_does_not_match(design, capsys):
    assert hold_cost.main(arguments(design, total_mw=8.0)) == 1
    assert "power sums to 7.750 mW" in capsys.readouterr().err


def test_fails_on_a_missing_power_row(design, capsys):
    path = design / "signoff" / "power" / "instances.tsv"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(line for line in lines if not line.startswith("hold1\t")))
    assert hold_cost.main(arguments(design, total_mw=7.5)) == 1
    assert "1 instances of the layout have no row" in capsys.readouterr().err


def test_fails_on_a_missing_timing_view(design, capsys):
    (design / "signoff" / "timing" / "shift" / "FF" / "sta.tsv").unlink()
    assert hold_cost.main(arguments(design)) == 1
    assert "missing timing dump" in capsys.readouterr().err


def test_fails_on_a_clock_path_through_logic(design, capsys):
    changed = [(name, "NAND2xp33_ASAP7_75t_R" if name == "clk_stand_in_0_0" else master, inputs, outputs)
               for name, master, inputs, outputs in INSTANCES]
    write_layout(design / "final.tsv", changed)
    assert hold_cost.main(arguments(design)) == 1
    assert "not a buffer, gate or clock mux" in capsys.readouterr().err
