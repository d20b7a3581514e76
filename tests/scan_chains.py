#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain lengths for the scan shift simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = {"seq_plane": 4, "seq_top": 8}

# Top chains 0 to 3 pass through the same chain of every partition in turn
PARTITION_CHAINS = 4
PARTITION_COPIES = 4

# The chain is named by its scan_in port; the stitch counts its own chains
# from 0, so at the top its chain 0 is scan_in[4]
HEADING = re.compile(r"#\s*chain\s+\d+:\s*scan_in\[(\d+)\]\s")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)


class Fault(Exception):
    pass


def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            match = HEADING.match(text)
            if not match:
                raise Fault(f"{path}:{number}: unparsed heading: {text}")
            current = int(match.group(1))
            if current in chains:
                raise Fault(f"{path}:{number}: chain {current} appears twice")
            chains[current] = []
            continue
        if current is None:
            raise Fault(f"{path}:{number}: flop before the first chain heading")
        if len(text.split()) != 1:
            raise Fault(f"{path}:{number}: unparsed line: {text}")
        chains[current].append(text.replace("\\", ""))
    return chains


def scan_instances(path, module):
    """Instances of one module that have a scan data pin."""
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    body = None
    for index, (start, name) in enumerate(starts):
        if name == module:
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
    if body is None:
        raise Fault(f"{path}: no module {module}")
    found = set()
    for statement in body.split(";"):
        if ".SCD(" not in statement:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Fault(f"{path}: unparsed instance: {statement.strip()[:80]}")
        found.add(match.group(2).lstrip("\\").strip())
    return found


def check_level(label, chain_path, netlist, module, count, optional, report):
    chains = read_chain_file(chain_path)
    faults = 0
    required = set(range(count)) - set(optional)
    if not required <= set(chains) <= set(range(count)):
        report(False, f"{label} chains", f"{sorted(chains)} in {chain_path}, expected {sorted(required)}"
               + (f" and optionally {sorted(optional)}" if optional else ""))
        raise Fault(f"{chain_path}: wrong set of chains")
    report(True, f"{label} chains", f"{len(chains)} chains in {chain_path}")

    listed = [name for chain in chains.values() for name in chain]
    repeated = len(listed) - len(set(listed))
    faults += report(repeated == 0, f"{label} repeats", f"{repeated} flops listed twice")
    empty = sorted(chain for chain in required if not chains[chain])
    faults += report(not empty, f"{label} empty chains", f"{empty}")

    cells = scan_instances(netlist, module)
    missing = sorted(set(listed) - cells)
    unlisted = sorted(cells - set(listed))
    faults += report(not missing, f"{label} listed flops", f"{len(missing)} of {len(listed)} not scan cells of {netlist}"
                     + (f", first {missing[0]}" if missing else ""))
    faults += report(not unlisted, f"{label} netlist flops", f"{len(unlisted)} of {len(cells)} scan cells on no chain"
                     + (f", first {unlisted[0]}" if unlisted else ""))
    return {chain: len(chains.get(chain, [])) for chain in range(count)}, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--chains", required=True, help="chain order file of the level")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--partition-chains", help="chain order file of seq_plane (seq_top only)")
    parser.add_argument("--partition-netlist", help="stitched netlist of seq_plane (seq_top only)")
    parser.add_argument("--out", required=True, help="plusargs with the expected lengths")
    options = parser.parse_args()

    faults = 0

    def report(passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        return 0 if passed else 1

    try:
        for path in [options.chains, options.netlist, options.partition_chains, options.partition_netlist]:
            if path is not None and not Path(path).is_file():
                raise Fault(f"missing file {path}")
        # The partition chains may hold no flop of the top's own
        optional = range(PARTITION_CHAINS) if options.level == "seq_top" else []
        lengths, faults = check_level(options.level, options.chains, options.netlist, options.level,
                                      CHAINS[options.level], optional, report)
        if options.level == "seq_top":
            if not options.partition_chains or not options.partition_netlist:
                raise Fault("seq_top needs --partition-chains and --partition-netlist")
            inner, inner_faults = check_level("seq_plane", options.partition_chains, options.partition_netlist,
                                              "seq_plane", PARTITION_CHAINS, [], report)
            faults += inner_faults
            for chain in range(PARTITION_CHAINS):
                lengths[chain] += PARTITION_COPIES * inner[chain]
    except (Fault, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    Path(options.out).write_text("".join(f"+length{chain}={lengths[chain]}\n" for chain in sorted(lengths)))
    for chain in sorted(lengths):
        print(f"chain {chain}: {lengths[chain]} flops expected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
