"""Liberty reader on both kits"""

import os
import shutil
import time

import pytest

from maypole.errors import InputError
from maypole.liberty import cache_root, compile_function, read_liberty

from frontend_support import asap7, asap7_files, ihp


def test_expression_three_valued():
    mux = compile_function("(!S*A0)+(S*A1)")
    assert mux.pins == {"S", "A0", "A1"}
    assert mux.eval3({"S": 0, "A0": 1, "A1": None}) == 1
    assert mux.eval3({"S": None, "A0": 1, "A1": 1}) == 1
    assert mux.eval3({"S": None, "A0": 0, "A1": 1}) is None
    assert compile_function("A B'").eval3({"A": 1, "B": 0}) == 1
    assert compile_function("A ^ B").eval3({"A": 1, "B": None}) is None
    assert compile_function("!(A | B) & C").sense("A") == "negative_unate"
    assert compile_function("1").constant() == 1


def test_expression_rejects_garbage():
    with pytest.raises(ValueError):
        compile_function("A & (B |")


def test_asap7_units_and_kinds():
    library = asap7()
    assert library.time_unit_ns == pytest.approx(0.001)
    kinds = {name: cell.kind for name, cell in library.cells.items()}
    assert kinds["BUFx2_ASAP7_75t_R"] == "buffer"
    assert kinds["HB1xp67_ASAP7_75t_R"] == "buffer"
    assert kinds["INVx1_ASAP7_75t_R"] == "inverter"
    assert kinds["TIEHIx1_ASAP7_75t_R"] == "tie"
    assert library.cells["TIELOx1_ASAP7_75t_R"].tie_value == 0
    assert kinds["DHLx1_ASAP7_75t_R"] == "latch"
    assert kinds["fakeram7_256x32"] == "macro"
    assert kinds["AND2x2_ASAP7_75t_R"] == "comb"


def test_asap7_flop_with_set_and_reset():
    cell = asap7().cells["DFFASRHQNx1_ASAP7_75t_R"]
    assert cell.kind == "flop"
    assert [pin for pin in cell.pins if cell.pins[pin].direction == "output"] == ["QN"]
    assert cell.seq.clock_pin == "CLK" and cell.seq.edge == "rise"
    assert cell.seq.next_state.text == "!D"
    assert cell.seq.preset.pins == {"RESETN"} and cell.seq.clear.pins == {"SETN"}
    assert cell.clock_pins == ["CLK"]
    assert cell.pins["IQN"].direction == "internal"
    checks = {(arc.from_pin, arc.to_pin, arc.timing_type) for arc in cell.arcs if arc.is_check}
    assert ("CLK", "D", "setup_rising") in checks
    assert ("CLK", "RESETN", "recovery_rising") in checks


def test_asap7_clock_gate():
    cell = asap7().cells["ICGx1_ASAP7_75t_R"]
    assert cell.kind == "clock_gate"
    assert (cell.icg.clock_pin, cell.icg.enable_pins, cell.icg.output_pin) == \
        ("CLK", ["ENA", "SE"], "GCLK")
    assert cell.icg.kind == "latch_posedge_precontrol"
    assert cell.icg.enable_function.eval3({"ENA": 0, "SE": 1}) == 1
    assert any(arc.from_pin == "CLK" and arc.to_pin == "GCLK" and not arc.is_check
               for arc in cell.arcs)


def test_asap7_fakeram_bus_pins():
    cell = asap7().cells["fakeram7_256x32"]
    assert list(cell.buses["addr_in"]) == [f"addr_in[{bit}]" for bit in range(7, -1, -1)]
    assert cell.pins["rd_out[0]"].direction == "output"
    assert cell.clock_pins == ["clk"]
    assert any(arc.to_pin == "rd_out[31]" and arc.timing_type == "rising_edge"
               for arc in cell.arcs)


def test_ihp_kinds():
    library = ihp()
    assert library.time_unit_ns == pytest.approx(1.0)
    flop = library.cells["sg13g2_dfrbp_1"]
    assert flop.kind == "flop" and flop.seq.clear.pins == {"RESET_B"}
    gate = library.cells["sg13g2_lgcp_1"]
    assert gate.kind == "clock_gate" and gate.icg.enable_pins == ["GATE"]
    assert library.cells["sg13g2_fill_1"].kind == "physical"
    assert library.cells["sg13g2_dlygate4sd3_1"].kind == "buffer"
    sram = library.cells["RM_IHPSG13_1P_1024x32_c2_bm_bist"]
    assert sram.kind == "macro" and "A_CLK" in sram.clock_pins
    assert sram.pins["A_DOUT[31]"].direction == "output"


def test_scan_flop_takes_the_functional_view():
    cell = ihp().cells["sg13g2_sdfrbp_1"]
    assert cell.seq.next_state.pins == {"SCE", "SCD", "D"}


def test_cache_is_keyed_by_content(tmp_path):
    source = asap7_files()[-1]
    copy = tmp_path / "ram.lib"
    shutil.copy(source, copy)
    cache = tmp_path / "cache"
    first = read_liberty([copy], cache_dir=cache)
    assert len(list((cache / "liberty").glob("*.pkl"))) == 1

    # Touching the file keeps the key, editing it makes a new one
    os.utime(copy, (time.time() + 100, time.time() + 100))
    read_liberty([copy], cache_dir=cache)
    assert len(list((cache / "liberty").glob("*.pkl"))) == 1
    copy.write_text(copy.read_text().replace("fakeram7_256x32", "fakeram7_copy"))
    second = read_liberty([copy], cache_dir=cache)
    assert len(list((cache / "liberty").glob("*.pkl"))) == 2
    assert "fakeram7_copy" in second.cells and "fakeram7_256x32" in first.cells


def test_cache_root_without_home(monkeypatch):
    monkeypatch.delenv("MAYPOLE_CACHE", raising=False)
    monkeypatch.setenv("HOME", "")
    assert cache_root().is_absolute()


@pytest.mark.parametrize("text, line", [
    ('library (x) {\n  cell (a) {\n    pin (A) {\n      direction input;\n    }\n  }\n}\n', 4),
    ('library (x) {\n  cell (a) {\n    pin (A) {\n      direction : input;\n', 5),
    ('library (x) {\n  cell (a) {\n    pin (Y) { direction : output; function : "A &"; }\n'
     '    pin (A) { direction : input; }\n  }\n}\n', 2),
])
def test_bad_liberty_is_an_input_error(tmp_path, text, line):
    path = tmp_path / "bad.lib"
    path.write_text(text)
    with pytest.raises(InputError) as error:
        read_liberty([path], cache_dir=tmp_path / "cache")
    assert error.value.file == str(path) and error.value.line == line
