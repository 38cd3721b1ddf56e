# Clock gate bypass mux with buffers on either branch, IHP SG13G2

import pytest

from conftest import (CASES, clock_differences, findings_of, fresh_dir, read_clock_table,
                      read_findings, run_maypole, sta_clock_arrivals)

CASE = CASES / "icg_bypass_ihp"
MODES = ["nocase", "bypass", "gated"]
REGISTERS = [f"r_q{bit}/CLK" for bit in range(4)]

# Buffers on the gated branch and on the bypass branch, 0 to 4 on each
BUFFERS = [(0, 0), (1, 0), (0, 2), (3, 1), (4, 3), (2, 4)]

GATED_ROUTE = ("u_icg/CLK", "u_byp/A0")
BYPASS_ROUTE = ("u_byp/A1",)


def buffered_netlist(gated, bypass):
    text = (CASE / "icg_bypass.v").read_text()
    wires, cells = [], []

    # Chain buffers from each branch source to its mux input
    ends = {}
    for branch, count, source in (("a", gated, "icg_gclk"), ("b", bypass, "clk_core")):
        net = source
        for index in range(count):
            buffered = f"cts_{branch}{index}"
            wires.append(buffered)
            cells.append(f"  sg13g2_buf_1 u_cts_{branch}{index} (.A({net}), .X({buffered}));")
            net = buffered
        ends[branch] = net

    text = text.replace(".A0(icg_gclk)", f".A0({ends['a']})").replace(".A1(clk_core)", f".A1({ends['b']})")
    added = ""
    if wires:
        added = f"\n  wire {', '.join(wires)};\n" + "\n".join(cells) + "\n"
    return text.replace("endmodule", added + "endmodule")


def variant_config(outdir, netlist):
    sdc = {name: (CASE / f"{name}.sdc").as_posix() for name in ("clocks", "bypass", "gated")}
    return "\n".join([
        "[design]",
        'top = "icg_bypass"',
        f'netlist = ["{netlist.as_posix()}"]',
        'liberty = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]',
        "",
        "[[mode]]", 'name = "nocase"', f'sdc = ["{sdc["clocks"]}"]', "",
        "[[mode]]", 'name = "bypass"', f'sdc = ["{sdc["clocks"]}", "{sdc["bypass"]}"]', "",
        "[[mode]]", 'name = "gated"', f'sdc = ["{sdc["clocks"]}", "{sdc["gated"]}"]', "",
    ])


@pytest.fixture(scope="module")
def variants():
    results = {}
    for gated, bypass in BUFFERS:
        outdir = fresh_dir("test_icg_bypass", f"buffers_{gated}_{bypass}")
        netlist = outdir / "icg_bypass.v"
        netlist.write_text(buffered_netlist(gated, bypass))
        config = outdir / "config.toml"
        config.write_text(variant_config(outdir, netlist))
        result = run_maypole("check", config, "--out", outdir / "out")
        results[(gated, bypass)] = {"outdir": outdir / "out", "result": result, "config": config,
                                    "timer": sta_clock_arrivals(config, outdir)}
    return results


def checked_run(variants, key):
    run = variants[key]
    assert run["result"].returncode in (0, 1), run["result"].stderr
    return run


def table_text(variants, key, mode):
    path = checked_run(variants, key)["outdir"] / "clocks" / f"{mode}.tsv"
    assert path.is_file(), f"no clock table for {mode}"
    return path.read_text()


def normalized(variants, key, mode):
    path = checked_run(variants, key)["outdir"] / "clocks" / f"{mode}.tsv"
    rows = read_clock_table(path)
    return {(pin, clock, sense, tuple(p.strip() for p in route.split(">")) if route != "-" else ())
            for pin, clock, sense, route in rows}


def expected_rows(routes):
    rows = {("u_icg/CLK", "clk_core", "+", ())}
    rows |= {(pin, "clk_core", "+", route) for pin in REGISTERS for route in routes}
    return rows


def test_bypass_without_case_keeps_both_routes(variants):
    assert normalized(variants, (0, 0), "nocase") == expected_rows([GATED_ROUTE, BYPASS_ROUTE])


def test_bypass_case_one_keeps_bypass_route(variants):
    assert normalized(variants, (0, 0), "bypass") == expected_rows([BYPASS_ROUTE])


def test_bypass_case_zero_keeps_gated_route(variants):
    assert normalized(variants, (0, 0), "gated") == expected_rows([GATED_ROUTE])


@pytest.mark.parametrize("buffers", BUFFERS[1:], ids=lambda b: f"{b[0]}_{b[1]}")
@pytest.mark.parametrize("mode", MODES)
def test_bypass_table_unchanged_by_buffers(variants, buffers, mode):
    assert table_text(variants, buffers, mode) == table_text(variants, (0, 0), mode)


@pytest.mark.parametrize("buffers", BUFFERS, ids=lambda b: f"{b[0]}_{b[1]}")
def test_bypass_reconverge_warning_names_both_routes(variants, buffers):
    report = read_findings(checked_run(variants, buffers)["outdir"])
    warnings = findings_of(report, "CLK-RECONVERGE", "nocase")
    assert warnings, "no CLK-RECONVERGE in mode nocase"
    covered = set()
    for finding in warnings:
        assert finding["severity"] == "warning"
        assert "u_byp/A0" in finding["reason"] and "u_byp/A1" in finding["reason"], finding["reason"]
        covered |= set(finding["objects"])
    assert set(REGISTERS) <= covered
    for mode in ("bypass", "gated"):
        assert not findings_of(report, "CLK-RECONVERGE", mode), mode


@pytest.mark.parametrize("buffers", BUFFERS, ids=lambda b: f"{b[0]}_{b[1]}")
@pytest.mark.parametrize("mode", MODES)
def test_bypass_clocks_match_sta(variants, buffers, mode):
    run = checked_run(variants, buffers)
    rows = read_clock_table(run["outdir"] / "clocks" / f"{mode}.tsv")
    assert not clock_differences(rows, run["timer"][mode], REGISTERS + ["u_icg/CLK"])
