#!/usr/bin/env python3
"""Stage flow inputs

Copies each input into the staging folder only when its content differs, so
that the copies keep their dates and the flow's own make rules see no change.
When the combined hash of the inputs differs from the last staged one, the
listed result folders are removed and the flow starts again from synthesis.
"""
import argparse
import hashlib
import pathlib
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dest", required=True, type=pathlib.Path)
    parser.add_argument("--stamp", required=True, type=pathlib.Path)
    parser.add_argument("--clean", action="append", default=[], type=pathlib.Path,
                        help="folder to remove when the inputs change")
    parser.add_argument("--flatten-sdc", nargs=2, action="append", default=[],
                        metavar=("MODE_SDC", "NAME"),
                        help="inline the files a mode SDC sources and stage it as NAME")
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    args.dest.mkdir(parents=True, exist_ok=True)
    staged = {}

    # Plain inputs
    for path in args.files:
        staged[path.name] = path.read_bytes()

    # Mode SDC with its sourced files inlined
    for mode_sdc, name in args.flatten_sdc:
        staged[name] = flatten(pathlib.Path(mode_sdc))

    # Combined hash, in a fixed order
    digest = hashlib.sha256()
    for name in sorted(staged):
        digest.update(name.encode() + b"\0" + hashlib.sha256(staged[name]).digest())
    new_hash = digest.hexdigest()

    old_hash = args.stamp.read_text().strip() if args.stamp.exists() else ""
    if old_hash != new_hash:
        for folder in args.clean:
            if folder.exists():
                print(f"stage_inputs: inputs changed, removing {folder}")
                shutil.rmtree(folder)

    # Copy what differs
    for name, data in staged.items():
        target = args.dest / name
        if target.exists() and target.read_bytes() == data:
            continue
        print(f"stage_inputs: {target}")
        target.write_bytes(data)

    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(new_hash + "\n")
    state = "unchanged" if old_hash == new_hash else "new"
    print(f"stage_inputs: {len(staged)} files, hash {new_hash[:12]} ({state})")


def flatten(path):
    out = []
    for line in path.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["source"]:
            sourced = path.parent / line.split("]")[-2].split()[-1]
            out.append(f"# from {sourced.name}\n")
            out.append(flatten(sourced).decode())
            continue
        out.append(line)
    return "".join(out).encode()


if __name__ == "__main__":
    sys.exit(main())
