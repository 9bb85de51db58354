#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

COLUMNS = ("file", "bytes", "sha256", "commit", "tree", "source", "source_time", "signoff", "basis", "note")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(("git",) + words, capture_output=True, text=True, check=True).stdout


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


# SIGN-OFF RUNS
# Each run's verdict, time and the SHA-256 of every input that it read. The
# report names no time of its own, so the report file's date stands for it.
def signoff_runs(folder):
    runs = []
    for report in sorted(Path(folder).glob("*/report.json")):
        data = json.loads(report.read_text())
        when = data.get("time") or data.get("date") or stamp(report.stat().st_mtime)
        verdict = data.get("verdict", "no verdict")
        if data.get("release"):
            verdict += " (release)"
        runs.append({"name": report.parent.name, "verdict": verdict, "time": when,
                     "hashes": set(data.get("inputs", {}).values())})
    return runs


# Runs that passed, where any did; early and failed runs only where none did.
def signed_by(runs, digest):
    found = [run for run in runs if digest in run["hashes"]]
    passed = [run for run in found if run["verdict"].startswith("PASS")]
    named = ["%s %s, %s" % (run["name"], run["verdict"], run["time"]) for run in passed or found]
    return "; ".join(named) if named else "not signed off"


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views: size, SHA-256, commit and sign-off.")
    parser.add_argument("--root", required=True, help="hand-off folder; file names are relative to it")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=4, action="append", default=[], metavar=("FILE", "SOURCE", "BASIS", "NOTE"),
                        help="a file of the hand-off, the file or script it came from, the file whose SHA-256 "
                             "sign-off must have read ('-' for the file itself) and a note ('-' for none)")
    args = parser.parse_args()

    root = Path(args.root)
    commit = git("rev-parse", "HEAD").strip()
    tree = "modified" if git("status", "--porcelain").strip() else "clean"
    runs = signoff_runs(args.signoff)
    if not runs:
        print("manifest: no sign-off report under %s" % args.signoff)

    rows = []
    for name, source, basis, note in args.file:
        path = root / name
        if not path.is_file():
            print("manifest: %s is missing" % path, file=sys.stderr)
            return 1
        digest = sha256(path)
        basis_digest = digest if basis == "-" else sha256(basis)
        dated = source if basis == "-" else basis
        source_time = stamp(os.stat(dated).st_mtime) if os.path.isfile(dated) else ""
        rows.append({"file": name, "bytes": path.stat().st_size, "sha256": digest, "commit": commit, "tree": tree,
                     "source": source, "source_time": source_time, "signoff": signed_by(runs, basis_digest),
                     "basis": "itself" if basis == "-" else basis, "note": "" if note.strip() == "-" else note.strip()})

    listed = {row["file"] for row in rows}
    unlisted = sorted(str(path.relative_to(root)) for level in ("fvs_tile", "fvs_top") if (root / level).is_dir()
                      for path in (root / level).rglob("*") if path.is_file())
    unlisted = [name for name in unlisted if name not in listed]
    if unlisted:
        print("manifest: files in the hand-off that no entry names: %s" % ", ".join(unlisted), file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    total = sum(row["bytes"] for row in rows)
    unsigned = sum(row["signoff"] == "not signed off" for row in rows)
    print("manifest: %d files, %.1f MB, commit %s (%s), %d not signed off" % (len(rows), total / 1e6, commit[:12],
                                                                             tree, unsigned))
    return 0


if __name__ == "__main__":
    sys.exit(main())
