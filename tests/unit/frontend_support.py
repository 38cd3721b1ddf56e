"""Kit files and shared loaders for the front-end tests"""

import functools
import glob
import os
import tempfile
from pathlib import Path

import pytest

from maypole.liberty import read_liberty

CASES = Path(__file__).resolve().parent.parent / "cases" / "frontend"
CACHE = tempfile.mkdtemp(prefix="maypole-frontend-tests-")


def kit_root(name):
    value = os.environ.get(name)
    if not value or not os.path.isdir(value):
        pytest.fail(f"{name} is not set to an installed folder, so the kit files cannot be read")
    return value


def asap7_files():
    folder = os.path.join(kit_root("FLOW_HOME"), "platforms", "asap7", "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_SS_*.lib*")))
    return files + [os.path.join(folder, "fakeram7_256x32.lib")]


def ihp_files():
    refs = os.path.join(kit_root("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(refs, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    srams = sorted(glob.glob(os.path.join(refs, "sg13g2_sram", "lib",
                                          "RM_IHPSG13_*_slow_1p08V_125C.lib")))
    return [cells] + srams


@functools.cache
def asap7():
    return read_liberty(asap7_files(), cache_dir=CACHE)


@functools.cache
def ihp():
    return read_liberty(ihp_files(), cache_dir=CACHE)
