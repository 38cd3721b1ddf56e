#!/usr/bin/env python3
"""Defect catalog qualification"""

import argparse
import fcntl
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from concurrent.futures import ProcessPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CATALOG = ROOT / "tests" / "cases" / "catalog" / "vector_unit"
BLOCK = ROOT / "blocks" / "vector_unit"
BUILD = ROOT / "build" / "catalog"

BASES = ["reduced-synth", "revA-synth", "revA-cts", "revA-route", "revB-synth",
         "revA-synth-r2", "revA-cts-r2", "revA-route-r2", "revC-synth"]
EDIT_KINDS = ["sdc-patch", "netlist-script", "revb", "waiver"]
PREFIX = "VU"
PRIORITIES = [1, 2, 3]
STA_TIMEOUT = 900
MIN_ROWS = 40
MIN_PER_PRIORITY = 10


# Row prefix, base drops and build folder of each block's catalog
CATALOGS = {
    "vector_unit": ("VU", BASES, "catalog"),
    "lsu": ("LSU", ["reduced-synth", "revA-synth", "revA-cts", "revA-route", "revB-synth",
                    "revA-synth-edit"], "lsu-catalog"),
}


def use_catalog(name):
    """Point the catalog scripts at one block's rows, SDC folders and build folder."""
    global CATALOG, BLOCK, BUILD, BASES, PREFIX
    PREFIX, BASES, folder = CATALOGS[name]
    CATALOG = ROOT / "tests" / "cases" / "catalog" / name
    BLOCK = ROOT / "blocks" / name
    BUILD = ROOT / "build" / folder


class RowError(Exception):
    pass


# Work folders and shared files

RUN_LOCK = ".run.lock"
_held = []


def run_folder(parent):
    """A work folder of this run alone under parent, after removing those of ended runs.

    Each run holds a lock on its folder while it lives, and pool workers inherit it, so a
    folder whose lock can be taken belongs to a run that has ended.
    """
    parent.mkdir(parents=True, exist_ok=True)

    # Remove the folders of ended runs
    for folder in sorted(parent.glob("run-*")):
        try:
            with open(folder / RUN_LOCK, "a") as handle:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                shutil.rmtree(folder, ignore_errors=True)
        except OSError:
            continue

    # Lock a new folder before giving it a name that the sweep above removes
    staging = Path(tempfile.mkdtemp(prefix=".new-", dir=parent))
    handle = open(staging / RUN_LOCK, "a")
    fcntl.flock(handle, fcntl.LOCK_EX)
    _held.append(handle)
    folder = parent / ("run-" + staging.name[len(".new-"):])
    staging.rename(folder)
    return folder


def write_atomic(path, text):
    """Write a file that other runs read, so that a reader sees the old or the new text."""
    path.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(prefix=f".{path.name}.", dir=path.parent)
    try:
        with os.fdopen(handle, "w") as stream:
            stream.write(text)
        os.replace(temporary, path)
    except BaseException:
        os.unlink(temporary)
        raise


class BaseMissing(Exception):
    pass


# Rows

def load_rows(ids=None):
    rows = []
    for path in sorted((CATALOG / "rows").glob(f"{PREFIX}-*.toml")):
        with open(path, "rb") as handle:
            row = tomllib.load(handle)
        check_row(row, path)
        row["path"] = path
        if not ids or row["id"] in ids:
            rows.append(row)
    return rows


def check_row(row, path):
    def need(condition, text):
        if not condition:
            raise RowError(f"{path.name}: {text}")

    need(row.get("id") == path.stem, "id must equal the file name")
    need(isinstance(row.get("batch"), int), "batch must be an integer")
    need(row.get("base") in BASES, f"base must be one of {BASES}")
    need(row.get("priority") in PRIORITIES, "priority must be 1, 2 or 3")
    need(isinstance(row.get("reduced"), bool), "reduced must be true or false")
    need(row.get("description"), "description is empty")
    need(row.get("previous", BASES[0]) in BASES, f"previous must be one of {BASES}")
    need(row.get("previous_sdc", "row") in ("row", "own"), "previous_sdc must be row or own")

    edit = row.get("edit", {})
    need(edit.get("kind") in EDIT_KINDS, f"edit.kind must be one of {EDIT_KINDS}")
    if edit["kind"] == "sdc-patch":
        need(edit.get("file") and edit.get("patch"), "an SDC patch needs edit.file and edit.patch")
    if edit["kind"] == "netlist-script":
        need(edit.get("script"), "a netlist edit needs edit.script")
    if edit["kind"] == "revb":
        need(row["base"] == "revB-synth", "a revision B row sits on revB-synth")
        need(bool(edit.get("file")) == bool(edit.get("patch")), "edit.file and edit.patch go together")
    if edit["kind"] == "waiver":
        need(edit.get("waiver"), "a waiver edit needs edit.waiver")
        need(bool(edit.get("file")) == bool(edit.get("patch")), "edit.file and edit.patch go together")
    for key in ("patch", "script", "waiver"):
        if edit.get(key):
            need((path.parent / edit[key]).is_file(), f"{edit[key]} is missing")

    expected = row.get("expected", {})
    need(expected.get("rule"), "expected.rule is empty")
    need(isinstance(expected.get("objects"), list), "expected.objects must be a list")
    need(expected.get("modes"), "expected.modes is empty")
    need(("file" in expected) == ("line" in expected), "expected.file and expected.line go together")


def edit_files(row):
    """Files of a row that the lock covers."""
    files = [row["path"]]
    for key in ("patch", "script", "waiver"):
        if row["edit"].get(key):
            files.append(row["path"].parent / row["edit"][key])
    return files


# Drops

def sdc_folders(base):
    """Block and parent SDC folders that a base drop's template reads, sdc/ and parent/ unless
    its modes name others."""
    template = tomllib.loads((CATALOG / "configs" / f"{base}.toml").read_text())
    folders = []
    for modes, default in ((template.get("mode", []), "sdc"),
                           (template.get("parent", {}).get("mode", []), "parent")):
        found = {Path(path).parent.as_posix() for mode in modes for path in mode["sdc"]}
        if len(found) > 1:
            raise RowError(f"template {base} reads SDC from more than one folder: {sorted(found)}")
        folders.append(found.pop() if found else default)
    return tuple(folders)


def on_reduced(row):
    """A row as run on the reduced drop, which keeps the SDC folders of the row's own base."""
    return dict(row, base="reduced-synth", sdc_base=row.get("sdc_base", row["base"]))


def render_config(base, sdc_base=None):
    """Maypole configuration of a base drop, which reads its SDC from the folders beside it.
    With sdc_base, the SDC entries move to the folders of that base."""
    template = (CATALOG / "configs" / f"{base}.toml").read_text()
    if sdc_base and sdc_base != base:
        for old, new in zip(sdc_folders(base), sdc_folders(sdc_base)):
            template = template.replace(f'"{old}/', f'"{new}/')

        # Give each mode every file that the same mode reads on the SDC base
        other = tomllib.loads((CATALOG / "configs" / f"{sdc_base}.toml").read_text())
        for mode in other.get("mode", []) + other.get("parent", {}).get("mode", []):
            files = ", ".join(f'"{path}"' for path in mode["sdc"])
            template = template.replace(f'sdc = ["{mode["sdc"][0]}"]', f"sdc = [{files}]")
    return template.replace("@REPO@", str(ROOT))


def expand(pattern):
    pattern = os.path.expandvars(pattern)
    found = sorted(glob.glob(pattern))
    if not found:
        raise RowError(f"{pattern} matches no file")
    return found


def copy_clean_sdc(work, folders=("sdc", "parent")):
    for folder in folders:
        target = work / folder
        target.mkdir(parents=True, exist_ok=True)
        for path in sorted((BLOCK / folder).glob("*")):
            if path.suffix in (".sdc", ".tcl") and path.is_file():
                shutil.copy2(path, target / path.name)


def with_own_sdc(row):
    """A row moved onto its previous drop's own SDC folders, its patch applied to the file of the
    same name there."""
    row = dict(row, edit=dict(row["edit"]))
    moved = dict(zip(sdc_folders(row.get("sdc_base", row["base"])), sdc_folders(row["base"])))
    if row["edit"].get("file"):
        folder, name = row["edit"]["file"].rsplit("/", 1)
        row["edit"]["file"] = f"{moved.get(folder, folder)}/{name}"
    row["sdc_base"] = row["base"]
    return row


def apply_patch(row, work):
    patch = row["path"].parent / row["edit"]["patch"]
    target = work / row["edit"]["file"]
    if not target.is_file():
        raise RowError(f"{row['edit']['file']} is not a clean SDC file of the block")
    # Name the target, so that a patch moved to another SDC folder applies there
    result = subprocess.run(
        ["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
         str(target), "-i", str(patch)],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise RowError(f"patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def prepare(row, work, clean, netlist_edit=True):
    """Write the clean or defective drop of a row into work and return its configuration."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sdc_base = row.get("sdc_base", row["base"])
    copy_clean_sdc(work, sdc_folders(sdc_base))
    text = render_config(row["base"], sdc_base)
    config = tomllib.loads(text)
    netlist = config["design"]["netlist"][0]
    if not Path(netlist).is_file():
        raise BaseMissing(f"base drop {row['base']} not built ({netlist} missing)")

    edit = row["edit"]
    if not clean and edit.get("patch"):
        apply_patch(row, work)
    if not clean and netlist_edit and edit["kind"] == "netlist-script":
        edited = work / "netlist.v"
        script = row["path"].parent / edit["script"]
        command = [sys.executable, str(script)] if script.suffix == ".py" else ["tclsh", str(script)]
        result = subprocess.run(command + [netlist, str(edited)], capture_output=True, text=True)
        if result.returncode != 0 or not edited.is_file():
            raise RowError(f"netlist edit failed: {result.stderr.strip()[-300:]}")
        text = text.replace(netlist, str(edited))
        config = tomllib.loads(text)

    # Waivers go at the end of the configuration, after every table of the template
    if not clean and edit["kind"] == "waiver":
        text = text.rstrip("\n") + "\n\n" + (row["path"].parent / edit["waiver"]).read_text()
        config = tomllib.loads(text)

    (work / f"{row['base']}.toml").write_text(text)
    return config


# Timer runs

def sta_script(config, mode, level):
    """Tcl for one mode: read, link, read SDC and check, with a marker before each step."""
    lines = ["set sta_continue_on_error 1"]
    for pattern in config["design"]["liberty"]:
        for path in expand(pattern):
            lines.append(f"read_liberty {{{path}}}")
    netlists = list(config["design"]["netlist"])
    top = config["design"]["top"]
    sdc = []
    if level == "parent":
        parent = config["parent"]
        netlists += parent["netlist"]
        top = parent["top"]
        for entry in parent["mode"]:
            if entry["block_mode"] == mode:
                sdc += entry["sdc"]
    else:
        for entry in config["mode"]:
            if entry["name"] == mode:
                sdc += entry["sdc"]
    if not sdc:
        raise RowError(f"mode {mode} has no SDC at the {level} level")

    lines.append('puts "@@ link"')
    for path in netlists:
        lines.append(f"read_verilog {{{path}}}")
    lines.append(f"link_design {top}")
    for path in sdc:
        lines.append(f'puts "@@ read_sdc {path}"')
        lines.append(f"if {{[catch {{read_sdc {{{path}}}}} message]}} {{ puts \"Error: $message\" }}")
    lines.append('puts "@@ check_setup"')
    lines.append("check_setup -verbose")
    lines.append('puts "@@ end"')
    return "\n".join(lines) + "\n"


def file_digest(path, cache={}):
    path = str(path)
    stat = os.stat(path)
    key = (path, stat.st_size, stat.st_mtime_ns)
    if key not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[key] = digest.hexdigest()
    return cache[key]


def run_sta(config, mode, level, work, label):
    """Run sta for one mode and return its messages, cached by the content of every input."""
    script = sta_script(config, mode, level)

    # Key an edited netlist by its content, not by the run's own work folder
    digest = hashlib.sha256(script.replace(str(work), "<drop>").encode())
    inputs = [match.group(1) for match in re.finditer(r"^(?:read_liberty|read_verilog) \{(.*)\}$",
                                                      script, re.M)]
    for path in inputs:
        digest.update(file_digest(path).encode())
    stamps = [os.stat(path) for path in inputs]
    for path in sorted(work.rglob("*.sdc")) + sorted(work.rglob("*.tcl")):
        digest.update(path.relative_to(work).as_posix().encode() + path.read_bytes())
    key = digest.hexdigest()[:32]
    tcl = work / f"{label}.tcl"
    tcl.write_text(script)
    cached = BUILD / "sta-cache" / f"{key}.json"
    if cached.is_file():
        return json.loads(cached.read_text())

    start = time.time()
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", str(tcl)], cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=STA_TIMEOUT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "timeout"
    (work / f"{label}.log").write_text(output)

    if status == "timeout":
        raise RowError(f"sta timed out after {STA_TIMEOUT} s in mode {mode}")

    # Keep nothing from a run whose inputs were rewritten while it read them
    for path, stamp in zip(inputs, stamps):
        now = os.stat(path) if os.path.exists(path) else None
        if now is None or (now.st_size, now.st_mtime_ns) != (stamp.st_size, stamp.st_mtime_ns):
            raise RowError(f"{path} changed while sta read it")
    if "@@ end" not in output:
        raise RowError(f"sta stopped before the end of its checks in mode {mode} (exit {status})")
    outcome = {"messages": parse_messages(output, work), "seconds": round(time.time() - start, 1)}
    write_atomic(cached, json.dumps(outcome))
    return outcome


def parse_messages(output, work):
    """Group sta output after linking into messages (a line and its indented detail) per step."""
    messages = []
    section = None
    for raw in output.splitlines():
        line = raw.replace(str(work), "<drop>").replace(str(ROOT), "<repo>").rstrip()
        if line.startswith("@@ "):
            section = line[3:]
            continue
        if section is None or section == "end" or not line.strip():
            continue
        if line.startswith(" ") and messages and messages[-1]["section"] == section:
            messages[-1]["detail"].append(line.strip())
        else:
            messages.append({"section": section, "text": line.strip(), "detail": []})
    for message in messages:
        message["detail"].sort()
    return messages


def message_key(message):
    return json.dumps([message["section"], message["text"], message["detail"]])


def new_messages(clean, defective):
    remaining = {}
    for message in clean:
        remaining[message_key(message)] = remaining.get(message_key(message), 0) + 1
    found = []
    for message in defective:
        key = message_key(message)
        if remaining.get(key, 0) > 0:
            remaining[key] -= 1
        else:
            found.append(message)
    return found


def describe(message):
    text = f"{message['section']}: {message['text']}"
    if message["detail"]:
        text += f" [{len(message['detail'])} lines, first {message['detail'][0]}]"
    return text


# Qualification of one row

def levels(row):
    patched = row["edit"].get("file") or ""
    parent = sdc_folders(row.get("sdc_base", row["base"]))[1]
    return "parent" if patched.startswith(parent + "/") else "block"


def qualify(row, configuration, root):
    if configuration == "reduced":
        row = on_reduced(row)
    work = root / row["id"]
    result = {"id": row["id"], "base": row["base"], "qualified": "no", "new": [], "clean": 0}
    try:
        clean_config = prepare(row, work / "clean", clean=True)
        defect_config = prepare(row, work / "defective", clean=False)
        level = levels(row)
        for mode in row["expected"]["modes"]:
            clean = run_sta(clean_config, mode, level, work / "clean", f"sta_{mode}")
            defect = run_sta(defect_config, mode, level, work / "defective", f"sta_{mode}")
            result["clean"] += len(clean["messages"])
            result["new"] += [f"{mode}: {describe(m)}" for m in new_messages(clean["messages"],
                                                                              defect["messages"])]
        result["qualified"] = "no" if result["new"] else "yes"
    except BaseMissing as error:
        result.update(qualified="not run", new=[str(error)])
    except RowError as error:
        result.update(qualified="no", new=[f"not checked: {error}"])
    return result


# Report

def write_table(results, path, keep_others=False):
    """Write the table. With keep_others, rows not run keep their lines from the existing table."""
    entries = {}
    if keep_others and path.is_file():
        for line in path.read_text().splitlines()[2:]:
            entries[line.split("\t", 1)[0]] = line
    for result in results:
        new = " ".join(" | ".join(result["new"]).split()) or "-"
        entries[result["id"]] = (f"{result['id']}\t{result['base']}\t{result['qualified']}\t{new}\t"
                                 f"{result['clean']}")
    lines = ["# generated by scripts/catalog_qualify.py, do not edit",
             "id\tbase\tqualified\tnew_messages\tclean_messages"]
    lines += [entries[key] for key in sorted(entries)]
    write_atomic(path, "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--catalog", choices=sorted(CATALOGS), default="vector_unit",
                        help="block whose catalog is run")
    parser.add_argument("--configuration", choices=["full", "reduced"], default="full",
                        help="full: each row on its base drop; reduced: rows marked reduced on "
                             "the reduced synthesized drop")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", type=Path, help="table to write")
    parser.add_argument("ids", nargs="*", help="rows to run (default all)")
    args = parser.parse_args()

    use_catalog(args.catalog)
    if not shutil.which("sta"):
        print("error: sta is not on PATH", file=sys.stderr)
        return 2
    try:
        rows = load_rows(set(args.ids))
    except RowError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if args.configuration == "reduced":
        rows = [row for row in rows if row["reduced"]]
    if not rows:
        print("error: no rows to run", file=sys.stderr)
        return 2
    default = (CATALOG / "qualification.tsv" if args.configuration == "full"
               else BUILD / "qualification-reduced.tsv")
    out = args.out or default

    root = run_folder(BUILD / args.configuration)
    print(f"qualifying {len(rows)} rows ({args.configuration}) with {args.jobs} workers in {root}")
    results = []
    with ProcessPoolExecutor(max_workers=args.jobs, initializer=use_catalog,
                             initargs=(args.catalog,)) as pool:
        futures = {pool.submit(qualify, row, args.configuration, root): row for row in rows}
        for future in as_completed(futures):
            row = futures[future]
            try:
                result = future.result()
            except Exception as error:
                result = {"id": row["id"], "base": row["base"], "qualified": "no",
                          "new": [f"not checked: {type(error).__name__}: {error}"], "clean": 0}
            results.append(result)
            shown = " ".join(result["new"][0].split()) if result["new"] else ""
            print(f"  {result['id']} {result['base']:13} {result['qualified']:7} {shown[:110]}",
                  flush=True)

    # A run of named rows updates their lines and keeps every other row of the table
    write_table(results, out, keep_others=bool(args.ids))
    counts = {}
    for result in results:
        counts[result["qualified"]] = counts.get(result["qualified"], 0) + 1
    for priority in PRIORITIES:
        ids = {row["id"] for row in rows if row["priority"] == priority}
        good = sum(1 for r in results if r["id"] in ids and r["qualified"] == "yes")
        print(f"priority {priority}: {good} of {len(ids)} rows qualify")
    print(f"qualified {counts.get('yes', 0)}, not qualified {counts.get('no', 0)}, "
          f"not run {counts.get('not run', 0)}; table in {out}")

    # Fail on a row that could not be checked, and on the catalog bar in the full configuration
    failed = [r["id"] for r in results if r["qualified"] == "not run"
              or any(text.startswith("not checked") for text in r["new"])]
    if failed:
        print(f"FAIL: {len(failed)} rows could not be checked: {' '.join(sorted(failed))}")
    if args.configuration == "full" and not args.ids:
        first = {row["id"] for row in rows if row["batch"] == 1}
        good = [r for r in results if r["id"] in first and r["qualified"] == "yes"]
        if len(good) < MIN_ROWS:
            print(f"FAIL: batch 1 has {len(good)} qualifying rows, at least {MIN_ROWS} are needed")
            failed.append("bar")
        for priority in PRIORITIES:
            ids = {row["id"] for row in rows if row["priority"] == priority and row["id"] in first}
            count = sum(1 for r in good if r["id"] in ids)
            if count < MIN_PER_PRIORITY:
                print(f"FAIL: priority {priority} has {count} qualifying rows in batch 1, "
                      f"at least {MIN_PER_PRIORITY} are needed")
                failed.append("bar")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
