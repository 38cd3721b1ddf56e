# Clock propagation against the timer, ASAP7 and IHP SG13G2

import re

import pytest

from conftest import (CASES, case_modes, clock_differences, fresh_dir, read_clock_table,
                      route_points, run_maypole, sta_clock_arrivals, table_routes)

KITS = {
    "asap7": {
        "config": CASES / "clk_prop_asap7" / "config.toml",
        "latch_pin": "r_latch/CLK",
        "mux_inputs": ("u_mux/A1", "u_mux/B1"),
        "tie_input": "u_tmux/B1",
    },
    "ihp": {
        "config": CASES / "clk_prop_ihp" / "config.toml",
        "latch_pin": "r_latch/GATE",
        "mux_inputs": ("u_mux/A0", "u_mux/A1"),
        "tie_input": "u_tmux/A1",
    },
}

FLOP_CLOCK_PINS = ["r_mux/CLK", "r_inv1/CLK", "r_inv2/CLK", "r_inv3/CLK", "u_icg/CLK", "r_icg/CLK",
                   "r_tie/CLK", "r_gen/CLK", "r_lp/CLK", "r_lpfb/CLK", "r_data/CLK"]

# Buffers and inverters of both netlists, which never appear in a route
TRANSPARENT = re.compile(r"^(u_inv\d|u_sinv|u_tinv|u_gbuf\d|u_lp_inv)/")


def register_clock_pins(kit):
    return set(FLOP_CLOCK_PINS) | {KITS[kit]["latch_pin"]}


@pytest.fixture(scope="module")
def runs():
    results = {}
    for kit, setup in KITS.items():
        outdir = fresh_dir("test_clock_propagation", kit)
        result = run_maypole("clocks", setup["config"], "--out", outdir / "out")
        tables = {}
        for mode in case_modes(setup["config"]):
            table = outdir / "out" / "clocks" / f"{mode}.tsv"
            tables[mode] = read_clock_table(table) if table.is_file() else None
        timer = sta_clock_arrivals(setup["config"], outdir)
        results[kit] = {"result": result, "tables": tables, "timer": timer}
    return results


def table(runs, kit, mode):
    run = runs[kit]
    assert run["result"].returncode in (0, 1), run["result"].stderr
    rows = run["tables"][mode]
    assert rows is not None, f"no clock table for mode {mode}"
    return rows


def kit_modes():
    for kit, setup in KITS.items():
        for mode in case_modes(setup["config"]):
            yield pytest.param(kit, mode, id=f"{kit}-{mode}")


# Table format and content

@pytest.mark.parametrize("kit, mode", list(kit_modes()))
def test_clock_table_format(runs, kit, mode):
    rows = table(runs, kit, mode)
    assert rows == sorted(rows), "rows are not sorted by pin, clock, sense and route"
    for pin, clock, sense, route in rows:
        if clock != "-":
            assert sense in ("+", "-")
            assert route, f"empty route on {pin}"
        for point in route_points(route):
            assert not TRANSPARENT.match(point), f"buffer or inverter {point} in a route"


@pytest.mark.parametrize("kit, mode", list(kit_modes()))
def test_register_clock_pins_listed(runs, kit, mode):
    pins = {row[0] for row in table(runs, kit, mode)}
    assert pins == register_clock_pins(kit)


@pytest.mark.parametrize("kit, mode", list(kit_modes()))
def test_clocks_and_senses_match_sta(runs, kit, mode):
    differences = clock_differences(table(runs, kit, mode), runs[kit]["timer"][mode],
                                    register_clock_pins(kit))
    assert not differences


@pytest.mark.parametrize("kit", KITS)
def test_comparison_catches_a_wrong_table(runs, kit):
    # Build a table from the timer's own answer, then flip one sense and drop one clock
    timer = runs[kit]["timer"]["nocase"]
    rows = sorted((pin, clock, sense, "-") for pin, found in timer.items() for clock, sense in found)
    assert not clock_differences(rows, timer, register_clock_pins(kit))
    flipped = [(p, c, "+" if s == "-" else s, r) if p == "r_inv1/CLK" else (p, c, s, r)
               for p, c, s, r in rows]
    dropped = [row for row in rows if not (row[0] == "r_mux/CLK" and row[1] == "clk_b")]
    assert set(clock_differences(flipped, timer, register_clock_pins(kit))) == {"r_inv1/CLK"}
    assert set(clock_differences(dropped, timer, register_clock_pins(kit))) == {"r_mux/CLK"}


# Behaviour pinned per structure

@pytest.mark.parametrize("kit", KITS)
def test_mux_without_case_passes_both_clocks(runs, kit):
    first, second = KITS[kit]["mux_inputs"]
    assert table_routes(table(runs, kit, "nocase"), "r_mux/CLK") == {
        ("clk_a", "+", (first,)), ("clk_b", "+", (second,))}


@pytest.mark.parametrize("kit", KITS)
def test_mux_case_value_blocks_other_clock(runs, kit):
    first, second = KITS[kit]["mux_inputs"]
    assert table_routes(table(runs, kit, "sel0"), "r_mux/CLK") == {("clk_a", "+", (first,))}
    assert table_routes(table(runs, kit, "sel1"), "r_mux/CLK") == {("clk_b", "+", (second,))}


@pytest.mark.parametrize("kit", KITS)
def test_tie_cell_constant_selects_mux_input(runs, kit):
    for mode in case_modes(KITS[kit]["config"]):
        assert table_routes(table(runs, kit, mode), "r_tie/CLK") == {
            ("clk_b", "+", (KITS[kit]["tie_input"],))}, mode


@pytest.mark.parametrize("kit", KITS)
def test_inverter_chain_sense(runs, kit):
    rows = table(runs, kit, "nocase")
    assert table_routes(rows, "r_inv1/CLK") == {("clk_a", "-", ())}
    assert table_routes(rows, "r_inv2/CLK") == {("clk_a", "+", ())}
    assert table_routes(rows, "r_inv3/CLK") == {("clk_a", "-", ())}


@pytest.mark.parametrize("kit", KITS)
def test_clock_gate_named_by_clock_pin(runs, kit):
    rows = table(runs, kit, "nocase")
    assert table_routes(rows, "u_icg/CLK") == {("clk_a", "+", ())}
    assert table_routes(rows, "r_icg/CLK") == {("clk_a", "+", ("u_icg/CLK",))}


@pytest.mark.parametrize("kit", KITS)
def test_generated_clock_on_pin_blocks_master(runs, kit):
    rows = table(runs, kit, "genpin")
    for pin in ("r_gen/CLK", KITS[kit]["latch_pin"]):
        assert {clock for clock, _, _ in table_routes(rows, pin)} == {"gen_b"}, pin
    assert {clock for clock, _, _ in table_routes(table(runs, kit, "nocase"), "r_gen/CLK")} == {"clk_b"}


@pytest.mark.parametrize("kit", KITS)
def test_loop_cut_where_timer_cuts(runs, kit):
    rows = table(runs, kit, "nocase")
    assert table_routes(rows, "r_lp/CLK") == {("clk_c", "-", ("u_lp_nand/A",))}
    assert table_routes(rows, "r_lpfb/CLK") == set()
    assert "r_lpfb/CLK" not in runs[kit]["timer"]["nocase"]


@pytest.mark.parametrize("kit", KITS)
@pytest.mark.parametrize("mode", ["loop_case", "loop_disable"])
def test_loop_opened_by_case_or_disable(runs, kit, mode):
    rows = table(runs, kit, mode)
    assert table_routes(rows, "r_lp/CLK") == {("clk_c", "-", ("u_lp_nand/A",))}
    assert table_routes(rows, "r_lpfb/CLK") == set()


@pytest.mark.parametrize("kit", KITS)
def test_unclocked_register_listed_with_dash(runs, kit):
    rows = [row for row in table(runs, kit, "nocase") if row[0] == "r_data/CLK"]
    assert len(rows) == 1 and rows[0][1] == "-"


@pytest.mark.parametrize("kit", KITS)
def test_timer_compare_agrees(kit):
    outdir = fresh_dir("test_clock_propagation", f"timer_compare_{kit}")
    result = run_maypole("timer-compare", KITS[kit]["config"], cwd=outdir)
    assert result.returncode == 0, result.stdout + result.stderr
