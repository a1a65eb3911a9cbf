# Manifest of the hand-off views

import argparse
import hashlib
import os
import subprocess
import sys


def git(arguments, root, command):
    result = subprocess.run([command, "-C", root] + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{command} {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--root", required=True, help="checkout the views were built from")
    parser.add_argument("--git", default="git", help="git command, used to read the commit only")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="every file of the hand-off")
    args = parser.parse_args()

    # Hold the folder to the list, so that nothing stale is handed over
    views = os.path.abspath(args.views)
    listed = {os.path.relpath(os.path.abspath(path), views) for path in args.files}
    found = set()
    for folder, names, files in os.walk(views):
        for name in files:
            found.add(os.path.relpath(os.path.join(folder, name), views))
    found.discard(os.path.relpath(os.path.abspath(args.out), views))
    missing = sorted(listed - found)
    stale = sorted(found - listed)
    if missing or stale:
        for name in missing:
            print(f"views_manifest: missing {name}")
        for name in stale:
            print(f"views_manifest: {name} is not a view of this flow; remove it from {views}")
        return 1

    # Read the commit without writing to the repository; optional locks would refresh its index
    try:
        commit = git(["rev-parse", "HEAD"], args.root, args.git).strip()
        changes = git(["--no-optional-locks", "status", "--porcelain", "--untracked-files=no"], args.root,
                      args.git).splitlines()
    except (OSError, RuntimeError) as error:
        print(f"views_manifest: cannot read the commit: {error}")
        return 1
    if len(commit) != 40:
        print(f"views_manifest: unexpected commit {commit!r}")
        return 1

    lines = ["# Hand-off views of misima_sync, listed by scripts/views_manifest.py",
             f"# commit {commit}",
             f"# tree {'dirty, ' + str(len(changes)) + ' tracked files changed' if changes else 'clean'}"]
    lines += [f"#   {change}" for change in changes]
    lines.append("# bytes sha256 file")
    for name in sorted(listed):
        digest = hashlib.sha256()
        with open(os.path.join(views, name), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{os.path.getsize(os.path.join(views, name))} {digest.hexdigest()} {name}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views_manifest: {len(listed)} files, commit {commit[:12]}{' (dirty)' if changes else ''}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
