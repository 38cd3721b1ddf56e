# SDC evaluation: file and line of every command, input errors

import re

import pytest

from conftest import (CASES, asap7_nldm, at_line, command_of, findings_of, line_of, object_name,
                      read_findings, recorded_commands, run_maypole, same_file)

CASE = CASES / "sdc_lines"
MAIN = CASE / "main.sdc"
SOURCED = CASE / "sourced.sdc"


def sdc_libs():
    return [str(asap7_nldm() / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
            str(asap7_nldm() / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]


@pytest.fixture(scope="module")
def library(liberty_cache):
    from maypole.liberty import read_liberty
    return read_liberty(sdc_libs(), cache_dir=liberty_cache)


@pytest.fixture(scope="module")
def design(library):
    from maypole.netlist import read_verilog
    return read_verilog([str(CASES / "match_flat" / "match_flat.v")], "match_flat", library)


@pytest.fixture(scope="module")
def constraints(design, library):
    from maypole.sdc import evaluate_mode
    return evaluate_mode(design, library, "func", [str(MAIN)])


def commands_named(constraints, name):
    return [command for command in recorded_commands(constraints) if command.name == name]


# File and line

def test_clock_line_at_top_level(constraints):
    clock = constraints.clocks["clk"]
    assert same_file(clock.file, MAIN)
    assert clock.line == line_of(MAIN, "create_clock")
    assert clock.period == pytest.approx(1.0)
    assert clock.waveform == pytest.approx([0.0, 0.5])


def test_command_lines_inside_foreach(constraints, design):
    expected = line_of(MAIN, "set_false_path")
    commands = commands_named(constraints, "set_false_path")
    assert len(commands) == 2
    assert all(same_file(c.file, MAIN) and c.line == expected for c in commands)
    targets = {name for command in commands for found in command.patterns
               for _, name in (object_name(design, ref) for ref in found.objects)}
    assert targets == {"u_x.sync_q[0]$_DFF_P_/D", "u_x.sync_q[1]$_DFF_P_/D"}


def test_command_line_inside_if(constraints, design):
    assert len(constraints.case_values) == 1
    pin, value, command = constraints.case_values[0]
    assert design.pin_name[pin] == "en[0]"
    assert value == 0
    assert same_file(command.file, MAIN)
    assert command.line == line_of(MAIN, "set_case_analysis 0")


def test_command_lines_in_sourced_file(constraints):
    commands = commands_named(constraints, "set_multicycle_path")
    assert len(commands) == 2
    assert all(same_file(c.file, SOURCED) for c in commands)
    assert sorted(c.line for c in commands) == [line_of(SOURCED, "-setup"), line_of(SOURCED, "-hold")]


def test_command_line_after_source(constraints):
    commands = commands_named(constraints, "set_max_delay")
    assert len(commands) == 1
    assert same_file(commands[0].file, MAIN)
    assert commands[0].line == line_of(MAIN, "set_max_delay")


def test_recorded_only_command_keeps_line(constraints):
    loads = [c for c in constraints.ignored if c.name == "set_load"]
    assert len(loads) == 1
    assert same_file(loads[0].file, MAIN)
    assert loads[0].line == line_of(MAIN, "set_load")


def test_exceptions_carry_their_commands(constraints):
    kinds = sorted(exception.kind for exception in constraints.exceptions)
    assert kinds == ["false", "false", "max_delay", "multicycle", "multicycle"]
    assert all(command_of(exception) is not None for exception in constraints.exceptions)


# Input errors

@pytest.mark.parametrize("name, line", [
    ("unknown_command", 3),
    ("unknown_option", 4),
    ("tcl_error", 3),
])
def test_sdc_input_error_names_file_and_line(design, library, name, line):
    from maypole.errors import InputError
    from maypole.sdc import evaluate_mode
    path = CASE / f"{name}.sdc"
    with pytest.raises(InputError) as caught:
        evaluate_mode(design, library, "func", [str(path)])
    assert same_file(caught.value.file, path)
    assert caught.value.line == line


def location_pattern(names, line):
    files = "|".join(re.escape(name) for name in names)
    return re.compile(rf"({files})(:| line |, line ){line}\b")


@pytest.mark.parametrize("name, files, line", [
    ("unknown_command", ["unknown_command.sdc"], 3),
    ("unknown_option", ["unknown_option.sdc"], 4),
    ("tcl_error", ["tcl_error.sdc"], 3),
    ("sources_bad", ["unknown_command.sdc", "sources_bad.sdc"], 3),
])
def test_sdc_input_error_exit_status_2(workdir, name, files, line):
    result = run_maypole("check", CASE / f"{name}.toml", "--out", workdir / "out")
    assert result.returncode == 2
    assert location_pattern(files, line).search(result.stderr), result.stderr


def test_clean_sdc_is_not_an_input_error(workdir):
    result = run_maypole("check", CASE / "config.toml", "--out", workdir / "out")
    assert result.returncode in (0, 1), result.stderr
    assert (workdir / "out" / "findings.json").is_file()


# Units that the timer overrides

def test_set_units_against_library_is_a_finding(workdir):
    case = CASES / "sdc_units_asap7"
    result = run_maypole("check", case / "config.toml", "--out", workdir / "out")
    assert result.returncode in (0, 1), result.stderr
    report = read_findings(workdir / "out")

    found = findings_of(report, "SDC-UNITS", "units_ns")
    for finding in found:
        print(f"  {finding['severity']} {finding['file']}:{finding['line']} {finding['reason']}")
    assert len(found) == 1
    assert found[0]["severity"] == "warning"
    assert at_line(found[0], case / "units_ns.sdc", line_of(case / "units_ns.sdc", "set_units"))
    assert "1e-09" in found[0]["reason"] and "1e-12" in found[0]["reason"]

    assert not findings_of(report, "SDC-UNITS", "units_ps")
