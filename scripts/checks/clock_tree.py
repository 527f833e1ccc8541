"""Clock insertion delay and skew of a level"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sessions import Session, bank_instances, run_sessions  # noqa: E402

# The port-skew rule puts every port register within 5% of the period or 30 ps of the mean arrival.
# The mean lies between the earliest and the latest register, so a skew within the smaller of the two
# keeps every register, at the ports or not, within that distance of the mean.
PERIOD_SHARE = 0.05
SKEW_PS = 30.0
# A port net that reaches more pins than this has no tree behind it
UNBUFFERED_LOADS = 64
started = time.time()


def say(text):
    print(f"clock-tree: [{time.time() - started:5.0f} s] {text}", flush=True)


def fail(text):
    print(f"clock-tree: {text}")
    print("CLOCK TREE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--spef", help="the level's SPEF, with {corner} for the corner")
    parser.add_argument("--block-netlist", help="the netlist of the hardened block, for a flat run of the top")
    parser.add_argument("--block-spef", help="the block's SPEF, with {corner} for the corner")
    parser.add_argument("--block", default="fss_bank")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    options = parser.parse_args()

    # Check the inputs
    files = [options.netlist, options.sdc, options.tech]
    if options.block_netlist:
        files.append(options.block_netlist)
    for corner in options.corners:
        for pattern in (options.spef, options.block_spef):
            if pattern:
                files.append(pattern.format(corner=corner))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    if not options.spef:
        say("no parasitics given: wire delays are left out")
    netlists = [options.netlist]
    instances = []
    if options.block_netlist:
        instances = bank_instances(options.netlist, options.block)
        if not instances:
            fail(f"{options.netlist} holds no instance of {options.block}")
        netlists.insert(0, options.block_netlist)
        say(f"{options.top} flat, with {', '.join(instances)} as netlists")

    # One session for each corner, functional mode, clocks propagated
    sessions = []
    for corner in options.corners:
        spefs = [options.spef.format(corner=corner), "-"] if options.spef else []
        if options.block_spef:
            for instance in instances:
                spefs += [options.block_spef.format(corner=corner), instance]
        environment = {
            "CORNER": corner, "MODE": "func", "TECH": options.tech, "TOP": options.top, "SDC": options.sdc,
            "NETLISTS": " ".join(netlists), "SPEFS": " ".join(spefs), "CLOCKS": "propagated", "TASKS": "clock",
        }
        required = ["unannotated_drivers"] if spefs else []
        sessions.append(Session(f"clock_{corner}", environment, required))
    run_sessions(sessions, options.out, options.threads, options.timeout, say)

    # Report and judge each clock at each corner
    failures = []
    print(f"{'clock':6} {'corner':6} {'period':>7} {'insertion min':>14} {'max':>7} {'skew':>7} {'limit':>6}  (ps)")
    for session in sessions:
        corner = session.environment["CORNER"]
        for problem in session.problems:
            failures.append(f"{session.name}: {problem}")
        clocks = sorted({re.match(r"clock_(.+?)_(port_loads|period_ps|latency_\w+|skew_ps|unread)$", key).group(1)
                         for key in session.results if key.startswith("clock_")})
        if not clocks and not session.problems:
            failures.append(f"{session.name}: no clock was reported")
        for clock in clocks:
            figures = {key[len(f"clock_{clock}_"):]: value for key, value in session.results.items()
                       if key.startswith(f"clock_{clock}_")}
            if figures.get("port_loads", 0) > UNBUFFERED_LOADS:
                failures.append(f"{corner}: no clock tree yet, port {clock} drives {figures['port_loads']:.0f} pins")
                print(f"{clock:6} {corner:6} {'no tree':>7}")
                continue
            if "unread" in figures or not {"period_ps", "latency_min_ps", "latency_max_ps", "skew_ps"} <= set(figures):
                failures.append(f"{corner}: the latency report of {clock} was not read")
                continue
            limit = min(PERIOD_SHARE * figures["period_ps"], SKEW_PS)
            print(f"{clock:6} {corner:6} {figures['period_ps']:7.0f} {figures['latency_min_ps']:14.1f} "
                  f"{figures['latency_max_ps']:7.1f} {figures['skew_ps']:7.1f} {limit:6.1f}")
            if figures["skew_ps"] > limit:
                failures.append(f"{corner}: {clock} skew {figures['skew_ps']:.1f} ps over {limit:.1f} ps")
    for failure in failures:
        print(f"clock-tree: FAIL {failure}")
    if failures:
        print("CLOCK TREE FAIL")
        sys.exit(1)
    print("CLOCK TREE PASS")


if __name__ == "__main__":
    # Count a crash of the check itself as a failure, with its cause
    try:
        main()
    except Exception as error:  # noqa: BLE001
        print(f"{type(error).__name__}: {error}")
        print("CLOCK TREE FAIL")
        sys.exit(1)
