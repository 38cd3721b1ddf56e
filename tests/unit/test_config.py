# Configuration errors and waivers

import pytest

from conftest import CASES, findings_of, read_findings, run_maypole, shared_run

ERRORS = CASES / "config_errors"
WAIVERS = CASES / "waivers"
WAIVER_REASON = "The select is held static while the block is in test."

BAD_CONFIGS = ["unknown_key", "missing_key", "empty_reason", "glob_no_match", "missing_file"]


# Input errors

@pytest.mark.parametrize("name", BAD_CONFIGS)
def test_bad_config_raises_input_error(name):
    from maypole.config import load_config
    from maypole.errors import InputError
    with pytest.raises(InputError):
        load_config(str(ERRORS / f"{name}.toml"))


@pytest.mark.parametrize("name", BAD_CONFIGS)
def test_bad_config_exit_status_2(workdir, name):
    result = run_maypole("check", ERRORS / f"{name}.toml", "--out", workdir / "out")
    assert result.returncode == 2
    assert f"{name}.toml" in result.stderr or (name == "missing_file" and "missing.sdc" in result.stderr), \
        result.stderr


def test_valid_config_loads():
    from maypole.config import load_config
    load_config(str(ERRORS / "valid.toml"))
    load_config(str(CASES / "clock_rules_asap7" / "config.toml"))


# Waivers

@pytest.fixture(scope="module")
def waiver_runs():
    runs = {}
    for name in ("unwaived", "waived", "unused_waiver"):
        result, output = shared_run(name, "check", WAIVERS / f"{name}.toml")
        runs[name] = {"result": result, "outdir": output}
    return runs


def report_of(waiver_runs, name):
    run = waiver_runs[name]
    assert run["result"].returncode in (0, 1), run["result"].stderr
    return read_findings(run["outdir"])


def test_unwaived_mixed_clocks_exit_status_1(waiver_runs):
    report = report_of(waiver_runs, "unwaived")
    assert waiver_runs["unwaived"]["result"].returncode == 1
    assert findings_of(report, "CLK-MIXED", "func")


def test_waiver_clears_exit_status(waiver_runs):
    report_of(waiver_runs, "waived")
    assert waiver_runs["waived"]["result"].returncode == 0


def test_waived_finding_listed_with_reason(waiver_runs):
    report = report_of(waiver_runs, "waived")
    mixed = findings_of(report, "CLK-MIXED", "func")
    assert mixed
    assert all(f["severity"] == "error" and f["waiver"] == WAIVER_REASON for f in mixed)
    waivers = [w for w in report["waivers"] if w["rule"] == "CLK-MIXED"]
    assert len(waivers) == 1 and waivers[0]["covered"]
    assert waivers[0]["reason"] == WAIVER_REASON


def test_waiver_listed_in_text_report(waiver_runs):
    report_of(waiver_runs, "waived")
    text = (waiver_runs["waived"]["outdir"] / "report.txt").read_text()
    assert WAIVER_REASON in text
    assert "CLK-MIXED" in text


def test_unused_waiver_warned(waiver_runs):
    report = report_of(waiver_runs, "unused_waiver")
    unused = findings_of(report, "WAIVER-UNUSED")
    assert len(unused) == 1
    assert unused[0]["severity"] == "warning"
    assert "CLK-LOOP" in unused[0]["reason"] or any("CLK-LOOP" in o for o in unused[0]["objects"])
    assert waiver_runs["unused_waiver"]["result"].returncode == 0
    loop_waiver = [w for w in report["waivers"] if w["rule"] == "CLK-LOOP"]
    assert len(loop_waiver) == 1 and loop_waiver[0]["covered"] == []


def test_used_waiver_not_warned(waiver_runs):
    assert not findings_of(report_of(waiver_runs, "waived"), "WAIVER-UNUSED")


# Empty SDC list

def test_empty_sdc_list_is_named_empty(workdir):
    config = CASES / "config_empty_sdc" / "config.toml"
    result = run_maypole("check", config, "--out", workdir / "out")
    assert result.returncode == 2
    assert "config.toml:14" in result.stderr, result.stderr
    assert "mode.sdc is an empty list" in result.stderr, result.stderr
