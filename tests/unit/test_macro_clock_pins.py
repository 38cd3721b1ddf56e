# Macro register clock pins against the timer

import pytest

from conftest import (CASES, case_inputs, findings_of, fresh_dir, read_clock_table, read_findings,
                      run_maypole)
from timer_probe import sta_probe_design

CASE = CASES / "macro_clock_pins"
CONFIGS = {"ihp": CASE / "ihp.toml", "asap7": CASE / "asap7.toml", "status": CASE / "status.toml"}

# Each macro with the configuration and the instance that carries it
MACROS = [
    ("ihp", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_sram"),
    ("ihp", "regbank_1r1w", "u_bank"),
    ("asap7", "fakeram7_256x32", "u_ram"),
    ("status", "regbank_status", "u_status"),
]

# Pins with a clock flag and checks but no clock-to-output arc
TEST_CLOCKS = ["A_BIST_CLK", "BIST_CLK", "SCAN_CLK"]

UNCLOCKED_PROBE = ("sta::redirect_string_begin; check_setup -verbose -no_clock; "
                   "sta::redirect_string_end")


def unclocked_pins(text):
    """Pins that check_setup lists as unclocked register or latch pins."""
    pins = set()
    listing = False
    for line in text.split("\\n"):
        if "unclocked register/latch pin" in line:
            listing = True
        elif listing and line.startswith("  "):
            pins.add(line.strip())
        else:
            listing = False
    return pins


@pytest.fixture(scope="module")
def timer():
    answers = {}
    for name, config in CONFIGS.items():
        inputs = case_inputs(config, "func")
        answer = sta_probe_design(inputs["liberty"], inputs["netlist"], inputs["top"],
                                  inputs["sdc"], {"registers": "names [all_registers -clock_pins]",
                                                  "unclocked": UNCLOCKED_PROBE}, name)
        answers[name] = {"registers": set(answer["registers"].split()),
                         "unclocked": unclocked_pins(answer["unclocked"])}
        print(f"macro clock pins: sta on {name}: registers {sorted(answers[name]['registers'])}, "
              f"unclocked {sorted(answers[name]['unclocked'])}")
    return answers


@pytest.fixture(scope="module")
def checks():
    runs = {}
    for name, config in CONFIGS.items():
        out = fresh_dir("test_macro_clock_pins", name) / "out"
        result = run_maypole("check", config, "--out", out)
        assert result.returncode in (0, 1), result.stderr
        runs[name] = {"table": read_clock_table(out / "clocks" / "func.tsv"),
                      "report": read_findings(out)}
    return runs


# Library cells

@pytest.mark.parametrize("config, cell_name, instance", MACROS,
                         ids=[cell for _, cell, _ in MACROS])
def test_library_clock_pins_match_sta(timer, liberty_cache, config, cell_name, instance):
    from maypole.liberty import read_liberty
    library = read_liberty(case_inputs(CONFIGS[config], "func")["liberty"],
                           cache_dir=liberty_cache)
    cell = library.cells[cell_name]
    assert cell.kind == "macro"
    expected = {pin.split("/", 1)[1] for pin in timer[config]["registers"]
                if pin.startswith(instance + "/")}
    print(f"macro clock pins: {cell_name}: checker {sorted(cell.clock_pins)}, "
          f"sta {sorted(expected)}")
    assert expected, f"sta lists no register clock pin on {instance}"
    assert set(cell.clock_pins) == expected


def test_bist_and_scan_clocks_are_no_clock_pins(liberty_cache):
    from maypole.liberty import read_liberty
    library = read_liberty(case_inputs(CONFIGS["ihp"], "func")["liberty"], cache_dir=liberty_cache)
    sram = library.cells["RM_IHPSG13_1P_64x64_c2_bm_bist"]
    bank = library.cells["regbank_1r1w"]
    assert sram.pins["A_BIST_CLK"].is_clock and bank.pins["BIST_CLK"].is_clock
    assert not set(TEST_CLOCKS) & set(sram.clock_pins + bank.clock_pins)


# Netlists

@pytest.mark.parametrize("config", CONFIGS)
def test_clock_table_pins_match_sta(timer, checks, config):
    pins = {row[0] for row in checks[config]["table"]}
    expected = timer[config]["registers"]
    print(f"macro clock pins: {config}: only in the checker {sorted(pins - expected)}, "
          f"only in sta {sorted(expected - pins)}")
    assert pins == expected


@pytest.mark.parametrize("config", ["ihp", "asap7"])
def test_unclocked_pins_match_sta(timer, checks, config):
    found = findings_of(checks[config]["report"], "CLK-UNCLOCKED", "func")
    pins = {name for finding in found for name in finding["objects"]}
    print(f"macro clock pins: {config}: CLK-UNCLOCKED on {sorted(pins)}")
    assert timer[config]["unclocked"], "sta finds no unclocked pin, so the case tests nothing"
    assert pins == timer[config]["unclocked"]


def test_tied_test_clocks_give_no_finding(checks):
    report = checks["ihp"]["report"]
    named = [finding for finding in report["findings"]
             if any(item.endswith("/" + pin) for item in finding["objects"]
                    for pin in TEST_CLOCKS)]
    for finding in named:
        print(f"macro clock pins: {finding['rule']} {finding['objects']} {finding['reason']}")
    assert not named
    assert not findings_of(report, "TOOL-CHECK")
