#!/usr/bin/env python3
"""usage: scripts/write_views.py BUILD LEVEL"""
import csv
import hashlib
import pathlib
import shutil
import subprocess
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"write_views: no git commit: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if status.returncode != 0:
        sys.exit(f"write_views: git status failed: {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def mode_constraints(level):
    # the SDC files of each mode exactly as the level's sign-off configuration lists them
    config = pathlib.Path("signoff") / f"{level}.toml"
    try:
        with open(config, "rb") as handle:
            modes = tomllib.load(handle).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"write_views: {config}: {error}")
    if not modes:
        sys.exit(f"write_views: {config} has no [[mode]]")
    files = []
    for mode in modes:
        sdc = mode.get("sdc", [])
        if not sdc:
            sys.exit(f"write_views: mode {mode.get('name')} of {config} names no SDC")
        files += [(pathlib.Path(path), f"constraints {mode['name']}") for path in sdc]
    return files


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    build = pathlib.Path(sys.argv[1])
    level = sys.argv[2]

    # view name, source file, stage that wrote it
    views = [
        (f"{level}.gds", build / "final.gds", "gds"),
        (f"{level}.lef", build / f"{level}.lef", "views ss"),
        (f"{level}_ss.lib", build / f"{level}_ss.lib", "views ss"),
        (f"{level}_tt.lib", build / f"{level}_tt.lib", "views tt"),
        (f"{level}_ff.lib", build / f"{level}_ff.lib", "views ff"),
    ]
    # the shift views and each view's min view (flow/views.tcl, scripts/min_view.py)
    for corner in ("ss", "tt", "ff"):
        for mode in ("", "shift_"):
            stage = f"views {mode.replace('_', ' ')}{corner}"
            if mode:
                views.append((f"{level}_{mode}{corner}.lib", build / f"{level}_{mode}{corner}.lib", stage))
            views.append((f"{level}_{mode}{corner}_min.lib", build / f"{level}_{mode}{corner}_min.lib", stage))
    views += [
        (f"{level}.v", build / "final.v", "finish"),
        (f"{level}.spef", build / "final.spef", "finish"),
    ]
    views += [(source.name, source, stage) for source, stage in mode_constraints(level)]

    missing = [str(source) for _, source, _ in views if not source.is_file() or source.stat().st_size == 0]
    if missing:
        sys.exit("write_views: missing or empty: " + ", ".join(missing))
    names = [name for name, _, _ in views]
    if len(set(names)) != len(names):
        sys.exit("write_views: two views share a name: " + ", ".join(names))

    # the folder is written beside the old one and swapped in whole, so a failed copy leaves no half set
    target = build / "views"
    partial = build / "views.partial"
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    revision = commit()
    rows = []
    for name, source, stage in views:
        shutil.copyfile(source, partial / name)
        rows.append([name, stage, str(source), sha256(partial / name), revision])
    with open(partial / "manifest.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "stage", "source", "sha256", "commit"])
        writer.writerows(rows)
    shutil.rmtree(target, ignore_errors=True)
    partial.rename(target)
    print(f"{target}: {len(rows)} views at {revision}")


if __name__ == "__main__":
    main()
