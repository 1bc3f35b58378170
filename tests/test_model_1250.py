import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases_1250"
PATCHES = (ROOT / "eco" / "metal" / "model.patch", ROOT / "eco" / "g1250" / "model.patch")


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    if shutil.which("patch") is None:
        pytest.skip("patch is not installed")
    copy = tmp_path_factory.mktemp("g1250")
    (copy / "model").mkdir()
    for source in (ROOT / "model").glob("*.py"):
        shutil.copy(source, copy / "model")
    for path in PATCHES:
        with open(path) as patch:
            subprocess.run(["patch", "-d", str(copy), "-p1", "-s", "--forward", "--no-backup-if-mismatch"],
                           stdin=patch, check=True)
    subprocess.run([sys.executable, str(copy / "model" / "gen_cases.py"), "--loss-cycles", "3",
                    "--out", str(copy / "cases")], check=True, capture_output=True)
    return copy / "cases"


def test_grade_generator_writes_the_committed_cases(generated):
    committed = sorted(path.name for path in CASES.iterdir() if path.is_dir())
    assert committed == sorted(path.name for path in generated.iterdir() if path.is_dir())
    for name in committed:
        for path in (CASES / name).iterdir():
            assert (generated / name / path.name).read_bytes() == path.read_bytes(), f"{name}/{path.name}"


def test_grade_cases_run_at_the_grade_periods():
    source = (ROOT / "eco" / "g1250" / "model.patch").read_text()
    assert "+NOMINAL_WORD_PS = 1e6 / 625.0" in source
    assert "+CORE_PS = 800.0" in source
