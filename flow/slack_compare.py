#!/usr/bin/env python3
# ============================================================================
# slack_compare.py  Flow against sign-off endpoint slacks
# ============================================================================
"""Compares the endpoint slacks of sign-off's timing (its sta.tsv of each
mode and corner) with those that flow/correlation.tcl wrote, on the flow's
parasitics (flow_MODE.tsv) and on sign-off's (signoff_MODE.tsv).

    slack_compare.py SIGNOFF_TIMING_DIR CORRELATION_DIR [--worst N] [--out REPORT]

Setup is read at SS and hold at FF, in each mode. For the N worst endpoints
of sign-off in each mode and check, the report gives the worst slack of
each reading and the spread of the flow's slack less sign-off's: mean,
least, greatest and the share within 3 ps. An endpoint that sign-off times
and the flow does not, a missing file or an unread line fails the run.
"""

import argparse
import os
import statistics
import sys

CHECKS = {"setup": ("SS", "max"), "hold": ("FF", "min")}


def read_signoff(path, side):
    slacks = {}
    if not os.path.exists(path):
        raise SystemExit(f"slack_compare: no {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise SystemExit(f"slack_compare: unread line in {path}: {line.strip()}")
            pin = fields[5]
            value = float(fields[4]) * 1000.0
            slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        raise SystemExit(f"slack_compare: no {side} slacks in {path}")
    return slacks


def read_flow(path, check):
    slacks = {}
    if not os.path.exists(path):
        raise SystemExit(f"slack_compare: no {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"slack_compare: unread line in {path}: {line.strip()}")
            if fields[0] == check:
                slacks[fields[2]] = float(fields[1])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff")
    parser.add_argument("correlation")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    lines = [f"Endpoint slacks, ps: sign-off's timing ({arguments.signoff}) against the flow's timer "
             f"on the flow's and on sign-off's parasitics ({arguments.correlation}), "
             f"over sign-off's {arguments.worst} worst endpoints of each mode and check",
             "",
             f"{'mode':6s} {'check':6s} {'ends':>5s} {'sign-off':>9s} {'flow':>9s} {'flow@so':>9s}"
             f"   {'flow - sign-off: mean':>22s} {'min':>7s} {'max':>7s} {'<=3ps':>6s}"
             f"   {'flow@so - sign-off: mean':>25s} {'min':>7s} {'max':>7s} {'<=3ps':>6s}"]
    status = 0
    for mode in ("func", "shift"):
        for check, (corner, side) in CHECKS.items():
            signoff = read_signoff(os.path.join(arguments.signoff, mode, corner, "sta.tsv"), side)
            own = read_flow(os.path.join(arguments.correlation, f"flow_{mode}.tsv"), check)
            alike = read_flow(os.path.join(arguments.correlation, f"signoff_{mode}.tsv"), check)
            worst = sorted(signoff, key=signoff.get)[:arguments.worst]
            missing = [pin for pin in worst if pin not in own or pin not in alike]
            if missing:
                lines.append(f"FAIL {mode} {check}: {len(missing)} of sign-off's endpoints untimed by the flow,"
                             f" such as {missing[0]}")
                status = 1
                continue
            row = f"{mode:6s} {check:6s} {len(worst):5d} {min(signoff[p] for p in worst):9.1f}" \
                  f" {min(own.values()):9.1f} {min(alike.values()):9.1f}"
            for reading in (own, alike):
                gaps = [reading[p] - signoff[p] for p in worst]
                within = sum(abs(g) <= 3.0 for g in gaps) / len(gaps)
                width = 22 if reading is own else 25
                row += f"   {statistics.mean(gaps):{width}.1f} {min(gaps):7.1f} {max(gaps):7.1f} {100 * within:5.0f}%"
            lines.append(row)
            largest = max(worst, key=lambda p: abs(own[p] - signoff[p]))
            lines.append(f"{'':13s} largest gap on the flow's parasitics: {largest} "
                         f"(sign-off {signoff[largest]:.1f}, flow {own[largest]:.1f}, "
                         f"flow on sign-off's {alike[largest]:.1f})")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
