"""Timing sessions in parallel, each read back through its result lines"""

import os
import re
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "timing_session.tcl")
ANNOTATION_LIMIT = 0.02


class Session:
    def __init__(self, name, environment, required, command=None):
        self.name = name
        self.environment = environment
        self.required = required
        self.command = command or ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION]
        self.results = {}
        self.problems = []


def bank_instances(netlist, module):
    """Instances of a hardened block in a level's netlist."""
    with open(netlist) as stream:
        text = stream.read()
    return sorted(set(re.findall(rf"^\s*{re.escape(module)}\s+\\?(\S+)\s*\(", text, re.MULTILINE)))


def run_sessions(sessions, out, threads, timeout, say):
    """Run every session in sta, at most threads at once, and read its results."""
    os.makedirs(out, exist_ok=True)
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < threads:
            session = waiting.pop(0)
            log = os.path.join(out, f"{session.name}.log")
            environment = dict(os.environ, OUT=out)
            environment.update(session.environment)
            stream = open(log, "w")
            try:
                process = subprocess.Popen(["nice"] + session.command,
                                           stdout=stream, stderr=subprocess.STDOUT, env=environment)
            except OSError as error:
                session.problems.append(f"{session.command[0]} could not start: {error}")
                stream.close()
                continue
            running.append((session, process, stream, log, time.time()))
            say(f"{session.name}: started, log in {log}")
        time.sleep(1)
        for entry in list(running):
            session, process, stream, log, started = entry
            if process.poll() is None:
                if time.time() - started > timeout:
                    process.kill()
                    process.wait()
                    session.problems.append(f"ran over {timeout} s")
                else:
                    continue
            stream.close()
            running.remove(entry)
            read_results(session, process.returncode, log)
            state = "failed" if session.problems else "done"
            say(f"{session.name}: {state} in {time.time() - started:.0f} s")


def read_results(session, status, log):
    with open(log) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith("result "):
            parts = line.split()
            if len(parts) != 3:
                session.problems.append(f"unparsed line {line!r}")
                continue
            try:
                session.results[parts[1]] = float(parts[2])
            except ValueError:
                session.problems.append(f"unparsed value in {line!r}")
        elif line.startswith("Error") or "[ERROR" in line:
            session.problems.append(line)
    if status != 0 and not session.problems:
        session.problems.append(f"{session.command[0]} exited with {status}")
    if "session: done" not in lines:
        session.problems.append("the session did not finish")
    for key in session.required:
        if key not in session.results:
            session.problems.append(f"no {key} in the log")
    if "unannotated_drivers" in session.results and "instances" in session.results:
        share = session.results["unannotated_drivers"] / max(1.0, session.results["instances"])
        if share > ANNOTATION_LIMIT:
            session.problems.append(f"{session.results['unannotated_drivers']:.0f} drivers have no parasitics "
                                    f"({100 * share:.1f}% of the instances, at most {100 * ANNOTATION_LIMIT:.0f}%)")
