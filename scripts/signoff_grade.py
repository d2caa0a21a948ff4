# ============================================================================
#  signoff_grade.py    Speed grade of a sign-off run folder
# ============================================================================
import json
import pathlib
import re
import tomllib

CLOCK = re.compile(r"^create_clock -name clk -period (\S+)", re.M)


class WrongGrade(Exception):
    pass


def add_arguments(parser):
    parser.add_argument("--grade", help="speed grade in MHz whose run is read")
    parser.add_argument("--config", help="sign-off configuration of that grade")


# The run folder must have been signed off at the grade's period, so that a
# 115 MHz run is never reported as the 125 MHz one
def heading(grade, config, run):
    if not grade or not config or not run:
        raise WrongGrade("the grade, its configuration and the run folder must all be given")
    try:
        design_path = tomllib.loads(pathlib.Path(config).read_text())["design"]
        design = json.loads(pathlib.Path(design_path).read_text())
        period = float(design["clocks"][0]["period_ns"])
    except (OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        raise WrongGrade(f"{config}: no clk period ({error})")
    if abs(1e3 / period - float(grade)) > 0.5:
        raise WrongGrade(f"{config} sets clk to {period} ns, which is not {grade} MHz")

    mode_sdc = pathlib.Path(run) / "power" / "mode.sdc"
    try:
        found = CLOCK.search(mode_sdc.read_text())
    except OSError as error:
        raise WrongGrade(f"{mode_sdc}: {error}")
    if not found:
        raise WrongGrade(f"{mode_sdc}: no clk period")
    signed = float(found.group(1))
    if abs(signed - period) > 0.001:
        raise WrongGrade(f"{run} was signed off with clk at {signed:g} ns, not the {grade} MHz grade's {period:g} ns")
    return f"grade {grade} MHz (clk {period:g} ns, {config}), sign-off run {run}"
