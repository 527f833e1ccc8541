"""Flat timing of the top with its banks as netlists"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sessions import Session, bank_instances, run_sessions  # noqa: E402

RESOLVE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "resolve_constraints.tcl")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")

started = time.time()


def say(text):
    print(f"flat-timing: [{time.time() - started:5.0f} s] {text}", flush=True)


def fail(text):
    print(f"flat-timing: {text}")
    print("FLAT TIMING FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--block-netlist", required=True, help="the bank's netlist")
    parser.add_argument("--spef", required=True, help="the top's SPEF, with {corner} for the corner")
    parser.add_argument("--block-spef", required=True, help="the bank's SPEF, with {corner} for the corner")
    parser.add_argument("--block-lib", action="append", required=True, metavar="CORNER=FILE",
                        help="the bank's Liberty view at a corner")
    parser.add_argument("--block-lef", required=True, help="the bank's LEF")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--top", default="fss_top")
    parser.add_argument("--block", default="fss_bank")
    parser.add_argument("--placed", action="store_true",
                        help="placed databases: ideal clocks and estimated parasitics, so no sign-off figure")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    options = parser.parse_args()

    # Check the inputs
    modes = dict(item.split("=", 1) for item in options.sdc)
    block_libs = dict(item.split("=", 1) for item in options.block_lib)
    unviewed = [corner for corner in options.corners if corner not in block_libs]
    if unviewed:
        fail(f"no Liberty view of {options.block} at {', '.join(unviewed)}")
    files = [options.netlist, options.block_netlist, options.block_lef, options.tech] + list(modes.values())
    for corner in options.corners:
        files += [options.spef.format(corner=corner), options.block_spef.format(corner=corner), block_libs[corner]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    instances = bank_instances(options.netlist, options.block)
    if not instances:
        fail(f"{options.netlist} holds no instance of {options.block}")
    say(f"{options.top} with {len(instances)} instances of {options.block} as netlists: {', '.join(instances)}")
    if options.placed:
        say("parasitics are estimated from placement and clocks are ideal: these figures are no sign-off")

    # Resolve each mode's constraints with the banks as their Liberty views and LEF, as sign-off times the top.
    # The flat session must not resolve them itself, because at_mean_arrival would then average over the banks'
    # registers too and pick a reference pin that arrives earlier than sign-off's.
    clocks = "ideal" if options.placed else "propagated"
    resolving = []
    for mode, sdc in modes.items():
        for corner in options.corners:
            environment = {
                "CORNER": corner, "MODE": mode, "TECH": options.tech, "TOP": options.top, "SDC": sdc,
                "NETLIST": options.netlist, "SPEF": options.spef.format(corner=corner),
                "BLOCK_LIBS": block_libs[corner], "BLOCK_LEFS": options.block_lef,
                "RESOLVED": os.path.join(options.out, f"{mode}_{corner}.sdc"), "CLOCKS": clocks,
            }
            required = ["unannotated_drivers", "resolved_bytes"]
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", RESOLVE]
            resolving.append(Session(f"{mode}_{corner}_constraints", environment, required, command))
    for session in resolving:
        if os.path.exists(session.environment["RESOLVED"]):
            os.remove(session.environment["RESOLVED"])
    run_sessions(resolving, options.out, options.threads, options.timeout, say)

    # List the reference pins that each mode resolved to
    for session in resolving:
        if not session.problems and session.results["resolved_bytes"] <= 0:
            session.problems.append(f"{session.environment['RESOLVED']} is empty")
        if session.problems:
            continue
        with open(session.environment["RESOLVED"]) as stream:
            pins = sorted(set(REFERENCE.findall(stream.read())))
        for clock, pin in pins:
            say(f"{session.name}: {clock} measured from {pin}")

    # Time each mode and corner flat, on its resolved constraints
    sessions = []
    for constraints in resolving:
        mode, corner = constraints.environment["MODE"], constraints.environment["CORNER"]
        spefs = [options.spef.format(corner=corner), "-"]
        for instance in instances:
            spefs += [options.block_spef.format(corner=corner), instance]
        environment = {
            "CORNER": corner, "MODE": mode, "TECH": options.tech, "TOP": options.top,
            "SDC": constraints.environment["RESOLVED"],
            "NETLISTS": f"{options.block_netlist} {options.netlist}", "SPEFS": " ".join(spefs),
            "CLOCKS": clocks, "TASKS": "slack",
        }
        required = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_drivers"]
        session = Session(f"{mode}_{corner}", environment, required)
        session.problems = [f"constraints not resolved: {problem}" for problem in constraints.problems]
        sessions.append(session)
    run_sessions([session for session in sessions if not session.problems], options.out, options.threads,
                 options.timeout, say)

    # Report and judge
    failures = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  (ps)")
    for session in sessions:
        mode, corner = session.environment["MODE"], session.environment["CORNER"]
        if session.problems:
            for problem in session.problems:
                failures.append(f"{session.name}: {problem}")
            print(f"{mode:6} {corner:6} {'not read':>10}")
            continue
        figures = session.results
        print(f"{mode:6} {corner:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:11.1f} "
              f"{figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:11.1f}")
        for kind in ("setup", "hold"):
            if figures[f"{kind}_wns_ps"] < 0:
                failures.append(f"{session.name}: {kind} slack {figures[f'{kind}_wns_ps']:.1f} ps, "
                                f"paths in {options.out}/{mode}_{corner}_{kind}.txt")
    for failure in failures:
        print(f"flat-timing: FAIL {failure}")
    qualifier = " (placed, estimated parasitics, no sign-off)" if options.placed else ""
    if failures:
        print(f"FLAT TIMING FAIL{qualifier}")
        sys.exit(1)
    print(f"FLAT TIMING PASS{qualifier}")


if __name__ == "__main__":
    # Count a crash of the check itself as a failure, with its cause
    try:
        main()
    except Exception as error:  # noqa: BLE001
        print(f"{type(error).__name__}: {error}")
        print("FLAT TIMING FAIL")
        sys.exit(1)
