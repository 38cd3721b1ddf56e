#!/usr/bin/env python3
"""Timer baseline of the vector unit drops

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
MODES = ["func", "lowpower", "switch"]
LIBERTY = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "fakeram7_256x32.lib",
]

# Drop name, top, netlists under the drops folder, constraint folder
DROPS = [
    ("revA-synth", "vector_unit", ["revA/1_synth.v"], "sdc"),
    ("revA-cts", "vector_unit", ["revA/4_cts.v"], "sdc"),
    ("revA-route", "vector_unit", ["revA/6_final.v"], "sdc"),
    ("revB-synth", "vector_unit", ["revB/1_synth.v"], "sdc"),
    ("reduced-synth", "vector_unit", ["reduced/1_synth.v"], "sdc"),
    ("parent-revA", "vector_unit_top", ["parent/vector_unit_top.v", "revA/1_synth.v"], "parent"),
    ("revC-synth", "vector_unit", ["revC/1_synth.v"], "sdc_revc"),
    ("revC-cts", "vector_unit", ["revC/4_cts.v"], "sdc_revc"),
    ("revC-route", "vector_unit", ["revC/6_final.v"], "sdc_revc"),
    ("parent-revC", "vector_unit_top", ["parent_revC/vector_unit_top.v", "revC/1_synth.v"],
     "parent_revc"),
    ("revA-synth-r2", "vector_unit", ["revA/1_synth.v"], "sdc_r2"),
    ("revA-cts-r2", "vector_unit", ["revA/4_cts.v"], "sdc_r2"),
    ("revA-route-r2", "vector_unit", ["revA/6_final.v"], "sdc_r2"),
    ("parent-revA-r2", "vector_unit_top", ["parent/vector_unit_top.v", "revA/1_synth.v"], "parent_r2"),
    ("parent-revA-cts-r2", "vector_unit_top", ["parent/vector_unit_top.v", "revA/4_cts.v"],
     "parent_r2"),
    ("parent-revA-route-r2", "vector_unit_top", ["parent/vector_unit_top.v", "revA/6_final.v"],
     "parent_r2"),
]


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(str(path).encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def run(job):
    name, mode, top, netlists, sdc_dir, out_dir, liberty = job
    sdc = sdc_dir / f"{mode}.sdc"
    sources = netlists + sorted(sdc_dir.glob("*.sdc")) + [HERE / "dump_clocks.tcl"]
    stamp = out_dir / "inputs.sha256"
    key = digest(sources)
    if stamp.exists() and stamp.read_text().strip() == key and (out_dir / "clocks.tsv").exists():
        return f"baseline: {name} {mode} unchanged"

    # Remove the last result first, so that a failed run cannot leave an old table behind
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in [stamp, out_dir / "clocks.tsv"]:
        stale.unlink(missing_ok=True)
    env = dict(os.environ,
               DUMP_NETLISTS=" ".join(map(str, netlists)),
               DUMP_LIBERTY=" ".join(liberty),
               DUMP_TOP=top,
               DUMP_SDC=str(sdc),
               DUMP_OUT=str(out_dir / "clocks.tsv"))
    with open(out_dir / "sta.log", "w") as log:
        result = subprocess.run(
            ["sta", "-no_init", "-no_splash", "-exit", str(HERE / "dump_clocks.tcl")],
            env=env, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
            timeout=3600)
    if result.returncode != 0 or not (out_dir / "clocks.tsv").exists():
        raise RuntimeError(f"baseline: {name} {mode} failed, see {out_dir / 'sta.log'}")
    stamp.write_text(key + "\n")
    rows = (out_dir / "clocks.tsv").read_text().splitlines()
    unclocked = sum(1 for row in rows if row.split("\t")[1] == "")
    return f"baseline: {name} {mode} {len(rows)} rows, {unclocked} pins without a clock"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--drops", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="drop names to run")
    args = parser.parse_args()

    libs = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    liberty = [str(libs / name) for name in LIBERTY]

    unknown = sorted(set(args.only or []) - {drop[0] for drop in DROPS})
    if unknown:
        print(f"baseline: no drop named {' '.join(unknown)}", file=sys.stderr)
        return 1

    jobs = []
    missing = 0
    for name, top, netlists, sdc_dir in DROPS:
        if args.only and name not in args.only:
            continue
        paths = [args.drops / netlist for netlist in netlists]
        for path in paths:
            if not path.is_file():
                print(f"baseline: {name} has no {path}", file=sys.stderr)
                missing += 1
        for mode in MODES:
            jobs.append((name, mode, top, paths, BLOCK / sdc_dir, args.out / name / mode, liberty))

    # Fail before running anything when a drop is missing
    if missing:
        print(f"baseline: {missing} netlist(s) missing, nothing run", file=sys.stderr)
        return 1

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
