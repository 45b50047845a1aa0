"""Hand-off views: copies of the sign-off SDC with what they source, and the manifest of the views."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def mode_sdcs(configs):
    """The SDC files of every [[mode]] in the sign-off configurations, in order and once each."""
    found = []
    for config in configs:
        with open(config, "rb") as file:
            modes = tomllib.load(file).get("mode", [])
        if not modes:
            raise SystemExit(f"views: {config} has no [[mode]]")
        for mode in modes:
            for sdc in mode["sdc"]:
                if sdc not in found:
                    found.append(sdc)
    return found


def mode_vars(configs):
    """The variables that the [[mode]] tables of the configurations set for their SDC, such as the grade."""
    found = {}
    for config in configs:
        with open(config, "rb") as file:
            for mode in tomllib.load(file).get("mode", []):
                found.update(mode.get("vars", {}))
    return found


def sourced(sdc, root):
    """The project's files that an SDC sources through $root, and the files outside it by absolute path."""
    inside, outside = [], []
    with open(os.path.join(root, sdc)) as file:
        for number, line in enumerate(file, 1):
            if not re.match(r"^\s*source\b", line):
                continue
            match = SOURCE.match(line)
            if not match:
                raise SystemExit(f"views: {sdc}:{number}: unparsed source line: {line.strip()}")
            path = match.group(1)
            if path.startswith("$root/"):
                inside.append(path[len("$root/"):])
            elif os.path.isabs(path):
                outside.append(path)
            else:
                raise SystemExit(f"views: {sdc}:{number}: neither under $root nor absolute: {path}")
    return inside, outside


def closure(sdcs, root):
    files, external = [], []
    pending = list(sdcs)
    while pending:
        sdc = pending.pop(0)
        if sdc in files:
            continue
        files.append(sdc)
        inside, outside = sourced(sdc, root)
        pending.extend(inside)
        external.extend(path for path in outside if path not in external)
    return files, external


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_sdc(args):
    files, external = closure(mode_sdcs(args.config), args.root)
    for sdc in files:
        target = os.path.join(args.into, sdc)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(args.root, sdc), target)
        print(f"sdc: {sdc}")
    for path in external:
        if not os.path.isfile(path):
            raise SystemExit(f"views: {path}, which the SDC sources, is missing")
        print(f"sdc: {path} is sourced where it lies")
    return 0


def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip()[:12] + ("+changes" if changes.stdout.strip() else "")


def manifest(args):
    sources = dict(item.split("=", 1) for item in args.made_from)
    runs = dict(item.split("=", 1) for item in args.run)
    for level, run in runs.items():
        if not run:
            raise SystemExit(f"views: no run name for {level}")
    revision = commit(args.root)

    rows = []
    for level in sorted(runs):
        folder = os.path.join(args.views, level)
        if not os.path.isdir(folder):
            raise SystemExit(f"views: no folder {folder}")
        for name in sorted(os.listdir(folder)):
            path = f"{level}/{name}"
            if path not in sources:
                raise SystemExit(f"views: {path} has no source given")
            rows.append((path, runs[level], sources.pop(path)))
    if sources:
        raise SystemExit(f"views: missing views: {', '.join(sorted(sources))}")

    files, external = closure(mode_sdcs(args.config), args.root)
    for sdc in files:
        copy = os.path.join(args.views, sdc)
        if not os.path.isfile(copy) or sha256(copy) != sha256(os.path.join(args.root, sdc)):
            raise SystemExit(f"views: the copy of {sdc} is missing or stale")
        rows.append((sdc, "-", sdc))

    lines = [
        "# hand-off views of fsc_slice and fsc_top",
        f"# commit {revision}, " + ", ".join(f"{level} run {run}" for level, run in sorted(runs.items())),
        "# the SDC copies read FSC_ROOT as the folder of this file",
        "# the platform has one set of extraction rules, so each level's one SPEF stands for both RC corners",
    ]
    for name, value in sorted(mode_vars(args.config).items()):
        lines.append(f"# the SDC copies are read with {name}={value} in the environment, as sign-off reads them")
    lines += [
        "",
        f"{'file':<28} {'bytes':>11}  {'sha256':<64}  {'run':<6} {'commit':<20} made from",
    ]
    for path, run, source in rows:
        full = os.path.join(args.views, path)
        lines.append(f"{path:<28} {os.path.getsize(full):>11}  {sha256(full)}  {run:<6} {revision:<20} {source}")
    for path in external:
        lines.append(f"{'(not copied)':<28} {os.path.getsize(path):>11}  {sha256(path)}  {'-':<6} {'-':<20} "
                     f"{path}, sourced by the SDC where it lies")

    with open(os.path.join(args.views, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", action="append", required=True, help="a sign-off configuration")
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="copy the SDC of every mode with the files that it sources")
    sdc.add_argument("--into", required=True)
    listing = commands.add_parser("manifest", help="write MANIFEST.txt")
    listing.add_argument("--views", required=True)
    listing.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
    listing.add_argument("--made-from", action="append", default=[], help="VIEW=SOURCE, for every view")
    args = parser.parse_args()
    return copy_sdc(args) if args.command == "sdc" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
