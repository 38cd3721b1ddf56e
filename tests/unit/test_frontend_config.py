"""Configuration loading"""

import pytest

from maypole.config import load_config
from maypole.errors import InputError

from frontend_support import kit_root

GOOD = """\
[design]
top = "vector_unit"
netlist = ["build/synth.v"]
liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*",
           "${FLOW_HOME}/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

[[mode]]
name = "func"
sdc = ["sdc/clocks.sdc", "sdc/func.sdc"]

[[mode]]
name = "switch"
sdc = ["sdc/clocks.sdc", "sdc/s*.sdc"]

[parent]
top = "vector_unit_top"
netlist = ["build/parent.v"]
instance = "u_vu"

[[parent.mode]]
name = "func"
block_mode = "func"
sdc = ["parent/func.sdc"]

[tolerance]
io_delay_ns = 0.02

[options]
sync_stages = 3

[[waiver]]
rule = "CLK-RECONVERGE"
modes = ["switch"]
objects = "gen_lane*/u_icg/CLK"
reason = "The bypass is static in test mode only."
"""


@pytest.fixture
def folder(tmp_path):
    kit_root("FLOW_HOME")
    for name in ("build/synth.v", "build/parent.v", "sdc/clocks.sdc", "sdc/func.sdc",
                 "sdc/switch.sdc", "parent/func.sdc"):
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("")
    return tmp_path


def write(folder, text):
    path = folder / "block.toml"
    path.write_text(text)
    return path


def test_good_configuration(folder):
    config = load_config(write(folder, GOOD))
    assert config.top == "vector_unit"
    assert config.netlist == [str(folder / "build" / "synth.v")]
    assert config.liberty[0].endswith("asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz")
    assert config.liberty[-1].endswith("fakeram7_256x32.lib")
    assert [mode.name for mode in config.modes] == ["func", "switch"]
    assert config.mode("switch").sdc[-1] == str(folder / "sdc" / "switch.sdc")
    assert config.parent.modes[0].block_mode == "func"
    assert config.tolerance == {"io_delay_ns": 0.02, "period_ns": 0.0}
    assert config.options["sync_stages"] == 3 and config.options["max_signatures"] == 64
    assert config.waivers[0].modes == ["switch"] and config.waivers[0].line == 31


@pytest.mark.parametrize("edit, message", [
    (("io_delay_ns", "io_delay"), "unknown key tolerance.io_delay"),
    (('top = "vector_unit"\n', ""), "missing key design.top"),
    (('reason = "The bypass is static in test mode only."', 'reason = "  "'), "must not be empty"),
    (("sdc/s*.sdc", "sdc/x*.sdc"), "matches no file"),
    (("build/synth.v", "build/missing.v"), "not found"),
    (("${FLOW_HOME}", "${MAYPOLE_NO_SUCH_VARIABLE}"), "is not set"),
    (('block_mode = "func"', 'block_mode = "scan"'), "not a mode of the block"),
    (('modes = ["switch"]', 'modes = ["scan"]'), "not configured"),
    (('netlist = ["build/synth.v"]', 'netlist = ["build/synth.v"]\nodb = "build/synth.v"'),
     "exactly one of netlist and odb"),
    (("sync_stages = 3", "sync_stages = 0"), "positive integer"),
    (("[[mode]]", "[[mode]"), "TOML syntax error"),
])
def test_bad_configuration_is_an_input_error(folder, edit, message):
    old, new = edit
    assert old in GOOD
    with pytest.raises(InputError) as error:
        load_config(write(folder, GOOD.replace(old, new, 1)))
    assert message in error.value.message
    assert error.value.file.endswith("block.toml")


def test_missing_configuration_file(tmp_path):
    with pytest.raises(InputError):
        load_config(tmp_path / "none.toml")
