import argparse
import fnmatch
import re
import sys
from pathlib import Path

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(name, message):
    print(f"FAIL timing_checks: {name}: {message}")
    sys.exit(1)


def span(rows):
    if not rows:
        return "none"
    return f"{rows[0]['time']:.3f} to {rows[-1]['time']:.3f} ns"


def listing(rows, count):
    shown = "; ".join(f"{row['instance']} {row['check']} at {row['time']:.3f} ns, short by {row['short']:.1f} ps"
                      for row in rows[:count])
    return shown + (f"; {len(rows) - count} more" if len(rows) > count else "")


def main():
    parser = argparse.ArgumentParser(description="timing-check violations of an annotated run, judged "
                                                 "against the release of rst_n")
    parser.add_argument("--report", type=Path, required=True, help="violations written by -tchk_report")
    parser.add_argument("--log", type=Path, required=True, help="the run's output")
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, left off the names")
    parser.add_argument("--exempt", action="append", default=[], help="instances whose violations never fail")
    parser.add_argument("--from-ns", type=float, help="count from this time, not from the release of rst_n")
    parser.add_argument("--counted", type=Path, help="write the counted violations here, one a line")
    parser.add_argument("--name", required=True)
    words = parser.parse_args()
    name = words.name

    # RUN SUMMARY
    if not words.log.is_file():
        fail(name, f"no log {words.log}")
    log = words.log.read_text(errors="replace")
    summary = re.search(r"^\[tchk\] timing checks \(report-only, unit (\d+)(fs|ps|ns)\): (\d+) violation", log, re.M)
    if not summary:
        fail(name, f"no timing-check summary in {words.log}")
    unit = int(summary[1]) * UNITS[summary[2]]
    total = int(summary[3])
    if words.from_ns is not None:
        start = words.from_ns
        origin = f"from {start:.3f} ns"
    else:
        release = re.search(r"rst_n released at ([0-9.]+) ns", log)
        if not release:
            fail(name, f"no release of rst_n in {words.log}")
        start = float(release[1])
        origin = f"from the release of rst_n at {start:.3f} ns"

    # VIOLATIONS
    if not words.report.is_file():
        fail(name, f"no report {words.report}")
    lines = words.report.read_text(errors="replace").splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(name, f"unexpected header in {words.report}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(name, f"unreadable row in {words.report}: {line}")
        instance = fields[1].removeprefix(words.scope + ".")
        rows.append({"time": int(fields[0]) * unit, "instance": instance, "check": fields[3],
                     "short": int(fields[7]) * unit * 1e3})
    if len(rows) != total:
        fail(name, f"{len(rows)} rows in {words.report}, the run counted {total}")
    rows.sort(key=lambda row: row["time"])

    # JUDGEMENT
    # Registers start unknown and the reset spreads through its tree while the first clock
    # edges arrive, so violations before the release of rst_n are counted and let through.
    # A synchronizer's first stage samples another clock domain and may violate at any time.
    before = [row for row in rows if row["time"] < start]
    after = [row for row in rows if row["time"] >= start]
    exempt = [row for row in after if any(fnmatch.fnmatchcase(row["instance"], pattern) for pattern in words.exempt)]
    counted = [row for row in after if row not in exempt]
    if words.counted:
        words.counted.write_text("instance\tcheck\ttime_ns\tshort_ps\n" + "".join(
            f"{row['instance']}\t{row['check'].lstrip('$')}\t{row['time']:.3f}\t{row['short']:.1f}\n" for row in counted))
    print(f"timing checks {name}: {total} violations, counted {origin}; {len(before)} before ({span(before)}); "
          f"{len(exempt)} after on synchronizer first stages ({span(exempt)}); "
          f"{len(counted)} after elsewhere ({span(counted)})")
    if exempt:
        print(f"synchronizer first stages {name}: {listing(exempt, 5)}")
    if counted:
        fail(name, f"{len(counted)} violations counted {origin}: {listing(counted, 5)}")
    print(f"PASS timing_checks: {name}: no violation counted {origin} but on synchronizer first stages")


if __name__ == "__main__":
    main()
