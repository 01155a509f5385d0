#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
ROOT = MODEL_DIR.parent.parent
BUILD_DIR = Path(os.environ.get("MODEL_BUILD", ROOT / "build" / "murphi"))
THREADS = 4
TIME_LIMIT = 300

# name, model, constants set to another value, expected outcome
RUNS = [
    ("messages", "wcb_messages.m", {}, "pass"),
    ("messages_no_r2", "wcb_messages.m", {"R2_FIX": "false"}, "fail"),
    ("messages_no_r3", "wcb_messages.m", {"R3_FIX": "false"}, "fail"),
    ("pipeline", "wcb_pipeline.m", {}, "pass"),
    ("pipeline_no_r2", "wcb_pipeline.m", {"R2_FIX": "false"}, "fail"),
    ("pipeline_no_r3", "wcb_pipeline.m", {"R3_FIX": "false"}, "fail"),
    ("pipeline_late_merge", "wcb_pipeline.m", {"LATE_MERGE_CHECK": "true"}, "fail"),
]


def write_variant(name, model, constants):
    text = (MODEL_DIR / model).read_text()
    for constant, value in constants.items():
        pattern = re.compile(rf"^(\s*{constant}:\s*)\w+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            raise SystemExit(f"{model}: constant {constant} not found exactly once")
    path = BUILD_DIR / f"{name}.m"
    path.write_text(text)
    return path


def check(name, model, constants, threads):
    source = write_variant(name, model, constants)
    c_file = BUILD_DIR / f"{name}.c"
    binary = BUILD_DIR / name
    log = BUILD_DIR / f"{name}.log"

    subprocess.run(["rumur", "--quiet", "--threads", str(threads),
                    "--colour", "off", str(source), "--output", str(c_file)],
                   check=True)
    subprocess.run(["gcc", "-std=c11", "-O2", "-mcx16", "-o", str(binary),
                    str(c_file), "-lpthread"], check=True)

    start = time.monotonic()
    try:
        with open(log, "w") as output:
            subprocess.run([str(binary)], stdout=output, stderr=subprocess.STDOUT,
                           timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return "timeout", "-", TIME_LIMIT, "ran past the time limit"
    seconds = time.monotonic() - start

    text = log.read_text()
    states = re.search(r"(\d+) states, \d+ rules fired", text)
    states = states.group(1) if states else "-"
    if "No error found." in text:
        return "pass", states, seconds, ""
    if "error(s) found" in text:
        reason = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", text)
        reason = reason.group(1).strip() if reason else "error"
        return "fail", states, seconds, re.sub(r"^Assertion failed: \S+: ", "", reason)
    return "broken", states, seconds, "no verdict in the log"


def main():
    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    rows = []
    unexpected = 0
    for name, model, constants, expected in RUNS:
        # One thread gives the same counterexample on every run.
        threads = THREADS if expected == "pass" else 1
        outcome, states, seconds, reason = check(name, model, constants, threads)
        ok = outcome == expected
        unexpected += not ok
        rows.append((name, expected, outcome, states, f"{seconds:.0f}",
                     "ok" if ok else "UNEXPECTED", reason))

    header = ("run", "expected", "outcome", "states", "s", "", "first error")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"logs and counterexample traces in {BUILD_DIR}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
