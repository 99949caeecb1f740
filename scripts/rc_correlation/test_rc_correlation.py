"""Wire RC correlation tests"""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BAD = HERE / "bad"
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "flow/common"))

import correlate  # noqa: E402
import fit_layers  # noqa: E402
import layer_rc  # noqa: E402

def slack_file(path, corner, source, slacks):
    lines = [f"{name} {value:.6f}" for name, value in slacks.items()]
    lines.append("clk_en unconstrained")
    estimate = "none" if source == "spef" else "global_routing"
    lines.append(f"# complete corner {corner} source {source} estimate {estimate} unannotated 0 endpoints {len(slacks)}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def results(folder, corners=("slow", "fast")):
    """A finished correlation folder: the new estimate 10 ps optimistic, the stock one 40 to 80 ps pessimistic."""
    reference = {f"u_reg{index}/D": -0.5 + 0.01 * index for index in range(6)}
    for corner in corners:
        slack_file(folder / corner / "signoff.slack", corner, "spef", reference)
        slack_file(folder / corner / "new.slack", corner, "estimate",
                   {name: value + 0.01 for name, value in reference.items()})
        slack_file(folder / corner / "stock.slack", corner, "estimate",
                   {name: value - 0.04 - 0.01 * index for index, (name, value) in enumerate(reference.items())})


def summarise(folder, *extra):
    command = [sys.executable, str(HERE / "correlate.py"), "--from-results", "--out", str(folder), "--paths", "4",
               "--corner", "slow", "--corner", "fast", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_slacks_are_read(tmp_path):
    path = tmp_path / "slow" / "signoff.slack"
    slack_file(path, "slow", "spef", {"u_reg/D": -0.412, "out_valid": 0.25})
    slacks, how = correlate.read_slacks(path)
    assert slacks == {"u_reg/D": -0.412, "out_valid": 0.25}
    assert how == {"estimate": "none", "unannotated": 0}


@pytest.mark.parametrize("name", ["no_closing.slack", "garbled.slack"])
def test_bad_slacks_fail(name):
    with pytest.raises(correlate.CorrelationError):
        correlate.read_slacks(BAD / name)


def test_summary_figures(tmp_path):
    results(tmp_path)
    result = summarise(tmp_path)
    assert result.returncode == 0, result.stderr
    row = next(line for line in result.stdout.splitlines() if line.startswith("slow "))
    words = row.split()
    assert words[1:5] == ["-0.500", "-0.490", "+0.010", "+0.010"]
    assert words[5] == "4"
    assert words[6:9] == ["-0.540", "-0.055", "-0.070"]
    assert (tmp_path / "slow" / "paths.tsv").read_text().count("\n") == 5


def test_summary_fails_on_a_garbled_session(tmp_path):
    results(tmp_path)
    shutil.copy(BAD / "garbled.slack", tmp_path / "fast" / "stock.slack")
    result = summarise(tmp_path)
    assert result.returncode == 1
    assert "unreadable slack 'n/a'" in result.stderr
    assert not (tmp_path / "summary.txt").exists()


def test_summary_fails_on_a_missing_session(tmp_path):
    results(tmp_path)
    (tmp_path / "slow" / "new.slack").unlink()
    result = summarise(tmp_path)
    assert result.returncode == 1
    assert "no such file" in result.stderr


def test_missing_spef_fails(tmp_path):
    command = [sys.executable, str(HERE / "correlate.py"), "--odb", str(BAD / "garbled.slack"),
               "--sdc", "constraints/dmc_lane_func.sdc", "--out", str(tmp_path),
               "--corner", "slow", str(tmp_path / "missing.spef"), str(BAD / "garbled.slack")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "missing.spef: no such file" in result.stderr


def test_bad_lengths_fail():
    with pytest.raises(fit_layers.FitError):
        fit_layers.read_lengths(BAD / "short_row.lengths")


def test_unreadable_rules_fail():
    with pytest.raises(layer_rc.RulesError, match="unreadable row"):
        layer_rc.read_rules(BAD / "one_table.rules")


def test_missing_rules_table_fails(tmp_path):
    rules = tmp_path / "short.rules"
    rules.write_text((BAD / "one_table.rules").read_text().replace(" n/a", " 0.00034375"))
    stack = [{"name": "Metal1", "width": 0.16, "pitch": 0.42}, {"name": "Metal2", "width": 0.2, "pitch": 0.48}]
    with pytest.raises(layer_rc.RulesError, match="no table 'Metal 1 UNDER 2'"):
        layer_rc.nominal_layers(rules, stack)


def test_layer_rc_is_current():
    result = subprocess.run([sys.executable, str(ROOT / "flow/common/layer_rc.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_layer_rc_check_fails_on_an_edited_file(tmp_path):
    edited = tmp_path / "layer_rc.tcl"
    text = (ROOT / "flow/common/layer_rc.tcl").read_text()
    edited.write_text(text.replace("-layer Metal3 -resistance 4.4000e-04", "-layer Metal3 -resistance 4.5000e-04", 1))
    result = subprocess.run([sys.executable, str(ROOT / "flow/common/layer_rc.py"), "--check", "--out", str(edited)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "is not what the rules give" in result.stderr
