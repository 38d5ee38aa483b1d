"""The hand-off repeat check passes on equal sets and fails on the bad ones."""
import pathlib
import shutil
import subprocess

SCRIPT = pathlib.Path(__file__).with_name("handoff_repeat.sh")


def make_set(folder):
    (folder / "correlator" / "logs").mkdir(parents=True)
    (folder / "correlator" / "correlator_func_slow.sdc").write_text(
        "# Created by write_sdc\n# time of writing left out, so that rebuilds give equal checksums\n")
    (folder / "correlator" / "correlator.v").write_text("module correlator; endmodule\n")
    (folder / "correlator" / "logs" / "handoff.log").write_text("log of one build\n")


def run(first, second):
    result = subprocess.run(["bash", str(SCRIPT), str(first), str(second)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_equal_sets_pass(tmp_path):
    make_set(tmp_path / "a")
    make_set(tmp_path / "b")
    (tmp_path / "b" / "correlator" / "logs" / "handoff.log").write_text("another log\n")
    code, out = run(tmp_path / "a", tmp_path / "b")
    assert code == 0, out
    assert "PASS handoff repeat: 2 files" in out


def test_dated_header_fails(tmp_path):
    make_set(tmp_path / "a")
    make_set(tmp_path / "b")
    (tmp_path / "b" / "correlator" / "correlator_func_slow.sdc").write_text(
        "# Created by write_sdc\n# Sat Dec 26 20:24:21 2026\n")
    code, out = run(tmp_path / "a", tmp_path / "b")
    assert code == 1
    assert "FAIL handoff repeat: 1 of 2 files" in out


def test_missing_file_fails(tmp_path):
    make_set(tmp_path / "a")
    make_set(tmp_path / "b")
    (tmp_path / "b" / "correlator" / "correlator.v").unlink()
    code, out = run(tmp_path / "a", tmp_path / "b")
    assert code == 1
    assert "FAIL handoff repeat" in out


def test_empty_or_absent_folder_fails(tmp_path):
    (tmp_path / "a").mkdir()
    (tmp_path / "b").mkdir()
    code, out = run(tmp_path / "a", tmp_path / "b")
    assert code == 1
    assert "holds no file" in out
    code, out = run(tmp_path / "a", tmp_path / "absent")
    assert code == 1
    assert "no folder" in out
