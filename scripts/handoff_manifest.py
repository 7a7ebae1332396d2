#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

checksums = {}


def sha256(path):
    if path not in checksums:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        checksums[path] = digest.hexdigest()
    return checksums[path]


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# One line a view: path in the hand-off folder, copy or written, stage, and
# the project-relative files it came from.
def read_sources(path):
    views = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("copy", "written") or not fields[3].split():
            sys.exit(f"handoff: {path}:{number}: cannot read '{line}'")
        views.append({"path": fields[0], "kind": fields[1], "stage": fields[2], "sources": fields[3].split()})
    return views


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against their sources and write MANIFEST.json.")
    parser.add_argument("--root", type=Path, required=True, help="project checkout")
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                        help="a level and the report of its sign-off run, relative to the checkout")
    arguments = parser.parse_args()
    root = arguments.root
    out = arguments.out

    # SIGN-OFF RUNS
    # A source that several runs read must match each of them, so a
    # partition rebuilt between its own run and the top's fails here.
    recorded = {}
    levels = {}
    for name, report_path in arguments.level:
        try:
            report = json.loads((root / report_path).read_text())
            verdict = report["verdict"]
            inputs = report["inputs"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"handoff: cannot read the verdict and inputs of {report_path}: {error}")
        for path, checksum in inputs.items():
            recorded.setdefault(path, {})[report_path] = checksum
        levels[name] = {"signoff_report": report_path, "signoff_verdict": verdict, "signed_off_sources": set()}

    # VIEWS
    misses = []
    files = []
    for name, level in levels.items():
        sources_list = out / "work" / f"{name}.sources"
        if not sources_list.is_file():
            sys.exit(f"handoff: no sources list {sources_list}")
        views = read_sources(sources_list)
        listed = {view["path"] for view in views}
        present = {str(path.relative_to(out)) for path in (out / name).rglob("*") if path.is_file()}
        for path in sorted(present - listed):
            misses.append(f"{path} has no recorded source")
        for view in views:
            target = out / view["path"]
            if not target.is_file() or target.stat().st_size == 0:
                misses.append(f"{view['path']} is missing or empty")
                continue
            for source in view["sources"]:
                if not (root / source).is_file():
                    misses.append(f"{view['path']}: source {source} is missing")
                    continue
                if view["kind"] == "copy" and sha256(root / source) != sha256(target):
                    misses.append(f"{view['path']} no longer matches its source {source}")
                for report_path, checksum in recorded.get(source, {}).items():
                    if sha256(root / source) != checksum:
                        misses.append(f"{view['path']}: {source} changed after the sign-off run of {report_path}")
                    elif report_path == level["signoff_report"]:
                        level["signed_off_sources"].add(source)
            files.append({"path": view["path"], "stage": view["stage"], "kind": view["kind"],
                          "sources": view["sources"], "bytes": target.stat().st_size, "sha256": sha256(target)})
        if not level["signed_off_sources"]:
            misses.append(f"no view of {name} comes from a file that {level['signoff_report']} read")

    if misses:
        print("\n".join(f"handoff: {miss}" for miss in misses), file=sys.stderr)
        sys.exit(1)

    # MANIFEST
    commit = git(root, "rev-parse", "HEAD").strip()
    dirty = git(root, "status", "--porcelain") != ""
    for level in levels.values():
        level["signed_off_sources"] = sorted(level["signed_off_sources"])
    manifest = {
        "generator": "scripts/handoff_manifest.py",
        "commit": commit + ("-dirty" if dirty else ""),
        "levels": levels,
        "files": files,
    }
    (out / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")
    for name, level in levels.items():
        count = sum(1 for item in files if item["path"].startswith(name + "/"))
        print(f"{name}: {count} views, sign-off {level['signoff_verdict']}, "
              f"{len(level['signed_off_sources'])} sources unchanged since that run")
    print(f"commit {manifest['commit']}")


if __name__ == "__main__":
    main()
