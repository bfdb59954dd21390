#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys


def git(repo, *arguments):
    return subprocess.run(["git", "-C", str(repo), *arguments], capture_output=True, text=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(folder, path, release):
    try:
        manifest = json.loads(path.read_text())
        files = manifest["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff manifest: FAIL {path} unreadable: {error}")
        return 1
    bad = 0
    for entry in files:
        view = folder / entry["name"]
        if not view.is_file():
            print(f"handoff manifest: FAIL {entry['name']} is missing")
            bad += 1
        elif view.stat().st_size != entry["bytes"] or sha256(view) != entry["sha256"]:
            print(f"handoff manifest: FAIL {entry['name']} differs from its entry")
            bad += 1
    other_release = release and str(manifest.get("release")) != release
    if other_release:
        print(f"handoff manifest: FAIL the views are of release {manifest.get('release')}, not {release}")
    state = "with changes" if manifest.get("dirty") else "clean"
    print(f"handoff manifest: release {manifest.get('release')}, {len(files) - bad} of {len(files)} files match, "
          f"run of {manifest.get('run')}, commit {str(manifest.get('commit'))[:12]} {state}")
    return 1 if bad or other_release or not files else 0


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes and digests.")
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="hand-off folder")
    parser.add_argument("--repo", type=pathlib.Path, help="checkout that made the views")
    parser.add_argument("--release", help="release of the views; with --check, the release they must be of")
    parser.add_argument("--layout", help="layout folder that the views came from")
    parser.add_argument("--top-layout", help="the top's layout inside it")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="compare the folder with the manifest instead")
    parser.add_argument("files", nargs="*", help="view names inside the folder")
    args = parser.parse_args()
    if args.check:
        sys.exit(check(args.dir, args.out, args.release))
    if not (args.repo and args.release and args.layout and args.top_layout and args.files):
        parser.error("--repo, --release, --layout, --top-layout and the view names are needed to write a manifest")

    missing = [name for name in args.files if not (args.dir / name).is_file()]
    for name in missing:
        print(f"handoff manifest: {name} is missing", file=sys.stderr)
    if missing:
        sys.exit(1)

    # Only tracked files count as changes: other work leaves untracked files in the checkout.
    changed = git(args.repo, "status", "--porcelain", "--untracked-files=no").splitlines()
    now = datetime.datetime.now(datetime.timezone.utc)
    files = []
    for name in args.files:
        path = args.dir / name
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        files.append({"name": name, "bytes": path.stat().st_size, "sha256": sha256(path),
                      "written": written.strftime("%Y-%m-%d %H:%M:%S UTC")})
    manifest = {
        "release": args.release,
        "run": now.strftime("%Y-%m-%d %H:%M UTC"),
        "commit": git(args.repo, "rev-parse", "HEAD").strip(),
        "dirty": bool(changed),
        "changed": [line[3:] for line in changed],
        "layout": args.layout,
        "top_layout": args.top_layout,
        "files": files,
    }
    args.out.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff manifest: release {args.release}, {len(files)} files, commit {manifest['commit'][:12]}"
          f"{' with changes' if changed else ''}, run of {manifest['run']}")


if __name__ == "__main__":
    main()
