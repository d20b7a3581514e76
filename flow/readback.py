#!/usr/bin/env python3
# ==========================================================================
# readback.py : hand-off folder list and read-back of its views
# ==========================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("seq_plane", "seq_top")
MODES = ("func_fast", "func_lp", "scan_shift")
CORNERS = ("slow", "typ", "fast")

# Liberty name endings of the kit's cells and SRAMs, and sign-off's corner folders
CELL_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
CONDITIONS = {"slow": "1.08 V, 125 C", "typ": "1.20 V, 25 C", "fast": "1.32 V, -40 C"}
SPEF_SCALE = {"slow": "1.12", "typ": "1.00", "fast": "0.88"}

# GDS layer numbers of the kit's routing layers, with the pin and label
# datatypes and the cell boundary
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
BOUNDARY = (189, 4)

README = "README.txt"


class Fault(Exception):
    pass


# --------------------------------------------------------------------------
# Folder contents
# --------------------------------------------------------------------------
def expected_files():
    """Every delivered file with its description, in the order of the list."""
    files = {}
    for level in LEVELS:
        what = "the top with its four partitions and SRAMs" if level == "seq_top" \
            else "the partition with its two SRAMs"
        files[f"{level}/{level}.gds"] = f"Layout of {what}"
        files[f"{level}/{level}.lef"] = "Abstract with outline, pins, obstructions and supply pins"
        files[f"{level}/{level}.v"] = "Routed netlist"
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.lib"] = f"Timing view, {corner} corner ({CONDITIONS[corner]})"
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.spef"] = \
                f"Parasitics, {corner} corner, capacitance x{SPEF_SCALE[corner]}"
        for mode in MODES:
            for corner in CORNERS:
                files[f"{level}/{level}_{mode}_{corner}.sdc"] = \
                    f"Constraints of {mode}, clock arrivals of the {corner} corner"
    for name in ("seq_plane_north.txt", "seq_top_north.txt", "seq_top_bus.txt"):
        files[f"pins/{name}"] = None
    files["clock_switch_record.txt"] = "Clock switch bench record, every seed"
    files["clock_switch_timed_record.txt"] = "Timed gate-level clock switch record, slow and fast corners"
    return files


def pin_file_title(path):
    for line in path.read_text().splitlines():
        match = re.match(r"#\s+\S+\s+:\s+(.*)$", line)
        if match:
            return f"Pin order, {match.group(1)}"
    raise Fault(f"{path}: no title line")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def cell_revision(cells):
    path = cells / f"sg13g2_stdcell_{CELL_CORNER['slow']}.lib"
    match = re.search(r'revision\s*:\s*"\$Revision:\s*([\d.]+)\s*\$"', path.read_text()[:4000])
    if not match:
        raise Fault(f"{path}: no revision line")
    return match.group(1)


def write_list(folder, cells):
    revision = cell_revision(cells)
    files = expected_files()
    missing = [name for name in files if not (folder / name).is_file()]
    if missing:
        raise Fault(f"{len(missing)} files missing from {folder}: {', '.join(missing[:5])}")
    for path in sorted(p for p in folder.rglob("*") if p.is_file()):
        name = path.relative_to(folder).as_posix()
        if name not in files and name != README:
            path.unlink()
            print(f"readback.py: removed {name}, which is no longer delivered")

    rows = []
    for name, text in files.items():
        path = folder / name
        text = text or pin_file_title(path)
        rows.append((name, str(path.stat().st_size), digest(path), text))
    widths = [max(len(row[i]) for row in rows + [("File", "Bytes", "SHA-256", "Content")]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [
        "Array Operation Sequencer: hand-off views",
        "=" * 41,
        "",
        "This folder holds the views of the partition seq_plane and of the top seq_top,",
        "written by 'make handoff' and read back by 'make handoff-readback'. The",
        "partition is placed four times in the top (u_plane0 to u_plane3) and is",
        "delivered for reference and for the top's timing, where its Liberty view",
        "stands for it.",
        "",
        "Each SDC holds one mode with every reference resolved. Port budgets count",
        "from the mean clock arrival at the level's registers, which differs by",
        "corner, so each mode has one SDC per corner, to be read with that corner's",
        "Liberty and SPEF. The SPEF of each corner is the same extraction with its",
        "capacitance scaled as listed. Cells and SRAMs take the kit's Liberty of the",
        "same corner (cells slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C,",
        "SRAMs the same but fast_1p32V_m55C). The views were made and signed off",
        f"with revision {revision} of the kit's standard cell Liberty, and other",
        "revisions time the block differently. Integration notes are given in",
        "Array Operation Sequencer: Integration.",
        "",
        "The files are listed below, generated by flow/readback.py.",
        "",
        rule, line(("File", "Bytes", "SHA-256", "Content")), rule,
    ]
    text += [line(row) for row in rows]
    text += [rule, ""]
    (folder / README).write_text("\n".join(text))
    print(f"readback.py: wrote {folder / README} ({len(rows)} files)")


def read_list(folder):
    """The files that the folder's list names, each checked against its digest."""
    path = folder / README
    if not path.is_file():
        raise Fault(f"{path} is missing")
    listed = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(\S+)\s+(\d+)\s+([0-9a-f]{64})\s+\S", line)
        if match:
            listed[match.group(1)] = (int(match.group(2)), match.group(3))
    if set(listed) != set(expected_files()):
        gone = sorted(set(expected_files()) - set(listed))
        extra = sorted(set(listed) - set(expected_files()))
        raise Fault(f"{README} does not list the delivered set: missing {gone[:5]}, extra {extra[:5]}")
    faults = []
    for name, (size, sha) in listed.items():
        file = folder / name
        if not file.is_file():
            faults.append(f"{name} is missing")
        elif file.stat().st_size != size or digest(file) != sha:
            faults.append(f"{name} differs from its listed size or digest")
    return faults


# --------------------------------------------------------------------------
# Abstract against layout
# --------------------------------------------------------------------------
def read_lef(path, cell):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (cell, cell), text, re.S | re.M)
    if not macro:
        raise Fault(f"{path}: no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Fault(f"{path}: no SIZE for {cell}")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise Fault(f"{path}: ORIGIN {origin.group(1)} {origin.group(2)} is not at 0 0")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        shapes = []
        layer = None
        ports = "".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.S | re.M))
        for statement in re.finditer(r"\b(LAYER|RECT|POLYGON)\s+([^;]*);", ports):
            kind, values = statement.groups()
            if kind == "LAYER":
                layer = values.split()[0]
            elif kind == "POLYGON":
                raise Fault(f"{path}: pin {pin.group(1)} has a polygon, which the read-back cannot compare")
            else:
                numbers = [round(float(v) * 1000) for v in values.split()]
                if len(numbers) != 4 or layer is None:
                    raise Fault(f"{path}: cannot read a RECT of pin {pin.group(1)}")
                shapes.append((layer, tuple(numbers)))
        if not shapes:
            raise Fault(f"{path}: pin {pin.group(1)} has no shape")
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise Fault(f"{path}: {cell} has no pins")
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins


def check_layout(folder, level):
    import klayout.db as db

    size, pins = read_lef(folder / level / f"{level}.lef", level)
    layout = db.Layout()
    layout.read(str(folder / level / f"{level}.gds"))
    if abs(layout.dbu - 0.001) > 1e-9:
        raise Fault(f"{level}.gds has a database unit of {layout.dbu} um")
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != level:
        raise Fault(f"{level}.gds has top cells {[cell.name for cell in top]}, not {level} alone")
    top = top[0]
    faults = []

    # Outline
    outline = (0, 0, size[0], size[1])
    boundary = layout.find_layer(*BOUNDARY)
    boxes = [shape.bbox() for shape in top.shapes(boundary).each()] if boundary is not None else []
    if len(boxes) != 1 or (boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top) != outline:
        faults.append(f"boundary {[str(box) for box in boxes]} differs from the LEF outline {outline}")
    extent = top.bbox()
    if extent.left < 0 or extent.bottom < 0 or extent.right > size[0] or extent.top > size[1]:
        faults.append(f"layout extent {extent} reaches outside the LEF outline {outline}")

    # Pin shapes and labels, in the top cell alone
    shapes, labels = {}, {}
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                    box = shape.bbox()
                    shapes.setdefault(name, set()).add((box.left, box.bottom, box.right, box.top))
                else:
                    faults.append(f"a pin shape on {name} is not a rectangle")
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    position = shape.text.trans.disp
                    labels.setdefault(shape.text.string, []).append((name, position.x, position.y))

    compared = 0
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            if rect not in shapes.get(layer, set()):
                faults.append(f"pin {name}: LEF shape {layer} {rect} has no pin shape in the GDS")
            compared += 1
        inside = [label for label in labels.get(name, [])
                  if any(layer == label[0] and rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]
                         for layer, rect in pin["shapes"])]
        if not inside:
            faults.append(f"pin {name}: no GDS label on one of its LEF shapes")
    extra = sorted(set(labels) - set(pins))
    if extra:
        faults.append(f"{len(extra)} GDS labels name no LEF pin: {', '.join(extra[:5])}")
    lef_shapes = {(layer, rect) for pin in pins.values() for layer, rect in pin["shapes"]}
    stray = [(layer, rect) for layer, rects in shapes.items() for rect in rects if (layer, rect) not in lef_shapes]
    if stray:
        faults.append(f"{len(stray)} GDS pin shapes belong to no LEF pin, first {stray[0]}")
    summary = f"outline {size[0] / 1000:.2f} x {size[1] / 1000:.2f} um, {len(pins)} pins, {compared} pin shapes"
    return faults, summary, pins


# --------------------------------------------------------------------------
# Timer sessions
# --------------------------------------------------------------------------
def run_timer(args, name, environment):
    work = args.work / name
    work.mkdir(parents=True, exist_ok=True)
    log = work / "timer.log"
    environment = dict(os.environ, READBACK_REPORTS=str(work), **environment)
    try:
        with open(log, "w") as stream:
            status = subprocess.run([args.timer, "-no_init", "-exit", str(ROOT / "flow" / "readback.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, [f"{name}: timer ran past {args.timeout} s"]
    except OSError as error:
        return None, [f"{name}: cannot run the timer: {error}"]
    text = log.read_text(errors="replace")
    faults = []
    if status != 0:
        faults.append(f"{name}: timer exit {status}, see {log}")
    inside = False
    quiet = 0
    for line in text.splitlines():
        if line.startswith("readback quiet: begin"):
            inside = True
            quiet += 1
        elif line.startswith("readback quiet: end"):
            inside = False
        elif re.search(r"\berror\b", line, re.I) or (inside and re.search(r"\bwarning\b", line, re.I)):
            faults.append(f"{name}: {line.strip()}")
    if quiet != 1 or inside:
        faults.append(f"{name}: the delivered file was not read to the end, see {log}")
    results = {}
    for key, value in re.findall(r"^readback: (\S+) (.*)$", text, re.M):
        results.setdefault(key, []).append(value)
    if "end" not in results:
        faults.append(f"{name}: the timer did not finish, see {log}")
    return results, faults


def signoff_wns(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.search(r"\bslack\b", line):
            continue
        match = re.fullmatch(r"\s*(-?\d+\.\d+)\s+slack\s+\((?:MET|VIOLATED)\)\s*", line)
        if not match:
            raise Fault(f"{path}:{number}: cannot read '{line.strip()}'")
        slacks.append(float(match.group(1)))
    if not slacks:
        raise Fault(f"{path}: no slack could be read")
    return min(slacks)


def read_endpoints(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[0] not in ("max", "min"):
            raise Fault(f"{path}:{number}: cannot read '{line}'")
        slacks[(words[0], words[1])] = float(words[2])
    if not slacks:
        raise Fault(f"{path} holds no endpoint")
    return slacks


def compare_endpoints(reference, own):
    """The largest slack difference in ps and the endpoints that only one side times."""
    unmatched = sorted(set(reference) ^ set(own))
    gaps = [abs(own[key] - reference[key]) * 1000 for key in set(reference) & set(own)]
    return max(gaps, default=0.0), len(gaps), unmatched


def libraries(args, folder, level, corner):
    """The kit's Liberty of every cell and SRAM in the level's netlist, then the partition view."""
    netlist = (folder / level / f"{level}.v").read_text()
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s+\(", netlist, re.M))
    found = [args.cells / f"sg13g2_stdcell_{CELL_CORNER[corner]}.lib"]
    for sram in sorted(m for m in masters if m.startswith("RM_IHPSG13_")):
        found.append(args.srams / f"{sram}_{SRAM_CORNER[corner]}.lib")
    for block in LEVELS:
        if block != level and block in masters:
            found.append(folder / block / f"{block}_{corner}.lib")
    missing = [str(path) for path in found if not path.is_file()]
    if missing:
        raise Fault(f"Liberty missing for {level} at {corner}: {', '.join(missing)}")
    return found


def check_sdc_text(path):
    """A stand-alone SDC holds commands and names only. A brace list of names
    that the writer wraps over several lines is read as one statement."""
    faults = []
    pending = ""
    first = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            first = number
            if line.lstrip().startswith("#"):
                continue
            line = line.split("#", 1)[0]
        pending += line + " "
        if pending.count("{") > pending.count("}"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", pending)
        if re.match(r"\s*(source|set|proc|if|foreach|namespace|package)\s", bare) or \
                re.search(r"\$|-reference_pin|\[\s*expr", bare):
            faults.append(f"{path.name}:{first}: not stand-alone: {pending.strip()[:80]}")
        pending = ""
    if pending:
        faults.append(f"{path.name}:{first}: unbalanced braces to the end of the file")
    return faults


# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------
def check(args):
    folder = args.folder
    runs = {}
    for item in args.run:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            raise Fault(f"--run {item}: expected LEVEL=FOLDER with LEVEL one of {', '.join(LEVELS)}")
        runs[level] = Path(path)
    faults = read_list(folder)
    print(f"list        {len(expected_files())} files listed, {len(faults)} missing or changed")

    lef_pins = {}
    for level in LEVELS:
        level_faults, summary, lef_pins[level] = check_layout(folder, level)
        faults += [f"{level} layout: {fault}" for fault in level_faults]
        print(f"layout      {level}: {summary}, {len(level_faults)} faults")

    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                faults += check_sdc_text(folder / level / f"{level}_{mode}_{corner}.sdc")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level in LEVELS:
            for corner in CORNERS:
                name = f"{level}_{corner}_liberty"
                jobs[name] = pool.submit(run_timer, args, name, {
                    "READBACK_TASK": "liberty", "READBACK_LEVEL": level,
                    "READBACK_VIEW": str(folder / level / f"{level}_{corner}.lib")})
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    name = f"{level}_{mode}_{corner}"
                    try:
                        found = libraries(args, folder, level, corner)
                    except (Fault, OSError) as error:
                        faults.append(f"{name}: {error}")
                        continue
                    jobs[name] = pool.submit(run_timer, args, name, {
                        "READBACK_TASK": "timing", "READBACK_LEVEL": level,
                        "READBACK_LIBS": " ".join(str(p) for p in found),
                        "READBACK_NETLIST": str(folder / level / f"{level}.v"),
                        "READBACK_SPEF": str(folder / level / f"{level}_{corner}.spef"),
                        "READBACK_SDC": str(folder / level / f"{level}_{mode}_{corner}.sdc")})

    for level in LEVELS:
        signals = {name for name, pin in lef_pins[level].items() if pin["use"] not in ("POWER", "GROUND")}
        for corner in CORNERS:
            name = f"{level}_{corner}_liberty"
            results, job_faults = jobs[name].result()
            faults += job_faults
            if results is None:
                continue
            view = set(results.get("pin", []))
            bits = {pin for pin in view if not any(other.startswith(pin + "[") for other in view)}
            if bits != signals:
                faults.append(f"{name}: pins differ from the LEF: {sorted(bits ^ signals)[:5]}")
            print(f"liberty     {level}_{corner}.lib: {len(bits)} pins, {len(job_faults)} faults")

    print()
    print(f"{'Level':<10} {'Mode':<11} {'Corner':<7} {'Check':<6} {'Read-back':>10} {'Sign-off':>10} "
          f"{'Gap ps':>7}  Result")
    table = []
    endpoints = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                if name not in jobs:
                    continue
                results, job_faults = jobs[name].result()
                faults += job_faults
                if results is None:
                    continue
                for key in ("unannotated", "partially_unannotated"):
                    counts = results.get(key, [])
                    if len(counts) != 1 or counts[0] != "0":
                        faults.append(f"{name}: {key} drivers {counts or 'not reported'}")
                if args.reference:
                    try:
                        gap, count, unmatched = compare_endpoints(
                            read_endpoints(args.reference / name / "endpoints.txt"),
                            read_endpoints(args.work / name / "endpoints.txt"))
                    except Fault as error:
                        faults.append(f"{name} endpoints: {error}")
                    else:
                        endpoints.append(f"{name:<27} {count:>6} {gap:>8.2f}  {len(unmatched)}")
                        if gap > args.endpoint_ps or unmatched:
                            faults.append(f"{name}: endpoint slack {gap:.2f} ps from the project's "
                                          f"constraints, {len(unmatched)} endpoints timed on one side only")
                folder_name = f"{runs.get(level, args.signoff / level)}/timing/{mode}/{CELL_CORNER[corner]}"
                for check_name, key, report in (("setup", "setup_wns", "setup.rpt"),
                                                ("hold", "hold_wns", "hold.rpt")):
                    try:
                        reference = signoff_wns(Path(folder_name) / report)
                    except Fault as error:
                        faults.append(f"{name} {check_name}: {error}")
                        continue
                    if len(results.get(key, [])) != 1:
                        faults.append(f"{name} {check_name}: the timer gave no worst slack")
                        continue
                    value = float(results[key][0])
                    gap = abs(value - reference) * 1000
                    passed = gap <= args.tolerance_ps
                    if not passed:
                        faults.append(f"{name} {check_name}: {value:+.4f} ns against sign-off's "
                                      f"{reference:+.4f} ns, {gap:.1f} ps apart")
                    line = (f"{level:<10} {mode:<11} {corner:<7} {check_name:<6} {value:>+10.4f} "
                            f"{reference:>+10.4f} {gap:>7.1f}  {'pass' if passed else 'FAIL'}")
                    table.append(line)
                    print(line)
    if args.reference:
        print()
        print(f"{'Session':<27} {'Ends':>6} {'Gap ps':>8}  One side only")
        for line in endpoints:
            print(line)
    (args.work / "readback.txt").write_text("\n".join(table + [""] + endpoints) + "\n")

    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(f"readback.py: {len(faults)} faults in {folder}")
    print(f"readback.py: {folder} read back, every figure within {args.tolerance_ps:g} ps of sign-off")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="write the folder's README with every file")
    listing.add_argument("folder", type=Path)
    listing.add_argument("--cells", type=Path, required=True, help="folder of the cell Liberty the views were made with")
    reading = commands.add_parser("check", help="read the folder back")
    reading.add_argument("folder", type=Path)
    reading.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of both levels")
    reading.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                         help="sign-off's output folder of one level, where it is not named after the level")
    reading.add_argument("--cells", type=Path, required=True, help="folder of the kit's cell Liberty")
    reading.add_argument("--srams", type=Path, required=True, help="folder of the kit's SRAM Liberty")
    reading.add_argument("--work", type=Path, required=True)
    reading.add_argument("--timer", default="sta")
    reading.add_argument("--jobs", type=int, default=4)
    reading.add_argument("--timeout", type=int, default=900)
    reading.add_argument("--tolerance-ps", type=float, default=10.0)
    reading.add_argument("--reference", type=Path,
                         help="folder of the endpoint slacks under the project's constraints, by session")
    reading.add_argument("--endpoint-ps", type=float, default=0.5,
                         help="largest endpoint slack difference from the project's constraints")
    args = parser.parse_args()

    try:
        if args.command == "list":
            write_list(args.folder, args.cells)
        else:
            args.work.mkdir(parents=True, exist_ok=True)
            check(args)
    except (Fault, OSError) as error:
        sys.exit(f"readback.py: {error}")


if __name__ == "__main__":
    main()
