# ============================================================================
#  em_windows.py       Sign-off power over windows of the workload
# ============================================================================
import argparse
import concurrent.futures
import json
import pathlib
import subprocess
import sys

import signoff_run


def run_window(signoff, config, out, log):
    with open(log, "w") as handle:
        return subprocess.run([signoff, "run", str(config), "--only", "power", "-j", "1", "--out", str(out)],
                              stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the sign-off configuration")
    parser.add_argument("--run", required=True, help="folder of the whole sign-off run of that configuration")
    parser.add_argument("--work", required=True)
    parser.add_argument("--windows", type=int, default=8)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--signoff", default="signoff")
    args = parser.parse_args()

    try:
        print(signoff_run.heading(args.config, args.run))
        report_path = pathlib.Path(args.run) / "report.json"
        report = json.loads(report_path.read_text())
    except (signoff_run.WrongRun, OSError, ValueError) as error:
        print(f"FAIL em_windows: {error}")
        return 1
    length = report.get("figures", {}).get("workload_ns")
    if not isinstance(length, (int, float)) or length <= 0:
        print(f"FAIL em_windows: {report_path} has no figure workload_ns")
        return 1
    text = pathlib.Path(args.config).read_text()
    if "\n[power]" in text:
        print(f"FAIL em_windows: {args.config} already sets [power]")
        return 1

    # ------------------------------------------------------------------------
    #  One configuration for each window
    # ------------------------------------------------------------------------
    # The copies sit outside the project, so the included files and the
    # design description are named from the project's root, as the
    # sign-off reads every path.
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    step = length / args.windows
    jobs = []
    for index in range(args.windows):
        start, end = round(index * step), round((index + 1) * step)
        config = work / f"window{index}.toml"
        config.write_text(f"{text.rstrip()}\n\n[power]\nfrom_ns = {start}\nto_ns = {end}\n")
        jobs.append((index, start, end, config, work / f"window{index}", work / f"window{index}.log"))

    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        codes = list(pool.map(lambda job: run_window(args.signoff, job[3], job[4], job[5]), jobs))

    # ------------------------------------------------------------------------
    #  Power of each window
    # ------------------------------------------------------------------------
    failed = 0
    print(f"{'window':>6} {'from ns':>9} {'to ns':>9} {'mW':>8}")
    for (index, start, end, _, out, log), code in zip(jobs, codes):
        try:
            power = json.loads((out / "report.json").read_text())["figures"]["power_mw"]
        except (OSError, KeyError, ValueError):
            power = None
        if code != 0 or not isinstance(power, (int, float)):
            print(f"FAIL em_windows: window {index} gave no power (exit {code}, {log})")
            failed += 1
            continue
        print(f"{index:>6} {start:>9} {end:>9} {power:>8.3f}")
    whole = report.get("figures", {}).get("power_mw")
    print(f"{'whole':>6} {0:>9} {round(length):>9} {whole:>8.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
