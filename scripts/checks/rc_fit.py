"""Pre-route capacitance against extraction"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sessions import Session, run_sessions  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MIN_LENGTH_UM = 20.0
TOTAL_LIMIT = 0.05
NET_LIMIT = 0.15
NET_SHARE = 0.90
started = time.time()


def say(text):
    print(f"rc-fit: [{time.time() - started:5.0f} s] {text}", flush=True)


def fail(text):
    print(f"rc-fit: {text}")
    print("RC FIT FAIL")
    sys.exit(1)


def read_table(path):
    nets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                nets[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the routed database")
    parser.add_argument("--spef", required=True, help="the extracted SPEF, with {corner} for the corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block-lib", help="Liberty of a hardened block, with {corner} for the corner")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--allow-unrouted", action="store_true",
                        help="compare on a placed database, for the check's own test only")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    options = parser.parse_args()

    # Require a database and an extraction of each corner
    spefs = {corner: options.spef.format(corner=corner) for corner in options.corners}
    missing = [path for path in spefs.values() if not os.path.isfile(path)]
    if not os.path.isfile(options.odb):
        missing.insert(0, options.odb)
    if missing:
        fail(f"no extraction yet: {', '.join(missing)} missing")
    for path in (options.sdc, options.tech):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    block_libs = {corner: options.block_lib.format(corner=corner) if options.block_lib else "" for corner in options.corners}
    for path in block_libs.values():
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(options.out, exist_ok=True)

    # Write each net's capacitance from the estimate and from the SPEF, in separate sessions
    sessions = []
    for corner in options.corners:
        for source in ("estimate", "extraction"):
            table = os.path.join(options.out, f"{source}_{corner}.tsv")
            environment = {
                "CORNER": corner, "SOURCE": source, "TECH": options.tech, "ODB": options.odb, "SDC": options.sdc,
                "SPEF": spefs[corner], "BLOCK_LIBS": block_libs[corner], "OUT": table,
                "MIN_LENGTH_UM": str(MIN_LENGTH_UM),
            }
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "rc_fit.tcl")]
            sessions.append(Session(f"{source}_{corner}", environment, ["routed", "nets"], command))
    run_sessions(sessions, options.out, options.threads, options.timeout, say)
    problems = [f"{session.name}: {problem}" for session in sessions for problem in session.problems]
    if problems:
        for problem in problems:
            print(f"rc-fit: {problem}")
        fail("a session failed")
    if not all(session.results["routed"] for session in sessions):
        if not options.allow_unrouted:
            fail(f"no extraction yet: {options.odb} is not routed")
        say(f"{options.odb} is not routed: comparing for the check's own test, no sign-off figure")

    # Compare the nets at each corner
    failures = []
    print(f"{'corner':6} {'nets':>6} {'estimate fF':>12} {'extracted fF':>13} {'total':>7} {'within 15%':>11}")
    for corner in options.corners:
        estimate = read_table(os.path.join(options.out, f"estimate_{corner}.tsv"))
        extraction = read_table(os.path.join(options.out, f"extraction_{corner}.tsv"))
        names = sorted(set(estimate) | set(extraction))
        if not names:
            failures.append(f"{corner}: no net spans more than {MIN_LENGTH_UM:.0f} um")
            continue
        within = 0
        estimated_total = 0.0
        extracted_total = 0.0
        with open(os.path.join(options.out, f"nets_{corner}.tsv"), "w") as stream:
            stream.write("net\tspan_um\testimate_fF\textracted_fF\terror_pct\n")
            for name in names:
                span, estimated = estimate.get(name, (extraction[name][0], 0.0))
                extracted = extraction.get(name, (span, 0.0))[1]
                estimated_total += estimated
                extracted_total += extracted
                error = estimated / extracted - 1 if extracted > 0 else float("inf")
                if abs(error) <= NET_LIMIT:
                    within += 1
                stream.write(f"{name}\t{span:.1f}\t{estimated:.4g}\t{extracted:.4g}\t{100 * error:.1f}\n")
        total_error = estimated_total / extracted_total - 1 if extracted_total > 0 else float("inf")
        share = within / len(names)
        print(f"{corner:6} {len(names):6d} {estimated_total:12.1f} {extracted_total:13.1f} "
              f"{100 * total_error:+6.1f}% {100 * share:10.1f}%")
        if abs(total_error) > TOTAL_LIMIT:
            failures.append(f"{corner}: total estimate {100 * total_error:+.1f}% off the extraction, "
                            f"at most {100 * TOTAL_LIMIT:.0f}%")
        if share < NET_SHARE:
            failures.append(f"{corner}: {100 * share:.1f}% of nets within {100 * NET_LIMIT:.0f}%, "
                            f"at least {100 * NET_SHARE:.0f}% needed")
        if extracted_total > 0 and estimated_total > 0:
            say(f"{corner}: a capacitance factor of {extracted_total / estimated_total:.3f} on the estimate "
                "would match the extraction in total")
    for failure in failures:
        print(f"rc-fit: FAIL {failure}")
    if failures:
        print("RC FIT FAIL")
        sys.exit(1)
    print("RC FIT PASS")


if __name__ == "__main__":
    # Count a crash of the check itself as a failure, with its cause
    try:
        main()
    except Exception as error:  # noqa: BLE001
        print(f"{type(error).__name__}: {error}")
        print("RC FIT FAIL")
        sys.exit(1)
