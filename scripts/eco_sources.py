#!/usr/bin/env python3
# Patched copy of the frozen sources

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TREES = ("rtl", "tb")
DESIGN = "design.json"
PARTITION = "designs/sbr_link.json"
PATH_KEYS = (("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"))


class SourceError(Exception):
    pass


def log(message):
    print(f"eco_sources: {message}", flush=True)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def listing(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def copy_sources(work):
    for tree in TREES:
        shutil.copytree(ROOT / tree, work / tree)
    shutil.copy2(ROOT / DESIGN, work / DESIGN)
    (work / "tests").mkdir()
    for path in sorted((ROOT / "tests").glob("*.sv")):
        shutil.copy2(path, work / "tests" / path.name)
    log(f"copied {', '.join(TREES)}, {DESIGN} and tests/*.sv: {len(listing(work))} files")


def allowed(name):
    first = name.split("/")[0]
    return first in TREES or name == DESIGN or (first == "tests" and name.count("/") == 1 and name.endswith(".sv"))


def apply_patches(work, patches):
    for patch in patches:
        before = set(listing(work))
        log(f"apply {patch}")
        # No fuzz: a patch must match the frozen text exactly, or it does not apply.
        command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                   "-d", str(work), "-i", str(ROOT / patch)]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError:
            raise SourceError("patch is not installed")
        for line in (result.stdout + result.stderr).splitlines():
            print(f"  {line}", flush=True)
        if result.returncode != 0:
            raise SourceError(f"{patch} does not apply (patch exit {result.returncode})")
        after = listing(work)
        strays = [name for name in after if name.endswith((".rej", ".orig")) or not allowed(name)]
        if strays:
            raise SourceError(f"{patch} leaves {strays[0]}, outside the copied sources")
        added = sorted(set(after) - before)
        if added:
            log(f"  new files: {', '.join(added)}")


def check_partition(work):
    """The partition's own RTL must come through the patches unchanged."""
    partition = json.loads((ROOT / PARTITION).read_text())
    changed = [name for name in partition["files"]
               if not (work / name).is_file() or digest(ROOT / name) != digest(work / name)]
    if changed:
        raise SourceError(f"the patches change the partition's RTL ({', '.join(changed)}), which stays as released")
    log(f"partition RTL unchanged ({len(partition['files'])} files of {PARTITION})")
    return set(partition["files"])


def redirect(work, out, partition_files):
    """design.json of the copy, each source path pointing into the copy"""
    design = json.loads((work / DESIGN).read_text())
    moved = 0
    for keys in PATH_KEYS:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key) or {}
        paths = holder.get(keys[-1])
        if not paths:
            continue
        redirected = []
        for path in paths:
            # The partition's files keep their released paths, so its own sign-off run still names them.
            if path in partition_files:
                redirected.append(path)
            elif (work / path).exists():
                redirected.append(f"{out}/{path}")
                moved += 1
            elif (ROOT / path).exists():
                redirected.append(path)
            else:
                raise SourceError(f"{DESIGN} of the copy names {path}, which exists nowhere")
        holder[keys[-1]] = redirected
    (work / DESIGN).write_text(json.dumps(design, indent=2) + "\n")
    log(f"{out}/{DESIGN}: {moved} paths into the copy")


def main():
    parser = argparse.ArgumentParser(description="Copy rtl/, tb/, design.json and tests/*.sv and apply the patches")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, a folder's after the folder named before it, each folder's in name order")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        parser.error("--out must be relative to the project, since design.json names its paths so")
    target = ROOT / out
    work = target.with_name(target.name + ".tmp")
    folders = list(dict.fromkeys(str(Path(path).parent) for path in args.patches))
    patches = sorted(args.patches, key=lambda path: (folders.index(str(Path(path).parent)), Path(path).name))
    try:
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        copy_sources(work)
        if not patches:
            log("no patches, so the copy equals the frozen sources")
        apply_patches(work, patches)
        partition_files = check_partition(work)
        redirect(work, out.as_posix(), partition_files)
        lines = [f"{digest(ROOT / patch)}  {patch}" for patch in patches]
        (work / "patches.txt").write_text("".join(line + "\n" for line in lines))
    except SourceError as error:
        log(f"FAIL {error}")
        shutil.rmtree(work, ignore_errors=True)
        return 1
    shutil.rmtree(target, ignore_errors=True)
    work.rename(target)
    log(f"wrote {out} with {len(patches)} patches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
