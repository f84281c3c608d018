#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py: hand-off set copied in, with its manifest
# ============================================================================

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--repo", default=".")
parser.add_argument("files", nargs="+", metavar="NAME=SOURCE")
args = parser.parse_args()

out = Path(args.out)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

pairs = []
failures = []
for entry in args.files:
    name, _, source = entry.partition("=")
    source = Path(source)
    if not name or not source.name:
        failures.append(f"'{entry}' is not NAME=SOURCE")
    elif not source.is_file():
        failures.append(f"{name}: {source} is missing")
    elif source.stat().st_size == 0:
        failures.append(f"{name}: {source} is empty")
    else:
        pairs.append((name, source))
names = [name for name, _ in pairs]
failures += [f"{name}: named twice" for name in sorted(set(names)) if names.count(name) > 1]

for text in failures:
    print(f"FAIL {text}")
if failures:
    print(f"handoff_manifest: {len(failures)} failed, no set written")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------

# A set built from a tree with changes that are not committed says so on
# every row, because those files can't be rebuilt from the commit alone.
def git(*words):
    return subprocess.run(["git", "-C", args.repo, *words], capture_output=True, text=True, check=True).stdout


try:
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
except (OSError, subprocess.CalledProcessError) as error:
    print(f"FAIL no commit from git in {args.repo}: {error}")
    sys.exit(1)
tree = f"dirty ({len(changes)} changed files)" if changes else "clean"
made_by = f"{commit}-dirty" if changes else commit

# ----------------------------------------------------------------------------
# Copies and manifest
# ----------------------------------------------------------------------------

rows = []
for name, source in pairs:
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    digest = hashlib.sha256()
    with open(target, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    size = target.stat().st_size
    if size != source.stat().st_size:
        print(f"FAIL {name}: copied {size} of {source.stat().st_size} bytes")
        sys.exit(1)
    rows.append((name, size, digest.hexdigest(), made_by, str(source)))

manifest = out / "MANIFEST.tsv"
with open(manifest, "w") as handle:
    handle.write("# Ambergris-LSU hand-off set, written by scripts/handoff_manifest.py\n")
    handle.write(f"# commit {commit}, working tree {tree}\n")
    for line in changes:
        handle.write(f"#   {line}\n")
    handle.write("file\tbytes\tsha256\tcommit\tsource\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")

print(f"handoff_manifest: {len(rows)} files in {out}, commit {commit}, working tree {tree}")
