"""Timer clock comparison"""

import os
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STA_SCRIPT = Path(__file__).parent / "tcl" / "sta_clocks.tcl"
STA_TIMEOUT = int(os.environ.get("MAYPOLE_STA_TIMEOUT", "1200"))
CHECKED_KINDS = ("flop", "latch", "clock_gate", "macro")


class TimerError(Exception):
    """The timer could not produce its clock dump."""


def run_sta_clocks(liberty, netlist, top, sdc, pins, work_dir, sta="sta", database=None):
    """Run the timer in a fresh process and return pin -> set of (clock, sense).

    A pin the timer reaches with no clock maps to an empty set, and a pin it cannot find
    maps to None. The second result is the timer's own list of register clock pins. With a
    database, `sta` names OpenROAD, which reads the database in place of the netlist.
    """
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    pin_file = work_dir / "pins.txt"
    pin_file.write_text("".join(f"{name}\n" for name in pins))
    out_file = work_dir / "sta_clocks.tsv"
    regs_file = work_dir / "sta_registers.txt"
    log_file = work_dir / "sta.log"
    for stale in (out_file, regs_file):
        if stale.exists():
            stale.unlink()
    env = dict(os.environ)
    env.update({"MP_LIBS": "\n".join(str(path) for path in liberty),
                "MP_NETLIST": "\n".join(str(path) for path in netlist),
                "MP_TOP": top,
                "MP_SDC": "\n".join(str(path) for path in sdc),
                "MP_PINS": str(pin_file), "MP_OUT": str(out_file), "MP_REGS": str(regs_file)})
    if database is not None:
        env["MP_DB"] = str(database)
    command = [sta, "-no_init", "-no_splash", "-exit", str(STA_SCRIPT)]
    try:
        with log_file.open("w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=STA_TIMEOUT)
    except FileNotFoundError as error:
        raise TimerError(f"cannot start {sta}: {error}") from error
    except subprocess.TimeoutExpired as error:
        raise TimerError(f"{sta} did not finish within {STA_TIMEOUT} s, see {log_file}") \
            from error
    if result.returncode != 0 or not out_file.exists():
        tail = log_file.read_text(errors="replace").strip().splitlines()[-5:]
        raise TimerError(f"{sta} exited with status {result.returncode}, see {log_file}: "
                         + " | ".join(tail))

    clocks = {}
    for line in out_file.read_text().splitlines():
        if not line:
            continue
        name, clock, sense = line.split("\t")
        if clock == "?":
            clocks[name] = None
            continue
        entry = clocks.setdefault(name, set())
        if clock != "-":
            entry.add((clock, sense))
    registers = [line for line in regs_file.read_text().splitlines() if line] \
        if regs_file.exists() else []
    return clocks, registers


def timer_hazards(constraints, design, library):
    """Generated clocks on which sta 3.1.0 never returns.

    Without -master_clock the timer searches back from the -source pin for a master, and
    that search does not end when the pin is an input of a cell with timing checks (a flop's
    clock or data pin, a clock gate's clock pin). The comparison is not started then.
    """
    hazards = []
    for clock in (getattr(constraints, "clocks", {}) or {}).values():
        if not getattr(clock, "is_generated", False) or clock.master or clock.source_pin is None:
            continue

        # A hierarchical -source stands for the leaf drivers of its net, never a checked input
        if isinstance(clock.source_pin, str):
            continue
        pin = int(clock.source_pin)
        inst = int(design.pin_inst[pin])
        if inst < 0 or design.pin_dir[pin] != "input":
            continue
        cell = library.cells.get(design.inst_cell[inst])
        if cell is not None and cell.kind in CHECKED_KINDS:
            hazards.append(f"generated clock {clock.name} ({clock.file}:{clock.line}) has its "
                           f"-source on {design.pin_name[pin]} and no -master_clock, on which "
                           f"sta 3.1.0 does not return")
    return hazards


def _format(entries):
    if entries is None:
        return "(no such pin)"
    if not entries:
        return "-"
    return " ".join(f"{clock}{sense}" for clock, sense in sorted(entries))


def compare_clocks(checker, timer, timer_registers=(), timer_name="sta"):
    """Lines naming each pin where the checker's and the timer's clock sets differ."""
    lines = []
    for name in sorted(set(checker) | set(timer)):
        mine = checker.get(name)
        theirs = timer.get(name)
        if name not in checker:
            lines.append(f"{name}\tmaypole: (not a register clock pin)\t"
                         f"{timer_name}: {_format(theirs)}")
        elif mine != theirs:
            lines.append(f"{name}\tmaypole: {_format(mine)}\t{timer_name}: {_format(theirs)}")
    for name in sorted(set(timer_registers) - set(checker) - set(timer)):
        lines.append(f"{name}\tmaypole: (not a register clock pin)\t"
                     f"{timer_name}: (register clock pin)")
    return lines


def write_diff(path, mode, checker, lines, error=None, source=None):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    against = f" against {source}" if source else ""
    header = [f"# timer-compare mode {mode}{against}: {len(checker)} register clock pins, "
              f"{len(lines)} differ"]
    if error is not None:
        header = [f"# timer-compare mode {mode}{against}: the timer run failed, "
                  f"nothing was compared", f"# {error}"]
    path.write_text("\n".join(header + lines) + "\n")


class Differences(list):
    """Difference lines of one mode, with the number of lines of each timer it was compared with.

    A mode compared with sta alone counts {"sta": n}, and one read from a database counts
    {"sta": n, "openroad": m}, so a caller can name each timer with its own figure.
    """

    def __init__(self, lines=(), counts=None):
        super().__init__(lines)
        self.counts = dict(counts or {})


def database_of(netlist):
    """The database that read_odb wrote the netlist from, or None."""
    for path in netlist:
        database = getattr(path, "database", None)
        if database:
            return database
    return None


def compare_modes(jobs, out_dir, workers=3):
    """Run one timer process per mode, at most `workers` at a time.

    Each job is (mode name, checker clock sets, liberty, netlist, top, sdc, hazards). Returns
    mode -> (Differences, error text or None). A netlist that read_odb wrote is compared
    twice: with sta on the netlist, then with OpenROAD on the database itself, whose lines
    name openroad in place of sta and go to MODE.openroad.diff.
    """
    out_dir = Path(out_dir)

    def one(job):
        mode, checker, liberty, netlist, top, sdc, hazards = job
        if hazards:
            error = "; ".join(hazards)
            write_diff(out_dir / f"{mode}.diff", mode, checker, [], error=error)
            return mode, (Differences(), error)
        work = out_dir / f"sta_{mode}"
        try:
            timer, registers = run_sta_clocks(liberty, netlist, top, sdc, sorted(checker), work)
        except TimerError as error:
            write_diff(out_dir / f"{mode}.diff", mode, checker, [], error=str(error))
            return mode, (Differences(), str(error))
        lines = compare_clocks(checker, timer, registers)
        write_diff(out_dir / f"{mode}.diff", mode, checker, lines)

        # Compare with OpenROAD on the database the netlist came from
        database = database_of(netlist)
        if database is None:
            return mode, (Differences(lines, {"sta": len(lines)}), None)
        diff = out_dir / f"{mode}.openroad.diff"
        source = f"openroad on {database}"
        try:
            timer, registers = run_sta_clocks(liberty, [], top, sdc, sorted(checker),
                                              out_dir / f"openroad_{mode}", sta="openroad",
                                              database=database)
        except TimerError as error:
            write_diff(diff, mode, checker, [], error=str(error), source=source)
            return mode, (Differences(lines, {"sta": len(lines)}), str(error))
        database_lines = compare_clocks(checker, timer, registers, timer_name="openroad")
        write_diff(diff, mode, checker, database_lines, source=source)
        counts = {"sta": len(lines), "openroad": len(database_lines)}
        return mode, (Differences(lines + database_lines, counts), None)

    out_dir.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=max(1, workers)) as pool:
        return dict(pool.map(one, jobs))
