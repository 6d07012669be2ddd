# Committed case files

import os
import subprocess
import sys
from pathlib import Path

import pytest

from case_files import HEADER, read_case
from make_cases import CASES, INPUT_WORD_BUDGET

ROOT = Path(__file__).resolve().parents[2]
CASE_ROOT = ROOT / "tests" / "cases"
FILES = (
    "counts.hex",
    "config.hex",
    "cluster0.hex",
    "cluster1.hex",
    "track.hex",
    "candidates.hex",
    "decisions.hex",
    "counters.hex",
)


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    output = tmp_path_factory.mktemp("cases")
    subprocess.run(
        [sys.executable, str(ROOT / "model" / "make_cases.py"), "--output", str(output)],
        check=True,
        env={**os.environ, "PYTHONDONTWRITEBYTECODE": "1"},
    )
    return output


@pytest.mark.parametrize("name", CASES)
def test_files_match_generator(name, regenerated):
    for file_name in FILES:
        committed = CASE_ROOT / name / file_name
        assert committed.read_text() == (regenerated / name / file_name).read_text(), committed


@pytest.mark.parametrize("name", CASES)
def test_files_start_with_header(name):
    for file_name in FILES:
        assert (CASE_ROOT / name / file_name).read_text().splitlines()[0] == HEADER


@pytest.mark.parametrize("name", CASES)
def test_model_reproduces_expected_values_from_files(name):
    case, expected = read_case(CASE_ROOT / name)
    result = case.expected()
    assert result.candidates == expected["candidates"]
    assert result.decisions == expected["decisions"]
    assert result.counters.values() == expected["counters"]
    assert result.waiting == [0, 0, 0]
    assert result.counters.lost == 0


def test_input_word_budget():
    total = 0
    for name in CASES:
        case, _ = read_case(CASE_ROOT / name)
        total += case.input_words()
    assert total <= INPUT_WORD_BUDGET
