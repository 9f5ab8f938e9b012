#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import datetime
import hashlib
import os
import struct
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MANIFEST = "MANIFEST.csv"
COLUMNS = ("file", "level", "corner_or_mode", "bytes", "sha256", "commit", "source", "source_date", "layout_date")


def expected_files(bank_views, bank_results, top_results, kit_setup):
    """Each file of the package: name, level, corner or mode, source, and whether it is a copy."""
    files = [("l1d_bank.lef", "l1d_bank", "-", f"{bank_views}/l1d_bank.lef", True)]
    for corner in CORNERS:
        files.append((f"l1d_bank_{corner}.lib", "l1d_bank", corner, f"{bank_views}/l1d_bank_{corner}.lib", True))
    files.append(("l1d_bank.v", "l1d_bank", "-", f"{bank_views}/l1d_bank.v", True))
    for corner in CORNERS:
        files.append((f"l1d_bank_{corner}.spef", "l1d_bank", corner, f"{bank_views}/l1d_bank_{corner}.spef", True))
    files.append(("l1d_bank.gds", "l1d_bank", "-", f"{bank_results}/6_final.gds", True))
    files.append(("l1d.gds", "l1d", "-", f"{top_results}/6_final.gds", True))
    files.append(("l1d.v", "l1d", "-", f"{top_results}/6_final.v", True))
    files.append(("l1d.spef", "l1d", "-", f"{top_results}/6_final.spef", True))

    # The constraints are written on the layout's parasitics, which stand as their source
    for level, spef in (("l1d_bank", f"{bank_views}/l1d_bank_SS.spef"), ("l1d", f"{top_results}/6_final.spef")):
        for mode in MODES:
            files.append((f"{level}.{mode}.sdc", level, mode, spef, False))
            files.append((f"{level}.{mode}.log", level, mode, spef, False))
    files.append(("kit_setup.sh", "kit", "-", kit_setup, True))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """sha256 of a GDS with the dates of its library and structures cleared."""
    with open(path, "rb") as file:
        data = bytearray(file.read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        # BGNLIB and BGNSTR carry the time of writing, which a re-stream changes
        if kind in (0x0102, 0x0502):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(data).hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def file_date(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def fail(message):
    print(f"manifest: FAIL {message}")
    sys.exit(1)


def write(arguments):
    folder = arguments.folder
    files = expected_files(arguments.bank_views, arguments.bank_results, arguments.top_results,
                           arguments.kit_setup)

    # Check that every file is there, is not empty, and has a source
    problems = []
    for name, _, _, source, _ in files:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty {path}")
        if not os.path.isfile(source):
            problems.append(f"no source {source} for {name}")
    for results in (arguments.bank_results, arguments.top_results):
        if not os.path.isfile(f"{results}/6_final.odb"):
            problems.append(f"no layout database {results}/6_final.odb")
    expected = {name for name, *_ in files} | {MANIFEST}
    for name in sorted(set(os.listdir(folder)) - expected):
        problems.append(f"unexpected {os.path.join(folder, name)} (remove it, or add it to the package)")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}")
        fail(f"{len(problems)} problem(s) in {folder}")

    # Hash each file, and check that a copy still equals its source
    # Date each level's layout by its final database, which a later rewrite of a view leaves alone
    layout_dates = {"l1d_bank": file_date(f"{arguments.bank_results}/6_final.odb"),
                    "l1d": file_date(f"{arguments.top_results}/6_final.odb"), "kit": "-"}
    revision = commit()
    rows = []
    for name, level, case, source, copied in files:
        path = os.path.join(folder, name)
        digest = sha256(path)
        if copied and sha256(source) != digest:
            fail(f"{path} differs from its source {source}, which changed during the hand-off")
        rows.append({"file": name, "level": level, "corner_or_mode": case, "bytes": os.path.getsize(path),
                     "sha256": digest, "commit": revision, "source": os.path.relpath(source),
                     "source_date": file_date(source),
                     "layout_date": layout_dates[level]})
        print(f"manifest: {name:20} {level:9} {case:6} {rows[-1]['bytes']:>11} {digest[:12]}  "
              f"{rows[-1]['source']} ({rows[-1]['source_date']})")

    # Compare the partition views with the copies that the top was built on
    if arguments.top_views:
        for name in ["l1d_bank.lef", "l1d_bank.v", "l1d_bank.gds"] + [f"l1d_bank_{corner}.lib" for corner in CORNERS]:
            built_on = os.path.join(arguments.top_views, name)
            path = os.path.join(folder, name)
            if not os.path.isfile(built_on):
                fail(f"the top has no copy {built_on} to compare {name} with")
            same = gds_digest(path) == gds_digest(built_on) if name.endswith(".gds") else sha256(path) == sha256(built_on)
            if not same:
                fail(f"{path} is not the view {built_on} that the top was built on")
        print(f"manifest: the partition's LEF, netlist, GDS and Liberty are those the top was built on "
              f"({arguments.top_views})")

    with open(os.path.join(folder, MANIFEST), "w", newline="") as file:
        table = csv.DictWriter(file, fieldnames=COLUMNS)
        table.writeheader()
        table.writerows(rows)
    print(f"manifest: wrote {os.path.join(folder, MANIFEST)}, {len(rows)} files at commit {revision}")


def check(arguments):
    folder = arguments.folder
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        fail(f"{path} lists no file")

    # Check each listed file's size and sha256, and look for files it does not list
    problems = []
    for row in rows:
        listed = os.path.join(folder, row["file"])
        if not os.path.isfile(listed) or os.path.getsize(listed) == 0:
            problems.append(f"missing or empty {listed}")
        elif os.path.getsize(listed) != int(row["bytes"]) or sha256(listed) != row["sha256"]:
            problems.append(f"{listed} is not the file that the manifest lists")
    for name in sorted(set(os.listdir(folder)) - {row["file"] for row in rows} - {MANIFEST}):
        problems.append(f"{os.path.join(folder, name)} is not in the manifest")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}")
        fail(f"{len(problems)} problem(s) in {folder}")
    print(f"manifest: {len(rows)} files of {path} match, commit {rows[0]['commit']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="check the folder against the package's list and write its manifest")
    writer.add_argument("folder")
    writer.add_argument("--bank-views", required=True, help="partition's LEF, Liberty, netlist and SPEF")
    writer.add_argument("--bank-results", required=True, help="partition's layout results")
    writer.add_argument("--top-results", required=True, help="top's layout results")
    writer.add_argument("--top-views", help="partition views that the top was built on")
    writer.add_argument("--kit-setup", required=True, help="kit set-up script")
    writer.set_defaults(run=write)
    checker = commands.add_parser("check", help="check the folder against its manifest")
    checker.add_argument("folder")
    checker.set_defaults(run=check)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
