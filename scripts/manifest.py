#!/usr/bin/env python3
"""Check the hand-off views against the runs that made and read them, copy them and write their manifest."""

import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
import tempfile

FIELDS = ("name", "source", "run", "stages", "newer_than", "read_by")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def words(field):
    return [] if field == "-" else field.split()


def read_list(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != len(FIELDS):
                sys.exit(f"manifest: line {number} of {path} has {len(fields)} fields, not {len(FIELDS)}")
            row = dict(zip(FIELDS, fields))
            for key in ("stages", "newer_than", "read_by"):
                row[key] = words(row[key])
            rows.append(row)
    if not rows:
        sys.exit(f"manifest: {path} names no file")
    return rows


def read_stamp(stage):
    path = os.path.join(stage, "inputs.sha256")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


class Check:
    def __init__(self):
        self.problems = []
        self.reports = {}
        self.hashes = {}

    def fail(self, text):
        self.problems.append(text)

    def hash(self, path):
        if path not in self.hashes:
            self.hashes[path] = sha256(path)
        return self.hashes[path]

    def report(self, run):
        """The report.json of a sign-off run, or None once its absence is noted."""
        if run not in self.reports:
            path = os.path.join(run, "report.json")
            try:
                with open(path) as handle:
                    self.reports[run] = json.load(handle)
            except (OSError, ValueError) as error:
                self.fail(f"sign-off run {run} has no readable report.json ({error.__class__.__name__})")
                self.reports[run] = None
        return self.reports[run]

    def row(self, row):
        name, source = row["name"], row["source"]
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            self.fail(f"missing {name}: {source} does not exist or is empty")
            return
        if row["run"] != "-" and not os.path.isdir(row["run"]):
            self.fail(f"{name}: its run {row['run']} is missing")
        for stage in row["stages"]:
            if read_stamp(stage) is None:
                self.fail(f"{name}: {stage} has no inputs.sha256")
        for earlier in row["newer_than"]:
            if not os.path.exists(earlier):
                self.fail(f"{name}: {earlier} is missing")
            elif os.path.getmtime(source) < os.path.getmtime(earlier):
                self.fail(f"{name}: {source} is older than {earlier}, so it was not made from it")
        for run in row["read_by"]:
            report = self.report(run)
            if report is None:
                continue
            read = report.get("inputs", {}).get(source)
            if read is None:
                self.fail(f"{name}: sign-off run {run} did not read {source}")
            elif read != self.hash(source):
                self.fail(f"{name}: sign-off run {run} read another {source} than the one handed over")

    def stage(self, command_file, product):
        """Rerun make's stamp command for a stage and hold it against the stamp the stage was built from."""
        try:
            with open(command_file) as handle:
                command = shlex.split(handle.read())
        except OSError:
            self.fail(f"no stamp command in {command_file}")
            return None
        if len(command) < 3 or os.path.basename(command[0]) != "content_stamp":
            self.fail(f"{command_file} holds no content_stamp command")
            return None
        stamp_file, settings, inputs = command[1], command[2], command[3:]
        stage = os.path.dirname(stamp_file)
        stored = read_stamp(stage)
        if stored is None:
            self.fail(f"{stage} has no inputs.sha256, so it is not built")
            return None
        with tempfile.TemporaryDirectory() as folder:
            fresh = os.path.join(folder, "inputs.sha256")
            result = subprocess.run([command[0], fresh, settings, *inputs], capture_output=True, text=True)
            if result.returncode != 0:
                self.fail(f"{stage}: {result.stderr.strip() or 'content_stamp failed'}")
                return None
            with open(fresh) as handle:
                now = handle.read().strip()
        if now != stored:
            self.fail(f"{stage} was built from other inputs than those in the tree now; make rebuilds from there")
        if not os.path.isfile(product):
            self.fail(f"{stage}: {product} is missing")
        elif os.path.getmtime(product) < os.path.getmtime(stamp_file):
            self.fail(f"{stage}: {product} is older than its stamp, so the stage is still to be rerun")
        return stage, stored, product, inputs


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        sys.exit("manifest: git gives no commit for this tree")
    return head.stdout.strip(), "dirty" if status.stdout.strip() else "clean"


def stamps(stages):
    return " ".join(f"{stage}={read_stamp(stage)}" for stage in stages) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="TSV of name, source, run, stages, newer_than and read_by")
    parser.add_argument("--out", required=True, help="folder that receives the files and MANIFEST.tsv")
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("COMMAND", "PRODUCT"),
                        help="file holding make's stamp command for a stage, and the stage's database")
    parser.add_argument("--revision", required=True, help="the design revision that the hand-off carries")
    args = parser.parse_args()

    rows = read_list(args.list)
    check = Check()
    for row in rows:
        check.row(row)
    stages = [found for found in (check.stage(*pair) for pair in args.stage) if found]
    manifest = os.path.join(args.out, "MANIFEST.tsv")
    if check.problems:
        if os.path.exists(manifest):
            os.remove(manifest)
        for problem in check.problems:
            print(f"handoff: {problem}")
        count = len(check.problems)
        print(f"handoff: FAIL, {count} problem{'s' if count > 1 else ''}, no manifest written")
        sys.exit(1)

    head, state = commit()
    sources = {row["source"]: row["name"] for row in rows}
    lines = [f"# commit\t{head}\t{state}", f"# revision\t{args.revision}", "",
             "\t".join(("file", "sha256", "bytes", "source", "run", "stamp"))]
    for row in rows:
        target = os.path.join(args.out, row["name"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(row["source"], target)
        digest = sha256(target)
        if digest != check.hash(row["source"]):
            sys.exit(f"manifest: {target} differs from {row['source']} after the copy")
        lines.append("\t".join((row["name"], digest, str(os.path.getsize(target)), row["source"], row["run"],
                                stamps(row["stages"]))))

    lines += ["", "# each stage's stamp equals the one that its inputs in this tree give", "\t".join(("stage", "stamp", "database"))]
    for stage, stored, product, _ in stages:
        lines.append("\t".join((stage, stored, product)))

    lines += ["", "\t".join(("read by", "file", "sha256", "handed over as"))]
    for stage, _, _, inputs in stages:
        for path in inputs:
            if path in sources:
                lines.append("\t".join((stage, path, check.hash(path), sources[path])))
    for run, report in check.reports.items():
        for path, digest in sorted(report.get("inputs", {}).items()):
            if path in sources:
                lines.append("\t".join((run, path, digest, sources[path])))

    verdicts = [f"{run} {report.get('verdict', 'unknown')}" for run, report in check.reports.items()]
    lines += ["", "\t".join(("sign-off run", "verdict"))]
    lines += [verdict.replace(" ", "\t", 1) for verdict in verdicts]

    with open(manifest + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(manifest + ".part", manifest)
    print(f"handoff: {args.revision}, {len(rows)} files in {args.out}, commit {head[:12]} ({state}), {len(stages)} stage stamps as built; "
          f"sign-off {', '.join(verdicts) or 'not read'}")


if __name__ == "__main__":
    main()
