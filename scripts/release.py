#!/usr/bin/env python3
"""Release run of both blocks

Rebuilds every full-size drop of the vector unit and the load-store unit from the committed
sources, then runs the checker, the timer comparison and the boundary confirmation on every drop
and mode, the drop chains with --previous, and every catalog batch of both blocks. A job is
skipped when the hash of its inputs equals the one stored after its last good run, so a stopped
run resumes where it was. Flow jobs are make targets, whose stages are kept and resumed by the
flow itself.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "release"
PYTHON = sys.executable


@dataclass
class Job:
    name: str
    command: list
    deps: list = field(default_factory=list)
    inputs: list = field(default_factory=list)
    kind: str = "check"
    out: Path | None = None
    cores: int = 1


# Checked drops of each block: configuration, the drop given with --previous
BLOCKS = {"vu": ROOT / "blocks" / "vector_unit" / "checks",
          "lsu": ROOT / "blocks" / "lsu" / "checks"}
DROPS = [
    ("vu", "reva_synth", None),
    ("vu", "reva_cts", "reva_synth"),
    ("vu", "reva_route", "reva_cts"),
    ("vu", "reva_route_odb", "reva_cts"),
    ("vu", "revb_synth", "reva_route"),
    ("vu", "reva_synth_r2", None),
    ("vu", "reva_cts_r2", "reva_synth_r2"),
    ("vu", "reva_route_r2", "reva_cts_r2"),
    ("vu", "revc_synth", "reva_route"),
    ("vu", "revc_cts", "revc_synth"),
    ("vu", "revc_route", "revc_cts"),
    ("vu", "revc_route_odb", "revc_cts"),
    ("lsu", "reva_synth", None),
    ("lsu", "reva_cts", "reva_synth"),
    ("lsu", "reva_route", "reva_cts"),
    ("lsu", "reva_route_odb", "reva_cts"),
    ("lsu", "revb_synth", "reva_route"),
    ("lsu", "revc_synth", "revb_synth"),
    ("lsu", "reva_synth_edit", None),
    ("lsu", "reduced_synth", None),
]

# Routed checks timed again once everything else has finished, with the machine to themselves
IDLE = [("vu", "reva_route"), ("lsu", "reva_route")]

# Flow targets with the make variable that sets their cores
FLOWS = [("vu-reva", "VU_CORES", 10), ("vu-revb", "VU_CORES", 2),
         ("vu-reduced-synth", "VU_CORES", 2), ("vu-parent", None, 1),
         ("vu-revc", "VU_CORES", 7), ("vu-parent-revc", None, 1),
         ("lsu-reva", "LSU_CORES", 8), ("lsu-revb", "LSU_CORES", 2), ("lsu-revc", "LSU_CORES", 2),
         ("lsu-reduced-synth", "LSU_CORES", 2), ("lsu-parent", None, 1)]
BASELINES = ["vu-baseline", "vu-baseline-r2", "vu-baseline-revc", "lsu-baseline"]


def say(text):
    print(f"release: {text}", flush=True)


def source_files():
    files = sorted((ROOT / "maypole").rglob("*.py")) + sorted((ROOT / "maypole").rglob("*.tcl"))
    return [path for path in files if "__pycache__" not in path.parts]


def config_inputs(path):
    """The configuration and every file it reads, SDC folders whole because SDC sources files."""
    data = tomllib.loads(path.read_text())
    folder = path.parent
    names = [path]

    def add(entries):
        for entry in entries if isinstance(entries, list) else [entries]:
            if "$" in entry:
                continue
            names.append((folder / entry).resolve())

    add(data["design"].get("netlist", []))
    add(data["design"].get("odb", []))
    add(data.get("waiver_files", []))
    sdc_folders = set()
    for mode in data["mode"]:
        sdc_folders.update((folder / sdc).resolve().parent for sdc in mode["sdc"])
    if "parent" in data:
        add(data["parent"]["netlist"])
        for mode in data["parent"]["mode"]:
            sdc_folders.update((folder / sdc).resolve().parent for sdc in mode["sdc"])
    for sdc_folder in sorted(sdc_folders):
        names.extend(sorted(sdc_folder.glob("*.sdc")))
    return names


def digest(job):
    total = hashlib.sha256(json.dumps(job.command).encode())
    for path in job.inputs:
        path = Path(path)
        data = path.read_bytes() if path.is_file() else b"<missing>"
        total.update(str(path).encode() + b"\0" + hashlib.sha256(data).digest())
    return total.hexdigest()


def build_jobs(jobs_for_catalog, flow_cores, core_budget):
    jobs = []

    # Flows, resumed by the flow's own make rules
    for target, variable, cores in FLOWS:
        if target == "vu-reva":
            cores = flow_cores
        command = ["make", "--no-print-directory", target]
        if variable:
            command.append(f"{variable}={cores}")
        jobs.append(Job(f"flow:{target}", command, kind="flow", cores=cores))
    vu_flows = [f"flow:{target}" for target, _, _ in FLOWS if target.startswith("vu-")]
    revision_a = ["flow:vu-reva", "flow:vu-revb", "flow:vu-parent"]
    baseline_needs = {"vu-baseline": ["flow:vu-reva", "flow:vu-revb", "flow:vu-reduced-synth",
                                      "flow:vu-parent"],
                      "vu-baseline-r2": ["flow:vu-reva", "flow:vu-parent"],
                      "vu-baseline-revc": ["flow:vu-revc", "flow:vu-parent-revc",
                                           "baseline:vu-baseline"],
                      "lsu-baseline": [f"flow:{target}" for target, _, _ in FLOWS
                                       if target.startswith("lsu-")]}
    for target in BASELINES:
        jobs.append(Job(f"baseline:{target}", ["make", "--no-print-directory", target],
                        deps=baseline_needs[target], kind="flow", cores=2))

    # Checks on every drop, as a chain
    block_flows = {"vu": revision_a + ["flow:vu-revc", "flow:vu-parent-revc"],
                   "lsu": [f"flow:{target}" for target, _, _ in FLOWS
                           if target.startswith("lsu-")]}
    for block, name, previous in DROPS:
        config = BLOCKS[block] / f"{name}.toml"
        label = f"{block}.{name}"
        out = OUT / "check" / block / name
        command = [PYTHON, "-m", "maypole", "check", str(config), "--out", str(out), "--profile"]
        deps = list(block_flows[block])
        extra = []
        if previous:
            command += ["--previous", str(OUT / "check" / block / previous)]
            deps.append(f"check:{block}.{previous}")
            extra.append(OUT / "check" / block / previous / "snapshot.json")
        jobs.append(Job(f"check:{label}", command, deps=deps, out=out,
                        inputs=lambda config=config, extra=extra: config_inputs(config)
                        + source_files() + extra))
        jobs.append(Job(f"timer-compare:{label}",
                        [PYTHON, "-m", "maypole", "timer-compare", str(config), "--out",
                         str(OUT / "timer-compare" / block / name)], deps=block_flows[block],
                        kind="timer-compare", out=OUT / "timer-compare" / block / name,
                        inputs=lambda config=config: config_inputs(config) + source_files()))
        if "parent" not in tomllib.loads(config.read_text()):
            continue
        jobs.append(Job(f"confirm:{label}",
                        [PYTHON, "-m", "maypole", "confirm", str(config), "--out", str(out)],
                        deps=[f"check:{label}"], kind="confirm", out=out,
                        inputs=lambda config=config, out=out: config_inputs(config)
                        + source_files() + [out / "findings.json"]))

    # Catalog, cached row by row by the scripts themselves
    jobs.append(Job("catalog:qualify", [PYTHON, "scripts/catalog_qualify.py", "--configuration",
                                        "full", "--jobs", str(jobs_for_catalog)],
                    deps=vu_flows, kind="catalog", cores=jobs_for_catalog))
    jobs.append(Job("catalog:score", [PYTHON, "scripts/catalog_score.py", "--configuration",
                                      "full", "--jobs", str(jobs_for_catalog)],
                    deps=["catalog:qualify"], kind="catalog", cores=jobs_for_catalog))
    # Load-store unit catalog, first measured here once its batch is committed
    lsu_flows = [f"flow:{target}" for target, _, _ in FLOWS if target.startswith("lsu-")]
    jobs.append(Job("catalog-lsu:qualify", [PYTHON, "scripts/catalog_qualify.py", "--catalog",
                                            "lsu", "--configuration", "full", "--jobs",
                                            str(jobs_for_catalog)],
                    deps=lsu_flows, kind="catalog", cores=jobs_for_catalog))
    jobs.append(Job("catalog-lsu:score", [PYTHON, "scripts/catalog_score.py", "--catalog", "lsu",
                                          "--configuration", "full", "--jobs",
                                          str(jobs_for_catalog)],
                    deps=["catalog-lsu:qualify"], kind="preview", cores=jobs_for_catalog))

    # Routed checks on an otherwise idle machine: they wait for every other job and take
    # every core, so nothing starts beside them
    others = [job.name for job in jobs]
    for block, name in IDLE:
        config = BLOCKS[block] / f"{name}.toml"
        out = OUT / "idle" / block / name
        jobs.append(Job(f"idle:{block}.{name}",
                        [PYTHON, "-m", "maypole", "check", str(config), "--out", str(out),
                         "--profile"], deps=others + [f"idle:{b}.{n}" for b, n in IDLE
                                                      if (b, n) < (block, name)],
                        kind="check", out=out, cores=core_budget,
                        inputs=lambda config=config: config_inputs(config) + source_files()))
    return jobs


def stamp_path(job):
    return OUT / "stamps" / (job.name.replace(":", "_") + ".json")


def run_job(job, log_dir):
    """Run one job unless its stamp says it is done, and return its record."""
    inputs = job.inputs() if callable(job.inputs) else job.inputs
    job.inputs = inputs
    # Flows and catalogs keep their own results by content, so they are always called
    key = digest(job) if job.kind not in ("flow", "catalog", "preview") else None
    stamp = stamp_path(job)
    if key and stamp.is_file():
        record = json.loads(stamp.read_text())
        if record.get("key") == key and record.get("status") == "ok":
            record["resumed"] = True
            record["wall"] = 0.0
            return record

    log = log_dir / (job.name.replace(":", "_") + ".log")
    start = time.time()
    started = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(start))
    with open(log, "w") as handle:
        # Every job runs this checkout's checker, not an installed copy elsewhere
        environment = dict(os.environ, PYTHONPATH=str(ROOT))
        result = subprocess.run(job.command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    wall = time.time() - start
    record = {"job": job.name, "key": key, "exit": result.returncode, "wall": round(wall, 1),
              "log": str(log.relative_to(ROOT)), "resumed": False, "started": started,
              "finished": time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime())}

    # Exit 1 of check, timer-compare, confirm and the load-store unit's first score is a result,
    # to be judged in the summary
    ran = result.returncode == 0 or (job.kind in ("check", "timer-compare", "confirm", "preview")
                                    and result.returncode == 1)
    record["status"] = "ok" if ran else "failed"
    if ran and key:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(json.dumps(record, indent=1))
    return record


def schedule(jobs, workers, core_budget):
    """Run jobs as their dependencies finish, within a budget of cores."""
    log_dir = OUT / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    pending = {job.name: job for job in jobs}
    records = {}
    running = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        while pending or running:
            used = sum(job.cores for job in running.values())
            for name, job in list(pending.items()):
                if any(dep not in records for dep in job.deps):
                    continue
                if any(records[dep]["status"] != "ok" for dep in job.deps):
                    records[name] = {"job": name, "status": "not run", "exit": None,
                                     "wall": 0.0, "resumed": False,
                                     "reason": "a job it needs failed"}
                    del pending[name]
                    say(f"{name}: not run, a job it needs failed")
                    continue
                if running and used + job.cores > core_budget:
                    continue
                say(f"{name}: start")
                running[pool.submit(run_job, job, log_dir)] = job
                used += job.cores
                del pending[name]
            if not running:
                continue
            done, _ = concurrent.futures.wait(running, return_when="FIRST_COMPLETED")
            for future in done:
                job = running.pop(future)
                record = future.result()
                record["job"] = job.name
                records[job.name] = record
                state = "done before" if record["resumed"] else \
                    f"{record['status']} in {record['wall']} s (exit {record['exit']})"
                say(f"{job.name}: {state}")
    return records


def beside(records, name):
    """Jobs of this invocation that ran while the named job ran, flows named first."""
    record = records.get(name, {})
    if record.get("resumed") or "started" not in record:
        return "done before" if record.get("resumed") else "-"

    def span(entry):
        begin = time.mktime(time.strptime(entry["started"], "%Y-%m-%d %H:%M:%S"))
        end = time.mktime(time.strptime(entry["finished"], "%Y-%m-%d %H:%M:%S"))
        return begin, end

    begin, end = span(record)
    names = []
    for other, entry in records.items():
        if other == name or entry.get("resumed") or "started" not in entry:
            continue
        other_begin, other_end = span(entry)
        if other_begin < end and other_end > begin:
            names.append(other)
    names.sort(key=lambda item: (not item.startswith(("flow:", "baseline:", "catalog")), item))
    return ", ".join(names) if names else "nothing"


def summarize(records, started):
    """Judge every bar from the outputs and write summary.md and times.tsv."""
    lines = ["# Release run", ""]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    lines.append(f"Commit {commit}{' with local changes' if dirty else ''}, "
                 f"finished {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())} UTC, "
                 f"wall {time.time() - started:.0f} s in this invocation.")
    lines += ["", "| drop | errors | warnings | without reason | waived | timer differences "
              "| boundary findings confirmed | check time (s) | ran beside the check |",
              "| --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    failed = False
    for block, name, _ in DROPS:
        label = f"{block}.{name}"
        check = OUT / "check" / block / name
        row = [label]
        try:
            findings = json.loads((check / "findings.json").read_text())
            items = findings["findings"]
            errors = sum(1 for item in items if item["severity"] == "error"
                         and not item.get("waiver"))
            warnings = [item for item in items if item["severity"] == "warning"]
            bare = sum(1 for item in warnings if not item.get("reason", "").strip())
            waived = sum(1 for item in items if item.get("waiver"))
            row += [errors, len(warnings), bare, waived]
            failed |= errors > 0 or bare > 0
        except (OSError, KeyError, ValueError) as error:
            row += [f"missing ({type(error).__name__})", "-", "-", "-"]
            failed = True
        diff_dir = OUT / "timer-compare" / block / name / "timer_compare"
        record = records.get(f"timer-compare:{label}", {})
        diffs = list(diff_dir.glob("*.diff")) if diff_dir.is_dir() else []
        counts = [re.search(r"(\d+) differ", path.read_text()) for path in diffs]
        if record.get("exit") in (0, 1) and diffs and all(counts):
            count = sum(int(match.group(1)) for match in counts)
            row.append(count)
            failed |= count > 0
        else:
            row.append(f"failed (exit {record.get('exit')})")
            failed = True
        if f"confirm:{label}" not in records:
            row.append("no wrapper")
        else:
            try:
                confirm = json.loads((check / "confirm.json").read_text())["summary"]
                row.append(f"{confirm['confirmed']} of {confirm['findings']}")
                failed |= confirm["confirmed"] != confirm["findings"] or confirm["tool_checks"]
            except (OSError, KeyError, ValueError):
                row.append("no confirm result")
                failed = True
        profile = check / "profile.txt"
        total = re.search(r"total\s+([\d.]+)", profile.read_text()) if profile.is_file() else None
        row.append(total.group(1) if total else "-")
        row.append(beside(records, f"check:{label}"))
        lines.append("| " + " | ".join(str(item) for item in row) + " |")

    # Routed checks alone on the machine
    lines += ["", "| routed check, machine otherwise idle | errors | check time (s) |",
              "| --- | --- | --- |"]
    for block, name in IDLE:
        out = OUT / "idle" / block / name
        try:
            items = json.loads((out / "findings.json").read_text())["findings"]
            errors = sum(1 for item in items if item["severity"] == "error"
                         and not item.get("waiver"))
        except (OSError, KeyError, ValueError):
            errors = "missing"
            failed = True
        profile = out / "profile.txt"
        total = re.search(r"total\s+([\d.]+)", profile.read_text()) if profile.is_file() else None
        lines.append(f"| {block}.{name} | {errors} | {total.group(1) if total else '-'} |")

    # Catalog figures as the scoring script printed them
    for label, log in (("Vector unit catalog", "catalog_score.log"),
                       ("Load-store unit catalog", "catalog-lsu_score.log")):
        score_log = OUT / "logs" / log
        if score_log.is_file():
            figures = [line for line in score_log.read_text().splitlines()
                       if re.match(r"(batch|rows that apply|\d+ misses)", line)]
            lines += ["", f"{label}:", "", "```"] + figures + ["```"]

    # Job times
    lines += ["", "| job | result | wall (s) |", "| --- | --- | --- |"]
    with open(OUT / "times.tsv", "a") as times:
        for name, record in records.items():
            result = "done before" if record.get("resumed") else record["status"]
            lines.append(f"| {name} | {result} | {record['wall']} |")
            times.write(f"{name}\t{result}\t{record['wall']}\t{record.get('exit')}\t"
                        f"{record.get('started', '')}\t{record.get('finished', '')}\n")
            failed |= record["status"] != "ok"
    (OUT / "summary.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--workers", type=int, default=10)
    parser.add_argument("--cores", type=int, default=int(os.environ.get("RELEASE_CORES", 16)))
    parser.add_argument("--flow-cores", type=int, default=8)
    parser.add_argument("--only", nargs="*", help="job names to run, with what they need")
    args = parser.parse_args()

    started = time.time()
    OUT.mkdir(parents=True, exist_ok=True)
    jobs = build_jobs(min(args.workers, 10), args.flow_cores, args.cores)
    if args.only:
        wanted = set()
        todo = list(args.only)
        by_name = {job.name: job for job in jobs}
        while todo:
            name = todo.pop()
            if name in wanted or name not in by_name:
                continue
            wanted.add(name)
            todo.extend(by_name[name].deps)
        jobs = [job for job in jobs if job.name in wanted]
    say(f"{len(jobs)} jobs, {args.workers} workers, {args.cores} cores")
    records = schedule(jobs, args.workers, args.cores)
    failed = summarize(records, started)
    say("every bar met" if not failed else "a job failed or a bar is not met, see summary.md")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
