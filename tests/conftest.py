# Test helpers

import glob
import json
import os
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
UNIT = REPO / "tests" / "unit"
BUILD = REPO / "build" / "tests"

if str(REPO) not in sys.path:
    sys.path.insert(0, str(REPO))

# Keep numeric libraries to the two cores the suite may use
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

TOOL_TIMEOUT = 600


def kit_root(variable):
    value = os.environ.get(variable)
    if not value or not Path(value).is_dir():
        pytest.fail(f"{variable} is not set to an installed folder, so the kit cannot be read")
    return Path(value)


def asap7_nldm():
    return kit_root("FLOW_HOME") / "platforms" / "asap7" / "lib" / "NLDM"


def asap7_signoff_libs():
    paths = sorted(glob.glob(str(asap7_nldm() / "asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")))
    assert len(paths) == 5, f"expected the five ASAP7 RVT SS Liberty files, found {paths}"
    return paths + [str(asap7_nldm() / "fakeram7_256x32.lib")]


def ihp_stdcell_lib():
    return str(kit_root("PDK_ROOT") / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
               / "sg13g2_stdcell_slow_1p08V_125C.lib")


def ihp_sram_lib():
    return str(kit_root("PDK_ROOT") / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
               / "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")


def fresh_dir(*parts):
    path = BUILD.joinpath(*parts)
    shutil.rmtree(path, ignore_errors=True)
    path.mkdir(parents=True)
    return path


@pytest.fixture
def workdir(request):
    return fresh_dir(request.module.__name__.split(".")[-1], request.node.name)


@pytest.fixture(scope="session")
def liberty_cache():
    path = BUILD / "liberty_cache"
    path.mkdir(parents=True, exist_ok=True)
    return path


# Command-line runs

def tool_env():
    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join([str(REPO)] + [p for p in [env.get("PYTHONPATH")] if p])
    return env


# Call the console entry point from the checkout, as the installed maypole script does
ENTRY_POINT = "import sys; from maypole.cli import main; sys.argv[0] = 'maypole'; sys.exit(main())"


def run_maypole(*args, cwd=REPO, timeout=TOOL_TIMEOUT):
    command = [sys.executable, "-c", ENTRY_POINT, *map(str, args)]
    print("run:", " ".join(command), flush=True)
    try:
        result = subprocess.run(command, cwd=cwd, env=tool_env(), capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"maypole did not finish within {timeout} s: {' '.join(command)}")
    print(f"exit {result.returncode}\n--- stdout\n{result.stdout}\n--- stderr\n{result.stderr}")
    return result


_shared_runs = {}


def shared_run(name, *args):
    """Run maypole once per session for every test that reads the same output."""
    if name not in _shared_runs:
        outdir = fresh_dir("shared", name)
        result = run_maypole(*args, "--out", outdir / "out")
        _shared_runs[name] = (result, outdir / "out")
    return _shared_runs[name]


def require_sta():
    path = shutil.which("sta")
    if path is None:
        pytest.fail("sta is not on PATH, so the timer reference cannot be produced")
    return path


def run_sta(script, env_vars, timeout=120):
    require_sta()
    env = dict(os.environ, **env_vars)
    command = ["sta", "-no_init", "-exit", str(script)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"sta did not finish within {timeout} s on {script}")
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        pytest.fail(f"sta failed on {script}:\n{result.stdout}\n{result.stderr}")
    return result


# Case configuration read the same way the checker reads it

def expand_paths(base, patterns):
    paths = []
    for pattern in patterns:
        text = os.path.expandvars(pattern)
        if not os.path.isabs(text):
            text = str(base / text)
        matches = sorted(glob.glob(text)) if any(c in text for c in "*?") else [text]
        assert matches and all(Path(m).exists() for m in matches), f"no file for {pattern}"
        paths.extend(matches)
    return paths


def case_inputs(config, mode):
    config = Path(config)
    data = tomllib.loads(config.read_text())
    design = data["design"]
    modes = {entry["name"]: entry for entry in data["mode"]}
    return {
        "top": design["top"],
        "liberty": expand_paths(config.parent, design["liberty"]),
        "netlist": expand_paths(config.parent, design["netlist"]),
        "sdc": expand_paths(config.parent, modes[mode]["sdc"]),
    }


def case_modes(config):
    return [entry["name"] for entry in tomllib.loads(Path(config).read_text())["mode"]]


# Timer clock arrivals

def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def sta_clock_arrivals(config, outdir, modes=None):
    """Clocks and senses per mode and pin, from one sta run over the case's modes."""
    modes = modes or case_modes(config)
    inputs = {mode: case_inputs(config, mode) for mode in modes}
    first = inputs[modes[0]]
    out = Path(outdir) / "sta_clocks.tsv"
    run_sta(UNIT / "sta_clock_dump.tcl", {
        "MP_LIBS": tcl_list(first["liberty"]),
        "MP_NETLIST": tcl_list(first["netlist"]),
        "MP_TOP": first["top"],
        "MP_MODES": " ".join(f"{{{mode}}} {{{tcl_list(inputs[mode]['sdc'])}}}" for mode in modes),
        "MP_OUT": str(out),
    })
    arrivals = {mode: {} for mode in modes}
    for line in out.read_text().splitlines():
        mode, pin, clock, sense = line.split("\t")
        arrivals[mode].setdefault(pin, set()).add((clock, sense))
    return arrivals


# Clock table

CLOCK_TABLE_HEADER = ["pin", "clock", "sense", "route"]


def read_clock_table(path):
    lines = Path(path).read_text().splitlines()
    assert lines, f"{path} is empty"
    assert lines[0].split("\t") == CLOCK_TABLE_HEADER, f"bad header in {path}: {lines[0]!r}"
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        assert len(fields) == 4, f"{path}:{number} has {len(fields)} fields: {line!r}"
        rows.append(tuple(fields))
    return rows


def route_points(route):
    if route == "-":
        return ()
    return tuple(point.strip() for point in route.split(">"))


def table_arrivals(rows):
    arrivals = {}
    for pin, clock, sense, route in rows:
        entry = arrivals.setdefault(pin, set())
        if clock != "-":
            entry.add((clock, sense))
    return arrivals


def clock_differences(rows, timer, pins):
    """Pins whose clocks and senses in the table differ from the timer's."""
    found = table_arrivals(rows)
    return {pin: (found.get(pin, set()), timer.get(pin, set())) for pin in sorted(pins)
            if found.get(pin, set()) != timer.get(pin, set())}


def table_routes(rows, pin):
    return {(clock, sense, route_points(route)) for row_pin, clock, sense, route in rows
            if row_pin == pin and clock != "-"}


# Findings

def read_findings(outdir):
    path = Path(outdir) / "findings.json"
    assert path.is_file(), f"{path} was not written"
    return json.loads(path.read_text())


def findings_of(report, rule=None, mode=None):
    return [f for f in report["findings"]
            if (rule is None or f["rule"] == rule) and (mode is None or f["mode"] == mode)]


def same_file(recorded, expected):
    if recorded is None:
        return False
    recorded = Path(recorded)
    if recorded.is_absolute():
        return recorded.resolve() == Path(expected).resolve()
    return recorded.name == Path(expected).name


def at_line(finding, path, line):
    return same_file(finding["file"], path) and finding["line"] == line


def line_of(path, text):
    numbers = [n for n, line in enumerate(Path(path).read_text().splitlines(), start=1)
               if text in line]
    assert len(numbers) == 1, f"{text!r} occurs {len(numbers)} times in {path}"
    return numbers[0]


# Objects of the SDC evaluator

OBJECT_KINDS = {"port", "pin", "cell", "net", "clock", "lib_cell", "lib_pin"}


def ref_parts(ref):
    if isinstance(ref, (tuple, list)) and len(ref) == 2 and ref[0] in OBJECT_KINDS:
        return ref[0], ref[1]
    kind = getattr(ref, "kind", None)
    ident = getattr(ref, "name", getattr(ref, "id", None))
    if kind in OBJECT_KINDS:
        return kind, ident
    return None


def object_name(design, ref):
    kind, ident = ref_parts(ref)
    if isinstance(ident, str):
        return kind, ident
    index = int(ident)
    if kind == "cell":
        return kind, design.inst_name[index]
    if kind in ("pin", "port"):
        return kind, design.pin_name[index]
    if kind == "net":
        return kind, design.net_name[index]
    return kind, str(ident)


def flatten_refs(value):
    if ref_parts(value) is not None:
        return [value]
    if isinstance(value, (list, tuple, set, frozenset)):
        found = []
        for item in value:
            found.extend(flatten_refs(item))
        return found
    return []


def is_command(value):
    return all(hasattr(value, name) for name in ("name", "file", "line", "patterns", "options"))


def command_of(record):
    if is_command(record):
        return record
    items = record if isinstance(record, (tuple, list)) else list(vars(record).values())
    for item in items:
        if is_command(item):
            return item
    return None


def recorded_commands(constraints):
    """Every Command reachable from the parsed views of a ModeConstraints."""
    found = {}

    def visit(value, depth):
        if depth > 4 or value is None or isinstance(value, (str, bytes, int, float)):
            return
        if is_command(value):
            found[id(value)] = value
            return
        if isinstance(value, dict):
            for item in value.values():
                visit(item, depth + 1)
        elif isinstance(value, (list, tuple, set, frozenset)):
            for item in value:
                visit(item, depth + 1)
        elif hasattr(value, "__dict__"):
            for item in vars(value).values():
                visit(item, depth + 1)

    visit(constraints, 0)
    return list(found.values())


# Findings that name an object or a text

def mentions(finding, text):
    return any(text in item for item in finding["objects"]) or text in finding["reason"]


def names_exactly(finding, name):
    """The finding names this instance or one of its pins, not merely a longer name."""
    return any(item == name or item.startswith(name + "/") for item in finding["objects"])


def finding_key(finding):
    """A finding without its wording, for comparing two runs."""
    file = Path(finding["file"]).name if finding["file"] else None
    return (finding["severity"], finding["rule"], finding["mode"], file, finding["line"],
            tuple(sorted(finding["objects"])))
