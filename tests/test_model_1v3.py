import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases_1v3"
OCCUPANCY = 0x1FF << 88
RUNS = ("saturate", "drops", "bad_count")


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    if shutil.which("patch") is None:
        pytest.skip("patch is not installed")
    copy = tmp_path_factory.mktemp("metal")
    (copy / "model").mkdir()
    for source in (ROOT / "model").glob("*.py"):
        shutil.copy(source, copy / "model")
    with open(ROOT / "eco" / "metal" / "model.patch") as patch:
        subprocess.run(["patch", "-d", str(copy), "-p1", "-s", "--forward", "--no-backup-if-mismatch"],
                       stdin=patch, check=True)
    subprocess.run([sys.executable, str(copy / "model" / "gen_cases.py"), "--loss-cycles", "3",
                    "--out", str(copy / "cases"), *RUNS], check=True, capture_output=True)
    return copy / "cases"


def expected_lines(folder):
    lines = (folder / "expected.hex").read_text().splitlines()[1:]
    return [(int(line[:8], 16), int(line[8:16], 16), int(line[16:48], 16), int(line[48:], 16)) for line in lines]


def test_patched_generator_writes_the_committed_cases(generated):
    for name in RUNS:
        for path in (CASES / name).iterdir():
            assert (generated / name / path.name).read_bytes() == path.read_bytes(), f"{name}/{path.name}"


def test_status_records_leave_only_the_occupancy_out():
    for folder in CASES.iterdir():
        if not folder.is_dir():
            continue
        for _, _, mask, data in expected_lines(folder):
            if data & 3 == 2:
                assert mask & OCCUPANCY == 0
                assert mask >> 97 == (1 << 31) - 1
                assert data & OCCUPANCY == 0


def test_drops_holds_status_requests_behind_a_backlog():
    entries = expected_lines(CASES / "drops")
    setup = (CASES / "drops" / "setup.hex").read_text().splitlines()[1:]
    assert [int(line.split()[0], 16) for line in setup[24:26]] == [3, 1]
    status = [number for number, (_, _, _, data) in enumerate(entries) if data & 3 == 2]
    held = status[-5:-1]
    assert [held[1] - held[0], held[2] - held[1]] == [172 - 87, 258 - 172]
    for number in held + [held[0] - 87]:
        assert entries[number][0] - entries[number - 1][0] > 64
