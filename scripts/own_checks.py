#!/usr/bin/env python3
"""Summary of the project's own checks at the end of make signoff.

Each check ran through scripts/own_check.sh, which left NAME.log and NAME.rc in
the checks folder. A check passes when it exited with 0 and printed no failing
line. A failing line is one with the word FAIL in it; for a sign-off run it is
the verdict line. A failing line is a listed miss when an entry of
scripts/own_misses.tsv for its check matches the whole line and names a row that
signoff/pending holds; a sign-off run's SIGNOFF OPEN is a listed miss, since the
command gives it only when every failure is on the pending list. Everything else
that failed, and a check with no exit code or no log, is a failure.

The exit status is 1 when anything failed that is not listed, else 0. Listed
misses print as MISS with their line, never as passes.

usage: own_checks.py CHECKS_DIR NAME [NAME ...]
A NAME that starts with signoff- is a sign-off run.
"""

import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MISSES = ROOT / "scripts" / "own_misses.tsv"
PENDING = Path(os.environ.get("OWN_CHECKS_PENDING", ROOT / "signoff" / "pending"))
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)\b")


def read_misses():
    misses = []
    for number, line in enumerate(MISSES.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"own checks: FAIL {MISSES.name} line {number} has {len(fields)} fields, not 3")
        misses.append((fields[0], re.compile(fields[1]), fields[2]))
    return misses


def read_pending():
    rows = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                rows.add(line.split()[0])
    return rows


def judge(directory, name, misses, rows):
    """Return a list of (result, detail) for one check."""
    log = directory / f"{name}.log"
    code = directory / f"{name}.rc"
    if not log.exists() or not code.exists():
        return [("FAIL", "did not run: no exit code or log in " + str(directory))]
    text = code.read_text().strip()
    if not text.isdigit():
        return [("FAIL", f"unreadable exit code {text!r}")]
    status = int(text)
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    results = []
    if name.startswith("signoff-"):
        verdicts = [line for line in lines if VERDICT.match(line)]
        if not verdicts:
            return [("FAIL", f"no verdict line (exit {status})")]
        verdict = verdicts[-1]
        kind = VERDICT.match(verdict).group(1)
        if kind == "PASS" and status == 0:
            return [("pass", verdict)]
        if kind == "OPEN" and status == 0:
            return [("MISS", verdict + " (every failure is listed in signoff/pending)")]
        return [("FAIL", f"{verdict} (exit {status})")]
    failing = [line for line in lines if re.search(r"\bFAIL\b", line)]
    for line in failing:
        listed = [row for check, pattern, row in misses if check == name and pattern.fullmatch(line)]
        if listed and listed[0] in rows:
            results.append(("MISS", f"{line} (listed: signoff/pending {listed[0]})"))
        elif listed:
            results.append(("FAIL", f"{line} (row {listed[0]} is not in signoff/pending)"))
        else:
            results.append(("FAIL", line))
    if status != 0 and not failing:
        results.append(("FAIL", f"exit {status} with no failing line printed"))
    if not results:
        passing = [line for line in lines if re.search(r"\b(PASS|pass|passed|met)\b", line)]
        results.append(("pass", passing[-1] if passing else f"exit {status}"))
    return results


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: own_checks.py CHECKS_DIR NAME [NAME ...]")
    directory = Path(sys.argv[1])
    names = sys.argv[2:]
    misses = read_misses()
    rows = read_pending()
    counts = {"pass": 0, "MISS": 0, "FAIL": 0}
    print(f"== own checks ({directory})")
    seen = []
    for name in names:
        results = judge(directory, name, misses, rows)
        seen += [detail for _, detail in results]
        for result, detail in results:
            print(f"{name:<22} {result:<5} {detail}")
        worst = "FAIL" if any(r == "FAIL" for r, _ in results) else \
                "MISS" if any(r == "MISS" for r, _ in results) else "pass"
        counts[worst] += 1
    judged = {row for check, _, row in misses if check in names}
    for row in sorted(judged & rows):
        if not any(f"signoff/pending {row})" in detail for detail in seen):
            print(f"{'':<22} {'note':<5} signoff/pending row {row} is listed, but nothing failed under it")
    for row in sorted(rows - judged):
        print(f"{'':<22} {'note':<5} signoff/pending row {row} is judged by no check of this run")
    print(f"own checks: {counts['pass']} passed, {counts['MISS']} with listed misses only, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
