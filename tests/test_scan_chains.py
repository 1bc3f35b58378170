import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_chains"
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(CASE))

import check_floorplan as cf
import plant
import scan_shift

BOUNDS = (8, 2)


# CELL VIEWS
# A few cells stand in for the platform's views, so the test needs no PDK.
def small_library():
    library = cf.Library()
    cells = {
        "SDFHx1_ASAP7_75t_R": ({"D", "SI", "SE", "CLK"}, {"QN": ""}),
        "DLLx1_ASAP7_75t_R": ({"D", "CLK"}, {"Q": ""}),
        "DHLx1_ASAP7_75t_R": ({"D", "CLK"}, {"Q": ""}),
        "ICGx1_ASAP7_75t_R": ({"ENA", "SE", "CLK"}, {"GCLK": ""}),
        "BUFx4_ASAP7_75t_R": ({"A"}, {"Y": "A"}),
        "HB1xp67_ASAP7_75t_R": ({"A"}, {"Y": "A"}),
        "INVx1_ASAP7_75t_R": ({"A"}, {"Y": "!A"}),
        "TIELOx1_ASAP7_75t_R": (set(), {"L": "0"}),
    }
    for cell, (inputs, outputs) in cells.items():
        library.size[cell] = (0.27, 0.27)
        library.inputs[cell] = set(inputs)
        library.outputs[cell] = set(outputs)
        for pin, function in outputs.items():
            library.functions[(cell, pin)] = function
    library.sequential.update(["SDFHx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_R", "DHLx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"])
    library.clock_gates.add("ICGx1_ASAP7_75t_R")
    for cell in ("SDFHx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_R", "DHLx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"):
        library.clock_pins[cell] = {"CLK"}
    return library


def run(path, capsys, bounds=BOUNDS):
    library = small_library()
    layout = cf.Layout(str(path))
    netlist = cf.Netlist(layout, library)
    report = cf.Report()
    cf.check_scan(report, layout, library, netlist, bounds=bounds)
    print(f"floorplan check: {report.failures} failed")
    return capsys.readouterr().out.splitlines()


def edited(tmp_path, change):
    design = plant.Design(str(CASE / "rha.def"))
    change(design)
    path = tmp_path / "rha.def"
    design.write(str(path))
    return path


def failure(lines, name="scan chains"):
    return next((line for line in lines if line.startswith(f"FAIL {name}:")), "")


# BALANCED CASE
def test_balanced_case_passes(capsys):
    lines = run(CASE / "rha.def", capsys)
    assert not [line for line in lines if line.startswith("FAIL")], lines
    table = [line for line in lines if re.match(r" +chain +\d+ ", line)]
    assert len(table) == 12
    assert table[0] == ("     chain  0 clk_core     7 flops: clk_core 3, rxclk0 2, clk_core 2; "
                        "latches scan_lockup_0_0 scan_lockup_0_1; last core0_4")
    assert table[9] == "     chain  9 rxclk1       6 flops: rxclk1 6; latches none; last lane1_5"
    assert any(line.startswith("PASS scan chains: ") and "16 lock-up latches at 16 changes" in line for line in lines)
    assert any(line == "PASS spare scan: none of the 1 spare flops on a scan chain" for line in lines)


def test_old_rules_stop_at_the_latches(capsys):
    lines = run(CASE / "rha.def", capsys, bounds=None)
    assert failure(lines).startswith("FAIL scan chains: chain 0 breaks after 3 flops; ")
    assert failure(lines, "scan flops").startswith("FAIL scan flops: 16 plain flops, such as ['scan_lockup_0_0'")


def test_tight_bounds(capsys):
    line = failure(run(CASE / "rha.def", capsys, bounds=(6, 1)))
    assert "chain 0 has 7 flops, over the bound of 6" in line
    assert "chain 0 changes tree 2 times, more than 1" in line
    assert "chain 8 has" not in line


# PLANTED FAULTS
@pytest.mark.parametrize("fault", ["over_bound", "no_lockup"])
def test_planted_fault_fails_as_expected(tmp_path, capsys, fault):
    if fault == "over_bound":
        path = edited(tmp_path, lambda design: plant.over_bound(design, 8, 9))
    else:
        path = edited(tmp_path, lambda design: plant.no_lockup(design, None))
    lines = run(path, capsys)
    assert failure(lines)
    for pattern in (CASE / f"{fault}.expected").read_text().splitlines():
        assert any(re.search(pattern, line) for line in lines), pattern


def test_planted_copy_reads_back(tmp_path):
    path = edited(tmp_path, lambda design: plant.over_bound(design, 8, 9))
    layout = cf.Layout(str(path))
    assert len(layout.components) == len(cf.Layout(str(CASE / "rha.def")).components)
    assert layout.nets["planted_open_scan_out_8"] == [("PIN", "scan_out[8]")]
    assert layout.nets["scan_in[9]"] == [("PIN", "scan_in[9]")]


# RULES
def swap_master(design, name, master):
    index = next(index for index, raw in enumerate(design.parts["COMPONENTS"]) if raw.split()[1] == name)
    design.parts["COMPONENTS"][index] = design.parts["COMPONENTS"][index].replace(design.masters[name], master)
    design.masters[name] = master


def rename(design, old, new):
    for pin in ("D", "Q", "CLK"):
        net = design.detach(old, pin)
        design.attach(net, new, pin)
    index = next(index for index, raw in enumerate(design.parts["COMPONENTS"]) if raw.split()[1] == old)
    design.parts["COMPONENTS"][index] = design.parts["COMPONENTS"][index].replace(f" {old} ", f" {new} ")


def reclock(design, name, net):
    design.detach(name, "CLK")
    design.attach(net, name, "CLK")


def insert_latch(design, name, after, clock):
    """A latch between after and its successor on the chain."""
    source = design.output(after)
    loads = [(inst, pin) for inst, pin in design.nets[source] if inst != after]
    design.add_component(name, "DLLx1_ASAP7_75t_R", after)
    for inst, pin in loads:
        design.detach(inst, pin)
        design.attach(f"{name}_q", inst, pin)
    design.attach(source, name, "D")
    design.attach(f"{name}_q", name, "Q")
    design.attach(clock, name, "CLK")


def stitch_spare(design):
    spare = "spare_west_ff_clk_core_0"
    design.detach(spare, "SI")
    design.detach("lane2_3", "SI")
    design.attach("lane2_2_qn", spare, "SI")
    design.attach("spare_qn", spare, "QN")
    design.attach("spare_qn", "lane2_3", "SI")


RULES = {
    "wrong latch cell": (lambda design: swap_master(design, "scan_lockup_2_0", "DHLx1_ASAP7_75t_R"),
                         "chain 2 has scan_lockup_2_0 of DHLx1_ASAP7_75t_R at a change of tree, not a DLLx1"),
    "latch on the capturing tree": (lambda design: reclock(design, "scan_lockup_4_0", "rxclk2_gated"),
                                    "chain 4 clocks the lock-up latch scan_lockup_4_0 from rxclk2, "
                                    "not from the launching tree clk_core"),
    "latch misnamed": (lambda design: rename(design, "scan_lockup_5_1", "scan_lockup_5_7"),
                       "chain 5 has scan_lockup_5_7 at change 1, not scan_lockup_5_1"),
    "latch without a change": (lambda design: insert_latch(design, "scan_lockup_9_0", "lane1_1", "rxclk1_gated"),
                               "chain 9 has the latch scan_lockup_9_0 after lane1_1, where the tree does not change"),
    "chain ends on a latch": (lambda design: insert_latch(design, "scan_lockup_11_0", "lane3_5", "rxclk3_gated"),
                              "chain 11 ends on the lock-up latch scan_lockup_11_0"),
    "stray latch": (lambda design: design.add_component("scan_lockup_10_0", "DLLx1_ASAP7_75t_R", "lane2_0"),
                    "1 lock-up latches on no chain, such as ['scan_lockup_10_0']"),
}


@pytest.mark.parametrize("rule", sorted(RULES))
def test_rule(tmp_path, capsys, rule):
    change, message = RULES[rule]
    line = failure(run(edited(tmp_path, change), capsys))
    assert message in line, line


def test_spare_on_a_chain(tmp_path, capsys):
    lines = run(edited(tmp_path, stitch_spare), capsys)
    assert "PASS scan chains: " in "\n".join(lines)
    assert failure(lines, "spare scan") == "FAIL spare scan: spare_west_ff_clk_core_0 on chain 10"


def test_open_clock_on_a_latch(tmp_path, capsys):
    line = failure(run(edited(tmp_path, lambda design: reclock(design, "scan_lockup_6_1", "open_clock")), capsys))
    assert "chain 6 clocks the lock-up latch scan_lockup_6_1 from no traced clock, not from the launching tree rxclk3" \
        in line


# SETTINGS
def test_settings_follow_includes(tmp_path):
    (tmp_path / "base.mk").write_text("export MIN_ROUTING_LAYER = M2\nexport SDC_FILE ?= base.sdc\n")
    (tmp_path / "chains.mk").write_text("include $(dir $(lastword $(MAKEFILE_LIST)))base.mk\n\n"
                                        "export SDC_FILE ?= other.sdc\n"
                                        "export SCAN_MAX_CHAIN_FLOPS = 1200\nexport SCAN_MAX_TREE_CHANGES = 2\n")
    settings = cf.read_settings(str(tmp_path / "chains.mk"))
    assert settings["MIN_ROUTING_LAYER"] == "M2"
    assert settings["SDC_FILE"] == "base.sdc"
    assert cf.scan_bounds(settings) == (1200, 2)


@pytest.mark.parametrize("text, message", [
    ("export SCAN_MAX_CHAIN_FLOPS = 1200\n", "SCAN_MAX_CHAIN_FLOPS is set without SCAN_MAX_TREE_CHANGES"),
    ("export SCAN_MAX_CHAIN_FLOPS = 1.2k\nexport SCAN_MAX_TREE_CHANGES = 2\n", "not a whole number"),
])
def test_bad_bounds(tmp_path, text, message):
    (tmp_path / "chains.mk").write_text(text)
    with pytest.raises(ValueError, match=message):
        cf.scan_bounds(cf.read_settings(str(tmp_path / "chains.mk")))


def test_unresolved_include_is_an_error(tmp_path):
    (tmp_path / "chains.mk").write_text("include $(PLATFORM_DIR)/config.mk\n")
    with pytest.raises(ValueError, match="cannot resolve"):
        cf.read_settings(str(tmp_path / "chains.mk"))


def test_release_configs_keep_the_old_rules():
    for name in ("config.mk", "config_1250.mk"):
        settings = cf.read_settings(str(ROOT / "flow" / name))
        assert cf.scan_bounds(settings) is None
        assert settings["MAX_ROUTING_LAYER"] == "M7"
    assert cf.scan_bounds(cf.read_settings(str(CASE / "chains.mk"))) == BOUNDS


# SHIFT TRACE
DIRECTIONS = {
    "SDFHx1_ASAP7_75t_R": {"D": "INPUT", "SI": "INPUT", "SE": "INPUT", "CLK": "INPUT", "QN": "OUTPUT"},
    "DLLx1_ASAP7_75t_R": {"D": "INPUT", "CLK": "INPUT", "Q": "OUTPUT"},
    "ICGx1_ASAP7_75t_R": {"ENA": "INPUT", "SE": "INPUT", "CLK": "INPUT", "GCLK": "OUTPUT"},
    "BUFx4_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
    "BUFx2_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
    "HB1xp67_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
    "INVx1_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
    "TIELOx1_ASAP7_75t_R": {"L": "OUTPUT"},
}


def test_shift_through_lockup_latches():
    netlist = scan_shift.Netlist(str(CASE / "rha_lockup.v"), "rha", DIRECTIONS)
    for chain in range(12):
        flops, latches, inversions, problem = scan_shift.trace(netlist, chain)
        assert problem is None
        if chain < 8:
            assert len(flops) == 7
            assert latches == [f"scan_lockup_{chain}_0", f"scan_lockup_{chain}_1"]
            assert inversions == (8 if chain == 3 else 7)
        else:
            assert (len(flops), latches, inversions) == (6, [], 6)


def test_shift_without_latches_is_unchanged():
    netlist = scan_shift.Netlist(str(ROOT / "tests" / "cases" / "scan_shift" / "rha_open_chain.v"), "rha", DIRECTIONS)
    results = [scan_shift.trace(netlist, chain) for chain in range(12)]
    assert [len(flops) for flops, latches, inversions, problem in results] == [1, 2, 3, 1, 2, 3, 1, 1, 3, 1, 2, 3]
    assert all(not latches for flops, latches, inversions, problem in results)
    assert results[7][3] == "ends after 1 flops without reaching scan_out[7]"
    assert results[3][2] == 2
