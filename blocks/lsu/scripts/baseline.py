#!/usr/bin/env python3
"""Timer baseline of the load-store unit drops

Runs dump_clocks.tcl in sta for every drop and mode. A result is kept while
the hash of its netlists, constraints and script is unchanged.
"""
import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
BLOCK = HERE.parent
DUMP = HERE / "dump_clocks.tcl"
MODES = ["func", "test"]

# Drop name, top, netlists under the drops folder, constraint folder
DROPS = [
    ("revA-synth", "lsu", ["revA/1_synth.v"], "sdc"),
    ("revA-cts", "lsu", ["revA/4_cts.v"], "sdc"),
    ("revA-route", "lsu", ["revA/6_final.v"], "sdc"),
    ("revB-synth", "lsu", ["revB/1_synth.v"], "sdc"),
    ("revC-synth", "lsu", ["revC/1_synth.v"], "sdc"),
    ("reduced-synth", "lsu", ["reduced/1_synth.v"], "sdc"),
    ("parent-revA", "lsu_top", ["parent/lsu_top.v", "revA/1_synth.v"], "parent"),
    ("revA-synth-edit", "lsu", ["revA/1_synth.v"], "sdc/reva_edit"),
    ("revA-cts-edit", "lsu", ["revA/4_cts.v"], "sdc/reva_edit"),
    ("revA-route-edit", "lsu", ["revA/6_final.v"], "sdc/reva_edit"),
]


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(str(path).encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def run(job):
    name, mode, top, netlists, sdc_dir, out_dir, liberty = job
    sdc = sdc_dir / f"{mode}.sdc"
    sources = netlists + sorted(sdc_dir.glob("*.sdc")) + [DUMP]
    stamp = out_dir / "inputs.sha256"
    key = digest(sources)
    if stamp.exists() and stamp.read_text().strip() == key and (out_dir / "clocks.tsv").exists():
        return f"baseline: {name} {mode} unchanged"

    out_dir.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ,
               DUMP_NETLISTS=" ".join(map(str, netlists)),
               DUMP_LIBERTY=" ".join(liberty),
               DUMP_TOP=top,
               DUMP_SDC=str(sdc),
               DUMP_OUT=str(out_dir / "clocks.tsv"))
    with open(out_dir / "sta.log", "w") as log:
        result = subprocess.run(
            ["sta", "-no_init", "-no_splash", "-exit", str(DUMP)],
            env=env, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
            timeout=3600)
    if result.returncode != 0 or not (out_dir / "clocks.tsv").exists():
        raise RuntimeError(f"baseline: {name} {mode} failed, see {out_dir / 'sta.log'}")
    stamp.write_text(key + "\n")
    rows = (out_dir / "clocks.tsv").read_text().count("\n")
    return f"baseline: {name} {mode} {rows} rows"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drops", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="drop names to run")
    args = parser.parse_args()

    # Cells and SRAMs at the slow corner, as the flow reads them
    libs = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    srams = os.environ.get("LSU_SRAMS", "").split()
    if not srams:
        print("baseline: LSU_SRAMS is not set", file=sys.stderr)
        return 1
    liberty = [str(libs / "sg13g2_stdcell_slow_1p08V_125C.lib")]
    liberty += [str(libs / f"{sram}_slow_1p08V_125C.lib") for sram in srams]

    jobs = []
    for name, top, netlists, sdc_dir in DROPS:
        if args.only and name not in args.only:
            continue
        paths = [args.drops / netlist for netlist in netlists]
        missing = [str(path) for path in paths if not path.exists()]
        if missing:
            print(f"baseline: {name} has no {' '.join(missing)}", file=sys.stderr)
            return 1
        for mode in MODES:
            jobs.append((name, mode, top, paths, BLOCK / sdc_dir, args.out / name / mode, liberty))

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in concurrent.futures.as_completed([pool.submit(run, job) for job in jobs]):
            try:
                print(future.result(), flush=True)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                print(error, file=sys.stderr, flush=True)
                failed += 1
    print(f"baseline: {len(jobs) - failed} of {len(jobs)} runs done")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
