#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_sources.py : patched copy of the sources for release 1.2
# ----------------------------------------------------------------------------

import argparse
import filecmp
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

TREES = ["rtl", "tb", "tests", "model", "doc", "constraints", "design.json"]


def patch_copy(root, patches, work):
    for tree in TREES:
        source = root / tree
        if source.is_dir():
            shutil.copytree(source, work / tree, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(source, work / tree)

    for patch in patches:
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(work), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch}: does not apply\n{result.stdout}{result.stderr}")
        leftovers = list(work.rglob("*.rej")) + list(work.rglob("*.orig"))
        if leftovers:
            sys.exit(f"{patch}: left {leftovers[0].relative_to(work)}")


# The copy's design file names its sources under the copy, and the bench
# reads the copy's cases.
def relocate_design(work, prefix):
    path = work / "design.json"
    design = json.loads(path.read_text())

    def moved(name):
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
    path.write_text(json.dumps(design, indent=2) + "\n")


# Files whose content is unchanged keep their time, so that make redoes
# nothing downstream of them.
def sync(work, out):
    out.mkdir(parents=True, exist_ok=True)
    wanted = set()
    for source in sorted(work.rglob("*")):
        relative = source.relative_to(work)
        wanted.add(relative)
        target = out / relative
        if source.is_dir():
            target.mkdir(exist_ok=True)
        elif not target.exists() or not filecmp.cmp(source, target, shallow=False):
            shutil.copy(source, target)
            print(f"updated {relative}")
    for target in sorted(out.rglob("*"), reverse=True):
        if target.relative_to(out) not in wanted and target.name != "__pycache__" and "__pycache__" not in target.parts:
            if target.is_dir():
                shutil.rmtree(target)
            else:
                target.unlink()
            print(f"removed {target.relative_to(out)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", action="store_true", help="write the copy's cases with its own model")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    out = pathlib.Path(args.out)
    with tempfile.TemporaryDirectory(dir=out.parent if out.parent.exists() else None) as temp:
        work = pathlib.Path(temp) / "src"
        work.mkdir()
        patch_copy(root, [pathlib.Path(name) for name in args.patches], work)
        if args.cases:
            subprocess.run([sys.executable, "model/gen_cases.py"], cwd=work, check=True, stdout=subprocess.DEVNULL)
        relocate_design(work, args.out.rstrip("/"))
        sync(work, out)


if __name__ == "__main__":
    main()
