#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
PASS_THROUGH = {"BUF": False, "HB": False, "INV": True, "CKINV": True}   # cell name prefix, inverts
FIRST_SYNC_STAGE = re.compile(r"sync_q(_reg)?\[0\]")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of the components, and the pins on each net."""
    text = Path(path).read_text()
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        masters[plain(match.group(1))] = match.group(2)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        connections = head.group(2).split("+", 1)[0]
        nets[plain(head.group(1))] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return masters, nets


def read_chains(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains[int(chain)].append((int(position), plain(name)))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


class Netlist:
    def __init__(self, masters, nets):
        self.masters = masters
        self.nets = nets
        self.pins = defaultdict(dict)
        for net, connections in nets.items():
            for inst, pin in connections:
                self.pins[inst][pin] = net

    def kind(self, inst):
        master = self.masters.get(inst, "")
        for prefix, inverts in PASS_THROUGH.items():
            if master.startswith(prefix):
                return inverts
        return None

    def reach(self, net, wanted):
        """Follows buffers and inverters from net to the first load that wanted
        accepts. Returns (inst, pin, inversions) or None."""
        seen = set()
        front = [(net, 0)]
        while front:
            net, inversions = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if wanted(inst, pin):
                    return inst, pin, inversions
                inverts = self.kind(inst)
                if inverts is not None and pin == "A" and "Y" in self.pins[inst]:
                    front.append((self.pins[inst]["Y"], inversions + int(inverts)))
        return None

    def loads_behind(self, net, wanted_pin):
        """Every instance whose wanted_pin lies behind net, through buffers and inverters."""
        found, seen, front = set(), set(), [net]
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if pin == wanted_pin:
                    found.add(inst)
                elif self.kind(inst) is not None and pin == "A" and "Y" in self.pins[inst]:
                    front.append(self.pins[inst]["Y"])
        return found


def main():
    root = Path(__file__).resolve().parents[1]
    parser = argparse.ArgumentParser(description="Traces the scan chains of a tile's DEF against the chain file.")
    parser.add_argument("--def", dest="def_file", default=root / "build/fvs_tile/final.def")
    parser.add_argument("--chains", default=root / "build/fvs_tile/scan_chains.txt")
    parser.add_argument("--count", type=int, default=4, help="chains expected")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    netlist = Netlist(masters, nets)
    chains = read_chains(args.chains)
    results = []

    def record(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    # COVERAGE
    flops = {inst for inst, master in masters.items() if SCAN_FLOP.match(master)}
    listed = [name for names in chains.values() for name in names]
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    twice = len(listed) - len(set(listed))
    record("chain count", sorted(chains) == list(range(args.count)), f"{len(chains)} chains, {args.count} expected")
    record("every scan flop once", not missing and not unknown and not twice,
           f"{len(flops)} scan flops, {len(listed)} listed"
           + (f"; not listed: {' '.join(missing[:4])}" if missing else "")
           + (f"; not scan flops: {' '.join(unknown[:4])}" if unknown else "")
           + (f"; {twice} listed twice" if twice else ""))
    lengths = [len(names) for names in chains.values()]
    record("balanced", bool(lengths) and max(lengths) - min(lengths) <= 1, f"lengths {' '.join(map(str, lengths))}")
    plain_flops = sorted(inst for inst, master in masters.items() if master.startswith("DFF"))
    record("no plain flops", not plain_flops, f"{len(plain_flops)} left" + (f": {' '.join(plain_flops[:4])}" if plain_flops else ""))

    # TRACE
    for chain, names in sorted(chains.items()):
        net = next((net for net, connections in nets.items() if ("PIN", f"scan_in[{chain}]") in connections), None)
        broken = None if net else "scan_in has no net"
        for position, name in enumerate(names):
            if broken:
                break
            found = netlist.reach(net, lambda inst, pin, name=name: inst == name and pin == "SI")
            if not found:
                broken = f"SI of {name} (position {position}) is not reached"
                break
            # The chain file counts on the flops' own inversion alone.
            if found[2] % 2:
                broken = f"an odd number of inverters ahead of {name} (position {position})"
                break
            net = netlist.pins[name].get("QN")
            if net is None:
                broken = f"QN of {name} drives nothing"
        if not broken:
            found = netlist.reach(net, lambda inst, pin: inst == "PIN" and pin == f"scan_out[{chain}]")
            if not found:
                broken = "scan_out is not reached from the last flop"
            elif found[2] % 2:
                broken = "an odd number of inverters ahead of scan_out"
        last = names[-1] if names else ""
        if not broken and FIRST_SYNC_STAGE.search(last):
            broken = f"ends on a synchronizer's first stage, {last}"
        record(f"chain {chain}", not broken, broken or f"{len(names)} flops from scan_in[{chain}] to scan_out[{chain}]")

    # SCAN ENABLE
    enable = next((net for net, connections in nets.items() if ("PIN", "scan_en") in connections), None)
    unreached = sorted(flops - (netlist.loads_behind(enable, "SE") if enable else set()))
    loads = max((len(connections) - 1 for net, connections in nets.items()
                 if any(pin == "SE" for _, pin in connections)), default=0)
    record("scan enable", not unreached and loads <= 64,
           f"{len(flops) - len(unreached)} of {len(flops)} SE pins behind scan_en, at most {loads} loads a net"
           + (f"; unreached: {' '.join(unreached[:4])}" if unreached else ""))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
