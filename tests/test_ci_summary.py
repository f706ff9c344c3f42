# ---------------------------------------------------------------------------
# test_ci_summary.py
# The CI's count of step results, on made-up result files
# ---------------------------------------------------------------------------
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tests", "ci_summary.sh")


def summary(tmp_path, results, names):
    folder = tmp_path / "results"
    folder.mkdir()
    for name, line in results.items():
        (folder / name).write_text(line)
    (tmp_path / "b.log").write_text("first\nlast line of b\n")
    return subprocess.run(["bash", SCRIPT, str(folder), str(tmp_path)] + names,
                          capture_output=True, text=True, timeout=60)


def test_all_passed(tmp_path):
    result = summary(tmp_path, {"a": "pass 3\n", "b": "pass 5\n"}, ["a", "b"])
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "2 passed, 0 failed"
    assert "PASS  a  (3 s)" in result.stdout


def test_failed_step_shows_its_log(tmp_path):
    result = summary(tmp_path, {"a": "pass 3\n", "b": "fail 5\n"}, ["a", "b"])
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "1 passed, 1 failed"
    assert "last line of b" in result.stdout
    assert "failed steps: b" in result.stdout


def test_missing_result_fails(tmp_path):
    result = summary(tmp_path, {"a": "pass 3\n"}, ["a", "c"])
    assert result.returncode == 1
    assert "FAIL  c: no result" in result.stdout
    assert result.stdout.splitlines()[-1] == "1 passed, 1 failed"


def test_unreadable_result_fails(tmp_path):
    result = summary(tmp_path, {"a": "pass 3\n", "b": "", "c": "done 4\n"}, ["a", "b", "c"])
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "1 passed, 2 failed"


def test_no_step_named_fails(tmp_path):
    result = summary(tmp_path, {}, [])
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "0 passed, 0 failed"
