#!/usr/bin/env python3
"""Defect catalog scoring"""

import argparse
import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from concurrent.futures import ProcessPoolExecutor, as_completed
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import catalog_qualify as catalog  # noqa: E402

CHECK_TIMEOUT = 1800
BAR = 0.90


# Cache key

def tree_digest(folder, suffixes):
    digest = hashlib.sha256()
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path.suffix in suffixes and "__pycache__" not in path.parts:
            digest.update(path.relative_to(folder).as_posix().encode() + path.read_bytes())
    return digest.hexdigest()


def run_key(work, config_text, mode_args, previous_key):
    """Hash of everything a check reads: configuration, SDC, netlists, Liberty, checker code."""
    config = tomllib.loads(config_text)

    # Key an edited netlist by its content, not by the run's own work folder
    digest = hashlib.sha256(config_text.replace(str(work), "<drop>").encode())
    digest.update(tree_digest(work, {".sdc", ".tcl"}).encode())
    for path in config["design"]["netlist"] + config.get("parent", {}).get("netlist", []):
        digest.update(catalog.file_digest(path).encode())
    for pattern in config["design"]["liberty"]:
        for path in catalog.expand(pattern):
            digest.update(catalog.file_digest(path).encode())
    digest.update(tree_digest(catalog.ROOT / "maypole", {".py", ".tcl"}).encode())
    digest.update(json.dumps(mode_args).encode())
    digest.update((previous_key or "").encode())
    return digest.hexdigest()[:32]


# One checker run

def check(work, config_text, base, modes, previous=None):
    """Run maypole check on a prepared drop, reusing a stored result with the same inputs."""
    # Check every mode, as a block owner would, because mode comparison needs them all
    mode_args = []
    key = run_key(work, config_text, mode_args, previous["key"] if previous else None)
    stored = catalog.BUILD / "score-cache" / key
    if (stored / "result.json").is_file():
        return json.loads((stored / "result.json").read_text())

    out = work / "maypole_out"
    if out.exists():
        shutil.rmtree(out)
    config = work / f"{base}.toml"
    command = [sys.executable, "-m", "maypole", "check", str(config), "--out", str(out)] + mode_args
    if previous:
        command += ["--previous", previous["out"]]
    start = time.time()
    result = {"key": key, "out": str(stored / "maypole_out"), "findings": None, "cause": None}
    try:
        # Run this checkout's checker, whatever an installed copy points at, because the
        # cache key holds this checkout's code. PWD names the work folder through the build
        # link, as a shell would, so that absolute names in the output keep the link.
        environment = dict(os.environ, PYTHONPATH=str(catalog.ROOT), PWD=str(work))
        process = subprocess.run(command, cwd=work, capture_output=True, text=True,
                                 timeout=CHECK_TIMEOUT, env=environment)
        (work / "maypole.log").write_text(process.stdout + process.stderr)
        status = process.returncode
        tail = (process.stderr.strip().splitlines() or ["no message"])[-1]
    except subprocess.TimeoutExpired:
        status, tail = "timeout", f"timed out after {CHECK_TIMEOUT} s"
    except FileNotFoundError:
        status, tail = "missing", "maypole is not installed"
    result["seconds"] = round(time.time() - start, 1)
    result["status"] = status

    findings_file = out / "findings.json"
    if status not in (0, 1):
        result["cause"] = f"exit {status}: {tail}"[:300]
    elif not findings_file.is_file():
        result["cause"] = f"exit {status} without findings.json"
    else:
        try:
            result["findings"] = json.loads(findings_file.read_text())["findings"]
        except (ValueError, KeyError) as error:
            result["cause"] = f"findings.json unreadable: {error}"

    # Keep the output only for a finished run, so a stopped or broken run is redone
    if result["findings"] is not None:
        store(stored, out, result)
    return result


def store(stored, out, result):
    """Put a finished run into the shared cache under its key, whole or not at all.

    Another run can finish the same key at the same time. Its entry holds the same inputs,
    so the first one renamed into place is kept and the other is dropped.
    """
    stored.parent.mkdir(parents=True, exist_ok=True)
    staging = Path(tempfile.mkdtemp(prefix=f".{stored.name}.", dir=stored.parent))
    try:
        shutil.copytree(out, staging / "maypole_out")
        (staging / "result.json").write_text(json.dumps(result))
        if (stored / "result.json").is_file():
            return
        if stored.exists():
            shutil.rmtree(stored, ignore_errors=True)
        try:
            os.rename(staging, stored)
        except OSError:
            if not (stored / "result.json").is_file():
                raise
    finally:
        shutil.rmtree(staging, ignore_errors=True)


# Matching

def same_file(found, expected):
    if found is None:
        return False
    found = Path(found).as_posix()
    return found == expected or found.endswith("/" + expected)


def names(expected, named):
    """A finding names an instance when it names the instance or one of its pins."""
    return expected in named or any(name.startswith(expected + "/") for name in named)


def judge(row, findings):
    """Return None when the row is flagged, else the reason it is not."""
    expected = row["expected"]
    rules = {expected["rule"], *expected.get("also_accepted", [])}
    for mode in expected["modes"]:
        candidates = [f for f in findings if f.get("rule") in rules and f.get("mode") == mode]
        if not candidates:
            return f"no {expected['rule']} finding in mode {mode}"
        located = candidates
        if "file" in expected:
            located = [f for f in candidates if same_file(f.get("file"), expected["file"])
                       and f.get("line") == expected["line"]]
        if not located:
            seen = sorted({f"{Path(f.get('file') or '-').name}:{f.get('line')}" for f in candidates})
            return (f"{expected['rule']} in {mode} not at {expected['file']}:{expected['line']} "
                    f"(found {', '.join(seen[:3])})")
        named = set()
        for finding in located:
            named.update(finding.get("objects") or [])
        missing = [name for name in expected["objects"] if not names(name, named)]
        if missing:
            return f"{expected['rule']} in {mode} does not name {', '.join(missing[:3])}"
    return None


# One row

def score(row, configuration, root):
    if configuration == "reduced":
        row = catalog.on_reduced(row)
    work = root / row["id"]
    outcome = {"id": row["id"], "batch": row["batch"], "priority": row["priority"],
               "reduced": row["reduced"], "flagged": False, "cause": ""}
    try:
        previous = None
        if row.get("previous"):
            earlier = dict(row, base=row["previous"], sdc_base=row.get("sdc_base", row["base"]))
            if row.get("previous_sdc") == "own":
                earlier = catalog.with_own_sdc(earlier)
            earlier_work = work / "previous"
            catalog.prepare(earlier, earlier_work, clean=False, netlist_edit=False)
            text = (earlier_work / f"{row['previous']}.toml").read_text()
            previous = check(earlier_work, text, row["previous"], row["expected"]["modes"])
            if previous["findings"] is None:
                outcome["cause"] = f"previous drop {row['previous']}: {previous['cause']}"
                return outcome
        catalog.prepare(row, work / "defective", clean=False)
        text = (work / "defective" / f"{row['base']}.toml").read_text()
        result = check(work / "defective", text, row["base"], row["expected"]["modes"], previous)
        if result["findings"] is None:
            outcome["cause"] = result["cause"]
            return outcome
        reason = judge(row, result["findings"])
        outcome["flagged"] = reason is None
        outcome["cause"] = reason or ""
    except catalog.BaseMissing as error:
        outcome["cause"] = f"not run: {error}"
    except catalog.RowError as error:
        outcome["cause"] = f"not checked: {error}"
    return outcome


# Report

def qualified_ids(table):
    if not table.is_file():
        raise catalog.RowError(f"{table} is missing; run scripts/catalog_qualify.py first")
    lines = [line for line in table.read_text().splitlines() if not line.startswith("#")]
    return {entry["id"] for entry in csv.DictReader(lines, delimiter="\t")
            if entry["qualified"] == "yes"}


def figure(outcomes):
    flagged = sum(1 for o in outcomes if o["flagged"])
    share = flagged / len(outcomes) if outcomes else 0.0
    return flagged, len(outcomes), share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--catalog", choices=sorted(catalog.CATALOGS), default="vector_unit",
                        help="block whose catalog is scored")
    parser.add_argument("--configuration", choices=["full", "reduced"], default="full")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--table", type=Path, help="qualification table (default by configuration)")
    parser.add_argument("ids", nargs="*")
    args = parser.parse_args()

    catalog.use_catalog(args.catalog)
    try:
        rows = catalog.load_rows(set(args.ids))
        table = args.table or (catalog.CATALOG / "qualification.tsv" if args.configuration == "full"
                               else catalog.BUILD / "qualification-reduced.tsv")
        qualified = qualified_ids(table)
    except catalog.RowError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if args.configuration == "reduced":
        rows = [row for row in rows if row["reduced"]]
    skipped = [row["id"] for row in rows if row["id"] not in qualified]
    rows = [row for row in rows if row["id"] in qualified]
    if not rows:
        print(f"error: no qualified rows in {table}", file=sys.stderr)
        return 2

    root = catalog.run_folder(catalog.BUILD / "score" / args.configuration)
    print(f"scoring {len(rows)} qualified rows ({args.configuration}) with {args.jobs} workers "
          f"in {root}; {len(skipped)} rows not qualified are left out")
    outcomes = []
    with ProcessPoolExecutor(max_workers=args.jobs, initializer=catalog.use_catalog,
                             initargs=(args.catalog,)) as pool:
        futures = {pool.submit(score, row, args.configuration, root): row for row in rows}
        for future in as_completed(futures):
            row = futures[future]
            try:
                outcome = future.result()
            except Exception as error:
                outcome = {"id": row["id"], "batch": row["batch"], "priority": row["priority"],
                           "reduced": row["reduced"], "flagged": False,
                           "cause": f"scoring crashed: {type(error).__name__}: {error}"}
            outcomes.append(outcome)
            state = "flagged" if outcome["flagged"] else "miss"
            print(f"  {outcome['id']} {state:8} {' '.join(outcome['cause'].split())[:110]}",
                  flush=True)

    # Table of every row
    out = catalog.BUILD / f"score-{args.configuration}.tsv"
    lines = ["# generated by scripts/catalog_score.py, do not edit",
             "id\tbatch\tpriority\treduced\tresult\tcause"]
    for o in sorted(outcomes, key=lambda o: o["id"]):
        lines.append(f"{o['id']}\t{o['batch']}\t{o['priority']}\t{str(o['reduced']).lower()}\t"
                     f"{'flagged' if o['flagged'] else 'miss'}\t{' '.join(o['cause'].split()) or '-'}")
    catalog.write_atomic(out, "\n".join(lines) + "\n")

    # Figures per batch, then the reduced rows on their own. The bar is the first batch's,
    # and later batches are scored and reported on their own.
    failed = False
    for batch in sorted({o["batch"] for o in outcomes}):
        flagged, total, share = figure([o for o in outcomes if o["batch"] == batch])
        print(f"batch {batch}: {flagged} of {total} flagged ({share:.0%})")
        if batch == 1:
            failed |= share < BAR
    flagged, total, share = figure([o for o in outcomes if o["reduced"]])
    print(f"rows that apply to the reduced configuration: {flagged} of {total} flagged ({share:.0%})")
    misses = [o for o in outcomes if not o["flagged"]]
    if misses:
        print(f"{len(misses)} misses, listed with their cause in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
