#!/usr/bin/env python3
"""Hand-off views of both levels from their sign-off runs."""

import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ["func", "shift"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def signed_inputs(build, level):
    """Return the inputs of a level's sign-off run, by path and sha256, if it passed."""
    report = build / "signoff" / level / "report.json"
    if not report.is_file():
        fail(f"{level} has no sign-off run ({report} is missing): make signoff")
    try:
        data = json.loads(report.read_text())
        verdict, inputs = data["verdict"], data["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read {report}: {error}")
    if verdict != "PASS":
        fail(f"the sign-off run of {level} ended {verdict}, not PASS")
    return inputs


def handed_off(level):
    names = [f"{level}.gds", f"{level}.v", f"{level}.lef"]
    names += [f"{level}.{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{view}.lib" for view in CORNERS.values()]
    return names + [f"{level}.{mode}.sdc" for mode in MODES]


def collect(source, target):
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"missing {source}")
    shutil.copyfile(source, target)
    print(f"  {target.name:26} {source}")


def same_as_signed(path, name, inputs, run):
    """Fail unless the file is the one that the named sign-off run read as name."""
    if name not in inputs:
        fail(f"the sign-off run of {run} did not read {name}")
    if digest(path) != inputs[name]:
        fail(f"{path} is not the {name} that the sign-off run of {run} read: the build changed after sign-off")


def restate_sdc(args, level, mode, libs, target):
    source = args.build / "signoff" / level / "timing" / mode / "SS" / "effective.sdc"
    if not source.is_file():
        fail(f"missing {source}")
    environment = dict(os.environ, HANDOFF_TOP=level, HANDOFF_LIBS=" ".join(str(lib) for lib in libs),
                       HANDOFF_NETLIST=str(args.build / "signoff" / level / "layout" / "final.v"),
                       HANDOFF_SIGNOFF_SDC=str(source), HANDOFF_SDC=str(target))
    log = target.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.timer) + [args.sdc_script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not target.is_file():
        fail(f"the timer could not restate {source}, see {log}")
    unmatched = [line for line in log.read_text().splitlines() if "not found" in line]
    if unmatched:
        fail(f"{source} names objects that {level}'s netlist lacks, such as: {unmatched[0]}")
    log.unlink()
    print(f"  {target.name:26} {source}, in ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="lowest level first")
    parser.add_argument("--cell-libs", nargs="+", required=True, help="the kit's Liberty files at SS")
    parser.add_argument("--macro-libs", nargs="*", default=[], help="the SRAMs' Liberty files")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenSTA")
    parser.add_argument("--sdc-script", required=True)
    args = parser.parse_args()

    # Refuse runs that did not pass, before anything is copied
    inputs = {level: signed_inputs(args.build, level) for level in args.levels}

    for number, level in enumerate(args.levels):
        print(f"== hand-off views of {level}")
        out = args.out / level
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        signoff = args.build / "signoff" / level

        # Copy the layout, netlist and parasitics of the sign-off run
        gds = args.build / level / f"{level}.gds"
        collect(gds, out / gds.name)
        same_as_signed(gds, f"build/{level}/{level}.gds", inputs[level], level)
        collect(signoff / "layout" / "final.v", out / f"{level}.v")
        for corner in CORNERS:
            collect(signoff / "parasitics" / f"{corner}.spef", out / f"{level}.{corner}.spef")

        # Copy the abstract and timing views
        views = args.build / level / "views"
        collect(views / f"{level}.lef", out / f"{level}.lef")
        for view in CORNERS.values():
            collect(views / f"{level}_{view}.lib", out / f"{level}_{view}.lib")

        # Compare the views with those that a level above was signed off with
        for upper in args.levels[number + 1:]:
            same_as_signed(gds, f"build/{level}/{level}.gds", inputs[upper], upper)
            for name in [f"{level}.lef"] + [f"{level}_{view}.lib" for view in CORNERS.values()]:
                same_as_signed(views / name, f"build/{level}/views/{name}", inputs[upper], upper)

        # Restate the constraints of each mode, as sign-off read them at SS
        libs = args.cell_libs + args.macro_libs
        libs += [args.out / lower / f"{lower}_slow.lib" for lower in args.levels[:number]]
        for mode in MODES:
            restate_sdc(args, level, mode, libs, out / f"{level}.{mode}.sdc")

    # Check that every view of every level is there
    count = 0
    for level in args.levels:
        missing = [name for name in handed_off(level) if not (args.out / level / name).is_file()]
        if missing:
            fail(f"{args.out / level} lacks {', '.join(missing)}")
        count += len(handed_off(level))
    print(f"{count} views of {len(args.levels)} levels in {args.out}")


if __name__ == "__main__":
    main()
