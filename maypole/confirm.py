"""Boundary finding confirmation"""

import json
import shutil
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from .boundary import RECORD_FILE, STA_WORKERS, TimerError, _tcl_word, run_sta
from .config import load_config
from .errors import InputError
from .findings import tool_check

SLACK_EPSILON = 0.0005
CONFIRM_JSON = "confirm.json"
CONFIRM_TEXT = "confirm.txt"

# Each finding is confirmed by timing the parent twice in fresh timer processes, once as it
# is and once with the block's value put in place of the parent's, and comparing what the
# timer reports at the finding's port.
#
# I/O delay: the block-side loads of an input are moved onto a new top-level port that carries
# the block's own set_input_delay, and an output gets the block's set_output_delay on its
# drivers. The parent's loads of an output stay connected, so that the drivers see the load
# they had, and the probe times only paths that end at the drivers. Either delay is relative
# to the parent clock that reaches the block's clock pin (-reference_pin at that pin). The worst
# path through the port is compared with the worst path from the new port or to the drivers,
# for the analysis and data edge of the finding.
#
# Boundary exception: the block's exception is applied with -through the block pin, and the
# parent exception that the block lacks is removed with unset_path_exceptions. The worst paths
# through the pin are compared.
#
# Clock and derivation: a clock pin lies on no data path, so the setup and hold slack of every
# block register clocked by the parent clock (and the clocks generated from it) is compared.
# The parent clock is redefined under its own name with the block's period and waveform, or
# with the block's generated-clock options, which keeps the parent's groups and exceptions on
# it. A clock that only one side has is added or stopped at the port.
#
# Case value: the block's value is set on the pins of the port in the parent, and the clocks
# at every block register clock pin and the slack of every block endpoint are compared.


def _load(path, what):
    try:
        return json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise InputError(f"{what} not found, so run maypole check with --out on this folder first",
                         path) from None
    except json.JSONDecodeError as error:
        raise InputError(f"{what} is not valid JSON: {error}", path) from None


def _key(item):
    return (item["rule"], item["mode"], item.get("file"), item.get("line"),
            tuple(item.get("objects", [])))


def _find(names):
    return "[concat " + " ".join(f"[sta::find_pin {_tcl_word(name)}]" for name in names) + "]"


def _time(value):
    return f"[sta::time_sta_ui {value * 1e-9:.9e}]"


def _list(names):
    return "[list " + " ".join(_tcl_word(name) for name in names) + "]"


def _delay_lines(command, delays, target):
    """One delay command for each analysis and data edge the block constrains."""
    lines = []
    for delay in delays:
        if delay["clock"] is None:
            continue
        words = [command, "-clock", _tcl_word(delay["clock"])]
        if delay["clock_fall"]:
            words.append("-clock_fall")
        words += [f"-{delay['min_max']}", f"-{delay['rise_fall']}"]
        if delay["reference"]:
            words += ["-reference_pin", f"[sta::find_pin {_tcl_word(delay['reference'])}]"]
        words += ["-add_delay", _time(delay["value"]), target]
        lines.append(" ".join(words))
    return lines


class Plan:
    """The probes and edits that confirm one finding."""

    def __init__(self, index, record):
        self.index = index
        self.record = record
        self.baseline = []
        self.variant = []
        self.edits = []
        self.problem = None
        getattr(self, "plan_" + record["kind"])()

    def probe(self, name):
        return f"f{self.index}:{name}"

    def plan_io(self):
        for number, pin in enumerate(self.record["pins"]):
            probe = self.probe(f"pin{number}")
            self.baseline.append(["through", probe, pin["hier"]])
            if any(delay["clock"] is None for delay in pin["delays"]):
                self.problem = (f"a delay of {pin['port']} names a block clock that no parent "
                                f"clock matches")
            if pin["direction"] == "input":
                port = f"maypole_cut_{self.index}_{number}"
                self.edits.append(f"cut_input {port} {_list(pin['side'])}")
                self.edits += _delay_lines("set_input_delay", pin["delays"],
                                           f"[get_ports {port}]")
                self.variant.append(["from", probe, port])
                self.variant.append(["tags", self.probe(f"port{number}"), port])
            else:
                self.edits += _delay_lines("set_output_delay", pin["delays"],
                                           _find(pin["drivers"]))
                self.variant.append(["to", probe] + pin["drivers"])

    def plan_exception(self):
        for number, pin in enumerate(self.record["pins"]):
            probe = self.probe(f"pin{number}")
            self.baseline.append(["through", probe, pin])
            self.variant.append(["through", probe, pin])
        self.edits += self.record["remove"] + self.record["add"]

    def registers(self, clocks):
        probe = self.probe("registers")
        words = ["registers", probe, self.record["prefix"], " ".join(clocks)]
        self.baseline.append(words)
        self.variant.append(words)

    def plan_clock(self):
        record = self.record
        self.registers(record["endpoint_clocks"])
        probe = self.probe("pulse")
        self.baseline.append(["pulse", probe, self.record["prefix"]])
        self.variant.append(["pulse", probe, self.record["prefix"]])
        self.edits += self.clock_edits(record)

    def plan_derivation(self):
        self.plan_clock()

    def clock_edits(self, record):
        action = record["action"]
        if action == "stop":
            return [f"set_sense -type clock -stop_propagation -clocks "
                    f"[get_clocks {_tcl_word(record['clock'])}] {_find(record['pins'])}"]
        if action == "shift":
            clock = _tcl_word(record["clock"])
            registers = (f"[block_registers {_tcl_word(record['prefix'])} {clock} "
                         f"-clock_pins]")
            lines = [f"if {{[[get_clocks {clock}] is_propagated]}} {{"]
            for driver in record["drivers"]:
                for edge in ("rise", "fall"):
                    lines.append(f"  set_assigned_delay -net -{edge} -from "
                                 f"[sta::find_pin {_tcl_word(driver)}] -to {_find(record['pins'])} "
                                 f"{_time(record[edge])}")
            lines.append("} else {")
            for edge in ("rise", "fall"):
                lines.append(f"  set_clock_latency -clock {clock} -{edge} {_time(record[edge])} "
                             f"{registers}")
            lines.append("}")
            return lines
        if action in ("redefine", "new_clock"):
            if record["period"] is None or not record["sources" if action == "redefine"
                                                      else "pins"]:
                self.problem = "the block's clock has no known period or the parent no pin"
                return []
            pins = record["sources"] if action == "redefine" else record["pins"]
            rise, fall = record["waveform"]
            return [f"create_clock -name {_tcl_word(record['clock'])} -add -period "
                    f"{_time(record['period'])} -waveform [list {_time(rise)} {_time(fall)}] "
                    f"{_find(pins)}"]
        if action == "generated":
            if not record["source"] or not record["targets"]:
                self.problem = "the block's generated clock has no -source pin in the parent"
                return []
            words = ["create_generated_clock", "-name", _tcl_word(record["clock"]),
                     "-source", f"[sta::find_pin {_tcl_word(record['source'])}]"]
            if record["master"]:
                words += ["-add", "-master_clock", f"[get_clocks {_tcl_word(record['master'])}]"]
            if record["edges"]:
                words += ["-edges", "{" + " ".join(str(edge) for edge in record["edges"]) + "}"]
                if record["edge_shift"]:
                    words += ["-edge_shift", "[list " + " ".join(
                        _time(shift) for shift in record["edge_shift"]) + "]"]
            elif record["multiply_by"]:
                words += ["-multiply_by", str(record["multiply_by"])]
                if record["duty_cycle"]:
                    words += ["-duty_cycle", str(record["duty_cycle"])]
            elif record["combinational"]:
                words.append("-combinational")
            else:
                words += ["-divide_by", str(record["divide_by"] or 1)]
            if record["invert"]:
                words.append("-invert")
            words.append(_find(record["targets"]))
            return [" ".join(words)]
        self.problem = f"no way to put the block's value in place for action {action}"
        return []

    def plan_case(self):
        record = self.record
        probe = self.probe("registers")
        words = ["registers", probe, self.record["prefix"], ""]
        self.baseline.append(words)
        self.variant.append(words)
        self.edits.append(f"set_case_analysis {record['value']} {_find(record['pins'])}")


# Comparisons

def _path_change(before, after, lost_is_better=True):
    """Judge one probe's worst paths: a vanished path counts as better, a new one as worse."""
    lines = []
    better = worse = 0
    for key in sorted(set(before) | set(after), key=str):
        old, new = before.get(key), after.get(key)
        mm, rf = key
        label = f"{rf} {mm}" if rf else mm
        if old is None and new is None:
            continue
        if old is None:
            worse += 1
            lines.append(f"{label}: no path before, {new['slack'] * 1000:.1f} ps to {new['end']}")
        elif new is None:
            better += lost_is_better
            lines.append(f"{label}: {old['slack'] * 1000:.1f} ps to {old['end']} before, "
                         f"no timed path with the block's value")
        else:
            change = new["slack"] - old["slack"]
            if change > SLACK_EPSILON:
                better += 1
            elif change < -SLACK_EPSILON:
                worse += 1
            else:
                continue
            lines.append(f"{label}: slack {old['slack'] * 1000:.1f} ps to "
                         f"{new['slack'] * 1000:.1f} ps ({change * 1000:+.1f} ps), "
                         f"{old['end']} then {new['end']}")
    return better, worse, lines


def _judge(direction, better, worse):
    if direction == "better":
        return better > worse
    if direction == "worse":
        return worse > better
    return better + worse > 0


def evaluate_io(plan, baseline, variant):
    record = plan.record
    lines = []
    confirmed = True
    for number, pin in enumerate(record["pins"]):
        probe = plan.probe(f"pin{number}")
        edges = [pin["rf"]] if pin["rf"] else ["rise", "fall"]
        wanted = [(pin["mm"], rf) for rf in edges]
        before = {key: baseline.paths.get(probe, {}).get(key) for key in wanted}
        after = {key: variant.paths.get(probe, {}).get(key) for key in wanted}

        # Count a lost path as better only where the block gives no delay, or where its delay
        # reached the new port and the parent does not time that clock against the capture
        delayed = any(delay["clock"] and delay["min_max"] == pin["mm"]
                      for delay in pin["delays"])
        lost_is_better = not delayed or delay_reached(plan, number, variant)
        better, worse, changes = _path_change(before, after, lost_is_better=lost_is_better)
        if not _judge(record["direction"], better, worse):
            confirmed = False
        lines += [f"{pin['port']} {change}" for change in changes] or \
            [f"{pin['port']} {' and '.join(edges)} {pin['mm']}: no change"]
    return confirmed, lines


def delay_reached(plan, number, variant):
    """Whether the block's input delay gave the new port an arrival in the analysis."""
    pin = plan.record["pins"][number]
    if pin["direction"] != "input":
        return False
    clocks = {delay["clock"] for delay in pin["delays"]
              if delay["clock"] and delay["min_max"] == pin["mm"]}
    return any(tag["kind"] == "data" and tag["mm"] == pin["mm"] and tag["clock"] in clocks
               for tag in variant.tags.get(plan.probe(f"port{number}"), []))


def evaluate_exception(plan, baseline, variant):
    better = worse = 0
    lines = []
    for number, pin in enumerate(plan.record["pins"]):
        probe = plan.probe(f"pin{number}")
        before = baseline.paths.get(probe, {})
        after = variant.paths.get(probe, {})
        pin_better, pin_worse, changes = _path_change(before, after)
        better += pin_better
        worse += pin_worse
        lines += [f"{pin} {change}" for change in changes[:2]]
    return _judge(plan.record["direction"], better, worse), lines or ["no change"]


def evaluate_registers(plan, baseline, variant, column=None):
    probe = plan.probe("registers")
    before = baseline.slacks.get(probe, {})
    after = variant.slacks.get(probe, {})
    direction = plan.record["direction"]
    better = worse = 0
    changed = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, (None, None))
        new = after.get(key, (None, None))
        for position, label in ((0, "setup"), (1, "hold")):
            if column is not None and position != column:
                continue
            old_value, new_value = old[position], new[position]
            if old_value is None and new_value is None:
                continue
            if old_value is None:
                worse += 1
            elif new_value is None:
                better += 1
            elif new_value - old_value > SLACK_EPSILON:
                better += 1
            elif new_value - old_value < -SLACK_EPSILON:
                worse += 1
            else:
                continue
            changed.append((key, label, old_value, new_value))
    pulse_before = baseline.pulses.get(plan.probe("pulse"), {})
    pulse_after = variant.pulses.get(plan.probe("pulse"), {})
    pulse_changes = []
    for key in sorted(set(pulse_before) & set(pulse_after)):
        change = pulse_after[key] - pulse_before[key]
        if abs(change) > SLACK_EPSILON:
            better += change > 0
            worse += change < 0
            pulse_changes.append((key, pulse_before[key], pulse_after[key]))
    pulse_lines = []
    if pulse_changes:
        (pin, edge), old_value, new_value = min(pulse_changes, key=lambda item: item[2])
        pulse_lines.append(f"{len(pulse_changes)} minimum pulse width checks changed, the worst "
                           f"at {pin} ({edge}) from {old_value * 1000:.1f} ps to "
                           f"{new_value * 1000:.1f} ps")
    clocks_before = baseline.pin_clocks.get(probe, {})
    clocks_after = variant.pin_clocks.get(probe, {})
    clock_changes = [(pin, clocks_before.get(pin, "-"), clocks_after.get(pin, "-"))
                     for pin in sorted(set(clocks_before) | set(clocks_after))
                     if clocks_before.get(pin) != clocks_after.get(pin)]
    endpoints_before = {pin for pin, _ in before}
    endpoints_after = {pin for pin, _ in after}
    lines = [f"{len(endpoints_before)} endpoints before, {len(endpoints_after)} with the "
             f"block's value: {better} slacks better, {worse} worse, {len(clock_changes)} "
             f"register clock pins with other clocks"]
    for key, label, old_value, new_value in changed[:3]:
        pin, clock = key
        old_text = "untimed" if old_value is None else f"{old_value * 1000:.1f} ps"
        new_text = "untimed" if new_value is None else f"{new_value * 1000:.1f} ps"
        lines.append(f"{pin} {label} from {clock}: {old_text} then {new_text}")
    for pin, old_clocks, new_clocks in clock_changes[:3]:
        lines.append(f"{pin} clocks {old_clocks or '-'} then {new_clocks or '-'}")
    lines += pulse_lines
    if direction == "change":
        return better + worse + len(clock_changes) > 0, lines
    return _judge(direction, better, worse), lines


def evaluate(plan, baseline, variant):
    kind = plan.record["kind"]
    if kind == "io":
        return evaluate_io(plan, baseline, variant)
    if kind == "exception":
        return evaluate_exception(plan, baseline, variant)
    if kind in ("clock", "derivation") and plan.record["direction"] != "change":
        return evaluate_registers(plan, baseline, variant, column=0)
    return evaluate_registers(plan, baseline, variant)


# Entry point

def confirm_boundary(config_path, out_dir, say=print):
    """Re-time the parent for each boundary finding of the last check. The exit status is 1
    unless every one is confirmed."""
    config = load_config(config_path)
    if config.parent is None:
        raise InputError("the configuration has no [parent], so there is nothing to confirm",
                         config.path)
    out_dir = Path(out_dir)
    findings = _load(out_dir / "findings.json", "findings.json")
    document = _load(out_dir / RECORD_FILE, RECORD_FILE)
    records = {_key(record): record for record in document["records"]}
    modes = {mode.name: mode for mode in config.parent.modes}
    prefix = config.parent.instance + "/"
    netlist = document["parent_netlist"]

    # Plan each boundary finding
    results = []
    plans = []
    for finding in findings["findings"]:
        if not finding["rule"].startswith("BND-") or finding["severity"] == "info":
            continue
        record = records.get(_key(finding))
        result = {"finding": finding, "confirmed": False, "changes": [], "problem": None}
        results.append(result)
        if record is None:
            result["problem"] = "the check left no confirmation record for this finding"
            continue
        if record["parent_mode"] not in modes:
            result["problem"] = f"parent mode {record['parent_mode']} is not configured"
            continue
        record["prefix"] = prefix
        plan = Plan(len(plans), record)
        if plan.problem:
            result["problem"] = plan.problem
            continue
        plans.append((plan, result))
    say(f"confirm: {len(results)} boundary findings, {len(plans)} to re-time")

    # Find the timer before starting any run
    tool_checks = []
    timer = "sta"
    if plans and shutil.which(timer) is None:
        problem = f"the timer {timer} is not on PATH"
        tool_checks.append(tool_check(None, "the boundary confirmation", problem,
                                      objects=[timer]))
        for _, result in plans:
            result["problem"] = problem
        plans = []

    # Time each parent mode once as it is and once for each finding
    work = out_dir / "confirm"
    jobs = {}
    with ThreadPoolExecutor(max_workers=STA_WORKERS) as pool:
        for name in sorted({plan.record["parent_mode"] for plan, _ in plans}):
            probes = [probe for plan, _ in plans if plan.record["parent_mode"] == name
                      for probe in plan.baseline]
            jobs[("baseline", name)] = pool.submit(
                run_sta, config.liberty, netlist, config.parent.top, modes[name].sdc, probes,
                work / f"{name}_baseline", sta=timer)
        for plan, _ in plans:
            mode = modes[plan.record["parent_mode"]]
            jobs[("variant", plan.index)] = pool.submit(
                run_sta, config.liberty, netlist, config.parent.top, mode.sdc, plan.variant,
                work / f"finding_{plan.index}", edits=plan.edits, sta=timer)
        for plan, result in plans:
            finding = result["finding"]
            try:
                baseline = jobs[("baseline", plan.record["parent_mode"])].result()
                variant = jobs[("variant", plan.index)].result()
            except TimerError as error:
                result["problem"] = str(error)
                continue
            result["confirmed"], result["changes"] = evaluate(plan, baseline, variant)
            result["edits"] = plan.edits
            state = "confirmed" if result["confirmed"] else "not confirmed"
            say(f"confirm: {finding['rule']} {finding['mode']} "
                f"{' '.join(finding['objects'][:3])}: {state}")

    # Report every finding that could not be re-timed
    if not tool_checks:
        for result in results:
            finding = result["finding"]
            if result["problem"]:
                tool_checks.append(tool_check(
                    finding["mode"], f"the confirmation of {finding['rule']}",
                    result["problem"], finding["file"], finding["line"], finding["objects"]))
    for item in tool_checks:
        say(f"confirm: {item.severity} {item.rule} {item.mode or '-'}: {item.reason}")

    write_results(out_dir, config, results, tool_checks)
    unconfirmed = [result for result in results if not result["confirmed"]]
    say(f"confirm: {len(results) - len(unconfirmed)} of {len(results)} boundary findings "
        f"confirmed, written to {out_dir / CONFIRM_TEXT}")
    return 1 if unconfirmed or tool_checks else 0


def write_results(out_dir, config, results, tool_checks):
    document = {"config": config.path,
                "summary": {"findings": len(results),
                            "confirmed": sum(1 for result in results if result["confirmed"]),
                            "tool_checks": len(tool_checks)},
                "findings": [item.as_dict() for item in tool_checks],
                "results": [{"rule": result["finding"]["rule"], "mode": result["finding"]["mode"],
                             "file": result["finding"]["file"], "line": result["finding"]["line"],
                             "objects": result["finding"]["objects"],
                             "confirmed": result["confirmed"], "changes": result["changes"],
                             "problem": result["problem"],
                             "edits": result.get("edits", [])}
                            for result in results]}
    (out_dir / CONFIRM_JSON).write_text(json.dumps(document, indent=2) + "\n")

    lines = [f"maypole confirm for {config.path}",
             f"{document['summary']['confirmed']} of {len(results)} boundary findings confirmed",
             ""]
    for item in tool_checks:
        where = f"{item.file}:{item.line}" if item.file else "-"
        lines += [f"[{item.severity}] {item.rule} {item.mode or '-'} {where}  "
                  f"{' '.join(item.objects)}", f"    {item.reason}", ""]
    for result in results:
        finding = result["finding"]
        where = f"{finding['file']}:{finding['line']}" if finding["file"] else "-"
        state = "confirmed" if result["confirmed"] else "NOT CONFIRMED"
        lines.append(f"[{state}] {finding['rule']} {finding['mode']} {where}  "
                     f"{' '.join(finding['objects'])}")
        lines.append(f"    {finding['reason']}")
        if result["problem"]:
            lines.append(f"    could not re-time: {result['problem']}")
        for change in result["changes"]:
            lines.append(f"    {change}")
        lines.append("")
    (out_dir / CONFIRM_TEXT).write_text("\n".join(lines))
