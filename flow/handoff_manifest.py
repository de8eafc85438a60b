#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py : copy the hand-off views and list them
# ----------------------------------------------------------------------------
"""Usage: handoff_manifest.py OUT_DIR

Copies the final views of both levels into OUT_DIR and writes
OUT_DIR/MANIFEST, which names the run and gives each file its origin,
commit and sha256.
"""

import datetime
import hashlib
import pathlib
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def views():
    """(name in the hand-off, origin) of every file of the set"""
    files = []
    for level in ("dbe_top", "dbe_slice"):
        build = f"build/{level}"
        files.append((f"{level}.gds", f"{build}/9_final.gds"))
        files.append((f"{level}.lef", f"{build}/{level}.lef"))
        for corner in CORNERS:
            files.append((f"{level}_{corner}.lib", f"{build}/{level}_{corner}.lib"))
        files.append((f"{level}.v", f"{build}/9_final.v"))
        files.append((f"{level}.spef", f"{build}/9_final.spef"))
        for mode in MODES:
            files.append((f"{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc"))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])

    # Built files carry the commit of the tree, since make has just found
    # every stage stamp equal to the content of that tree.
    head = git("rev-parse", "--short=12", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        head += "-modified"
    now = datetime.datetime.now(datetime.timezone.utc)
    run = f"handoff-{now:%Y%m%dT%H%M%SZ}-{head}"

    missing = [origin for _, origin in views() if not pathlib.Path(origin).is_file()]
    if missing:
        sys.exit("missing views: " + " ".join(missing))

    rows = []
    for name, origin in views():
        shutil.copyfile(origin, out / name)
        if origin.startswith("build/"):
            commit = head
        else:
            commit = git("log", "-1", "--format=%h", "--abbrev=12", "--", origin)
            if git("status", "--porcelain", "--", origin):
                commit += "-modified"
        rows.append((name, origin, commit, sha256(out / name)))

    width = [max(len(row[i]) for row in rows) for i in range(3)]
    with open(out / "MANIFEST", "w") as manifest:
        manifest.write(f"run      {run}\n")
        manifest.write(f"created  {now:%Y-%m-%d %H:%M:%S} UTC\n")
        manifest.write(f"tree     {head}\n")
        manifest.write("spef     one extraction serves SS, TT and FF at both levels, "
                       "because ASAP7 has one set of RC rules\n")
        manifest.write("liberty  func mode, written one corner a session without port drivers\n\n")
        manifest.write(f"{'file':<{width[0]}}  {'origin':<{width[1]}}  {'commit':<{width[2]}}  sha256\n")
        for name, origin, commit, digest in rows:
            manifest.write(f"{name:<{width[0]}}  {origin:<{width[1]}}  {commit:<{width[2]}}  {digest}\n")
    print(f"{run}: {len(rows)} files in {out}")


if __name__ == "__main__":
    main()
