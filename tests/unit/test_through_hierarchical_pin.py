# -through a hierarchical pin, against sta

import os
import shutil
import subprocess
import tomllib

import pytest

from conftest import (CASES, at_line, findings_of, fresh_dir, ihp_stdcell_lib, line_of,
                      mentions, read_findings, run_maypole)
from timer_probe import required_time, sta_sessions

NAME = "test_through_hierarchical_pin"
CASE = CASES / "through_hier_ihp"
CONFIG = CASE / "config.toml"
NETLIST = CASE / "through_hier.v"
PORT_SDC = CASE / "port.sdc"
TIMEOUT = 60

EXCEPTION_RULES = ["SDC-NO-MATCH", "EXC-NO-PATH", "EXC-OVERRIDDEN"]

# Mode, exception option, hierarchical pin, -to object, and whether the timer finds a path
PROBES = {
    "in_side": ("-through", "u_s/a", "[get_pins r_side/D]", False),
    "in_inner": ("-through", "u_s/a", "[get_pins u_s/r_in/D]", True),
    "rise_in_side": ("-rise_through", "u_s/a", "[get_pins r_side/D]", False),
    "rise_in_inner": ("-rise_through", "u_s/a", "[get_pins u_s/r_in/D]", True),
    "out_inner": ("-through", "u_s/o", "[get_pins u_s/r_back/D]", False),
    "out_reg": ("-through", "u_s/o", "[get_pins r_out/D]", True),
    "out_port": ("-through", "u_s/o", "[get_ports y]", True),
    "pair_other": ("-through", "u_p/o1", "[get_pins r_two/D]", False),
    "pair_own": ("-through", "u_p/o1", "[get_pins r_one/D]", True),
}
READS = ("netlist", "odb")

# On the database read the top-level pins of one flat net share one segment, which gives
# u_p/o1 and u_p/o2 the same outer side
PAIR_ON_DATABASE = pytest.mark.xfail(
    strict=True, raises=AssertionError,
    reason="on the database read, r_one/D and r_two/D share one segment of the flat net that "
    "u_p/o1 and u_p/o2 both drive, so -through u_p/o1 takes r_two/D, where sta on the "
    "netlist and OpenROAD on the database find no path")


def probe_arguments(mode):
    option, pin, target, _ = PROBES[mode]
    return f"{option} [get_pins {pin}] -to {target}"


def print_findings(found):
    for finding in found:
        print(f"  {finding['severity']} {finding['rule']} {finding['mode']} "
              f"{finding['file']}:{finding['line']} {finding['objects']} {finding['reason']}")


# Timer answers

@pytest.fixture(scope="module")
def timer():
    probes = {mode: f"slack {probe_arguments(mode)}" for mode in PROBES}
    limit = {"side": "required -to [get_pins r_side/D]",
             "inner": "required -to [get_pins u_s/r_in/D]"}
    answers, _ = sta_sessions([ihp_stdcell_lib()], [NETLIST], "through_hier", [
        ("port", [PORT_SDC], probes | {"side": limit["side"]}),
        ("max_false", [PORT_SDC, CASE / "max_false.sdc"], limit)])
    return answers


def require(tool):
    path = shutil.which(tool)
    if path is None:
        pytest.fail(f"{tool} is not on PATH, so the test cannot run")
    return path


# Database with the module hierarchy, and OpenROAD's answers on it

@pytest.fixture(scope="module")
def database():
    folder = fresh_dir(NAME, "database")
    odb = folder / "through_hier.odb"
    env = dict(os.environ, THRU_NETLIST=str(NETLIST), THRU_DB=str(odb),
               THRU_PORT_SDC=str(PORT_SDC),
               THRU_PROBES=" ".join(f"{{{mode}}} {{{probe_arguments(mode)}}}" for mode in PROBES))
    command = [require("openroad"), "-exit", "-no_init", "-no_splash", str(CASE / "build_db.tcl")]
    try:
        result = subprocess.run(command, env=env, cwd=folder, capture_output=True, text=True,
                                timeout=TIMEOUT, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        pytest.fail(f"openroad did not build {odb.name} within {TIMEOUT} s")
    if result.returncode != 0 or not odb.is_file():
        pytest.fail(f"openroad could not build {odb.name}:\n{result.stdout}\n{result.stderr}")
    assert "build_db: hierarchy 1" in result.stdout, result.stdout
    answers = {}
    for line in result.stdout.splitlines():
        if line.startswith("probe\t"):
            _, mode, found = line.split("\t")
            answers[mode] = found == "path"
    print(f"through: built {odb.name}, OpenROAD paths {answers}")
    assert set(answers) == set(PROBES), result.stdout
    return {"odb": odb, "openroad": answers}


# Checker on the netlist and on the database, every mode in one run

def odb_config(folder, odb):
    data = tomllib.loads(CONFIG.read_text())
    lines = ["[design]", 'top = "through_hier"', f'odb = "{odb}"',
             f'liberty = ["{ihp_stdcell_lib()}"]']
    for mode in data["mode"]:
        listed = ", ".join(f'"{CASE / name}"' for name in mode["sdc"])
        lines += ["", "[[mode]]", f'name = "{mode["name"]}"', f"sdc = [{listed}]"]
    path = folder / "odb.toml"
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture(scope="module")
def reports(database):
    folder = fresh_dir(NAME, "checks")
    configs = {"netlist": CONFIG, "odb": odb_config(folder, database["odb"])}
    found = {}
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(folder / "cache"))
        for read, config in configs.items():
            result = run_maypole("check", config, "--out", folder / read)
            assert result.returncode in (0, 1), result.stdout + result.stderr
            found[read] = read_findings(folder / read)
    return found


def exception_findings(report, mode):
    return [f for f in findings_of(report, mode=mode) if f["rule"] in EXCEPTION_RULES]


def check_timer(timer, database, read, mode):
    expected = PROBES[mode][3]
    answer = timer["port"][mode]
    print(f"through: {mode}: sta {answer}, expected {'a path' if expected else 'none'}")
    assert (required_time(answer) is not None) == expected, answer
    if read == "odb":
        assert database["openroad"][mode] == expected


def read_params(modes, marked=()):
    for mode in modes:
        for read in READS:
            marks = [PAIR_ON_DATABASE] if (read, mode) in marked else []
            yield pytest.param(read, mode, marks=marks, id=f"{read}-{mode}")


# Timers on the netlist and on the database

def test_timers_agree(timer, database):
    for mode, (_, _, _, expected) in PROBES.items():
        found = required_time(timer["port"][mode]) is not None
        print(f"through: {mode}: sta {found}, OpenROAD {database['openroad'][mode]}")
        assert found == expected and database["openroad"][mode] == expected, mode


# False paths that match no path through the pin

@pytest.mark.parametrize("read, mode", list(read_params(
    ["in_side", "rise_in_side", "out_inner", "pair_other"], {("odb", "pair_other")})))
def test_no_path_through_pin_is_reported(timer, database, reports, read, mode):
    check_timer(timer, database, read, mode)
    sdc = CASE / f"{mode}.sdc"
    line = line_of(sdc, "set_false_path")
    found = exception_findings(reports[read], mode)
    print_findings(found)
    no_path = findings_of(reports[read], "EXC-NO-PATH", mode)
    assert len(no_path) == 1 and at_line(no_path[0], sdc, line), no_path
    assert no_path[0]["severity"] == "error"
    assert mentions(no_path[0], PROBES[mode][1])
    assert found == no_path


# False paths that match a path through the pin

@pytest.mark.parametrize("read, mode", list(read_params(
    ["in_inner", "rise_in_inner", "out_reg", "out_port", "pair_own"])))
def test_path_through_pin_is_quiet(timer, database, reports, read, mode):
    check_timer(timer, database, read, mode)
    found = exception_findings(reports[read], mode)
    print_findings(found)
    assert found == []


# Maximum delay beside the stage with a false path into it

@pytest.mark.parametrize("read", READS)
def test_false_path_into_stage_leaves_side_max_delay(timer, reports, read):
    side = required_time(timer["max_false"]["side"])
    clock = required_time(timer["port"]["side"])
    print(f"through: r_side/D required {side} with the maximum delay, {clock} without")
    assert side is not None and clock is not None
    assert clock - side == pytest.approx(1.0, abs=0.01)
    assert timer["max_false"]["inner"] == "none"

    found = exception_findings(reports[read], "max_false")
    print_findings(found)
    assert found == []
