"""Timing graph structure"""

import numpy as np

from maypole.graph import TimingGraph
from maypole.netlist import read_verilog

from frontend_support import CASES, asap7


def build(case):
    library = asap7()
    design = read_verilog([CASES / case], "top", library)
    return design, TimingGraph(design, library)


def test_rows_are_consistent():
    design, graph = build("connections.v")
    assert graph.fanout_start[-1] == len(graph.fanout_pin) == graph.num_edges
    assert graph.fanin_start[-1] == len(graph.fanin_pin) == graph.num_edges
    forward = {(source, target, arc) for source in range(graph.num_pins)
               for target, arc in graph.fanout(source)}
    backward = {(source, target, arc) for target in range(graph.num_pins)
                for source, arc in graph.fanin(target)}
    assert forward == backward


def test_net_edges_and_cell_arcs():
    design, graph = build("connections.v")
    driver = design.lookup_pin("i2/Y")
    load = design.lookup_pin("i3/A")
    assert (load, -1) in set(graph.fanout(driver))
    output = design.lookup_pin("i3/Y")
    arcs = [arc for target, arc in graph.fanout(load) if target == output]
    assert arcs and all(graph.arc_lib[arc][1].from_pin == "A" for arc in arcs)
    port = design.ports["in2[0]"]
    assert (design.lookup_pin("a\\\\b/A"), -1) in set(graph.fanout(port))


def test_register_clock_pins_and_checks():
    design, graph = build("flat_escaped.v")
    marked = {design.pin_name[pin] for pin in np.flatnonzero(graph.is_register_clock_pin)}
    assert marked == {"u_x.sync_q[0]$_DFF_P_/CLK", "gen_lane[0].u_icg/CLK"}
    setup = [(design.inst_name[inst], arc.to_pin) for inst, arc in graph.checks
             if arc.timing_type == "setup_rising"]
    assert ("u_x.sync_q[0]$_DFF_P_", "D") in setup
    clock_to_q = [arc for _, arc in graph.arc_lib if arc.timing_type == "rising_edge"]
    assert clock_to_q
