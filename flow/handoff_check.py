#!/usr/bin/env python3
"""Hand-off views read back, each in a fresh session, with a result file a view"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "handoff_readback.tcl")
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]
WARNING_LINE = re.compile(r"warning", re.IGNORECASE)

PASS, FAIL, CANNOT_RUN = "PASS", "FAIL", "CANNOT RUN"


class View:
    def __init__(self, level, name, kind, tool, **environment):
        self.level = level
        self.name = name
        self.kind = kind
        self.tool = tool
        self.environment = environment
        self.facts = []
        self.failures = []
        self.warnings = []
        self.problem = ""
        self.ports = None
        self.seconds = 0.0

    @property
    def verdict(self):
        if self.problem:
            return CANNOT_RUN
        return FAIL if self.failures else PASS


def level_partition(level):
    settings = os.path.join(ROOT, "flow", "levels", f"{level}.tcl")
    with open(settings) as handle:
        found = re.search(r"^set partition (\S+)$", handle.read(), re.MULTILINE)
    return found.group(1) if found else ""


def views_of(level, folder):
    netlist = os.path.join(folder, f"{level}.v")
    views = [View(level, f"{level}.lef", "lef", "openroad"),
             View(level, f"{level}.v", "netlist", "sta")]
    views += [View(level, f"{level}_{corner}.lib", "liberty", "openroad") for corner in CORNERS]
    views += [View(level, f"{level}_{corner}.spef", "spef", "sta", CORNER=corner, NETLIST=netlist)
              for corner in CORNERS]
    views += [View(level, f"{level}_{mode}.sdc", "sdc", "sta", NETLIST=netlist) for mode in MODES]
    return views


def read_back(view, args):
    folder = os.path.join(args.views, view.level)
    path = os.path.join(folder, view.name)
    work = os.path.join(args.work, view.level)
    result = os.path.join(work, view.name + ".result")
    log = os.path.join(work, view.name + ".log")
    for stale in (result, result + ".ports"):
        if os.path.exists(stale):
            os.remove(stale)

    # A session needs its view, the netlist where it links one, and the
    # partitions' Liberty views where the level holds partitions.
    partition = level_partition(view.level)
    needed = [path]
    if "NETLIST" in view.environment:
        needed.append(view.environment["NETLIST"])
    if partition and view.kind in ("netlist", "spef", "sdc"):
        needed += [os.path.join(args.views, partition, f"{partition}_{corner}.lib") for corner in CORNERS]
    missing = [name for name in needed if not os.path.exists(name)]
    if missing:
        view.problem = "missing " + ", ".join(missing)
        return view

    environment = dict(os.environ, KIND=view.kind, VIEW_FILE=path, LEVEL=view.level, RESULT=result,
                       LEVEL_SETTINGS=os.path.join(ROOT, "flow", "levels", f"{view.level}.tcl"),
                       PARTITION_VIEWS=os.path.join(args.views, partition), **view.environment)
    tool = args.openroad if view.tool == "openroad" else args.sta
    command = [tool, "-no_init", "-no_splash", "-exit", SCRIPT]
    if view.tool == "openroad":
        command[1:1] = ["-threads", "1"]
    start = time.monotonic()
    try:
        with open(log, "w") as sink:
            finished = subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT, env=environment,
                                      cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        view.problem = f"no result after {args.timeout} s"
        return view
    view.seconds = time.monotonic() - start

    lines = open(result).read().splitlines() if os.path.exists(result) else []
    if not lines or lines[-1] != "end":
        with open(log) as handle:
            tail = [line.strip() for line in handle.read().splitlines()[-3:]]
        view.problem = f"session stopped (exit {finished.returncode}): {' | '.join(tail)}"
        return view
    for line in lines[:-1]:
        word, _, text = line.partition(" ")
        if word == "fact":
            view.facts.append(text)
        elif word == "fail":
            view.failures.append(text)
        else:
            view.problem = f"unparsed line in {result}: {line}"
            return view
    with open(log) as handle:
        view.warnings = [line.strip() for line in handle if WARNING_LINE.search(line)]
    if os.path.exists(result + ".ports"):
        with open(result + ".ports") as handle:
            view.ports = set(handle.read().split())
    return view


# The LEF, the Liberty views and the netlist of a level must name the same
# ports, bit for bit.
def compare_ports(views):
    reference = next((view for view in views if view.kind == "netlist" and view.ports is not None), None)
    if reference is None:
        return
    for view in views:
        if view is reference or view.ports is None:
            continue
        missing = sorted(reference.ports - view.ports)
        extra = sorted(view.ports - reference.ports)
        if missing or extra:
            view.failures.append(f"ports differ from the netlist's: {len(missing)} missing {missing[:8]}, "
                                 f"{len(extra)} extra {extra[:8]}")


def write_result(view, args):
    path = os.path.join(args.work, view.level, view.name + ".result")
    with open(path, "w") as sink:
        sink.write(f"view {view.level}/{view.name}\n")
        sink.write(f"session {view.tool}, {view.seconds:.0f} s, log {view.name}.log\n")
        if view.problem:
            sink.write(f"not read: {view.problem}\n")
        for fact in view.facts:
            sink.write(f"{fact}\n")
        sink.write(f"warnings {len(view.warnings)}\n")
        for warning in view.warnings:
            sink.write(f"  {warning}\n")
        sink.write(f"failures {len(view.failures)}\n")
        for failure in view.failures:
            sink.write(f"  {failure}\n")
        sink.write(f"{view.verdict}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--views", required=True, help="the hand-off folder, one subfolder a level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.work = os.path.abspath(args.work)

    for tool in (args.openroad, args.sta):
        if shutil.which(tool) is None:
            print(f"HANDOFF CHECK CANNOT RUN: {tool} not found")
            return 2
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            print(f"HANDOFF CHECK CANNOT RUN: {variable} is not set")
            return 2

    views = []
    for level in args.levels:
        os.makedirs(os.path.join(args.work, level), exist_ok=True)
        views += views_of(level, os.path.join(args.views, level))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda view: read_back(view, args), views))
    for level in args.levels:
        compare_ports([view for view in views if view.level == level])

    for view in views:
        write_result(view, args)
        note = view.problem or "; ".join(view.failures[:2])
        print(f"{view.name:24} {view.verdict:10} {len(view.warnings):4} warnings  {note}")

    failed = [view.name for view in views if view.verdict == FAIL]
    not_read = [view.name for view in views if view.verdict == CANNOT_RUN]
    warned = sum(1 for view in views if view.warnings)
    if failed:
        print(f"HANDOFF CHECK FAIL: {' '.join(failed)}" + (f" (not read: {' '.join(not_read)})" if not_read else ""))
        return 1
    if not_read:
        print(f"HANDOFF CHECK CANNOT RUN: {' '.join(not_read)}")
        return 2
    print(f"HANDOFF CHECK PASS: {len(views)} views of {' '.join(args.levels)} read back, {warned} with warnings")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"HANDOFF CHECK CANNOT RUN: {error}")
        sys.exit(2)
