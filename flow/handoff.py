#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("FF", "TT", "SS")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)

    def child(self, kind):
        return next((child for child in self.children if child.kind == kind), None)


LIBERTY_ITEM = re.compile(
    r'(?P<group>\w+)\s*\((?P<group_name>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<simple>\w+)\s*:\s*(?P<value>[^;]*);'
    r'|(?P<complex>\w+)\s*\((?P<arguments>[^)]*)\)\s*;')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", path)
    stack = [root]
    position = 0
    for match in LIBERTY_ITEM.finditer(text):
        if text[position:match.start()].strip():
            raise ValueError(f"{path}: cannot read '{text[position:match.start()].strip()[:60]}'")
        position = match.end()
        if match["group"]:
            group = Group(match["group"], match["group_name"].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match["close"]:
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        elif match["simple"]:
            stack[-1].attributes[match["simple"]] = match["value"].strip().strip('"')
        else:
            stack[-1].attributes[match["complex"]] = match["arguments"].strip()
    if text[position:].strip() or len(stack) != 1:
        raise ValueError(f"{path}: ends inside a group")
    return root


def first_value(table):
    if table is None:
        raise ValueError("an arc has no table")
    values = table.attributes.get("values", "")
    number = re.match(r'\s*"\s*([-0-9.eE+]+)', values)
    if not number:
        raise ValueError(f"table {table.kind} has no values")
    return float(number.group(1))


# late clock-to-output and setup at the first point of each table, by pin
def arcs(path, cell_name):
    library = read_liberty(path).child("library")
    if library is None:
        raise ValueError(f"{path}: no library group")
    cell = next((cell for cell in library.walk("cell") if cell.name == cell_name), None)
    if cell is None:
        raise ValueError(f"{path}: no cell {cell_name}")
    clock_to_output = {}
    setup = {}
    for pin in cell.walk("pin"):
        for timing in pin.walk("timing"):
            kind = timing.attributes.get("timing_type")
            # early arcs carry an sdf_cond in these models
            if kind == "rising_edge" and "sdf_cond" not in timing.attributes:
                clock_to_output[pin.name] = first_value(timing.child("cell_rise"))
            elif kind == "setup_rising":
                setup[pin.name] = first_value(timing.child("rise_constraint"))
    return library.name, clock_to_output, setup


def check_corners(level, libraries):
    faults = []
    lines = []
    clock_to_output = {}
    setup = {}
    for corner in CORNERS:
        name, clock_to_output[corner], setup[corner] = arcs(libraries[corner], level)
        if name != f"{level}_{corner}":
            faults.append(f"the {corner} model {libraries[corner]} holds library {name}")
        if not clock_to_output[corner]:
            faults.append(f"{libraries[corner]} has no clock-to-output arc")
        if not setup[corner]:
            faults.append(f"{libraries[corner]} has no setup arc")
    if faults:
        return lines, faults

    # a model written with another corner's libraries shows up as clock-to-output out of order
    pins = sorted(set.intersection(*(set(clock_to_output[corner]) for corner in CORNERS)))
    if len(pins) != len(clock_to_output["SS"]):
        faults.append(f"{level}: the corners have different clock-to-output arcs")
    if not setup["FF"].keys() == setup["TT"].keys() == setup["SS"].keys():
        faults.append(f"{level}: the corners have different setup arcs")
    for pin in pins:
        delays = [clock_to_output[corner][pin] for corner in CORNERS]
        if not delays[0] < delays[1] < delays[2]:
            faults.append(f"{level} clk->{pin}: FF {delays[0]}, TT {delays[1]}, SS {delays[2]} ps, not rising toward SS")

    slowest_output = max(pins, key=lambda pin: clock_to_output["SS"][pin])
    slowest_input = max(setup["SS"], key=lambda pin: setup["SS"][pin])
    lines.append(f"clock-to-output {level} clk->{slowest_output} (late rise, first table point): " +
                 ", ".join(f"{corner} {clock_to_output[corner][slowest_output]:.2f}" for corner in reversed(CORNERS)) + " ps")
    lines.append(f"setup {level} {slowest_input} to clk (rise, first table point): " +
                 ", ".join(f"{corner} {setup[corner][slowest_input]:.2f}" for corner in reversed(CORNERS)) + " ps")
    return lines, faults


def tree_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
    if not changes:
        return commit, "clean"
    paths = " ".join(line[3:] for line in changes)
    return commit, f"uncommitted changes in {len(changes)} paths at build time: {paths}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--notes", action="append", default=[], help="a file of notes, one a line")
    parser.add_argument("--optional", action="append", default=[], help="FOLDER=PATTERN, none matching is allowed")
    parser.add_argument("files", nargs="+", help="DESTINATION=SOURCE")
    options = parser.parse_args()

    part = options.out.rstrip("/") + ".part"
    shutil.rmtree(part, ignore_errors=True)
    faults = []
    copied = []

    # every view must exist and hold something
    pairs = [item.split("=", 1) for item in options.files]
    for folder, pattern in (item.split("=", 1) for item in options.optional):
        matches = sorted(glob.glob(pattern))
        print(f"handoff: {len(matches)} files match {pattern}")
        pairs += [(os.path.join(folder, os.path.basename(path)), path) for path in matches]
    sources = dict(pairs)
    for destination, source in pairs:
        if not os.path.isfile(source):
            faults.append(f"{source} is missing")
        elif os.path.getsize(source) == 0:
            faults.append(f"{source} is empty")
        else:
            target = os.path.join(part, destination)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            copied.append(destination)

    notes = list(options.note)
    for path in options.notes:
        try:
            with open(path) as handle:
                notes += [line for line in handle.read().splitlines() if line.strip()]
        except OSError as error:
            faults.append(f"cannot read the notes in {path}: {error.strerror}")

    # timing models of each level in corner order
    if not faults:
        for level in options.level:
            libraries = {corner: sources.get(f"lib/{level}_{corner}.lib") for corner in CORNERS}
            try:
                if None in libraries.values():
                    raise ValueError(f"{level} has no Liberty file of every corner")
                lines, level_faults = check_corners(level, libraries)
            except (OSError, ValueError) as error:
                lines, level_faults = [], [str(error)]
            notes += lines
            faults += level_faults

    if faults:
        for fault in faults:
            print(f"handoff: {fault}")
        print(f"handoff: {len(faults)} faults, nothing handed off")
        shutil.rmtree(part, ignore_errors=True)
        return 1

    commit, state = tree_state()
    with open(os.path.join(part, "MANIFEST.txt"), "w") as manifest:
        manifest.write(f"commit: {commit}\n")
        manifest.write(f"tree: {state}\n")
        for note in notes:
            manifest.write(f"note: {note}\n")
        manifest.write("\npath\tbytes\tsha256\n")
        for destination in sorted(copied):
            path = os.path.join(part, destination)
            manifest.write(f"{destination}\t{os.path.getsize(path)}\t{sha256(path)}\n")
    shutil.rmtree(options.out, ignore_errors=True)
    os.rename(part, options.out)
    print(f"handoff: {len(copied)} files in {options.out}, see {options.out}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
