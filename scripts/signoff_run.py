# ============================================================================
#  signoff_run.py      Sign-off run folder held to its configuration
# ============================================================================
import argparse
import functools
import hashlib
import json
import pathlib
import re
import sys
import tomllib

CLOCK = re.compile(r"^create_clock -name clk -period (\S+)", re.M)
FILE_KINDS = ("odb", "def", "gds", "synth")


class WrongRun(Exception):
    pass


def add_arguments(parser):
    parser.add_argument("--config", help="sign-off configuration whose run is read")


def read_config(path):
    path = pathlib.Path(path)
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise WrongRun(f"{path}: {error}")
    files = config.get("files", {})
    return {"path": str(path), "name": config.get("name", path.stem), "design": config.get("design"),
            "files": {kind: files[kind] for kind in FILE_KINDS if kind in files}}


# Every other configuration beside this one, so that a run of another
# layout is named by the configurations whose files it judged
def other_layouts(config):
    owners = {}
    for path in sorted(pathlib.Path(config["path"]).parent.glob("*.toml")):
        if path.name.endswith(".limits.toml") or str(path) == config["path"]:
            continue
        try:
            other = read_config(path)
        except WrongRun:
            continue
        for kind, name in other["files"].items():
            if name not in config["files"].values():
                owners.setdefault(name, (FILE_KINDS.index(kind), []))[1].append(other["name"])
    return owners


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def period(config):
    try:
        design = json.loads(pathlib.Path(config["design"]).read_text())
        return float(design["clocks"][0]["period_ns"])
    except (OSError, TypeError, KeyError, IndexError, ValueError) as error:
        raise WrongRun(f"{config['path']}: no clk period ({error})")


# The run must have been signed off at the configuration's clk period and
# have judged the configuration's own database, netlist and GDS as they are
# now on disk. The derivative shares the tile's 115 MHz period, so only the
# files tell its run from the tile's.
def check(config_path, run):
    if not config_path or not run:
        raise WrongRun("the configuration and the run folder must both be given")
    config = read_config(config_path)
    name = config["name"]
    clk = period(config)

    mode_sdc = pathlib.Path(run) / "power" / "mode.sdc"
    try:
        found = CLOCK.search(mode_sdc.read_text())
    except OSError as error:
        raise WrongRun(f"{mode_sdc}: {error}")
    if not found:
        raise WrongRun(f"{mode_sdc}: no clk period")
    signed = float(found.group(1))
    if abs(signed - clk) > 0.001:
        raise WrongRun(f"{run} was signed off with clk at {signed:g} ns, not {name}'s {clk:g} ns")

    report_path = pathlib.Path(run) / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise WrongRun(f"{report_path} cannot be read ({error})")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise WrongRun(f"{report_path} lists no inputs")

    owners = other_layouts(config)
    database = config["files"].get("odb") or config["files"].get("def")
    foreign = sorted((owners[path][0], path) for path in inputs if path in owners)
    if foreign:
        path = foreign[0][1]
        raise WrongRun(f"{run} judged {path}, the layout of {' and '.join(owners[path][1])}, "
                       f"not {name}'s {database}")
    if database not in inputs:
        raise WrongRun(f"{run} judged no {database}, the database of {name}")

    judged = []
    for path in config["files"].values():
        if path not in inputs:
            continue
        if not pathlib.Path(path).is_file():
            raise WrongRun(f"{path} is missing, so {run} cannot be held to it")
        if sha256(path) != inputs[path]:
            raise WrongRun(f"{path} has changed since {run} judged it")
        judged.append(f"{path} {inputs[path][:12]}")
    if report.get("name") != name:
        raise WrongRun(f"{run} is the run of {report.get('name')}, not of {name}")
    return {"name": name, "period": clk, "database": database, "hash": inputs[database], "judged": judged}


def heading(config_path, run):
    held = check(config_path, run)
    return (f"sign-off run {run} of {held['name']} (clk {held['period']:g} ns, {config_path}), "
            f"judged {', '.join(held['judged'])}")


# A report of another run on the same layout, such as one power run of a
# mode or corner, must have judged the same database
def same_database(config_path, report_path):
    config = read_config(config_path)
    database = config["files"].get("odb") or config["files"].get("def")
    try:
        inputs = json.loads(pathlib.Path(report_path).read_text()).get("inputs", {})
    except (OSError, ValueError) as error:
        raise WrongRun(f"{report_path} cannot be read ({error})")
    if database not in inputs:
        raise WrongRun(f"{report_path} judged no {database}")
    if not pathlib.Path(database).is_file() or sha256(database) != inputs[database]:
        raise WrongRun(f"{report_path} judged another {database} than the one on disk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run folder")
    add_arguments(parser)
    parser.add_argument("--database", help="database that the caller reads, which must be the configuration's")
    args = parser.parse_args()
    try:
        print(heading(args.config, args.run))
        if args.database:
            held = check(args.config, args.run)
            if not pathlib.Path(args.database).is_file() or sha256(args.database) != held["hash"]:
                raise WrongRun(f"{args.database} is not the database that {args.run} judged")
    except WrongRun as error:
        print(f"FAIL signoff_run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
