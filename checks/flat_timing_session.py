"""Flat sta sessions over both levels, for the flat timing and skew checks"""

import concurrent.futures
import json
import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONSTRAINTS = os.path.join(ROOT, "constraints", "henan_rx")
CORNERS = ["slow", "fast"]

# signoff names its parasitics after the kit's cell Liberty corners
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

TOOL_LINE = re.compile(r"^(Warning|Error)( \d+)?: (.*)$")
PARASITICS_LINE = re.compile(r"^PARASITICS unannotated (\d+) idle (\d+)$")
DONE_LINE = re.compile(r"^FLAT SESSION DONE (.+)$")


class CannotRun(Exception):
    pass


def spef_for(pattern, corner):
    """A SPEF path; {corner} stands for signoff's name of the corner."""
    return pattern.replace("{corner}", SIGNOFF_CORNERS[corner]) if pattern else ""


def edited_copy(source, edit, target):
    """Copies source to target and applies a sed script to the copy. An
    edit that changes nothing is an error, since the case would then test
    the unedited design."""
    if not os.path.exists(edit):
        raise CannotRun(f"missing {edit}")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    result = subprocess.run(["sed", "-i", "-f", edit, target], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CannotRun(f"sed -f {edit} failed: {result.stdout.strip()}")
    with open(source, "rb") as before, open(target, "rb") as after:
        if before.read() == after.read():
            raise CannotRun(f"{edit} changes nothing in {source}")
    return target


def prepare(args):
    """Checks the inputs and applies the edits. Returns the netlists, the
    SPEF patterns and the folder of the mode SDCs."""
    args.work = os.path.join(ROOT, args.work)
    os.makedirs(args.work, exist_ok=True)
    if shutil.which(args.sta) is None:
        raise CannotRun(f"{args.sta} not found")
    if not os.environ.get("PDK_ROOT"):
        raise CannotRun("PDK_ROOT is not set")
    for path in (args.top_netlist, args.partition_netlist):
        if not os.path.exists(path):
            raise CannotRun(f"missing {path}")
    if args.no_spef:
        args.top_spef = args.partition_spef = ""
    elif not (args.top_spef and args.partition_spef):
        raise CannotRun("no SPEF given (--top-spef and --partition-spef, or --no-spef)")
    for corner in args.corners:
        for pattern in (args.top_spef, args.partition_spef):
            path = spef_for(pattern, corner)
            if path and not os.path.exists(path):
                raise CannotRun(f"missing {path}")

    inputs = os.path.join(args.work, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    top_netlist = os.path.abspath(args.top_netlist)
    partition_netlist = os.path.abspath(args.partition_netlist)
    constraints = CONSTRAINTS
    if args.top_edit:
        top_netlist = edited_copy(top_netlist, args.top_edit, os.path.join(inputs, "top.v"))
    if args.partition_edit:
        partition_netlist = edited_copy(partition_netlist, args.partition_edit,
                                        os.path.join(inputs, "partition.v"))
    if args.sdc_edit:
        # mbist.sdc sources func.sdc beside it, so every mode's file is copied and edited
        constraints = os.path.join(inputs, "constraints")
        changed = False
        for name in sorted(os.listdir(CONSTRAINTS)):
            source = os.path.join(CONSTRAINTS, name)
            target = os.path.join(constraints, name)
            try:
                edited_copy(source, args.sdc_edit, target)
                changed = True
            except CannotRun as reason:
                if "changes nothing" not in str(reason):
                    raise
        if not changed:
            raise CannotRun(f"{args.sdc_edit} changes no mode SDC")
    return top_netlist, partition_netlist, constraints


def run_session(script, mode, corner, design, args):
    """One sta session. Returns (report folder, parasitics counts, partitions)."""
    top_netlist, partition_netlist, constraints = design
    name = f"{mode}_{corner}"
    reports = os.path.join(args.work, name)
    shutil.rmtree(reports, ignore_errors=True)
    os.makedirs(reports)
    sdc = os.path.join(constraints, mode + ".sdc")
    if not os.path.exists(sdc):
        raise CannotRun(f"missing {sdc}")
    environment = dict(os.environ, CORNER=corner, MODE=mode, SDC=sdc, REPORTS=reports,
                       TOP_NETLIST=top_netlist, PARTITION_NETLIST=partition_netlist,
                       TOP_SPEF=os.path.abspath(spef_for(args.top_spef, corner)) if args.top_spef else "",
                       PARTITION_SPEF=os.path.abspath(spef_for(args.partition_spef, corner))
                       if args.partition_spef else "")
    command = [args.sta, "-no_init", "-no_splash", "-exit", script]
    log = os.path.join(args.work, name + ".log")
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name}: sta timed out after {args.timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)

    parasitics = None
    partitions = None
    for line in result.stdout.splitlines():
        match = TOOL_LINE.match(line)
        if match and match.group(1) == "Error":
            raise CannotRun(f"{name}: {line} (log {log})")
        match = PARASITICS_LINE.match(line)
        if match:
            parasitics = (int(match.group(1)), int(match.group(2)))
        match = DONE_LINE.match(line)
        if match:
            partitions = match.group(1).split()
    if result.returncode != 0 or partitions is None or parasitics is None:
        last = result.stdout.strip().splitlines()[-1:] or ["no output"]
        raise CannotRun(f"{name}: sta stopped early, exit {result.returncode}: {last[0]} (log {log})")
    if args.top_spef and parasitics[0]:
        raise CannotRun(f"{name}: {parasitics[0]} drivers with loads have no parasitics or only part (log {log})")
    return reports, parasitics, partitions


def run_sessions(script, sessions, design, args):
    """Runs the (mode, corner) sessions, args.jobs at a time."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {session: pool.submit(run_session, script, *session, design, args) for session in sessions}
        return {session: future.result() for session, future in futures.items()}


def read_paths(reports, name):
    """The checks of one JSON path report, in ns, and the tool's warnings."""
    path = os.path.join(reports, name + ".json")
    if not os.path.exists(path):
        raise CannotRun(f"missing report {path}")
    warnings = []
    lines = []
    with open(path) as handle:
        for line in handle:
            match = TOOL_LINE.match(line.strip())
            if match:
                warnings.append(line.strip())
            else:
                lines.append(line)
    try:
        checks = json.loads("".join(lines))["checks"]
    except (ValueError, KeyError) as error:
        raise CannotRun(f"unparsed report {path}: {error}")
    paths = []
    for check in checks:
        try:
            launch = check.get("source_clock_path") or []
            capture = check.get("target_clock_path") or []
            paths.append({
                "start": check["startpoint"],
                "end": check["endpoint"],
                "group": check["path_group"],
                "type": check["path_type"],
                "slack": check["slack"] * 1e9,
                "launch_pin": launch[-1]["pin"] if launch else None,
                "launch": launch[-1]["arrival"] * 1e9 if launch else None,
                "capture_pin": capture[-1]["pin"] if capture else None,
                "capture": capture[-1]["arrival"] * 1e9 if capture else None,
                "crpr": check.get("crpr", 0.0) * 1e9,
            })
        except (KeyError, TypeError, IndexError) as error:
            raise CannotRun(f"unparsed path in {path}: {error}")
    return paths, warnings


def worst(paths):
    return min(paths, key=lambda path: path["slack"]) if paths else None


def add_common_arguments(parser, build):
    signoff = os.path.join(build, "signoff")
    parser.add_argument("--top-netlist", default=os.path.join(signoff, "henan_rx", "layout", "final.v"))
    parser.add_argument("--partition-netlist", default=os.path.join(signoff, "ldpc_dec", "layout", "final.v"))
    parser.add_argument("--top-spef", default=os.path.join(signoff, "henan_rx", "parasitics", "{corner}.spef"),
                        help="the top's SPEF; {corner} stands for the kit's corner name")
    parser.add_argument("--partition-spef",
                        default=os.path.join(signoff, "ldpc_dec", "parasitics", "{corner}.spef"),
                        help="the partition's SPEF, read once for each copy")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics, while developing")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--top-edit", help="sed script applied to a copy of the top's netlist")
    parser.add_argument("--partition-edit", help="sed script applied to a copy of the partition's netlist")
    parser.add_argument("--sdc-edit", help="sed script applied to copies of the top's mode SDCs")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600)
