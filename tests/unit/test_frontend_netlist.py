"""Verilog reader against OpenSTA's own names and connections"""

import os
import shutil
import subprocess

import pytest

from maypole.errors import InputError
from maypole.netlist import read_verilog

from frontend_support import CASES, asap7, asap7_files


def sta_view(netlist, top, tmp_path):
    """Run sta on a netlist and collect its cells, pins, ports and nets."""
    if shutil.which("sta") is None:
        pytest.fail("sta is not on PATH, so the names cannot be compared")
    out = tmp_path / "sta_names.txt"
    env = dict(os.environ, MAYPOLE_LIBERTY=" ".join(asap7_files()), MAYPOLE_NETLIST=str(netlist),
               MAYPOLE_TOP=top, MAYPOLE_OUT=str(out))
    result = subprocess.run(["sta", "-no_init", "-exit", str(CASES / "sta_names.tcl")], env=env,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0 and out.is_file(), result.stdout[-2000:] + result.stderr[-2000:]
    view = {"cells": {}, "pins": {}, "ports": {}, "nets": [], "groups": []}
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            view["cells"][fields[1]] = fields[2]
        elif fields[0] == "pin":
            view["pins"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "port":
            view["ports"][fields[1]] = fields[2]
        elif fields[0] == "net":
            view["nets"].append(fields[1])
        elif fields[0] == "connected":
            view["groups"].append(set(fields[1:]))
    return view


@pytest.mark.parametrize("case, top", [
    ("flat_escaped.v", "top"),
    ("hierarchy.v", "top"),
    ("connections.v", "top"),
    ("ansi_ordered.v", "top"),
])
def test_names_match_sta(case, top, tmp_path):
    netlist = CASES / case
    print(f"reading {case} in maypole and in sta")
    design = read_verilog([netlist], top, asap7())
    view = sta_view(netlist, top, tmp_path)

    # Compare leaf cells and their pins
    assert dict(zip(design.inst_name, design.inst_cell)) == view["cells"]
    pins = {name: pin for pin, name in enumerate(design.pin_name) if design.pin_inst[pin] >= 0}
    assert set(pins) == set(view["pins"])

    # Compare each pin's net by name, where sta's net name is unique
    duplicated = {name for name in view["nets"] if view["nets"].count(name) > 1}
    for name, (net_name, _) in view["pins"].items():
        net = int(design.pin_net[pins[name]])
        if net_name == "-":
            assert net < 0, name
        elif net_name not in duplicated:
            assert design.net_lookup.get(net_name, design.merged_nets.get(net_name)) == net, name

    # Compare flat connectivity and the net names sta knows
    by_net = {}
    for name, pin in pins.items():
        if design.pin_net[pin] >= 0:
            by_net.setdefault(int(design.pin_net[pin]), set()).add(name)
    for group in view["groups"]:
        group &= set(pins)
        if group:
            first = sorted(group)[0]
            assert by_net[int(design.pin_net[pins[first]])] == group
    assert set(design.net_lookup) | set(design.merged_nets) == set(view["nets"])
    assert set(design.net_name) <= set(view["nets"])

    # Compare ports and the nets they sit on
    assert set(design.ports) == set(view["ports"]) | {
        port for port in design.ports if port not in view["ports"]}
    for port, net_name in view["ports"].items():
        assert design.net_lookup[net_name] == int(design.pin_net[design.ports[port]])


def test_escaped_spelling():
    design = read_verilog([CASES / "flat_escaped.v"], "top", asap7())
    assert design.lookup_inst("u_x.sync_q[0]$_DFF_P_") is not None
    assert design.lookup_inst("gen_lane[0].u_icg") is not None
    assert design.lookup_pin("a/b/Y") is not None
    clock = design.lookup_pin("u_x.sync_q[0]$_DFF_P_/CLK")
    assert design.net_name[design.pin_net[clock]] == "gclk"


def test_constants_and_merges():
    design = read_verilog([CASES / "connections.v"], "top", asap7())
    zero = design.net_lookup["zero_"]
    assert design.net_const[zero] == 0
    assert design.net_const[design.net_lookup["vdd"]] == 1
    assert design.net_const[design.net_lookup["kk[1]"]] == 1
    assert design.pin_net[design.ports["out"]] == design.net_lookup["in"]
    assert design.merged_nets["out"] == design.net_lookup["in"]
    assert design.hier_insts == {"u_s": "sub", "u_t": "sub"}
    assert design.hier_pins["u_t/a[1]"] == design.net_lookup["tw"]
    driver = design.lookup_pin("u_s/g/Y")
    assert design.net_drivers[design.pin_net[driver]] == [driver]


def test_hierarchy_names():
    design = read_verilog([CASES / "hierarchy.v"], "top", asap7())
    assert design.hier_insts == {"u_a": "mid", "u_a/u_b": "leaf", "u_a/u.c[2]": "leaf"}
    net = design.net_lookup["u_a/t"]
    assert design.net_name[net] == "out[1]"
    assert design.net_name[design.net_lookup["u_a/u_b/n1"]] == "u_a/u_b/n1"
    assert design.net_lookup["in"] == design.hier_pins["u_a/u_b/a"]
    assert design.hier_pin_dir["u_a/o[1]"] == "output"


@pytest.mark.parametrize("text, message, line", [
    ("module top (a);\n input a;\n NOPE u1 (.A(a));\nendmodule\n", "not in the Liberty", 3),
    ("module top (a, y);\n input a;\n output y;\n INVx1_ASAP7_75t_R u1 (.A(a) .Y(y));\n"
     "endmodule\n", "expected", 4),
    ("module top (a, y);\n input a;\n output y;\n INVx1_ASAP7_75t_R u1 (.A(a), .Q(y));\n"
     "endmodule\n", "has no pin Q", 4),
    ("module top (a);\n input [1:0] a;\n INVx1_ASAP7_75t_R u1 (.A(a));\nendmodule\n",
     "is 1 bits", 3),
    ("module top (a);\n input a;\n always @(a) ;\nendmodule\n", "not structural", 3),
    ("module top (a);\n input [1:0] a;\n wire [1:0] w = a;\nendmodule\n", "in its declaration", 3),
])
def test_bad_netlist_is_an_input_error(tmp_path, text, message, line):
    path = tmp_path / "bad.v"
    path.write_text(text)
    with pytest.raises(InputError) as error:
        read_verilog([path], "top", asap7())
    assert message in error.value.message
    assert error.value.file == str(path) and error.value.line == line


def test_unknown_top_is_an_input_error(tmp_path):
    with pytest.raises(InputError):
        read_verilog([CASES / "hierarchy.v"], "nowhere", asap7())


def test_unconnected_physical_cells_are_counted(tmp_path):
    path = tmp_path / "fill.v"
    path.write_text("module top (a, y);\n input a;\n output y;\n"
                    " INVx1_ASAP7_75t_R u1 (.A(a), .Y(y));\n"
                    " TAPCELL_ASAP7_75t_R TAP_1 ();\n FILLERxp5_ASAP7_75t_R FILLER_1 ();\n"
                    "endmodule\n")
    design = read_verilog([path], "top", asap7())
    assert design.inst_name == ["u1"]
    assert design.physical_count == {"TAPCELL_ASAP7_75t_R": 1, "FILLERxp5_ASAP7_75t_R": 1}
