# Liberty reader on both kits

import itertools

import pytest

from conftest import CASES, asap7_signoff_libs, ihp_sram_lib, ihp_stdcell_lib

ASAP7 = "_ASAP7_75t_R"
IHP_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"


@pytest.fixture(scope="module")
def asap7(liberty_cache):
    from maypole.liberty import read_liberty
    return read_liberty(asap7_signoff_libs(), cache_dir=liberty_cache)


@pytest.fixture(scope="module")
def ihp(liberty_cache):
    from maypole.liberty import read_liberty
    return read_liberty([ihp_stdcell_lib(), ihp_sram_lib()], cache_dir=liberty_cache)


def arcs_between(cell, from_pin, to_pin):
    return [arc for arc in cell.arcs if arc.from_pin == from_pin and arc.to_pin == to_pin]


def truth(expr, names):
    return {values: expr.eval3(dict(zip(names, values)))
            for values in itertools.product((0, 1), repeat=len(names))}


# Units

def test_asap7_time_unit_is_ps(asap7):
    assert asap7.time_unit_ns == pytest.approx(0.001)
    assert len(asap7.files) == 6


def test_ihp_time_unit_is_ns(ihp):
    assert ihp.time_unit_ns == pytest.approx(1.0)


def test_time_unit_taken_from_first_file(liberty_cache):
    from maypole.liberty import read_liberty
    fakeram_first = read_liberty([asap7_signoff_libs()[-1], str(CASES / "liberty_units" / "no_sense.lib")],
                                 cache_dir=liberty_cache)
    assert fakeram_first.time_unit_ns == pytest.approx(1.0)
    tiny_first = read_liberty([str(CASES / "liberty_units" / "no_sense.lib"), asap7_signoff_libs()[-1]],
                              cache_dir=liberty_cache)
    assert tiny_first.time_unit_ns == pytest.approx(0.001)


# ASAP7 classes

def test_asap7_inverter_buffer_tie_classes(asap7):
    assert asap7.cells["INVx1" + ASAP7].kind == "inverter"
    assert asap7.cells["BUFx2" + ASAP7].kind == "buffer"
    tie_hi = asap7.cells["TIEHIx1" + ASAP7]
    tie_lo = asap7.cells["TIELOx1" + ASAP7]
    assert (tie_hi.kind, tie_hi.tie_value) == ("tie", 1)
    assert (tie_lo.kind, tie_lo.tie_value) == ("tie", 0)
    assert asap7.cells["AO22x1" + ASAP7].kind == "comb"
    assert asap7.cells["INVx1" + ASAP7].tie_value is None


def test_asap7_inverter_arc_is_negative_unate(asap7):
    arcs = arcs_between(asap7.cells["INVx1" + ASAP7], "A", "Y")
    assert arcs and {arc.sense for arc in arcs} == {"negative_unate"}
    assert not any(arc.is_check for arc in arcs)


def test_asap7_dffhqn_flop_with_qn_only_rising(asap7):
    cell = asap7.cells["DFFHQNx1" + ASAP7]
    assert cell.kind == "flop"
    assert cell.seq.clock_pin == "CLK"
    assert cell.seq.edge == "rise"
    assert set(cell.seq.outputs) == {"QN"}
    assert "Q" not in cell.pins
    assert cell.clock_pins == ["CLK"]
    assert cell.pins["CLK"].is_clock
    assert cell.seq.clear is None and cell.seq.preset is None
    assert tuple(cell.seq.state_vars) == ("IQN", "IQNN")

    # next_state is !D and QN follows IQN
    assert truth(cell.seq.next_state, ["D"]) == {(0,): 1, (1,): 0}
    assert cell.seq.outputs["QN"].eval3({"IQN": 1, "IQNN": 0}) == 1

    clock_to_q = arcs_between(cell, "CLK", "QN")
    assert clock_to_q and {arc.timing_type for arc in clock_to_q} == {"rising_edge"}
    assert not any(arc.is_check for arc in clock_to_q)
    checks = arcs_between(cell, "CLK", "D")
    assert {arc.timing_type for arc in checks} >= {"setup_rising", "hold_rising"}
    assert all(arc.is_check for arc in checks)


def test_asap7_dffasrhqn_async_pins(asap7):
    cell = asap7.cells["DFFASRHQNx1" + ASAP7]
    assert cell.kind == "flop"
    assert cell.seq.clock_pin == "CLK"

    # The kit names them the other way round: preset is !RESETN and clear is !SETN
    assert cell.seq.preset.pins == {"RESETN"}
    assert cell.seq.clear.pins == {"SETN"}
    assert cell.seq.preset.eval3({"RESETN": 0}) == 1
    assert cell.seq.preset.eval3({"RESETN": 1}) == 0

    # Asynchronous pins are not clock pins although min_pulse_width checks name them
    assert cell.clock_pins == ["CLK"]
    async_arcs = [arc for arc in cell.arcs if arc.to_pin == "QN" and arc.from_pin in ("RESETN", "SETN")]
    assert {arc.timing_type for arc in async_arcs} == {"preset", "clear"}
    assert not any(arc.is_check for arc in async_arcs)
    recovery = [arc for arc in cell.arcs if arc.timing_type.startswith(("recovery", "removal"))]
    assert recovery and all(arc.is_check for arc in recovery)


def test_asap7_icg_with_ena_and_se(asap7):
    cell = asap7.cells["ICGx1" + ASAP7]
    assert cell.kind == "clock_gate"
    assert cell.icg.clock_pin == "CLK"
    assert set(cell.icg.enable_pins) == {"ENA", "SE"}
    assert cell.icg.output_pin == "GCLK"
    assert cell.icg.kind == "latch_posedge_precontrol"
    assert cell.clock_pins == ["CLK"]
    gating = arcs_between(cell, "CLK", "GCLK")
    assert gating and not any(arc.is_check for arc in gating)
    assert all(arc.is_check for arc in arcs_between(cell, "CLK", "ENA"))


def test_asap7_latches_high_and_low(asap7):
    high = asap7.cells["DHLx1" + ASAP7]
    low = asap7.cells["DLLx1" + ASAP7]
    assert (high.kind, high.seq.edge, high.seq.clock_pin) == ("latch", "high", "CLK")
    assert (low.kind, low.seq.edge, low.seq.clock_pin) == ("latch", "low", "CLK")
    assert high.clock_pins == ["CLK"]


def test_asap7_fakeram_macro_bus_pins(asap7):
    cell = asap7.cells["fakeram7_256x32"]
    assert cell.kind == "macro"
    address = [name for name in cell.pins if name.startswith("addr_in[")]
    assert address == [f"addr_in[{bit}]" for bit in range(7, -1, -1)]
    assert {f"rd_out[{bit}]" for bit in range(32)} <= set(cell.pins)
    assert {f"wd_in[{bit}]" for bit in range(32)} <= set(cell.pins)
    assert "rd_out" not in cell.pins
    assert cell.pins["rd_out[31]"].direction == "output"
    assert cell.pins["addr_in[0]"].direction == "input"
    assert cell.clock_pins == ["clk"]
    read_arcs = arcs_between(cell, "clk", "rd_out[5]")
    assert read_arcs and {arc.timing_type for arc in read_arcs} == {"rising_edge"}
    setup = arcs_between(cell, "clk", "addr_in[3]")
    assert setup and all(arc.is_check for arc in setup)


# IHP SG13G2 classes

def test_ihp_dfrbp_reset_b(ihp):
    cell = ihp.cells["sg13g2_dfrbp_1"]
    assert cell.kind == "flop"
    assert (cell.seq.clock_pin, cell.seq.edge) == ("CLK", "rise")
    assert cell.seq.clear.pins == {"RESET_B"}
    assert cell.seq.clear.eval3({"RESET_B": 0}) == 1
    assert cell.seq.preset is None
    assert set(cell.seq.outputs) == {"Q", "Q_N"}
    assert tuple(cell.seq.state_vars) == ("IQ", "IQN")
    assert cell.clock_pins == ["CLK"]
    assert truth(cell.seq.next_state, ["D"]) == {(0,): 0, (1,): 1}


def test_ihp_lgcp_with_gate(ihp):
    cell = ihp.cells["sg13g2_lgcp_1"]
    assert cell.kind == "clock_gate"
    assert cell.icg.clock_pin == "CLK"
    assert list(cell.icg.enable_pins) == ["GATE"]
    assert cell.icg.output_pin == "GCLK"
    assert cell.icg.kind == "latch_posedge"
    assert cell.clock_pins == ["CLK"]


def test_ihp_latch_low_enable(ihp):
    cell = ihp.cells["sg13g2_dllr_1"]
    assert (cell.kind, cell.seq.edge, cell.seq.clock_pin) == ("latch", "low", "GATE_N")
    assert cell.seq.clear.pins == {"RESET_B"}
    high = ihp.cells["sg13g2_dlhq_1"]
    assert (high.kind, high.seq.edge, high.seq.clock_pin) == ("latch", "high", "GATE")


def test_ihp_mux2_function(ihp):
    cell = ihp.cells["sg13g2_mux2_1"]
    assert cell.kind == "comb"
    function = cell.pins["X"].function
    assert function.pins == {"A0", "A1", "S"}
    for a0, a1, s in itertools.product((0, 1), repeat=3):
        assert function.eval3({"A0": a0, "A1": a1, "S": s}) == (a1 if s else a0)
    assert {arc.sense for arc in arcs_between(cell, "A0", "X")} == {"positive_unate"}


def test_ihp_mux2_with_unknowns(ihp):
    # Equal data inputs decide the output under an unknown select, as in sta's constant
    # propagation, although a term-by-term evaluation would leave it unknown
    function = ihp.cells["sg13g2_mux2_1"].pins["X"].function
    assert function.eval3({"A0": 1, "A1": 1, "S": None}) == 1
    assert function.eval3({"A0": 0, "A1": 0, "S": None}) == 0
    assert function.eval3({"A0": 1, "A1": 0, "S": None}) is None
    assert function.eval3({"A0": None, "A1": 1, "S": 1}) == 1
    assert function.eval3({"A0": None, "A1": 1, "S": 0}) is None


def test_ihp_tie_buffer_inverter_physical(ihp):
    assert (ihp.cells["sg13g2_tiehi"].kind, ihp.cells["sg13g2_tiehi"].tie_value) == ("tie", 1)
    assert (ihp.cells["sg13g2_tielo"].kind, ihp.cells["sg13g2_tielo"].tie_value) == ("tie", 0)
    assert ihp.cells["sg13g2_buf_1"].kind == "buffer"
    assert ihp.cells["sg13g2_inv_1"].kind == "inverter"
    assert ihp.cells["sg13g2_fill_1"].kind == "physical"
    assert ihp.cells["sg13g2_decap_4"].kind == "physical"


def test_ihp_sram_macro(ihp):
    cell = ihp.cells[IHP_SRAM]
    assert cell.kind == "macro"
    assert {f"A_ADDR[{bit}]" for bit in range(8)} <= set(cell.pins)
    assert {f"A_DOUT[{bit}]" for bit in range(32)} <= set(cell.pins)
    assert {f"A_DIN[{bit}]" for bit in range(32)} <= set(cell.pins)
    assert cell.pins["A_DOUT[0]"].direction == "output"
    # A_BIST_CLK launches nothing, so sta's all_registers -clock_pins leaves it out
    assert set(cell.clock_pins) == {"A_CLK"}
    assert cell.pins["A_CLK"].is_clock


# Functions

@pytest.mark.parametrize("text, names, table", [
    ("!A", ["A"], [1, 0]),
    ("A'", ["A"], [1, 0]),
    ("A*B", ["A", "B"], [0, 0, 0, 1]),
    ("A & B", ["A", "B"], [0, 0, 0, 1]),
    ("A+B", ["A", "B"], [0, 1, 1, 1]),
    ("A | B", ["A", "B"], [0, 1, 1, 1]),
    ("A^B", ["A", "B"], [0, 1, 1, 0]),
    ("!(A^B)", ["A", "B"], [1, 0, 0, 1]),
    ("(A*B)'", ["A", "B"], [1, 1, 1, 0]),
    ("(A1 * A2) + (B1 * B2)", ["A1", "A2", "B1", "B2"],
     [0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 1]),
    ("(!S*A0)+(S*A1)", ["S", "A0", "A1"], [0, 0, 1, 1, 0, 1, 0, 1]),
])
def test_compile_function_truth_tables(text, names, table):
    from maypole.liberty import compile_function
    expr = compile_function(text)
    assert expr.pins == set(names)
    assert list(truth(expr, names).values()) == table


def test_compile_function_constants():
    from maypole.liberty import compile_function
    assert compile_function("1").eval3({}) == 1
    assert compile_function("0").eval3({}) == 0
    assert compile_function("1").pins == set()


@pytest.mark.parametrize("text, values, expected", [
    ("A*B", {"A": 0, "B": None}, 0),
    ("A*B", {"A": 1, "B": None}, None),
    ("A+B", {"A": 1, "B": None}, 1),
    ("A+B", {"A": 0, "B": None}, None),
    ("A^B", {"A": 1, "B": None}, None),
    ("!A", {"A": None}, None),
    ("(A1 * A2) + (B1 * B2)", {"A1": 1, "A2": 1, "B1": None, "B2": None}, 1),
    ("(A1 * A2) + (B1 * B2)", {"A1": 0, "A2": None, "B1": None, "B2": 0}, 0),
    ("(A1 * A2) + (B1 * B2)", {"A1": 1, "A2": None, "B1": 0, "B2": None}, None),
])
def test_eval3_with_unknowns(text, values, expected):
    from maypole.liberty import compile_function
    assert compile_function(text).eval3(values) == expected


# Sense derived from the function

@pytest.mark.parametrize("cell_name, from_pin, sense", [
    ("AND_NO_SENSE", "A", "positive_unate"),
    ("NOR_NO_SENSE", "B", "negative_unate"),
    ("XOR_NO_SENSE", "A", "non_unate"),
    ("MUX_NO_SENSE", "I1", "positive_unate"),
    ("MUX_NO_SENSE", "S", "non_unate"),
])
def test_arc_sense_derived_when_absent(liberty_cache, cell_name, from_pin, sense):
    from maypole.liberty import read_liberty
    library = read_liberty([str(CASES / "liberty_units" / "no_sense.lib")], cache_dir=liberty_cache)
    cell = library.cells[cell_name]
    output = "Z" if cell_name.startswith("MUX") else "Y"
    arcs = arcs_between(cell, from_pin, output)
    assert len(arcs) == 1
    assert arcs[0].timing_type == "combinational"
    assert arcs[0].sense == sense
