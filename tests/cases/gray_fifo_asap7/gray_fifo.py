# Gray FIFO pointer netlists, ASAP7

import argparse
from pathlib import Path

CELL = {
    "dff": "DFFHQNx1_ASAP7_75t_R",
    "dff_asr": "DFFASRHQNx1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "and": "AND2x2_ASAP7_75t_R",
    "or": "OR2x2_ASAP7_75t_R",
    "xor": "XOR2xp5_ASAP7_75t_R",
    "xnor": "XNOR2xp5_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}

SIDES = {"w": "write", "r": "read"}


class Netlist:
    def __init__(self, reset):
        self.reset = reset
        self.wires = []
        self.cells = []

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, kind, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.cells.append(f"  {CELL[kind]} {name} ({connections});")

    def comment(self, text):
        self.cells.append("")
        self.cells.append(f"  // {text}")

    def gate(self, kind, name, a, b):
        y = self.wire(f"{name}_y")
        self.cell(kind, f"u_{name}", A=a, B=b, Y=y)
        return y

    def register(self, name, clock, data, reset_n, reset_value=0):
        """A flip-flop with its reset, or none without reset_n, returning the true output."""
        qn = self.wire(f"{name}_qn")
        q = self.wire(f"{name}_q")
        if reset_n is None:
            self.cell("dff", name, CLK=clock, D=data, QN=qn)
        elif self.reset == "async":
            pins = {"RESETN": reset_n, "SETN": "hi"} if reset_value == 0 else {
                "RESETN": "hi", "SETN": reset_n}
            self.cell("dff_asr", name, CLK=clock, D=data, **pins, QN=qn)
        else:
            if reset_value == 0:
                data = self.gate("and", f"{name}_rst", data, reset_n)
            else:
                data = self.gate("or", f"{name}_rst", data, f"{reset_n}_inv")
            self.cell("dff", name, CLK=clock, D=data, QN=qn)
        self.cell("inv", f"u_{name}_inv", A=qn, Y=q)
        return q


def counter(net, side, clock, reset_n, step, width, code):
    """Binary counter and, for Gray code, its Gray register; returns (pointer, next pointer)."""
    net.comment(f"{SIDES[side]} pointer, {code} code")
    carry = step
    binary, binary_next = [], []
    for i in range(width):
        q = net.register(f"{side}bin_{i}", clock, f"{side}bin_next_{i}", reset_n)
        binary.append(q)
    for i in range(width):
        total = net.wire(f"{side}bin_next_{i}")
        net.cell("xor", f"u_{side}bin_sum_{i}", A=binary[i], B=carry, Y=total)
        binary_next.append(total)
        if i < width - 1:
            carry = net.gate("and", f"{side}bin_carry_{i}", binary[i], carry)
    if code == "binary":
        return binary, binary_next

    gray, gray_next = [], []
    for i in range(width):
        if i < width - 1:
            bit = net.gate("xor", f"{side}gray_next_{i}", binary_next[i], binary_next[i + 1])
        else:
            bit = binary_next[i]
        gray_next.append(bit)
        q = net.register(f"{side}gray_{i}", clock, bit, reset_n)
        gray.append(q)
    return gray, gray_next


def synchronizer(net, name, clock, reset_n, source):
    net.comment(f"{name} synchronizer")

    # Gating a stage's D with a synchronous reset would put logic between the stages
    if net.reset == "sync":
        reset_n = None
    stages = []
    for i, bit in enumerate(source):
        first = net.register(f"{name}1_{i}", clock, bit, reset_n)
        second = net.register(f"{name}2_{i}", clock, first, reset_n)
        stages.append(second)
    return stages


def compare(net, name, left, right, inverted):
    """AND of bitwise equality, with the bits in inverted compared for inequality."""
    net.comment(f"{name} compare")
    result = None
    for i, (a, b) in enumerate(zip(left, right)):
        bit = net.gate("xor" if i in inverted else "xnor", f"{name}_eq_{i}", a, b)
        result = bit if result is None else net.gate("and", f"{name}_all_{i}", result, bit)
    return result


def fifo(depth, reset, code):
    width = depth.bit_length()
    assert depth == 1 << (width - 1) and depth >= 4, "depth must be a power of two, at least 4"
    net = Netlist(reset)
    net.wire("hi")
    net.cell("tiehi", "u_hi", H="hi")
    if reset == "sync":
        for side in ("w", "r"):
            net.cell("inv", f"u_{side}rst_n_inv", A=f"{side}rst_n", Y=net.wire(f"{side}rst_n_inv"))

    # write side
    wfull_qn = "wfull_q_qn"
    wstep = net.gate("and", "winc_ok", "winc", wfull_qn)
    wptr, wptr_next = counter(net, "w", "wclk", "wrst_n", wstep, width, code)

    # read side
    rempty_qn = "rempty_q_qn"
    rstep = net.gate("and", "rinc_ok", "rinc", rempty_qn)
    rptr, rptr_next = counter(net, "r", "rclk", "rrst_n", rstep, width, code)

    # pointers into the other domain
    wq2_rptr = synchronizer(net, "wq_rptr", "wclk", "wrst_n", rptr)
    rq2_wptr = synchronizer(net, "rq_wptr", "rclk", "rrst_n", wptr)

    # full when the next write pointer is one lap ahead of the read pointer
    lap = {width - 1, width - 2} if code == "gray" else {width - 1}
    full = compare(net, "wfull", wptr_next, wq2_rptr, lap)
    net.comment("full flag")
    full_q = net.register("wfull_q", "wclk", full, "wrst_n")

    # empty when the next read pointer meets the write pointer
    empty = compare(net, "rempty", rptr_next, rq2_wptr, set())
    net.comment("empty flag")
    empty_q = net.register("rempty_q", "rclk", empty, "rrst_n", reset_value=1)

    ports = ["wclk", "rclk", "wrst_n", "rrst_n", "winc", "rinc", "wfull", "rempty"]
    body = [f"  input wclk, rclk, wrst_n, rrst_n, winc, rinc;", "  output wfull, rempty;"]
    body += [f"  wire {name};" for name in net.wires]
    body += net.cells
    body += ["", "  // flags", f"  {CELL['and']} u_wfull_out (.A({full_q}), .B(hi), .Y(wfull));",
             f"  {CELL['and']} u_rempty_out (.A({empty_q}), .B(hi), .Y(rempty));"]
    return ports, body


def bit_counter(reset, code, reconverge, width=4):
    """A counter whose bits are synchronized one by one into another domain."""
    net = Netlist(reset)
    net.wire("hi")
    net.cell("tiehi", "u_hi", H="hi")
    if reset == "sync":
        for side in ("w", "r"):
            net.cell("inv", f"u_{side}rst_n_inv", A=f"{side}rst_n", Y=net.wire(f"{side}rst_n_inv"))
    pointer, _ = counter(net, "w", "wclk", "wrst_n", "winc", width, code)
    synced = synchronizer(net, "rq_wptr", "rclk", "rrst_n", pointer)

    outputs = []
    if reconverge:
        match = compare(net, "rmatch", synced, ["rinc"] * width, set())
        net.comment("match flag")
        q = net.register("rmatch_q", "rclk", match, "rrst_n")
        outputs.append(q)
    else:
        net.comment("each bit on its own")
        for i, bit in enumerate(synced):
            q = net.register(f"rbit_{i}", "rclk", bit, "rrst_n")
            outputs.append(q)

    ports = ["wclk", "rclk", "wrst_n", "rrst_n", "winc", "rinc", "q"]
    body = ["  input wclk, rclk, wrst_n, rrst_n, winc, rinc;",
            f"  output [{len(outputs) - 1}:0] q;"]
    body += [f"  wire {name};" for name in net.wires]
    body += net.cells
    body += ["", "  // outputs"]
    body += [f"  {CELL['and']} u_q_{i} (.A({bit}), .B(hi), .Y(q[{i}]));"
             for i, bit in enumerate(outputs)]
    return ports, body


def write(path, top, ports, body, title):
    text = [f"// {title}", f"module {top} ({', '.join(ports)});", *body, "endmodule", ""]
    Path(path).write_text("\n".join(text))


def write_fifo(path, depth, reset, code="gray", top="gray_fifo"):
    ports, body = fifo(depth, reset, code)
    write(path, top, ports, body,
          f"{depth}-entry FIFO pointers, {code} code, {reset} reset, ASAP7 (generated)")


def write_bit_counter(path, reset, code, reconverge, top="bit_counter"):
    ports, body = bit_counter(reset, code, reconverge)
    shape = "reconverging" if reconverge else "independent"
    write(path, top, ports, body,
          f"4-bit {code} counter synchronized bit by bit, {shape}, {reset} reset, ASAP7"
          " (generated)")


def main():
    parser = argparse.ArgumentParser(description="write a FIFO pointer netlist")
    parser.add_argument("out")
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--reset", choices=["async", "sync"], default="async")
    parser.add_argument("--code", choices=["gray", "binary"], default="gray")
    args = parser.parse_args()
    write_fifo(args.out, args.depth, args.reset, args.code)
    print(f"gray_fifo: wrote {args.out}")


if __name__ == "__main__":
    main()
