import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "check_listed_misses.py"

LIST = """# level clock corner figure bound reason
top clk slow skew_ps 30.8 reason one
top clk fast skew_ps 35.1 reason two
"""

PASSING = """CLOCK level=top clock=clk corner=slow sinks=10 insertion_min_ps=1.0 insertion_max_ps=31.0 insertion_mean_ps=2.0 skew_ps=30.0 limit_ps=30.0 PASS
CLOCK level=top clock=clk corner=fast sinks=10 insertion_min_ps=1.0 insertion_max_ps=36.0 insertion_mean_ps=2.0 skew_ps=35.0 limit_ps=30.0 FAIL
CLOCK CHECK level=top failures=1 FAIL
"""


def run(tmp_path, report, listed=LIST):
    report_file = tmp_path / "clock_check.rpt"
    list_file = tmp_path / "misses.txt"
    if report is not None:
        report_file.write_text(report)
    list_file.write_text(listed)
    return subprocess.run([sys.executable, str(SCRIPT), str(report_file), str(list_file)],
                          capture_output=True, text=True).returncode


def test_listed_miss_within_bound_passes(tmp_path):
    assert run(tmp_path, PASSING) == 0


def test_skew_above_bound_fails(tmp_path):
    assert run(tmp_path, PASSING.replace("skew_ps=35.0", "skew_ps=35.2")) == 1


def test_unlisted_failure_fails(tmp_path):
    report = PASSING.replace("CLOCK CHECK level=top failures=1 FAIL",
                             "HIER clock=clk corner=fast instance=u_slice0 offset_ps=21.0 limit_ps=20 FAIL\n"
                             "CLOCK CHECK level=top failures=2 FAIL")
    assert run(tmp_path, report) == 1


def test_unlisted_corner_fails(tmp_path):
    listed = "top clk slow skew_ps 30.8 reason one\n"
    assert run(tmp_path, PASSING, listed) == 1


def test_unfinished_report_fails(tmp_path):
    assert run(tmp_path, "\n".join(PASSING.splitlines()[:2]) + "\n") == 1


def test_missing_report_fails(tmp_path):
    assert run(tmp_path, None) == 1


def test_count_mismatch_fails(tmp_path):
    assert run(tmp_path, PASSING.replace("failures=1", "failures=0")) == 1
