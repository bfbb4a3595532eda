# -----------------------------------------------------------------------------
# handoff.py : hand-off set and its manifest
# -----------------------------------------------------------------------------
# python3 scripts/handoff.py OUT_DIR ENTRY..., where each ENTRY is
# SOURCE|NAME|MAKER|LOG: the file, its name in the set, the script that made
# it and the log of that run

import datetime
import hashlib
import os
import shutil
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


if len(sys.argv) < 3:
    sys.exit("usage: handoff.py OUT_DIR SOURCE|NAME|MAKER|LOG ...")
out_dir = sys.argv[1]

entries = []
for argument in sys.argv[2:]:
    fields = argument.split("|")
    if len(fields) != 4 or not all(fields):
        sys.exit(f"handoff: cannot read entry {argument!r}")
    source, name, maker, log = fields
    for path in (source, log):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff: {path} is missing or empty")
    if not os.path.isfile(maker):
        sys.exit(f"handoff: the maker {maker} of {name} is missing")
    entries.append((source, name, maker, log))
names = [entry[1] for entry in entries]
if len(set(names)) != len(names):
    sys.exit("handoff: two entries share a name")

# Commit of the scripts that made the set; -dirty where the tree has changes
describe = git("describe", "--always", "--dirty", "--abbrev=12")
commit = git("rev-parse", "HEAD")
if describe.endswith("-dirty"):
    commit += "-dirty"

if os.path.isdir(out_dir):
    shutil.rmtree(out_dir)
os.makedirs(out_dir)

rows = []
for source, name, maker, log in entries:
    target = os.path.join(out_dir, name)
    shutil.copyfile(source, target)
    rows.append((name, os.path.getsize(target), digest(target), source, maker, log, stamp(log)))

# Files that differ from the set of the release before, each with the
# reason, from a file of FILE<TAB>REASON lines named by HANDOFF_NOTES
notes = []
if os.environ.get("HANDOFF_NOTES"):
    with open(os.environ["HANDOFF_NOTES"]) as channel:
        for line in channel:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in names:
                sys.exit(f"handoff: cannot read note {line.strip()!r}")
            notes.append(fields)

manifest = os.path.join(out_dir, "MANIFEST.tsv")
with open(manifest, "w") as channel:
    channel.write(f"# commit\t{commit}\n")
    channel.write(f"# describe\t{describe}\n")
    channel.write(f"# written\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S UTC}\n")
    for name, reason in notes:
        channel.write(f"# changed\t{name}\t{reason}\n")
    channel.write("file\tbytes\tsha256\tsource\tmade_by\trun_log\trun_ended\n")
    for row in rows:
        channel.write("\t".join(str(field) for field in row) + "\n")

for name, size, sha, *rest in rows:
    print(f"handoff: {size:12d}  {sha[:16]}  {name}")
print(f"handoff: {len(rows)} files at commit {commit} in {out_dir}")
