# Divider derivation on ASAP7 toggle registers

import pytest

from conftest import (CASES, at_line, case_modes, clock_differences, findings_of, fresh_dir, line_of,
                      read_clock_table, read_findings, run_maypole, sta_clock_arrivals)

CASE = CASES / "divider_asap7"
CONFIG = CASE / "config.toml"
CLOCK_PINS = ["u_div_asr/CLK", "u_div_plain/CLK", "r_asr/CLK", "r_plain/CLK"]


@pytest.fixture(scope="module")
def full_run():
    outdir = fresh_dir("test_divider", "all_modes")
    result = run_maypole("check", CONFIG, "--out", outdir / "out")
    assert result.returncode in (0, 1), result.stderr
    return {"result": result, "report": read_findings(outdir / "out"), "outdir": outdir / "out",
            "timer": sta_clock_arrivals(CONFIG, outdir)}


def test_divide_by_2_passes_on_set_reset_divider(full_run):
    assert not findings_of(full_run["report"], "CLK-DERIVATION", "div2")


def test_divide_by_2_invert_passes_on_set_reset_divider(full_run):
    assert not findings_of(full_run["report"], "CLK-DERIVATION", "div2_invert")


def test_divide_by_4_fails_at_its_line(full_run):
    errors = findings_of(full_run["report"], "CLK-DERIVATION", "div4")
    line = line_of(CASE / "div4.sdc", "-divide_by 4")
    assert errors, "no CLK-DERIVATION in mode div4"
    assert all(f["severity"] == "error" for f in errors)
    assert all(at_line(f, CASE / "div4.sdc", line) for f in errors), errors
    assert all(f["reason"] for f in errors)


def test_toggle_without_reset_is_proven(full_run):
    assert not findings_of(full_run["report"], "CLK-DERIVATION-UNPROVEN")
    plain = [f for f in findings_of(full_run["report"], "CLK-DERIVATION")
             if "div_plain" in f["reason"] or any("div_plain" in o for o in f["objects"])]
    assert not plain


def test_wrong_divider_exit_status_1(full_run):
    assert full_run["result"].returncode == 1


def test_correct_dividers_exit_status_0():
    outdir = fresh_dir("test_divider", "clean_modes")
    result = run_maypole("check", CONFIG, "--mode", "div2", "--mode", "div2_invert",
                         "--out", outdir / "out")
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("mode", case_modes(CONFIG))
def test_divider_clocks_match_sta(full_run, mode):
    rows = read_clock_table(full_run["outdir"] / "clocks" / f"{mode}.tsv")
    assert not clock_differences(rows, full_run["timer"][mode], CLOCK_PINS)
