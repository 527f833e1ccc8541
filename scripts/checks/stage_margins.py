"""Each stage's WNS against the sign-off WNS"""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tech import read_tech  # noqa: E402

failures = []

# The repair stages after detailed routing that lead to the final database (the ECO, and at the top the closing,
# swap and slew stages, the slew stage's later rounds numbered after its name) have no margin of their own: the final
# stage's margin judges where they end, and their figures are printed only
REPAIR_STAGES = ("eco", "close", "swap", "slew")


def say(text):
    print(f"stage-margins: {text}", flush=True)


def read_stage_report(path):
    """The figures of one stage's timing report, every line a key and a number."""
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line.strip())
            if not match:
                failures.append(f"{path}:{number}: unparsed line {line.strip()!r}")
                continue
            figures[match.group(1)] = float(match.group(2))
    return figures


def signoff_wns(path):
    """The sign-off setup WNS in ps, in the functional mode at its worst corner, from a full run."""
    if not os.path.isfile(path):
        failures.append(f"no sign-off run yet: {path} is missing")
        return None
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        failures.append(f"{path} is unreadable: {error}")
        return None
    if report.get("early") or report.get("verdict") == "PARTIAL" or "slack" in report.get("not_run", []):
        failures.append(f"no sign-off run yet: {path} is from a partial run (verdict {report.get('verdict')})")
        return None
    figures = report.get("figures", {})
    functional = [value for key, value in figures.items() if re.fullmatch(r"setup_slack_func_\w+_ns", key)]
    if functional:
        return 1000.0 * min(functional)
    if "setup_slack_ns" in figures:
        return 1000.0 * figures["setup_slack_ns"]
    failures.append(f"{path} has no setup slack figure")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the level's reports folder")
    parser.add_argument("--signoff", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    options = parser.parse_args()

    # Read the written margins
    if not os.path.isfile(options.tech):
        failures.append(f"{options.tech} is missing")
        margins = {}
    else:
        tech = read_tech(options.tech)
        margins = {key.split(",", 1)[1]: float(value[0]) for key, value in tech.items()
                   if key.startswith("setup_margin,")}
    if not margins:
        failures.append(f"{options.tech} holds no stage margin")
    say(f"margins from {options.tech}: " + ", ".join(f"{stage} {margin:.0f} ps" for stage, margin in margins.items()))

    # Read each stage's WNS
    stages = {}
    reports = sorted(glob.glob(os.path.join(options.reports, "*_timing.txt")))
    for path in reports:
        match = re.fullmatch(r"\d+_([a-z]+)\d*(_[a-z]+)?_timing\.txt", os.path.basename(path))
        if match and match.group(1) in REPAIR_STAGES and match.group(1) not in margins:
            figures = read_stage_report(path)
            if "wns_ps" not in figures:
                failures.append(f"{path} has no wns_ps line")
            else:
                say(f"{match.group(1)}: WNS {figures['wns_ps']:.1f} ps in {os.path.basename(path)}, a repair stage "
                    "before the final database")
            continue
        if not match or match.group(1) not in margins:
            failures.append(f"{path} names no stage with a margin")
            continue
        figures = read_stage_report(path)
        if "wns_ps" not in figures:
            failures.append(f"{path} has no wns_ps line")
            continue

        # A report with a step after the stage's name, such as 6_grt_initial, comes before the stage's repair
        if match.group(2):
            say(f"{match.group(1)}: WNS {figures['wns_ps']:.1f} ps before repair, in {os.path.basename(path)}")
            continue
        stages[match.group(1)] = (figures["wns_ps"], path)
    wns = signoff_wns(options.signoff)
    if wns is not None:
        say(f"sign-off WNS {wns:.1f} ps from {options.signoff}")

    # Hold each stage to its margin
    print(f"{'stage':10} {'WNS':>8} {'sign-off':>9} {'difference':>11} {'margin':>7}  (ps)")
    for stage, margin in margins.items():
        if stage not in stages:
            print(f"{stage:10} {'no report':>8}")
            failures.append(f"{stage}: no WNS report in {options.reports}")
            continue
        stage_wns, path = stages[stage]
        if wns is None:
            print(f"{stage:10} {stage_wns:8.1f} {'none':>9} {'':11} {margin:7.0f}")
            continue
        difference = stage_wns - wns
        print(f"{stage:10} {stage_wns:8.1f} {wns:9.1f} {difference:+11.1f} {margin:7.0f}")
        if abs(difference) > margin:
            failures.append(f"{stage}: WNS {stage_wns:.1f} ps lies {abs(difference):.1f} ps from the sign-off WNS, "
                            f"margin {margin:.0f} ps")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        print("STAGE MARGINS FAIL")
        sys.exit(1)
    print("STAGE MARGINS PASS")


if __name__ == "__main__":
    # Count a crash of the check itself as a failure, with its cause
    try:
        main()
    except Exception as error:  # noqa: BLE001
        print(f"{type(error).__name__}: {error}")
        print("STAGE MARGINS FAIL")
        sys.exit(1)
