import re
from pathlib import Path

CONSTRAINTS = Path(__file__).resolve().parent.parent / "constraints"


def test_chains_sdc_keeps_release_2v0():
    grade = (CONSTRAINTS / "rha_1250_func.sdc").read_text()
    chains = (CONSTRAINTS / "rha_1250_chains_func.sdc").read_text()
    assert chains.startswith(grade)


def test_chains_sdc_bounds_every_lockup():
    chains = (CONSTRAINTS / "rha_1250_chains_func.sdc").read_text()
    names = set(re.findall(r"\bscan_lockup_\d+_\d+\b", chains))
    assert names == {f"scan_lockup_{chain}_{link}" for chain in range(8) for link in range(2)}
    assert "set_max_delay 500 -ignore_clock_latency -from $scan_lockups" in chains
    assert "set_false_path -hold -from $scan_lockups" in chains
