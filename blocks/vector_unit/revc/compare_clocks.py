#!/usr/bin/env python3
"""Compare revision C clock tables with revision A"""
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import derive_revc  # noqa: E402

# Module levels that revision C added
WRAPPERS = {"u_clocking", "u_lanes", "u_bus", "u_cdc"}

# Synthesis names a register after the module output it drives once the
# register is alone in its module, so these two lost their _q
REGISTERS = {"core_up": "core_up_q", "rbus_up": "rbus_up_q"}

REVA_NAMES = {new: old for old, new in derive_revc.INSTANCES.items()}


def revision_a_name(pin, parent=False):
    """Revision A name of a revision C clock pin, in the block or in the wrapper.

    The flat post-CTS and routed netlists keep each hierarchical name as one escaped
    identifier, and sta prints those names as it prints the hierarchical netlist's.
    """
    if parent:
        # The block moved from u_vu to u_shell/u_vpu, and the wrapper's own registers into u_shell
        if pin.startswith("u_shell/u_vpu/"):
            return "u_vu/" + revision_a_name(pin[len("u_shell/u_vpu/"):])
        return pin.removeprefix("u_shell/")
    path, port = pin.rsplit("/", 1)
    levels = [level for level in path.split("/")[:-1] if level not in WRAPPERS]
    leaf = path.split("/")[-1]
    stem = re.match(r"[^\[$]*", leaf).group(0)
    if stem in REGISTERS:
        leaf = REGISTERS[stem] + leaf[len(stem):]
    parts = [derive_revc.rename(part, REVA_NAMES) for part in levels + [leaf]]
    return ".".join(parts) + "/" + port


def read_table(path):
    pins = collections.defaultdict(set)
    for line in path.read_text().splitlines():
        pin, clock, sense = line.split("\t")
        pins[pin].add((clock, sense))
    return pins


def stem(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def unnamed(pin):
    """Whether synthesis left the register of a clock pin without a name of its own."""
    return re.fullmatch(r"_\d+_", re.split(r"[./]", pin.rsplit("/", 1)[0])[-1]) is not None


def compare_unnamed(a, renamed, mode):
    """Compare registers without names by the count of pins of each clock set."""
    counts = [collections.Counter(tuple(sorted(table[pin])) for pin in table if unnamed(pin))
              for table in (a, renamed)]
    for clocks in sorted(set(counts[0]) | set(counts[1])):
        print(f"compare_clocks: {mode}: unnamed registers on {list(clocks)}: "
              f"{counts[0][clocks]} in A, {counts[1][clocks]} in C")
    return counts[0] == counts[1]


def compare(reva, revc, mode, parent):
    a = read_table(reva)
    c = read_table(revc)
    renamed = collections.defaultdict(set)
    sources = collections.defaultdict(list)
    for pin, clocks in c.items():
        name = revision_a_name(pin, parent)
        renamed[name] |= clocks
        sources[name].append(pin)

    # Registers that synthesis leaves unnamed get unrelated numbers in each revision
    unnamed_agree = compare_unnamed(a, renamed, mode)
    a = {pin: clocks for pin, clocks in a.items() if not unnamed(pin)}
    renamed = {pin: clocks for pin, clocks in renamed.items() if not unnamed(pin)}

    collisions = [name for name, pins in sources.items() if len(pins) > 1]
    common = sorted(set(a) & set(renamed))
    differ = [pin for pin in common if a[pin] != renamed[pin]]
    lost = sorted(set(a) - set(renamed))
    added = sorted(set(renamed) - set(a))
    print(f"compare_clocks: {mode}: revision A {len(a)} pins, revision C {len(c)} pins, "
          f"{len(common)} in both, {len(differ)} differ, {len(lost)} only in A, "
          f"{len(added)} only in C, {len(collisions)} name collisions")
    for pin in differ[:10]:
        print(f"compare_clocks: {mode}: differs {pin}: A {sorted(a[pin])} C {sorted(renamed[pin])}")
    for pin in lost[:10]:
        print(f"compare_clocks: {mode}: only in A {pin}")
    groups = collections.Counter((stem(pin), tuple(sorted(renamed[pin]))) for pin in added)
    for (name, clocks), count in sorted(groups.items()):
        print(f"compare_clocks: {mode}: only in C {count} x {name} {list(clocks)}")

    # List registers that only revision C has without failing, since the kept hierarchy adds
    # some, but fail on any of them that no clock reaches
    unclocked = [pin for pin in added if ("", "") in renamed[pin]]
    if unclocked:
        print(f"compare_clocks: {mode}: {len(unclocked)} pins only in C have no clock")
    return unnamed_agree and not differ and not lost and not collisions and not unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reva", type=pathlib.Path, help="baseline folder of a revision A drop")
    parser.add_argument("revc", type=pathlib.Path, help="baseline folder of a revision C drop")
    parser.add_argument("--modes", nargs="+", default=["func", "lowpower", "switch"])
    parser.add_argument("--parent", action="store_true", help="compare the wrapper tables")
    args = parser.parse_args()

    agree = True
    for mode in args.modes:
        tables = [args.reva / mode / "clocks.tsv", args.revc / mode / "clocks.tsv"]
        missing = [str(path) for path in tables if not path.is_file()]
        if missing:
            print(f"compare_clocks: {mode}: no {' '.join(missing)}")
            agree = False
            continue
        agree &= compare(*tables, mode, args.parent)
    print(f"compare_clocks: {'agree' if agree else 'DIFFER'}")
    return 0 if agree else 1


if __name__ == "__main__":
    sys.exit(main())
