import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="the hand-off folder")
parser.add_argument("--manifest", required=True, help="the manifest to write, inside the folder")
parser.add_argument("--expect", action="append", default=[], help="a file that the folder must hold, relative to it")
parser.add_argument("--source", action="append", default=[], help="a routed result that the files came from")
parser.add_argument("--repository", default=".", help="the checkout that built the folder")
args = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", args.repository, *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


# COMMIT
commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
tree = "clean" if not changed else f"modified, {len(changed)} paths differ from the commit"

# FILES
if not args.expect:
    sys.exit("FAIL no file is expected")
manifest = os.path.abspath(args.manifest)
present = []
for root, _, names in os.walk(args.folder):
    for name in names:
        path = os.path.join(root, name)
        if os.path.abspath(path) != manifest:
            present.append(os.path.relpath(path, args.folder))
faults = []
for name in sorted(set(args.expect)):
    path = os.path.join(args.folder, name)
    if not os.path.isfile(path):
        faults.append(f"missing {name}")
    elif os.path.getsize(path) == 0:
        faults.append(f"empty {name}")
for name in sorted(set(present) - set(args.expect)):
    faults.append(f"unlisted {name}")

rows = [("commit", commit, tree, "")]
for path in args.source:
    if not os.path.isfile(path):
        faults.append(f"missing source {path}")
        continue
    rows.append(("source", path, str(os.path.getsize(path)), sha256(path)))
for name in sorted(present):
    path = os.path.join(args.folder, name)
    rows.append(("file", name, str(os.path.getsize(path)), sha256(path)))
for fault in faults:
    rows.append(("fault", fault, "", ""))

with open(args.manifest, "w") as writer:
    writer.write("kind\tname\tsize_or_state\tsha256\n")
    for row in rows:
        writer.write("\t".join(row) + "\n")

files = sum(1 for row in rows if row[0] == "file")
for fault in faults:
    print(f"FAIL {fault}")
print(f"handoff_manifest: {files} files of {commit[:12]} ({tree}), {len(faults)} faults, {args.manifest}")
sys.exit(1 if faults else 0)
