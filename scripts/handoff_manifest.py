"""Hand-off folder of both levels with its manifest, made by make handoff."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        stop(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def checkout():
    modified = {}
    for line in git("status", "--porcelain", "--untracked-files=no").splitlines():
        modified[line[3:].split(" -> ")[-1]] = line[:2].strip()
    return git("rev-parse", "HEAD").strip(), modified


def extraction_corners(rules):
    """Corners of an OpenRCX rules file, one DensityModel each."""
    if not os.path.isfile(rules):
        stop(f"no extraction rules {rules}")
    with open(rules) as handle:
        models = re.findall(r"^DensityModel\s+(\d+)\s*$", handle.read(), re.MULTILINE)
    if not models:
        stop(f"no DensityModel in {rules}")
    return sorted(set(models))


# Files that a constraint file reads, relative to the hand-off folder
def sdc_sources(path):
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match:
                found.append((number, match.group(1)))
            elif re.match(r"\s*source\b", line):
                stop(f"{path}:{number}: cannot read the sourced file name")
    return found


def upf_loads(path):
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*load_upf\s+(\S+)\s*$", line)
            if match:
                found.append((number, match.group(1)))
            elif re.match(r"\s*load_upf\b", line):
                stop(f"{path}:{number}: cannot read the loaded file name")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--file", nargs=5, action="append", default=[],
                        metavar=("PATH", "SOURCE", "DATABASE", "TARGET", "COMMAND"),
                        help="a built view and where it came from")
    parser.add_argument("--source", action="append", default=[], help="a committed file, copied under its own path")
    parser.add_argument("--rules", required=True, help="extraction rules of the SPEF")
    arguments = parser.parse_args()

    if not arguments.file:
        stop("no views given")
    commit, modified = checkout()
    corners = extraction_corners(arguments.rules)
    if len(corners) != 1:
        stop(f"{arguments.rules} holds {len(corners)} extraction corners, but each level is extracted once")

    # Every view present and not empty, and every sourced or loaded file handed off
    for path, source, database, _, _ in arguments.file:
        for name in (source, database):
            if not os.path.isfile(name):
                stop(f"missing {name} for {path}")
            if os.path.getsize(name) == 0:
                stop(f"empty {name} for {path}")
    external = {}
    for source in arguments.source:
        if os.path.isabs(source) or ".." in source.split("/"):
            stop(f"{source} must be a path inside the checkout")
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            stop(f"missing or empty {source}")
        if source.endswith(".sdc"):
            for number, name in sdc_sources(source):
                if os.path.isabs(name):
                    if not os.path.isfile(name):
                        stop(f"{source}:{number}: {name} is missing")
                    external.setdefault(name, []).append(source)
                elif name not in arguments.source:
                    stop(f"{source}:{number}: {name} is not handed off")
        elif source.endswith(".upf"):
            for number, name in upf_loads(source):
                if os.path.join(os.path.dirname(source), name) not in arguments.source:
                    stop(f"{source}:{number}: {name} is not handed off beside it")

    # Written beside the folder and moved in place at the end. An existing folder
    # is only replaced when it holds an earlier hand-off.
    folder = arguments.folder.rstrip("/")
    if os.path.isdir(folder) and os.listdir(folder) and not os.path.isfile(os.path.join(folder, "manifest.json")):
        stop(f"{folder} is not empty and holds no manifest, so it is left alone")
    partial = folder + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)

    databases = {}
    entries = []
    for path, source, database, target, command in arguments.file:
        destination = os.path.join(partial, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        if database not in databases:
            databases[database] = sha256(database)
        entries.append({"path": path, "size": os.path.getsize(destination), "sha256": sha256(destination),
                        "target": target, "command": command, "built": source,
                        "database": {"path": database, "sha256": databases[database]}})
        print(f"{path}: {entries[-1]['size']} bytes, from {source}")

    # Constraints and power intent keep their paths, so that the sourced and loaded
    # files resolve from the hand-off folder as they do from the checkout
    for source in arguments.source:
        destination = os.path.join(partial, source)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        entries.append({"path": source, "size": os.path.getsize(destination), "sha256": sha256(destination),
                        "target": None, "command": "committed",
                        "checkout": "modified, not committed" if source in modified else "as committed"})
        print(f"{source}: {entries[-1]['size']} bytes, {entries[-1]['checkout']}")

    manifest = {
        "made_by": "make handoff (scripts/handoff_manifest.py)",
        "commit": commit,
        "modified_in_checkout": sorted(modified),
        "extraction": {
            "rules": arguments.rules,
            "sha256": sha256(arguments.rules),
            "corners": len(corners),
            "note": "The kit's rules hold one extraction corner, so each level has one SPEF, "
                    "read at the slow and at the fast corner alike.",
        },
        "constraints": "The SDC files source constraints/ relative to the working directory, "
                       "so they are read from the hand-off folder. The UPF loads its domains file beside it.",
        "external": [{"path": name, "sha256": sha256(name), "sourced_by": users}
                     for name, users in sorted(external.items())],
        "files": entries,
    }
    with open(os.path.join(partial, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    shutil.rmtree(folder, ignore_errors=True)
    os.rename(partial, folder)
    print(f"handed off {len(entries)} files to {folder}, commit {commit[:7]}"
          + (f", {len(modified)} files modified in the checkout" if modified else ""))


main()
