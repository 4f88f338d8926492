"""Icarus runs of netlists and RTL for the project's checks"""

import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Netlist flops get a clock-to-output delay, because with zero-delay cell
# models a flop behind a clock gate or a clock buffer takes the value that
# its neighbour on the earlier branch has just launched.
FLOP_CELL = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PARTITION_INSTANCE = re.compile(r"^\s*ldpc_dec\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
FLOP_DELAY_NS = 0.1

ERROR_LINE = re.compile(r"^(\S+?):(\d+): (?:vvp\.tgt )?(?:error|sorry): (.*)$")
HARMLESS_LINE = re.compile(r"^(\S+: \$finish called at \d+ \(\w+\)|VCD info: .*)$")


class CannotRun(Exception):
    pass


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    cell_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    cells = [os.path.join(cell_dir, "sg13g2_udp.v"), os.path.join(cell_dir, "sg13g2_stdcell.v")]
    for path in cells:
        if not os.path.exists(path):
            raise CannotRun(f"missing {path}")
    return cells


def run(command, log, timeout, environment=None):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout, env=environment)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
        handle.write(result.stdout)
    return result


def flop_instances(netlist):
    names = []
    with open(netlist) as handle:
        for line in handle:
            match = FLOP_CELL.match(line)
            if match:
                names.append((match.group(1), match.group(2)))
    if not names:
        raise CannotRun(f"no flops found in {netlist}")
    return names


def partition_instances(netlist):
    with open(netlist) as handle:
        return [match.group(1) for match in map(PARTITION_INSTANCE.match, handle) if match]


def write_annotations(path, sdf_dir, scopes):
    """One $sdf_annotate call per flop, for (hierarchical scope, netlist) pairs.
    Icarus reads no escaped hierarchical name from an SDF file, so each flop
    is its own scope and the SDF names no instance."""
    os.makedirs(sdf_dir, exist_ok=True)
    count = 0
    with open(path, "w") as handle:
        for scope, netlist in scopes:
            for cell, name in flop_instances(netlist):
                sdf = os.path.join(sdf_dir, cell + ".sdf")
                if not os.path.exists(sdf):
                    with open(sdf, "w") as delay_file:
                        delay_file.write(
                            '(DELAYFILE\n(SDFVERSION "3.0")\n(TIMESCALE 1ns)\n'
                            f'(CELL (CELLTYPE "{cell}") (INSTANCE)\n'
                            f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q "
                            f"({FLOP_DELAY_NS}:{FLOP_DELAY_NS}:{FLOP_DELAY_NS})))))\n)\n")
                escaped = " " if name.startswith("\\") else ""
                handle.write(f'$sdf_annotate("{sdf}", {scope}.{name}{escaped});\n')
                count += 1
    return count


def listed(errors):
    return "; ".join(f"{os.path.relpath(path, ROOT)}:{line} {message}" for path, line, message in errors)


def compile_errors(output):
    """First Icarus error of each file, as (file, line, message)."""
    seen = {}
    for line in output.splitlines():
        match = ERROR_LINE.match(line)
        if match and "ifnone with an edge" not in line and "constant selects" not in line:
            seen.setdefault(match.group(1), (match.group(1), match.group(2), match.group(3)))
    return list(seen.values())


def compile_bench(bench, bench_top, sources, binary, log, timeout, annotations=None, defines=()):
    """Returns None, or the Icarus errors when it cannot elaborate."""
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", binary, "-s", bench_top]
    command += ["-D" + name for name in defines]
    if annotations:
        macro, include_dir = annotations
        command += ["-gspecify", "-D" + macro, "-I", include_dir]
    command += [bench] + sources
    result = run(command, log, timeout)
    if result.returncode != 0:
        errors = compile_errors(result.stdout)
        return errors or [("iverilog", "0", f"exit {result.returncode}, see {log}")]
    return None


def apply_patch(patch, work, source_root=ROOT):
    """Copies the files that a unified diff names into work/patched and
    patches the copies. Returns {path in the tree: patched copy}."""
    targets = []
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ "):
                path = line[4:].split()[0]
                targets.append(path[2:] if path.startswith("b/") else path)
    if not targets:
        raise CannotRun(f"{patch} names no file")
    tree = os.path.join(work, "patched")
    shutil.rmtree(tree, ignore_errors=True)
    replaced = {}
    for path in targets:
        source = os.path.join(source_root, path)
        if not os.path.exists(source):
            raise CannotRun(f"{patch} patches {path}, which does not exist")
        copy = os.path.join(tree, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
        replaced[os.path.normpath(path)] = copy
    with open(patch) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "-d", tree], stdin=handle, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply: {result.stdout.strip()}")
    return replaced
