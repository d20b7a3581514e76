#!/usr/bin/env python3
# ==========================================================================
# check_scan.py : scan chains traced through a layout's DEF
# ==========================================================================

import os
import re
import sys
from pathlib import Path

from check_floorplan import Fault, Layout, read_def, read_lef_cells, read_settings

ROOT = Path(__file__).resolve().parent.parent

# Cells that a repair may put on a chain link without breaking it: buffers
# and delay cells, and inverters in pairs
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DIODE = re.compile(r"sg13g2_antennanp$")

# Chains of one clock may differ by one flop, and one more where a
# synchronizer pair could not be split
BALANCE = 2


def behind(layout, net, seen):
    """Loads behind a net through buffers, delay cells and inverters, each with
    the number of inversions on the way; diodes are left out."""
    found, nets = [], [(net, 0)]
    while nets:
        current, inversions = nets.pop()
        if current in seen:
            raise Fault(f"net {current} is reached twice")
        seen.add(current)
        for inst, pin in layout.design["nets"].get(current, []):
            if inst == "PIN":
                found.append(("PIN", pin, inversions))
                continue
            master = layout.design["components"][inst]["master"]
            if DIODE.match(master):
                continue
            if PASS_THROUGH.match(master) and pin == "A":
                after, step = layout.pin_net.get((inst, "X")), 0
            elif INVERTER.match(master) and pin == "A":
                after, step = layout.pin_net.get((inst, "Y")), 1
            else:
                found.append((inst, pin, inversions))
                continue
            if after is not None:
                nets.append((after, inversions + step))
    return found


def upright(found):
    """Fails on a load that is reached through an odd number of inverters."""
    for inst, pin, inversions in found:
        if inversions % 2:
            raise Fault(f"{inst}/{pin} is reached through {inversions} inverters")
    return [(inst, pin) for inst, pin, inversions in found]


def successors(layout, net, outputs, seen):
    """Scan inputs and scan output ports behind a net."""
    chain = [(inst, pin, inversions) for inst, pin, inversions in behind(layout, net, seen)
             if pin == "SCD" or (inst == "PIN" and pin in outputs)]
    return upright(chain)


def link_ends(layout, net):
    """Inputs and output ports behind a net."""
    ends = [(inst, pin, inversions) for inst, pin, inversions in behind(layout, net, set())
            if (inst == "PIN" and layout.design["pins"].get(pin, {}).get("direction") == "OUTPUT")
            or (inst != "PIN" and layout.cells[layout.design["components"][inst]["master"]]["pins"]
                .get(pin, "INPUT") == "INPUT")]
    return upright(ends)


def read_chain_file(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        if line.startswith("# chain"):
            current = []
            chains.append(current)
        elif line.strip():
            if current is None:
                raise Fault(f"{path}: flop before the first chain heading")
            current.append(line.strip())
    return chains


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: check_scan.py LEVEL DEF [CHAIN_FILE]")
    level, def_path = sys.argv[1], Path(sys.argv[2])
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"))
    sram = Path(os.environ.get("SRAM_DIR", Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"))
    failed = 0

    def result(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        failed += 0 if passed else 1

    try:
        settings = read_settings(ROOT / "flow" / level / "settings.tcl")
        lefs = [platform / "lef" / "sg13g2_stdcell.lef"]
        lefs += [sram / "lef" / f"{cell}.lef" for cell in settings["MACRO_CELLS"]]
        for cell in settings.get("PARTITION_CELL", []):
            lefs.append(def_path.resolve().parent.parent / cell / f"{cell}.lef")
        layout = Layout(read_def(def_path), read_lef_cells(lefs))
        components = layout.design["components"]
        twins = set(settings["SCAN_MAP"][1::2])
        flops = {name for name, component in components.items() if component["master"] in twins}
        chain_ports = settings["SCAN_CHAINS"]

        # ------------------------------------------------------------------
        # Trace each chain from its input port
        # ------------------------------------------------------------------
        outputs = set(chain_ports[1::3])
        traced, faults, seen = [], [], set()
        for index in range(0, len(chain_ports), 3):
            scan_in, scan_out, clock = chain_ports[index:index + 3]
            net = layout.pin_net.get(("PIN", scan_in))
            order = []
            while True:
                if net is None:
                    faults.append(f"{scan_in}: chain open after {len(order)} flops")
                    break
                found = successors(layout, net, outputs, seen)
                if len(found) != 1:
                    faults.append(f"{scan_in}: {len(found)} successors after {len(order)} flops "
                                  f"({', '.join(f'{i}/{p}' for i, p in found[:4])})")
                    break
                inst, pin = found[0]
                if inst == "PIN":
                    if pin != scan_out:
                        faults.append(f"{scan_in}: ends at {pin}, not {scan_out}")
                    break
                if inst not in flops:
                    faults.append(f"{scan_in}: SCD of {inst}, which is no scan flop")
                    break
                order.append(inst)
                net = layout.pin_net.get((inst, "Q"))
            traced.append((scan_in, scan_out, clock, order))

        for fault in faults:
            print(f"      {fault}")
        chains_closed = not faults
        faults, traced_through = [], []
        result("chains closed", chains_closed,
               f"{len(traced)} chains, {sum(len(chain[3]) for chain in traced)} flops traced")

        # ------------------------------------------------------------------
        # Chains through the partitions, wired in the RTL
        # ------------------------------------------------------------------
        partitions = settings.get("PARTITIONS", [])
        for chain in settings.get("PARTITION_CHAINS", []):
            stops = [(partition, f"scan_in[{chain}]") for partition in partitions]
            stops.append(("PIN", f"scan_out[{chain}]"))
            net = layout.pin_net.get(("PIN", f"scan_in[{chain}]"))
            reached = []
            for stop in stops:
                found = link_ends(layout, net) if net is not None else []
                if found != [stop]:
                    faults.append(f"scan_in[{chain}]: reaches {found[:4]} after {reached or 'the port'}, "
                                  f"not {stop[0]}/{stop[1]}")
                    break
                reached.append(stop[0])
                net = layout.pin_net.get((stop[0], f"scan_out[{chain}]"))
            else:
                traced_through.append(chain)
        for fault in faults:
            print(f"      {fault}")
        if "PARTITION_CHAINS" in settings:
            result("partition chains", not faults,
                   f"{len(traced_through)} chains through {', '.join(partitions)}")

        # ------------------------------------------------------------------
        # Every scan flop on exactly one chain
        # ------------------------------------------------------------------
        on_chains = [name for chain in traced for name in chain[3]]
        repeated = sorted({name for name in on_chains if on_chains.count(name) > 1}) if \
            len(on_chains) != len(set(on_chains)) else []
        missing = sorted(flops - set(on_chains))
        result("coverage", not repeated and not missing,
               f"{len(flops)} scan flops, {len(missing)} on no chain, {len(repeated)} on two"
               f"{': ' + (missing + repeated)[0] if missing or repeated else ''}")

        # ------------------------------------------------------------------
        # Balance within each clock
        # ------------------------------------------------------------------
        lengths = {}
        for scan_in, scan_out, clock, order in traced:
            lengths.setdefault(clock, []).append(len(order))
        spread = {clock: max(values) - min(values) for clock, values in lengths.items()}
        result("balance", all(value <= BALANCE for value in spread.values()),
               ", ".join(f"{clock}: {'/'.join(map(str, lengths[clock]))}" for clock in lengths))

        # ------------------------------------------------------------------
        # Synchronizers
        # ------------------------------------------------------------------
        stages = settings.get("SCAN_SYNC_STAGES", [])
        sync_faults = []
        for at in range(0, len(stages), 2):
            first_pattern, second_pattern = (re.compile(p.replace("*", ".*")) for p in stages[at:at + 2])
            first = [name for name in components if first_pattern.fullmatch(name)]
            second = [name for name in components if second_pattern.fullmatch(name)]
            if len(first) != 1 or len(second) != 1:
                sync_faults.append(f"{stages[at]} and {stages[at + 1]} match {len(first)} and {len(second)} cells")
                continue
            net = layout.pin_net.get((first[0], "Q"))
            loads = [(inst, pin) for inst, pin in layout.design["nets"].get(net, [])
                     if (inst, pin) != (first[0], "Q")]
            if not loads or any(inst != second[0] for inst, pin in loads):
                sync_faults.append(f"{first[0]} feeds {', '.join(f'{i}/{p}' for i, p in loads[:4])}")
            for scan_in, scan_out, clock, order in traced:
                if order and order[-1] == first[0]:
                    sync_faults.append(f"{scan_in} ends on the first stage {first[0]}")
        result("synchronizers", not sync_faults,
               "; ".join(sync_faults) if sync_faults else f"{len(stages) // 2} first stages feed their second alone")

        # ------------------------------------------------------------------
        # Written order
        # ------------------------------------------------------------------
        if len(sys.argv) == 4:
            written = read_chain_file(sys.argv[3])
            same = [chain[3] for chain in traced] == written
            result("chain file", same,
                   f"{sys.argv[3]} {'matches' if same else 'differs from'} the traced order")
    except (Fault, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {'input':<24} {type(error).__name__}: {error}")
        sys.exit(1)

    if failed:
        sys.exit(f"check_scan.py: {level}: {failed} checks failed")
    print(f"check_scan.py: {level}: all checks passed")


if __name__ == "__main__":
    main()
