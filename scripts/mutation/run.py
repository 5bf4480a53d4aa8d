#!/usr/bin/env python3
"""Run every planted fault of the mutation table against its check."""

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import threading
import time

from tree import ROOT, export_tree, file_text, locate, replace_line, run_make

COLUMNS = ["id", "file", "line_hint", "original", "operator", "mutated", "check", "status", "reason"]
STATUSES = ("active", "full", "equivalent", "outside-ci")
MINIMUM_ROWS = 3
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(f"mutants: {text}", flush=True)


def is_setting(path):
    return path.startswith("constraints/") or path.startswith("flow/")


def read_table(path):
    with open(path, newline="", encoding="utf-8") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if not all(row[column] for column in COLUMNS[:8]) or not row["line_hint"].isdigit():
            raise ValueError(f"line {number} of {path} has an empty or malformed field")
        if row["status"] not in STATUSES:
            raise ValueError(f"row {row['id']} has status '{row['status']}'")
        if row["status"] != "active" and not row["reason"]:
            raise ValueError(f"row {row['id']} is marked {row['status']} without a reason")
        if row["original"] == row["mutated"]:
            raise ValueError(f"row {row['id']} changes nothing")
    identifiers = [row["id"] for row in rows]
    if len(set(identifiers)) != len(identifiers):
        raise ValueError(f"{path} repeats an id")
    return rows


def first_message(log_path):
    """The first warning or error of a lint log."""
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if line.startswith(("%Warning", "%Error")):
                return line.strip()[:160]
    return "see the log"


def failure_line(log_path):
    """The first named failure of a log, else its last failure count, for the report."""
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        lines = [line.strip() for line in handle]
    named = [line for line in lines if re.search(r"\bFAIL|\bMISS\b|\b[1-9]\d* mismatch", line)]
    counts = [line for line in lines if re.search(r"\b[1-9]\d* failed", line) and not line.startswith("grep")]
    errors = [line for line in lines if re.search(r"%Error|error:", line)]
    found = named[:1] or counts[-1:] or errors[-1:] or ["see the log"]
    return found[0][:160]


class Clean:
    """Checks on an unchanged copy, each run once and shared by the faults that use it."""

    def __init__(self, folder, revision, worktree, timeout, limiter):
        self.folder, self.timeout, self.limiter = folder, timeout, limiter
        self.tree = os.path.join(folder, "tree")
        self.results = {}
        self.lock = threading.Lock()
        shutil.rmtree(folder, ignore_errors=True)
        export_tree(self.tree, revision, worktree)

    def result(self, targets):
        key = " ".join(targets)
        with self.lock:
            if key not in self.results:
                self.results[key] = concurrent.futures.Future()
                owner = True
            else:
                owner = False
        future = self.results[key]
        if owner:
            slug = key.replace(" ", "+")
            log = os.path.join(self.folder, f"{slug}.log")
            with self.limiter:
                say(f"clean copy: running {key}")
                started = time.monotonic()
                status = run_make(self.tree, os.path.join(self.folder, "out", slug), targets, log, self.timeout)
            say(f"clean copy: {key} {'passed' if status == 0 else 'FAILED'} in {time.monotonic() - started:.0f} s")
            future.set_result((status, log))
        return future.result()


def find_rows(rows, revision, worktree):
    """Find each row's line by its original text. Returns the rows found and the verdicts of the rest."""
    found, stale = [], []
    for row in rows:
        text = file_text(row["file"], revision, worktree)
        try:
            if text is None:
                raise LookupError(f"{row['file']} no longer exists")
            row["at"] = locate(text, row["file"], row["original"])
        except LookupError as error:
            stale.append((row, "stale", str(error), 0.0))
            say(f"{row['id']}: STALE, {error}")
            continue
        if row["at"] != int(row["line_hint"]):
            say(f"{row['id']}: original text found at line {row['at']} of {row['file']} (hint {row['line_hint']})")
        found.append(row)
    return found, stale


def run_row(row, clean, build, revision, worktree, timeout, limiter):
    """Verdict of one fault: caught, missed, stale, not built or no baseline."""
    identifier = row["id"]
    folder = os.path.join(build, identifier)
    tree = os.path.join(folder, "tree")
    path, number = row["file"], row["at"]
    checks = row["check"].split()
    started = time.monotonic()

    def verdict(kind, detail):
        return row, kind, detail, time.monotonic() - started

    # Copy the repository and plant the fault. Copies take their commit's file times, so
    # anything built by an earlier run is removed, or make could take it as up to date.
    shutil.rmtree(folder, ignore_errors=True)
    export_tree(tree, revision, worktree)
    replace_line(tree, path, number, row["original"], row["mutated"])
    say(f"{identifier}: planted {row['operator']} at {path}:{number}")

    # An RTL fault must pass the lint that CI runs, and the lint must pass on the clean copy
    if not is_setting(path):
        status, log = clean.result(["lint"])
        if status != 0:
            return verdict("no baseline", f"lint fails on the clean copy, see {log}")
        with limiter:
            status = run_make(tree, os.path.join(folder, "out"), ["lint"], os.path.join(folder, "lint.log"), timeout)
        if status != 0:
            return verdict("not built", f"lint fails, {first_message(os.path.join(folder, 'lint.log'))}")

    # The check must pass on the clean copy and fail on the planted one
    status, log = clean.result(checks)
    if status != 0:
        return verdict("no baseline", f"{row['check']} fails on the clean copy, see {log}")
    say(f"{identifier}: running {row['check']}")
    log = os.path.join(folder, "check.log")
    with limiter:
        status = run_make(tree, os.path.join(folder, "out"), checks, log, timeout)
    if status is None:
        return verdict("missed", f"{row['check']} timed out after {timeout} s")
    if status == 0:
        return verdict("missed", f"{row['check']} passed with the fault planted")
    return verdict("caught", f"{row['check']} failed: {failure_line(log)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations.csv"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutants"))
    parser.add_argument("--jobs", type=int, default=12, help="make runs, clean or planted, side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for one make run")
    parser.add_argument("--revision", default="HEAD", help="commit that is copied")
    parser.add_argument("--worktree", action="store_true", help="copy the working tree's tracked files instead")
    parser.add_argument("--only", nargs="+", metavar="ID", help="run these rows only")
    parser.add_argument("--status", choices=("active", "full"), default="active",
                        help="run the rows of this status: active in CI, full in make full")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    started = time.monotonic()

    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot read the table: {error}")
        print("0 passed, 1 failed")
        return 1
    if args.only:
        unknown = set(args.only) - {row["id"] for row in rows}
        if unknown:
            say(f"FAIL no rows {', '.join(sorted(unknown))} in {args.table}")
            print("0 passed, 1 failed")
            return 1
        rows = [row for row in rows if row["id"] in args.only]

    # A row of another status runs only when it is named
    runnable = ("active", "full", "outside-ci") if args.only else (args.status,)
    active = [row for row in rows if row["status"] in runnable]
    for row in rows:
        if row["status"] == "equivalent":
            say(f"{row['id']}: listed as equivalent and not run ({row['reason']})")
        elif row["status"] == "outside-ci" and not args.only:
            say(f"{row['id']}: listed as not caught by CI and not run ({row['reason']})")
        elif row["status"] == "full" and "full" not in runnable:
            say(f"{row['id']}: listed for make full and not run here ({row['reason']})")

    # A run of every active row needs enough faults, one of them in the constraints or flow settings
    problems = []
    if not args.only and args.status == "active":
        if len(active) < MINIMUM_ROWS:
            problems.append(f"the table has {len(active)} active rows, at least {MINIMUM_ROWS} are needed")
        if not any(is_setting(row["file"]) for row in active):
            problems.append("no active row is in the constraints or flow settings")
    if not args.only and args.status == "full" and not active:
        problems.append(f"no row of {args.table} has status full")
    for problem in problems:
        say(f"FAIL {problem}")

    # Find every line by its text before any copy is made, so that a stale row fails at once
    source = "the working tree" if args.worktree else args.revision
    active, results = find_rows(active, args.revision, args.worktree)
    say(f"{len(active)} faults from {args.table}, copies of {source} in {build}, {args.jobs} at a time")
    os.makedirs(build, exist_ok=True)
    if not active:
        return finish(results, problems, build, started)

    # Every make run, clean or planted, takes one of the jobs. A fault waits for its clean check
    # without holding a job, and each waiting fault has its own thread.
    limiter = threading.Semaphore(max(args.jobs, 1))
    try:
        clean = Clean(os.path.join(build, "clean"), args.revision, args.worktree, args.timeout, limiter)
    except (OSError, RuntimeError, subprocess.CalledProcessError) as error:
        say(f"FAIL cannot copy the repository: {error}")
        print(f"0 passed, {len(active) + len(problems) or 1} failed")
        return 1

    checks = sorted({row["check"] for row in active})
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(active) + len(checks) + 1) as pool:
        warmups = [pool.submit(clean.result, ["lint"])] if any(not is_setting(r["file"]) for r in active) else []
        warmups += [pool.submit(clean.result, check.split()) for check in checks]

        def limited(row):
            return run_row(row, clean, build, args.revision, args.worktree, args.timeout, limiter)

        futures = [pool.submit(limited, row) for row in active]
        for future in concurrent.futures.as_completed(futures):
            try:
                row, kind, detail, seconds = future.result()
            except Exception as error:
                say(f"FAIL a fault's run stopped: {error!r}")
                results.append(({"id": "?", "file": "?", "line_hint": "0", "operator": "?", "check": "?"},
                                "error", repr(error), 0.0))
                continue
            results.append((row, kind, detail, seconds))
            say(f"{row['id']}: {kind.upper() if kind != 'caught' else kind} after {seconds:.0f} s, {detail}")
        for warmup in warmups:
            warmup.result()
    return finish(results, problems, build, started)


def finish(results, problems, build, started):
    """Write the report, print the table in row order and return the exit status."""
    results.sort(key=lambda result: int(result[0]["id"][1:]) if result[0]["id"][1:].isdigit() else 0)
    report_path = os.path.join(build, "report.csv")
    with open(report_path, "w", newline="", encoding="utf-8") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["id", "file", "line", "operator", "check", "verdict", "seconds", "detail"])
        for row, kind, detail, seconds in results:
            writer.writerow([row["id"], row["file"], row.get("at", ""), row["operator"], row["check"], kind,
                             f"{seconds:.0f}", detail])
    print()
    print(f"{'id':4s} {'file:line':38s} {'operator':16s} {'check':12s} verdict")
    for row, kind, detail, seconds in results:
        place = f"{row['file']}:{row.get('at', '?')}"
        print(f"{row['id']:4s} {place:38s} {row['operator']:16s} {row['check']:12s} {kind}")
    passed = sum(1 for result in results if result[1] == "caught")
    failed = len(results) - passed + len(problems)
    say(f"report in {report_path}, {time.monotonic() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
