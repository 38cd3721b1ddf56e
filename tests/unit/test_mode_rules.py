# Mode comparison rules

import pytest

from conftest import (CASES, at_line, finding_key, findings_of, fresh_dir, line_of, mentions,
                      read_findings, run_maypole, shared_run)

CASE = CASES / "mode_rules_asap7"
MODES = CASE / "modes.toml"

# Pairs of modes checked together, and what tells them apart
PAIRS = {
    "same": ("func", "func_copy"),
    "case": ("func", "lowpower"),
    "untimed": ("func", "no_input"),
}


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']}")


@pytest.fixture(scope="module")
def pairs():
    reports = {}
    for name, (first, second) in PAIRS.items():
        outdir = fresh_dir("test_mode_rules", f"pair_{name}")
        result = run_maypole("check", MODES, "--mode", first, "--mode", second,
                             "--out", outdir / "out")
        assert result.returncode in (0, 1), result.stderr
        reports[name] = read_findings(outdir / "out")
    return reports


def mode_rules(report, rule):
    found = [f for f in report["findings"] if f["rule"] == rule]
    print_findings(found)
    return found


# Differences that a case value explains

def test_mode_diff_explained_by_case_value(pairs):
    found = mode_rules(pairs["case"], "MODE-DIFF")
    assert found, "no MODE-DIFF between func and lowpower"
    assert all(f["severity"] == "info" for f in found)
    assert all(f["mode"] in PAIRS["case"] for f in found)
    case_lines = [(CASE / "func.sdc", line_of(CASE / "func.sdc", "set_case_analysis")),
                  (CASE / "lowpower.sdc", line_of(CASE / "lowpower.sdc", "set_case_analysis"))]
    assert all(any(at_line(f, path, line) for path, line in case_lines) for f in found), \
        "MODE-DIFF is not at the case value that explains it"
    assert any(mentions(f, "lp_mode") or mentions(f, "r_lane") for f in found)


def test_case_difference_is_not_untimed(pairs):
    assert not mode_rules(pairs["case"], "MODE-UNTIMED")


# Something timed in one mode only

def test_mode_untimed_names_the_port(pairs):
    found = mode_rules(pairs["untimed"], "MODE-UNTIMED")
    assert found, "no MODE-UNTIMED for din"
    assert all(f["severity"] == "warning" for f in found)
    assert all(f["mode"] in PAIRS["untimed"] for f in found)
    assert any(mentions(f, "din") for f in found)
    assert not any(mentions(f, "r_lane") for f in found), "r_lane is timed in both modes"


def test_untimed_difference_is_not_a_case_diff(pairs):
    assert not mode_rules(pairs["untimed"], "MODE-DIFF")


@pytest.mark.parametrize("rule", ["MODE-DIFF", "MODE-UNTIMED"])
def test_identical_modes_silent(pairs, rule):
    assert not mode_rules(pairs["same"], rule)


# Reachability shared between modes

@pytest.fixture(scope="module")
def orders():
    reports = {}
    for order in ("ab", "ba"):
        config = CASE / f"r3_{order}.toml"
        result, output = shared_run(f"mode_rules_asap7_{order}", "check", config)
        assert result.returncode in (0, 1), result.stderr
        reports[order] = read_findings(output)
    return reports


@pytest.mark.parametrize("order", ["ab", "ba"])
def test_review_R3_no_path_only_where_arc_is_disabled(orders, order):
    report = orders[order]
    setup = line_of(CASE / "multicycle.sdc", "-setup")
    hold = line_of(CASE / "multicycle.sdc", "-hold")
    found = mode_rules(report, "EXC-NO-PATH")
    assert findings_of(report, "EXC-NO-PATH", "b"), f"no EXC-NO-PATH in mode b, order {order}"
    assert not findings_of(report, "EXC-NO-PATH", "a"), "u1 is enabled in mode a"
    assert any(at_line(f, CASE / "multicycle.sdc", setup) for f in found)
    assert all(at_line(f, CASE / "multicycle.sdc", setup) or
               at_line(f, CASE / "multicycle.sdc", hold) for f in found)
    assert all(f["severity"] == "error" for f in found)


def test_review_R3_findings_independent_of_mode_order(orders):
    keys = {order: sorted(map(finding_key, report["findings"]), key=repr)
            for order, report in orders.items()}
    for order, found in keys.items():
        print(order, found)
    assert keys["ab"] == keys["ba"]
