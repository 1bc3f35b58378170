import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan as cf

CASE = ROOT / "tests" / "cases" / "spare_bad"

EAST_CELLS = """    - spare_east_inv_0 INVx1_ASAP7_75t_R + PLACED ( 68000 19980 ) N ;
    - spare_east_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 68432 19980 ) N ;
    - spare_east_ff_rxclk0_0 SDFHx1_ASAP7_75t_R + PLACED ( 69026 19980 ) N ;
    - spare_east_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 69000 20250 ) FS ;
    - spare_east_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 70512 20250 ) FS ;
END COMPONENTS"""

EAST_NETS = """    - spare_east_tie_0_lo ( spare_east_tie_0 L ) ( spare_east_inv_0 A ) ( spare_east_nand2_0 A ) ( spare_east_ff_rxclk0_0 D ) ( spare_east_ff_rxclk0_0 SI ) + USE SIGNAL ;
    - spare_east_tie_1_lo ( spare_east_tie_1 L ) ( spare_east_nand2_0 B ) ( spare_east_ff_rxclk0_0 SE ) ( spare_east_ff_rxclk0_0 CLK ) + USE SIGNAL ;
END NETS"""


# CELL VIEWS
# A few cells stand in for the platform's views, so the test needs no PDK.
def small_library():
    library = cf.Library()
    cells = {
        "INVx1_ASAP7_75t_R": (0.162, {"A"}, {"Y": "!A"}),
        "NAND2x1_ASAP7_75t_R": (0.324, {"A", "B"}, {"Y": "!(A B)"}),
        "TIELOx1_ASAP7_75t_R": (0.162, set(), {"L": "0"}),
        "SDFHx1_ASAP7_75t_R": (1.35, {"D", "SI", "SE", "CLK"}, {"QN": ""}),
    }
    for cell, (width, inputs, outputs) in cells.items():
        library.size[cell] = (width, 0.27)
        library.inputs[cell] = set(inputs)
        library.outputs[cell] = set(outputs)
        for pin, function in outputs.items():
            library.functions[(cell, pin)] = function
    library.sequential.add("SDFHx1_ASAP7_75t_R")
    library.clock_pins["SDFHx1_ASAP7_75t_R"] = {"CLK"}
    return library


def good_layout():
    text = (CASE / "rha.def").read_text()
    text = text.replace("END COMPONENTS", EAST_CELLS).replace("END NETS", EAST_NETS)
    return text.replace("( spare_west_tie_1 L )", "( spare_west_tie_1 L ) ( spare_west_nand2_0 B )")


def good_plan():
    return (CASE / "spares.toml").read_text().replace("distance_bound_um = 40.0", "distance_bound_um = 60.0")


def run(tmp_path, capsys, layout_text, plan_text, spares=True):
    (tmp_path / "rha.def").write_text(layout_text)
    (tmp_path / "spares.toml").write_text(plan_text)
    library = small_library()
    layout = cf.Layout(str(tmp_path / "rha.def"))
    netlist = cf.Netlist(layout, library)
    report = cf.Report()
    if not spares:
        cf.check_scan(report, layout, library, netlist)
    else:
        plan = cf.SparePlan(str(tmp_path / "spares.toml"))
        found, strays = cf.find_spares(layout, plan)
        cf.check_scan(report, layout, library, netlist, found)
        cf.check_spares(report, layout, library, netlist, plan, found, strays)
    lines = capsys.readouterr().out.splitlines()
    return {line.split(":")[0].split(" ", 1)[1]: line for line in lines if line.startswith(("PASS ", "FAIL "))}


def failed(results):
    return sorted(name for name, line in results.items() if line.startswith("FAIL"))


# GOOD LAYOUT
def test_good_layout_passes(tmp_path, capsys):
    results = run(tmp_path, capsys, good_layout(), good_plan())
    assert failed(results) == []
    assert {"spare scan", "spare count", "spare placement", "spare ties", "spare outputs", "spare distance"} <= set(results)


def test_without_plan_the_spare_flops_break_the_scan_check(tmp_path, capsys):
    results = run(tmp_path, capsys, good_layout(), good_plan(), spares=False)
    assert "spare scan" not in results
    assert "scan flops on no chain" in results["scan chains"]


# PLANTED FAULTS
def test_committed_case(tmp_path, capsys):
    results = run(tmp_path, capsys, (CASE / "rha.def").read_text(), (CASE / "spares.toml").read_text())
    assert failed(results) == sorted((CASE / "expected").read_text().splitlines())
    assert "island east missing" in results["spare count"]
    assert "spare_west_nand2_0 B floating" in results["spare ties"]


def test_missing_bound_fails(tmp_path, capsys):
    plan = "\n".join(line for line in good_plan().splitlines() if not line.startswith("distance_bound_um"))
    results = run(tmp_path, capsys, good_layout(), plan)
    assert failed(results) == ["spare distance"]
    assert "sets no distance_bound_um" in results["spare distance"]


def test_spare_outside_its_island(tmp_path, capsys):
    layout = good_layout().replace("spare_west_inv_0 INVx1_ASAP7_75t_R + PLACED ( 18000 ",
                                   "spare_west_inv_0 INVx1_ASAP7_75t_R + PLACED ( 16000 ")
    results = run(tmp_path, capsys, layout, good_plan())
    assert failed(results) == ["spare placement"]


def test_tie_of_another_island(tmp_path, capsys):
    layout = good_layout().replace("( spare_west_tie_1 L ) ( spare_west_nand2_0 B )", "( spare_west_tie_1 L )")
    layout = layout.replace("( spare_east_tie_1 L )", "( spare_east_tie_1 L ) ( spare_west_nand2_0 B )")
    results = run(tmp_path, capsys, layout, good_plan())
    assert failed(results) == ["spare ties"]
    assert "of another island" in results["spare ties"]


def test_tie_fanout(tmp_path, capsys):
    results = run(tmp_path, capsys, good_layout(), good_plan().replace("tie_fanout = 4", "tie_fanout = 3"))
    assert failed(results) == ["spare count", "spare ties"]
    assert "more than 3" in results["spare ties"]


def test_spare_output_in_use(tmp_path, capsys):
    layout = good_layout().replace("END NETS", "    - used ( spare_west_inv_0 Y ) ( chain0_flop D ) + USE SIGNAL ;\nEND NETS")
    results = run(tmp_path, capsys, layout, good_plan())
    assert failed(results) == ["spare outputs"]


def test_spare_flop_on_a_chain(tmp_path, capsys):
    layout = good_layout().replace(" ( spare_west_ff_clk_core_0 SI ) + USE SIGNAL", " + USE SIGNAL")
    layout = layout.replace("( PIN scan_in[0] ) ( chain0_flop SI )", "( PIN scan_in[0] ) ( spare_west_ff_clk_core_0 SI )")
    layout = layout.replace("END NETS", "    - stitch ( spare_west_ff_clk_core_0 QN ) ( chain0_flop SI ) + USE SIGNAL ;\nEND NETS")
    results = run(tmp_path, capsys, layout, good_plan())
    assert results["scan chains"].startswith("PASS")
    assert "spare_west_ff_clk_core_0 on chain 0" in results["spare scan"]
    assert failed(results) == ["spare outputs", "spare scan", "spare ties"]


@pytest.mark.parametrize("key", ["prefix", "tie_cell"])
def test_plan_without_a_key_is_refused(tmp_path, key):
    path = tmp_path / "spares.toml"
    path.write_text("\n".join(line for line in good_plan().splitlines() if not line.startswith(key)))
    with pytest.raises(ValueError):
        cf.SparePlan(str(path))
