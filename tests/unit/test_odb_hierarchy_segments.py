# Module net segments on a database with a module hierarchy

import os
import shutil
import subprocess

import pytest

from conftest import (CASES, asap7_nldm, findings_of, fresh_dir, read_clock_table,
                      read_findings, run_maypole)

CASE = CASES / "odb_segments_asap7"
NAME = "test_odb_hierarchy_segments"
OPENROAD_TIMEOUT = 60

# Netlist, top and added buffer of each database
DATABASES = {
    "pair": ("pair.v", "top6", ""),
    "clocking": ("clocking.v", "ktop", "u_clocking:u_root"),
}


def liberty():
    nldm = asap7_nldm()
    return [str(nldm / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
            str(nldm / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
            str(nldm / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]


def build_database(folder, name):
    netlist, top, added = DATABASES[name]
    openroad = shutil.which("openroad")
    if openroad is None:
        pytest.fail("openroad is not on PATH, so the database cannot be built or read")
    database = folder / f"{name}.odb"
    env = dict(os.environ, MP_NETLIST=str(CASE / netlist), MP_TOP=top, MP_ADDED=added,
               MP_DB=str(database))
    command = [openroad, "-exit", "-no_init", "-no_splash", str(CASE / "build_db.tcl")]
    try:
        result = subprocess.run(command, env=env, cwd=folder, capture_output=True, text=True,
                                timeout=OPENROAD_TIMEOUT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"openroad did not build {database.name} within {OPENROAD_TIMEOUT} s")
    if result.returncode != 0 or not database.is_file():
        pytest.fail(f"openroad could not build {database.name}:\n{result.stdout}\n{result.stderr}")
    assert "build_db: hierarchy 1" in result.stdout, result.stdout
    if added:
        assert "clkbuf_added placed in clocking on u_clocking/clk_o" in result.stdout, \
            result.stdout
    print(f"odb segments: built {database.name}")
    return database


@pytest.fixture(scope="module")
def databases():
    folder = fresh_dir(NAME, "databases")
    built = {name: build_database(folder, name) for name in DATABASES}
    built["cache"] = fresh_dir(NAME, "cache")
    return built


def run_case(databases, name, sdc, command):
    out = fresh_dir(NAME, f"{command}_{sdc}")
    config = out / f"{sdc}.toml"
    lines = ["[design]", f'top = "{DATABASES[name][1]}"', f'odb = "{databases[name]}"',
             "liberty = [" + ", ".join(f'"{file}"' for file in liberty()) + "]",
             "", "[[mode]]", 'name = "func"', f'sdc = ["{CASE / (sdc + ".sdc")}"]']
    config.write_text("\n".join(lines) + "\n")
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        result = run_maypole(command, config, "--out", out / "out")
    print(result.stdout)
    assert result.returncode in (0, 1), result.stdout + result.stderr
    return result, out / "out"


def clocks_of(out):
    return {pin: clock for pin, clock, _, _ in read_clock_table(out / "clocks" / "func.tsv")}


def openroad_count(result):
    for line in result.stdout.splitlines():
        if "pins differ from openroad" in line:
            return int(line.split(", ")[-1].split()[0])
    pytest.fail("timer-compare gave no count against openroad:\n" + result.stdout)


# Two module pins on one flat net

def test_clock_on_one_pin_stays_off_the_other(databases):
    result, out = run_case(databases, "pair", "pin_clock", "timer-compare")
    assert clocks_of(out) == {"u_m/u_p/ra/CLK": "hc", "u_m/u_p/rb/CLK": "clk"}
    assert openroad_count(result) == 0


def test_disable_on_one_pin_stays_off_the_other(databases):
    result, out = run_case(databases, "pair", "pin_disable", "timer-compare")
    assert clocks_of(out) == {"u_m/u_p/ra/CLK": "-", "u_m/u_p/rb/CLK": "clk"}
    assert openroad_count(result) == 0


def test_module_net_is_found_by_its_own_name(databases):
    _, out = run_case(databases, "pair", "module_net", "check")
    report = read_findings(out)
    unmatched = findings_of(report, "SDC-NO-MATCH")
    assert unmatched == [], unmatched


# Buffer added inside a module without the module's path

def test_added_buffer_drives_the_module_output(databases):
    result, out = run_case(databases, "clocking", "root_clock", "timer-compare")
    assert clocks_of(out) == {"r0/CLK": "lclk", "r1/CLK": "lclk"}
    assert openroad_count(result) == 0


def test_disable_at_module_output_finds_its_arcs(databases):
    result, out = run_case(databases, "clocking", "root_disable", "check")
    report = read_findings(out)
    assert findings_of(report, "DISABLE-NO-ARC") == []
    assert clocks_of(out) == {"r0/CLK": "-", "r1/CLK": "-"}


# Block database linked under a wrapper

def test_wrapper_sees_the_block_module_pins(databases):
    from maypole.liberty import read_liberty
    from maypole.netlist import read_odb, read_verilog
    from maypole.sdc import evaluate_mode
    library = read_liberty(liberty(), cache_dir=databases["cache"])
    block = read_odb(databases["pair"], cache_dir=databases["cache"])
    design = read_verilog([CASE / "wrapper.v"] + block, "wrap", library)
    print(f"odb segments: wrapper holds {sorted(design.hier_insts)}")
    assert design.hier_insts.get("u_b/u_m/u_p") == "pair"

    # Check each side of the block's inner module pin
    sides = design.hier_pin_sides("u_b/u_m/u_p/ca")
    assert sides is not None, "u_b/u_m/u_p/ca is not a hierarchical pin of the wrapper"
    inner = sorted(design.pin_name[pin] for pin in sides.inner_loads)
    outer = sorted(design.pin_name[pin] for pin in sides.outer_loads)
    print(f"odb segments: u_b/u_m/u_p/ca inside {inner}, outside {outer}")
    assert inner == ["u_b/u_m/u_p/ra/CLK"]
    assert "u_b/u_m/u_p/rb/CLK" in outer

    # Read the wrapper SDC that names the pin
    constraints = evaluate_mode(design, library, "func", [str(CASE / "wrapper_pin_clock.sdc")])
    assert sorted(constraints.clocks) == ["clk", "hc"]
