#!/usr/bin/env python3
# ============================================================================
# replay_bound_summary.py : verdict of one bench run on the replay bound
# ============================================================================

import re
import sys

PORT_LINE = re.compile(
    r"^REPLAY BOUND port (\S+): misses (\d+), anchored (\d+), most ahead (\d+), "
    r"most counted (\d+) of (\d+), least margin (-?\d+), waiting (\d+), flushed (\d+), violations (\d+)")


def main():
    if len(sys.argv) != 5:
        print("usage: replay_bound_summary.py LOG RUN EXIT_STATUS PORTS")
        return 1
    log_path, run, exit_status, port_count = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

    ports = []
    failures = []
    bench_pass = False
    bench_fail = 0
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = PORT_LINE.match(line)
            if match:
                ports.append([int(value) for value in match.groups()[1:]])
            elif "REPLAY BOUND FAIL" in line:
                failures.append(line)
            elif line == "BENCH PASS":
                bench_pass = True
            elif line.startswith("BENCH FAIL"):
                bench_fail += 1

    misses = sum(port[0] for port in ports)
    anchored = sum(port[1] for port in ports)
    most_ahead = max((port[2] for port in ports), default=0)
    worst = max(ports, key=lambda port: (port[3], -port[4]), default=[0] * 9)
    margins = [port[5] for port in ports if port[1] > 0]
    least_margin = min(margins) if margins else None
    waiting = sum(port[6] for port in ports)
    flushed = sum(port[7] for port in ports)
    violations = sum(port[8] for port in ports)

    # Verdict
    reasons = []
    if exit_status != 0:
        reasons.append(f"simulator exit {exit_status}")
    if not bench_pass or bench_fail:
        reasons.append("no BENCH PASS" if not bench_pass else f"{bench_fail} BENCH FAIL lines")
    if len(ports) != port_count:
        reasons.append(f"{len(ports)} of {port_count} ports reported")
    if violations or failures:
        reasons.append(f"{max(violations, len(failures))} violations")
    if waiting:
        reasons.append(f"{waiting} misses still waiting at the end")

    margin_text = "none reached it" if least_margin is None else f"least margin {least_margin}"
    print(f"{'FAIL' if reasons else 'PASS'} {run}: {misses} misses followed on {len(ports)} ports, "
          f"{anchored} reached their (k+1)-th free, most ahead {most_ahead}, "
          f"most counted cycles {worst[3]} of {worst[4]}, {margin_text}, {flushed} flushed by reset"
          + (f"; {', '.join(reasons)}" if reasons else ""))
    for line in failures[:3]:
        print(f"  {line.strip()}")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
