import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--package", required=True)
parser.add_argument("--files", help="file, made by, a file it must equal or -, a sign-off input to compare with or -")
parser.add_argument("--database", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
parser.add_argument("--signoff-run", required=True)
parser.add_argument("--release", required=True, help="the release that the package belongs to")
parser.add_argument("--notes")
parser.add_argument("--input", action="append", default=[], help="a file the package was made from, not in it")
parser.add_argument("--check-only", action="store_true", help="check the inputs and write nothing")
arguments = parser.parse_args()
if not arguments.check_only and not (arguments.files and arguments.notes):
    parser.error("--files and --notes are needed to write a manifest")
for name in ("release", "run", "signoff_run"):
    if not getattr(arguments, name).strip():
        parser.error(f"--{name.replace('_', '-')} is empty")

errors = []


def fail(text):
    errors.append(text)
    print(f"handoff-{arguments.level}: ERROR {text}")


def verdict():
    if errors:
        print(f"handoff-{arguments.level}: {len(errors)} error{'' if len(errors) == 1 else 's'}")
        sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path), os.getcwd())


# SIGN-OFF RUN
report_path = os.path.join(arguments.signoff, "report.json")
if not os.path.isfile(report_path):
    fail(f"no sign-off report {report_path}")
    verdict()
with open(report_path) as stream:
    report = json.load(stream)
for key in ("verdict", "version", "inputs", "checks"):
    if key not in report:
        fail(f"{report_path} has no {key}")
verdict()
if report.get("name") != arguments.level:
    fail(f"{report_path} is the report of {report.get('name')}, not of {arguments.level}")
read_by_signoff = report["inputs"]

# The parasitics and the netlist are taken from the sign-off run, so it must have read this database.
if not os.path.isfile(arguments.database):
    fail(f"no database {arguments.database}")
    verdict()
database_sha = sha256(arguments.database)
databases = {path: digest for path, digest in read_by_signoff.items() if path.endswith(".odb")}
if len(databases) != 1:
    fail(f"{report_path} lists {len(databases)} databases among its inputs, expected one")
elif database_sha not in databases.values():
    fail(f"{arguments.signoff_run} ({report_path}) read {next(iter(databases))} with another checksum than "
         f"{relative(arguments.database)}, so its parasitics do not belong to this database")
if report["checks"].get("parasitics", {}).get("status") not in ("pass", "fail", "open"):
    fail(f"{report_path} has no parasitics check, so its SPEF files are not from that run")
verdict()

# Files that the package was made from, and that sign-off read
comparisons = []
inputs = []
for path in arguments.input:
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
        continue
    digest = sha256(path)
    key = relative(path)
    inputs.append((key, digest))
    if key in read_by_signoff and read_by_signoff[key] != digest:
        fail(f"{arguments.signoff_run} read another version of {key}")
    elif key in read_by_signoff:
        comparisons.append((key, f"the file that {arguments.signoff_run} read"))

verdict()
if arguments.check_only:
    print(f"handoff-{arguments.level}: the database and inputs are those that {arguments.signoff_run} read")
    sys.exit(0)

# PACKAGE FILES
entries = []
with open(arguments.files) as stream:
    for number, text in enumerate(stream, 1):
        if not text.strip():
            continue
        fields = text.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"{arguments.files} line {number} has {len(fields)} fields, expected 4")
            continue
        entries.append(fields)
verdict()

listed = {name for name, *rest in entries}
rows = []
for name, made_by, same_as, compare in entries:
    path = os.path.join(arguments.package, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name} was not written")
        continue
    digest = sha256(path)
    rows.append((name, os.path.getsize(path), digest, made_by))
    if same_as != "-":
        if not os.path.isfile(same_as):
            fail(f"{name}: {same_as} is gone")
        elif sha256(same_as) != digest:
            fail(f"{name} differs from {same_as}")
        key = relative(same_as)
        if key in read_by_signoff:
            if read_by_signoff[key] != digest:
                fail(f"{name}: {arguments.signoff_run} read another version of {key}")
            else:
                comparisons.append((name, f"the file that {arguments.signoff_run} read ({key})"))
    if compare != "-":
        key = relative(compare)
        if key not in read_by_signoff:
            fail(f"{name}: {arguments.signoff_run} did not read {key}")
        elif read_by_signoff[key] == digest:
            comparisons.append((name, f"the file that {arguments.signoff_run} read ({key})"))
        else:
            comparisons.append((name, f"DIFFERS from the file that {arguments.signoff_run} read ({key})"))

written = set()
for folder, _, files in os.walk(arguments.package):
    for file in files:
        written.add(os.path.relpath(os.path.join(folder, file), arguments.package))
unexpected = sorted(written - listed - {"MANIFEST.txt", "SHA256SUMS"})
if unexpected:
    fail(f"files that the manifest does not list: {' '.join(unexpected)}")
verdict()

# MANIFEST
commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
if not commit:
    commit = "no git checkout"
elif commit.endswith("-dirty"):
    commit = commit[:-len("-dirty")] + " with uncommitted changes"
now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
verdict_line = report["verdict"]
signed_off = "signed off" if verdict_line == "PASS" else "NOT signed off (only SIGNOFF PASS is)"

with open(arguments.notes) as stream:
    notes = [line.rstrip("\n") for line in stream if line.strip()]

lines = [
    f"{arguments.level} hand-off package",
    "",
    f"Release: {arguments.release}",
    f"Written by make handoff-{arguments.level} (scripts/handoff_manifest.py) at commit {commit}, {now}.",
    f"Routed database: {relative(arguments.database)} ({arguments.run}), sha256 {database_sha}.",
    f"Sign-off: {arguments.signoff_run}, {relative(report_path)}, signoff {report['version']}, "
    f"SIGNOFF {verdict_line}: {signed_off}.",
    "",
    "Files (sha256sum -c SHA256SUMS in this folder checks them):",
    "",
]
width = max(len(name) for name, *rest in rows)
for name, size, digest, made_by in rows:
    lines.append(f"{name:<{width}}  {size:>11}  {digest}  {made_by}")
if inputs:
    lines += ["", "Made from these files beside the database:", ""]
    input_width = max(len(key) for key, digest in inputs)
    lines += [f"{key:<{input_width}}  {digest}" for key, digest in inputs]
lines += ["", "Files as sign-off read them:", ""]
compare_width = max([len(name) for name, text in comparisons] + [width])
for name, text in comparisons:
    lines.append(f"{name:<{compare_width}}  {text}")
lines += ["", "Notes:", ""]
lines += [f"- {note}" for note in notes]

with open(os.path.join(arguments.package, "MANIFEST.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
with open(os.path.join(arguments.package, "SHA256SUMS"), "w") as stream:
    for name, size, digest, made_by in rows:
        stream.write(f"{digest}  {name}\n")
print(f"handoff-{arguments.level}: {len(rows)} files, {os.path.join(arguments.package, 'MANIFEST.txt')}")
