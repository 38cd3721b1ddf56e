# Database with a module hierarchy, read flat and compared with OpenROAD

import os
import re
import shutil
import subprocess

import pytest

from conftest import (CASES, case_modes, clock_differences, fresh_dir, read_clock_table,
                      require_sta, run_maypole, sta_clock_arrivals, table_arrivals)

CASE = CASES / "odb_hierarchy_ihp"
REFERENCE = CASE / "netlist.toml"
TOP = "hier_top"
LIBERTY = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
INSTANCES = {"u_clk_inv", "u_clk_mux", "u_s0/r_a", "u_s0/r_b", "u_s1/r_a", "u_s1/r_b"}
REGISTER_CLOCK_PINS = {f"{name}/CLK" for name in INSTANCES if "/r_" in name}
MODE_SDC = {"func": [CASE / "clocks.sdc"], "sel1": [CASE / "clocks.sdc", CASE / "sel1.sdc"]}
OPENROAD_TIMEOUT = 120


def require_openroad():
    path = shutil.which("openroad")
    if path is None:
        pytest.fail("openroad is not on PATH, so the database cannot be built or read")
    return path


def build_database(folder, hierarchy):
    """Write hier.v to a database with OpenROAD, linked with or without its hierarchy."""
    database = folder / ("hier.odb" if hierarchy else "flat.odb")
    env = dict(os.environ, MP_NETLIST=str(CASE / "hier.v"), MP_HIER="1" if hierarchy else "0",
               MP_DB=str(database))
    command = [require_openroad(), "-exit", "-no_init", "-no_splash", str(CASE / "build_db.tcl")]
    try:
        result = subprocess.run(command, env=env, cwd=folder, capture_output=True, text=True,
                                timeout=OPENROAD_TIMEOUT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"openroad did not build {database.name} within {OPENROAD_TIMEOUT} s")
    if result.returncode != 0 or not database.is_file():
        pytest.fail(f"openroad could not build {database.name}:\n{result.stdout}\n{result.stderr}")
    print(f"odb hierarchy: built {database.name}")
    return database, result.stdout


def write_config(path, database):
    """Configuration of the reference case that names the database in place of the netlist."""
    lines = ["[design]", f'top = "{TOP}"', f'odb = "{database}"', f'liberty = ["{LIBERTY}"]']
    for mode, files in MODE_SDC.items():
        listed = ", ".join(f'"{file}"' for file in files)
        lines += ["", "[[mode]]", f'name = "{mode}"', f"sdc = [{listed}]"]
    path.write_text("\n".join(lines) + "\n")
    assert case_modes(path) == case_modes(REFERENCE)
    return path


def diff_header(path):
    """Pin count and difference count from the first line of a timer-compare diff."""
    assert path.is_file(), f"{path} was not written"
    lines = path.read_text().splitlines()
    match = re.search(r"(\d+) register clock pins, (\d+) differ", lines[0])
    assert match, f"unexpected header in {path}: {lines[0]!r}"
    return int(match.group(1)), int(match.group(2)), lines


@pytest.fixture(scope="module")
def databases():
    folder = fresh_dir("test_odb_hierarchy", "databases")
    hier, hier_log = build_database(folder, hierarchy=True)
    flat, flat_log = build_database(folder, hierarchy=False)
    return {"folder": folder, "hier": hier, "hier_log": hier_log, "flat": flat,
            "flat_log": flat_log, "cache": fresh_dir("test_odb_hierarchy", "cache")}


@pytest.fixture(scope="module")
def checker_clocks(databases):
    """The checker's clock tables on the database, with a cache of its own."""
    out = fresh_dir("test_odb_hierarchy", "clocks")
    config = write_config(out / "odb.toml", databases["hier"])
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        result = run_maypole("clocks", config, "--out", out / "out")
    assert result.returncode in (0, 1), result.stderr
    return {mode: read_clock_table(out / "out" / "clocks" / f"{mode}.tsv")
            for mode in case_modes(config)}


@pytest.fixture(scope="module")
def compare(databases):
    out = fresh_dir("test_odb_hierarchy", "timer_compare")
    config = write_config(out / "odb.toml", databases["hier"])
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        result = run_maypole("timer-compare", config, "--out", out / "out")
    return {"result": result, "config": config, "diffs": out / "out" / "timer_compare"}


# Reading the database

def test_database_keeps_its_hierarchy(databases):
    assert "build_db: hierarchy 1" in databases["hier_log"]
    assert "build_db: hierarchy 0" in databases["flat_log"]


def test_netlist_is_flat_with_hierarchical_names(databases, liberty_cache):
    from maypole.liberty import read_liberty
    from maypole.netlist import read_odb, read_verilog
    netlist = read_odb(databases["hier"], cache_dir=databases["cache"] / "direct")
    text = open(netlist[0]).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.MULTILINE)
    print(f"odb hierarchy: {netlist[0]} holds modules {modules}")
    assert modules == [TOP]
    assert os.path.samefile(netlist[0].database, databases["hier"])

    library = read_liberty([os.path.expandvars(LIBERTY)], cache_dir=liberty_cache)
    design = read_verilog(netlist, TOP, library)
    print(f"odb hierarchy: instances {sorted(design.inst_name)}")
    assert set(design.inst_name) == INSTANCES


def test_flat_database_reads_alike(databases, liberty_cache):
    from maypole.liberty import read_liberty
    from maypole.netlist import read_odb, read_verilog
    library = read_liberty([os.path.expandvars(LIBERTY)], cache_dir=liberty_cache)
    designs = {}
    for name in ("hier", "flat"):
        netlist = read_odb(databases[name], cache_dir=databases["cache"] / "direct")
        designs[name] = read_verilog(netlist, TOP, library)
    assert set(designs["flat"].inst_name) == set(designs["hier"].inst_name) == INSTANCES
    assert set(designs["flat"].pin_name) == set(designs["hier"].pin_name)


@pytest.mark.parametrize("mode", case_modes(REFERENCE))
def test_clocks_match_sta_on_the_netlist(databases, checker_clocks, mode):
    timer = sta_clock_arrivals(REFERENCE, fresh_dir("test_odb_hierarchy", f"sta_{mode}"),
                               modes=[mode])[mode]
    rows = checker_clocks[mode]
    pins = {row[0] for row in rows}
    print(f"odb hierarchy: {mode}: checker {sorted(table_arrivals(rows).items())}")
    print(f"odb hierarchy: {mode}: sta {sorted(timer.items())}")
    assert pins == REGISTER_CLOCK_PINS
    assert REGISTER_CLOCK_PINS <= set(timer)
    assert not clock_differences(rows, timer, REGISTER_CLOCK_PINS)


# Timer comparison on the database

def test_timer_compare_reads_the_database_in_openroad(compare):
    result = compare["result"]
    assert result.returncode == 0, result.stdout + result.stderr
    for mode in case_modes(compare["config"]):
        netlist_pins, netlist_differ, _ = diff_header(compare["diffs"] / f"{mode}.diff")
        pins, differ, lines = diff_header(compare["diffs"] / f"{mode}.openroad.diff")
        print(f"odb hierarchy: {mode}: sta {netlist_pins} pins {netlist_differ} differ, "
              f"openroad {pins} pins {differ} differ")
        assert "openroad" in lines[0]
        assert (pins, differ) == (len(REGISTER_CLOCK_PINS), 0)
        assert (netlist_pins, netlist_differ) == (len(REGISTER_CLOCK_PINS), 0)
        assert len(lines) == 1


def test_timer_compare_fails_without_openroad(compare, databases):
    # Keep sta and hide openroad, with the cache that the last run filled
    tools = fresh_dir("test_odb_hierarchy", "tools")
    (tools / "sta").symlink_to(require_sta())
    path = os.pathsep.join([str(tools), "/usr/bin", "/bin"])
    assert shutil.which("openroad", path=path) is None
    out = fresh_dir("test_odb_hierarchy", "no_openroad")
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        patch.setenv("PATH", path)
        result = run_maypole("timer-compare", compare["config"], "--out", out)
    assert result.returncode in (1, 2)
    assert "openroad" in result.stderr
    for diff in (out / "timer_compare").glob("*.openroad.diff"):
        assert "nothing was compared" in diff.read_text(), diff


def test_timer_compare_fails_on_unreadable_database(databases, checker_clocks):
    from maypole.netlist import read_odb
    from maypole.timer import compare_modes
    broken = databases["folder"] / "truncated.odb"
    broken.write_bytes(databases["hier"].read_bytes()[:20000])
    netlist = read_odb(databases["hier"], cache_dir=databases["cache"] / "direct")
    netlist[0].database = str(broken)
    jobs = [(mode, table_arrivals(rows), [os.path.expandvars(LIBERTY)], netlist, TOP,
             [str(path) for path in MODE_SDC[mode]], []) for mode, rows in checker_clocks.items()]
    out = fresh_dir("test_odb_hierarchy", "truncated")
    results = compare_modes(jobs, out)
    for mode, (lines, error) in sorted(results.items()):
        print(f"odb hierarchy: {mode}: {error}")
        assert error is not None and "openroad" in error
        assert "nothing was compared" in (out / f"{mode}.openroad.diff").read_text()


def test_unreadable_database_stops_the_run(databases):
    out = fresh_dir("test_odb_hierarchy", "truncated_run")
    broken = out / "truncated.odb"
    broken.write_bytes(databases["hier"].read_bytes()[:20000])
    config = write_config(out / "odb.toml", broken)
    with pytest.MonkeyPatch.context() as patch:
        patch.setenv("MAYPOLE_CACHE", str(databases["cache"]))
        result = run_maypole("timer-compare", config, "--out", out / "out")
    assert result.returncode == 2
    assert "truncated.odb" in result.stderr
