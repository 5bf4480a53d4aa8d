#!/usr/bin/env python3
"""Check the lookup of a row's line by its text and the selection of rows by their status."""

import csv
import os
import subprocess
import sys
import tempfile

from tree import ROOT, file_text, locate

RUN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run.py")
COLUMNS = ["id", "file", "line_hint", "original", "operator", "mutated", "check", "status", "reason"]
PATH = "rtl/rx/lvds_rx.v"
REPEATED = "        end"
ABSENT = "        this text stands in no source file;"

failures = 0


def check(ok, text):
    global failures
    failures += not ok
    print(f"mutants-lookup: {'PASS' if ok else 'FAIL'} {text}", flush=True)


def lookup_error(text, original):
    try:
        locate(text, PATH, original)
    except LookupError as error:
        return str(error)
    return None


def write_table(table, statuses):
    with open(table, "w", newline="", encoding="utf-8") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for (identifier, original), status in zip((("M1", ABSENT), ("M2", REPEATED)), statuses):
            writer.writerow({"id": identifier, "file": PATH, "line_hint": "1", "original": original,
                             "operator": "constant", "mutated": original + " ", "check": "unit-rx",
                             "status": status, "reason": "" if status == "active" else "run time"})


def run_table(scratch, *options):
    run = subprocess.run([sys.executable, RUN, "--table", os.path.join(scratch, "mutations.csv"),
                          "--build", os.path.join(scratch, "build")] + list(options),
                         capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, end="")
    return run.returncode, run.stdout.splitlines()


# Find a moved line by its text, whatever its hint says
sample = "a\nb\nc\nb\n"
check(locate(sample, PATH, "c") == 3, "a unique text is found at its line")
check(locate("x\n" + sample, PATH, "c") == 4, "a text moved down one line is found at its new line")
check("not in" in (lookup_error(sample, "d") or ""), "an absent text fails the lookup")
check("2 lines" in (lookup_error(sample, "b") or ""), "a repeated text fails the lookup")

# Run two such rows through run.py, which must call both stale before it copies anything
committed = file_text(PATH)
check(committed is not None and committed.splitlines().count(REPEATED) > 1,
      f"'{REPEATED.strip()}' stands at more than one line of {PATH}")
check(committed is not None and ABSENT not in committed.splitlines(), f"the absent text is not in {PATH}")
with tempfile.TemporaryDirectory() as scratch:
    table = os.path.join(scratch, "mutations.csv")
    write_table(table, ("active", "active"))
    status, lines = run_table(scratch, "--only", "M1", "M2")
    check(status == 1, f"run.py exits with status {status} on the two rows")
    check(any("M1: STALE, the original text is not in" in line for line in lines), "the absent text is reported")
    check(any("M2: STALE, the original text stands at" in line for line in lines), "the repeated text is reported")
    check(not any("clean copy" in line or "planted" in line for line in lines), "no copy was checked or planted")
    check(bool(lines) and lines[-1] == "0 passed, 2 failed", "the run ends with 0 passed, 2 failed")

    # Run the rows of make full alone, then the active rows, which must leave the full row listed
    write_table(table, ("active", "full"))
    status, lines = run_table(scratch, "--status", "full")
    check(status == 1 and any("M2: STALE" in line for line in lines) and not any("M1:" in line for line in lines),
          "--status full takes the full row alone")
    status, lines = run_table(scratch)
    check(any(line.startswith("mutants: M2: listed for make full and not run here") for line in lines)
          and any("M1: STALE" in line for line in lines) and not any("M2: STALE" in line for line in lines),
          "a run of the active rows lists the full row and does not run it")

    # A selection of make full with no row must fail
    write_table(table, ("active", "active"))
    status, lines = run_table(scratch, "--status", "full")
    check(status == 1 and any("FAIL no row of" in line for line in lines), "--status full fails with no full row")

print(f"mutants-lookup: {'PASS' if failures == 0 else 'FAIL'}, {failures} failed")
sys.exit(1 if failures else 0)
