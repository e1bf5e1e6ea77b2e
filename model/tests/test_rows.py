"""ROWS comes from EWA_ROWS at import, and everything derived from it follows."""

import os
import subprocess
import sys

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PROBE = (
    "import ewa_model as em; "
    "print(em.ROWS, em.WINDOW_LINES, em.Settings().box_rows, em.Settings.from_registers({}).box_rows, "
    "em.Model().window_lines)"
)


def import_with(rows):
    environment = dict(os.environ)
    if rows is None:
        environment.pop("EWA_ROWS", None)
    else:
        environment["EWA_ROWS"] = rows
    return subprocess.run([sys.executable, "-c", PROBE], cwd=MODEL_DIR, env=environment,
                          capture_output=True, text=True)


def test_rows_follow_the_environment():
    for rows, expected in ((None, "7"), ("7", "7"), ("8", "8"), ("6", "6")):
        result = import_with(rows)
        assert result.returncode == 0, result.stderr
        assert result.stdout.split() == [expected] * 5, (rows, result.stdout)


def test_rows_outside_the_range_are_refused():
    for rows in ("5", "9"):
        result = import_with(rows)
        assert result.returncode != 0 and "EWA_ROWS" in result.stderr, (rows, result.stderr)
