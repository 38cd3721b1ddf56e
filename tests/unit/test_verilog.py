# Verilog reader against the timer's names

from pathlib import Path

import pytest

from conftest import CASES, UNIT, asap7_nldm, fresh_dir, run_sta, tcl_list

NETLIST = CASES / "verilog_features" / "verilog_features.v"
TOP = "verilog_features"


def reader_libs():
    names = ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]
    return [str(asap7_nldm() / name) for name in names]


@pytest.fixture(scope="module")
def library(liberty_cache):
    from maypole.liberty import read_liberty
    return read_liberty(reader_libs(), cache_dir=liberty_cache)


@pytest.fixture(scope="module")
def design(library):
    from maypole.netlist import read_verilog
    return read_verilog([str(NETLIST)], TOP, library)


@pytest.fixture(scope="module")
def timer():
    outdir = fresh_dir("test_verilog", "sta")
    out = outdir / "netlist.tsv"
    run_sta(UNIT / "sta_netlist_dump.tcl", {
        "MP_LIBS": tcl_list(reader_libs()),
        "MP_NETLIST": tcl_list([NETLIST]),
        "MP_TOP": TOP,
        "MP_OUT": str(out),
    })
    view = {"inst": {}, "hier": {}, "pin": {}, "port": {}, "net": {}}
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "net":
            _, net, role, pin = fields
            view["net"].setdefault(net, {"driver": set(), "load": set(), "hier": set()})[role].add(pin)
        else:
            view[fields[0]][fields[1]] = fields[2]
    return view


def flat_groups(timer):
    """Flat nets as (drivers, loads) with the timer's names for them at every level."""
    groups = {}
    for net, pins in timer["net"].items():
        key = (frozenset(pins["driver"]), frozenset(pins["load"]))
        groups.setdefault(key, set()).add(net)
    return groups


def constant_value(names):
    leaves = {name.rsplit("/", 1)[-1] for name in names}
    if "one_" in leaves:
        return 1
    if "zero_" in leaves:
        return 0
    return None


def pin_id(design, name):
    pin = design.lookup_pin(name)
    assert pin is not None, f"{name} is not a pin of the design"
    return pin


def names_of(design, pins):
    return {design.pin_name[p] for p in pins}


# Names

def test_leaf_instance_names_match_sta(design, timer):
    assert set(design.inst_name) == set(timer["inst"])


def test_leaf_instance_cells_match_sta(design, timer):
    cells = dict(zip(design.inst_name, design.inst_cell))
    assert cells == timer["inst"]


def test_escaped_identifiers_spelled_as_sta(design):
    assert design.lookup_inst("u_x.sync_q[0]$_DFF_P_") is not None
    assert design.lookup_inst("gen_lane[0].u_reg") is not None
    assert design.lookup_pin("gen_lane[0].u_reg/CLK") is not None


def test_leaf_pin_names_and_directions_match_sta(design, timer):
    pins = {design.pin_name[p]: design.pin_dir[p]
            for p in range(len(design.pin_name)) if design.pin_inst[p] >= 0}
    assert pins == timer["pin"]


def test_ports_expanded_and_directed_as_sta(design, timer):
    assert set(design.ports) == set(timer["port"])
    assert {name: design.port_dir[name] for name in design.ports} == timer["port"]
    assert {f"d[{bit}]" for bit in range(8)} <= set(design.ports)


# Connectivity

def test_flat_connectivity_matches_sta(design, timer):
    checked = 0
    for (drivers, loads), nets in flat_groups(timer).items():
        members = drivers | loads
        if not members or constant_value(nets) is not None:
            continue
        net_ids = {int(design.pin_net[pin_id(design, name)]) for name in members}
        assert len(net_ids) == 1, f"pins of sta net {sorted(nets)} sit on nets {net_ids}"
        net = net_ids.pop()
        assert net >= 0
        assert names_of(design, design.net_drivers[net]) == drivers, sorted(nets)
        assert names_of(design, design.net_loads[net]) == loads, sorted(nets)
        checked += 1
    assert checked >= 10


def test_net_names_are_top_most_sta_names(design, timer):
    for (drivers, loads), nets in flat_groups(timer).items():
        members = drivers | loads
        if not members or constant_value(nets) is not None:
            continue
        depth = min(name.count("/") for name in nets)
        expected = {name for name in nets if name.count("/") == depth}
        net = int(design.pin_net[pin_id(design, next(iter(members)))])
        assert design.net_name[net] in expected, f"{design.net_name[net]} not in {sorted(expected)}"


def test_positional_connection_with_concatenation(design):
    def net_of(name):
        return int(design.pin_net[pin_id(design, name)])

    assert net_of("u_lane/u_inv/A") == net_of("sel")
    assert net_of("u_lane/u_and/A") == net_of("d[1]")
    assert net_of("u_lane/u_and/Y") == net_of("data[1]")
    assert net_of("u_lane/u_buf/Y") == net_of("q[1]")


def test_part_select_on_named_port(design):
    def net_of(name):
        return int(design.pin_net[pin_id(design, name)])

    assert net_of("gen_lane[1].u_lane/u_and/A") == net_of("d[6]")
    assert net_of("gen_lane[1].u_lane/u_and/B") == net_of("d[3]")
    assert net_of("gen_lane[1].u_lane/u_inv/A") == net_of("d[4]")
    assert net_of("u_tail/A") == net_of("gen_lane[1].u_lane/u_and/Y")


def test_constant_nets_from_assigns_and_pins(design, timer):
    checked = 0
    for (drivers, loads), nets in flat_groups(timer).items():
        value = constant_value(nets)
        if value is None:
            continue
        for name in drivers | loads:
            net = int(design.pin_net[pin_id(design, name)])
            assert net >= 0 and design.net_const[net] == value, f"{name} should be tied to {value}"
            checked += 1
    assert checked >= 4


def test_open_output_is_unconnected(design):
    assert int(design.pin_net[pin_id(design, "u_const/Y")]) == -1


def test_hierarchy_kept_for_names(design):
    assert design.hier_insts == {"u_lane": "lane", "gen_lane[1].u_lane": "lane"}
    d1 = int(design.pin_net[pin_id(design, "d[1]")])
    assert design.hier_pins["u_lane/bus_in[3]"] == d1
    d4 = int(design.pin_net[pin_id(design, "d[4]")])
    assert design.hier_pins["gen_lane[1].u_lane/a"] == d4
    assert design.hier_pins["gen_lane[1].u_lane/bus_in[1]"] == d4


# Errors

def test_missing_cell_is_input_error_with_line(library):
    from maypole.errors import InputError
    from maypole.netlist import read_verilog
    path = CASES / "verilog_features" / "missing_cell.v"
    with pytest.raises(InputError) as caught:
        read_verilog([str(path)], "missing_cell", library)
    assert Path(caught.value.file).name == path.name
    assert caught.value.line == 8


def test_syntax_error_is_input_error_with_line(library):
    from maypole.errors import InputError
    from maypole.netlist import read_verilog
    path = CASES / "verilog_features" / "syntax_error.v"
    with pytest.raises(InputError) as caught:
        read_verilog([str(path)], "syntax_error", library)
    assert Path(caught.value.file).name == path.name
    assert caught.value.line in (6, 7)


def test_unknown_top_is_input_error(library):
    from maypole.errors import InputError
    from maypole.netlist import read_verilog
    with pytest.raises(InputError):
        read_verilog([str(NETLIST)], "no_such_top", library)
