"""Committed cases against the generator"""

import filecmp
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def test_committed_cases_match_the_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "generate_cases.py"),
                    "--output", str(tmp_path)], check=True, stdout=subprocess.DEVNULL)
    committed = os.path.join(ROOT, "tests", "cases")
    runs = sorted(entry.name for entry in tmp_path.iterdir())
    assert runs == sorted(name for name in os.listdir(committed)
                          if os.path.isfile(os.path.join(committed, name, "schedule.txt")))
    for run in runs:
        names = sorted(os.listdir(tmp_path / run))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / run, os.path.join(committed, run),
                                                   names, shallow=False)
        assert mismatch == [] and errors == [], f"{run}: {mismatch + errors} differ"
