#!/usr/bin/env python3
"""Verdict of the gate-activity monitors on one bench run."""

import argparse
import re
import subprocess
import sys
import time

MACRO = re.compile(
    r"^GATE MACRO (\S+) cycles (\d+) ce_cycles (\d+) pulses (\d+) "
    r"pulses_without_ce (\d+) test_mode_cycles (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="the verilated bench")
    parser.add_argument("--log", required=True, help="where the run's output goes")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds")
    parser.add_argument("--macros", type=int, default=20, help="macros expected")
    parser.add_argument("args", nargs="*", help="plusargs of the bench")
    opts = parser.parse_args()

    reasons = []
    start = time.monotonic()
    with open(opts.log, "w") as log:
        try:
            run = subprocess.run([opts.bench] + opts.args, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=opts.timeout)
            status = run.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    with open(opts.log, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]

    if status is None:
        reasons.append(f"the simulation did not finish in {opts.timeout:g} s")
    elif status != 0:
        reasons.append(f"the simulation exited with status {status}")

    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        reasons.append("the bench printed no verdict")
    elif verdicts[-1] != "BENCH PASS" or len(verdicts) != 1:
        reasons.append("the bench did not end with BENCH PASS")
    if any("watchdog expired" in line for line in lines):
        reasons.append("the bench's watchdog expired")

    macros = {}
    for line in lines:
        match = MACRO.match(line)
        if match:
            path = match.group(1)
            if path in macros:
                reasons.append(f"{path} reported twice")
            macros[path] = [int(v) for v in match.groups()[1:]]

    print(f"gate activity: {opts.bench} {' '.join(opts.args)}: {seconds:.0f} s, log {opts.log}")
    print(f"{'macro':56s} {'cycles':>9s} {'ce cycles':>9s} {'ce rate':>8s} "
          f"{'pulses':>9s} {'no ce':>6s}")
    no_pulse = []
    without_ce = []
    test_mode = []
    for path in sorted(macros):
        cycles, ce_cycles, pulses, bad, tm = macros[path]
        rate = 100.0 * ce_cycles / cycles if cycles else 0.0
        print(f"{path:56s} {cycles:9d} {ce_cycles:9d} {rate:7.3f}% {pulses:9d} {bad:6d}")
        if pulses == 0:
            no_pulse.append(path)
        if bad:
            without_ce.append(f"{path} {bad}")
        if tm:
            test_mode.append(f"{path} {tm}")

    if not macros and status == 0:
        reasons.append("no monitor reported: the simulation did not reach its end")
    if len(macros) < opts.macros:
        reasons.append(f"{len(macros)} macros seen, {opts.macros} expected")
    if without_ce:
        reasons.append(f"{len(without_ce)} macros with clock pulses without ce: "
                       + ", ".join(without_ce))
    if no_pulse:
        reasons.append(f"{len(no_pulse)} macro clocks never pulse: " + ", ".join(no_pulse))
    if test_mode:
        reasons.append("test_mode high in cycles of " + ", ".join(test_mode))

    if reasons:
        print("GATE ACTIVITY FAIL: " + "; ".join(reasons))
        return 1
    print("GATE ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
