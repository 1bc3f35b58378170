import re
from pathlib import Path

CONSTRAINTS = Path(__file__).resolve().parent.parent / "constraints"
LOCKUPS = {f"scan_lockup_{chain}_{link}" for chain in range(8) for link in range(2)}


def link_problems(grade, chains):
    problems = []
    if not chains.startswith(grade):
        problems.append("does not keep release 2.0's constraints")
    names = set(re.findall(r"\bscan_lockup_\d+_\d+\b", chains))
    if names != LOCKUPS:
        problems.append(f"names {sorted(names ^ LOCKUPS)} wrongly")
    for line in ("set_max_delay 500 -ignore_clock_latency -from $scan_lockups",
                 "set_false_path -hold -from $scan_lockups"):
        if line not in chains:
            problems.append(f"lacks '{line}'")
    return problems


def test_chains_sdc_keeps_release_2v0_and_bounds_every_lockup():
    grade = (CONSTRAINTS / "rha_1250_func.sdc").read_text()
    chains = (CONSTRAINTS / "rha_1250_chains_func.sdc").read_text()
    assert link_problems(grade, chains) == []


def test_chains_sdc_check_fails_on_a_bad_copy():
    grade = (CONSTRAINTS / "rha_1250_func.sdc").read_text()
    chains = (CONSTRAINTS / "rha_1250_chains_func.sdc").read_text()
    bad = chains.replace("scan_lockup_7_1", "")
    bad = bad.replace("set_max_delay 500 -ignore_clock_latency -from $scan_lockups", "set_max_delay 600 -from $scan_lockups")
    bad = bad.replace("set_max_delay 500 -ignore_clock_latency -from [get_clocks rxclk*]", "", 1)
    problems = link_problems(grade, bad)
    assert any("scan_lockup_7_1" in problem for problem in problems)
    assert any("set_max_delay 500 -ignore_clock_latency -from $scan_lockups" in problem for problem in problems)
    assert any("release 2.0" in problem for problem in problems)
