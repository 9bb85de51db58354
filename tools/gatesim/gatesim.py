#!/usr/bin/env python3
import argparse
import datetime
import functools
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HARNESS = ROOT / "tb" / "gate"
SRAM_MODEL = ROOT / "tb" / "fakeram_256x128.sv"
POPPY = os.environ.get("POPPY", "poppy")
THREADS = 3
SEED = 1
MAX_FLOPS = 32768
TILE_CHAINS = 4
TOP_CHAINS = 6

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


# NETLISTS AND CHAIN FILES

class Netlist:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        if not self.path.exists():
            raise SystemExit("gatesim: no netlist at %s" % self.path)
        self.text = self.path.read_text()
        self.instances = INSTANCE.findall(self.text)

    def summary(self):
        stamp = datetime.datetime.fromtimestamp(self.path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
        cells = [cell for cell, _ in self.instances if not PHYSICAL_ONLY.match(cell)]
        flops = [cell for cell in cells if re.match(r"(S?DFF|SDF)", cell)]
        return "%s of %s, %d cells without fill and taps, %d flops" % (self.path, stamp, len(cells), len(flops))

    def instances_of(self, module):
        return [plain(name) for cell, name in self.instances if cell == module]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\%s " % name


def read_chains(path):
    if not pathlib.Path(path).exists():
        raise SystemExit("gatesim: no chain file at %s" % path)
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, name = line.split(None, 2)
        chains.setdefault(int(chain), []).append((int(position), name.strip().replace("\\", "")))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def tile_order(names):
    def index(name):
        found = re.search(r"\[(\d+)\]", name)
        return int(found.group(1)) if found else 0
    return sorted(names, key=index)


# NETLIST EDITS FOR THE SELF-TESTS

def instance_span(text, name):
    for written in (re.escape("\\" + name) + r"\s", re.escape(name) + r"\s"):
        found = re.search(r"^\s+\S+\s+" + written + r"*\(", text, re.M)
        if found:
            return found.start(), text.index(");", found.end()) + 2
    raise SystemExit("gatesim: no instance %s in the netlist" % name)


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end])
    if not found:
        raise SystemExit("gatesim: %s has no pin %s" % (name, pin))
    return found.group(1)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\.%s\(([^()]*)\)" % pin, lambda _: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise SystemExit("gatesim: %s has no pin %s" % (name, pin))
    return text[:start] + block + text[end:]


@functools.lru_cache(maxsize=4)
def instances_in(text):
    return INSTANCE.findall(text)


@functools.lru_cache(maxsize=4)
def read_netlist(path):
    return pathlib.Path(path).read_text()


def first_instance(text, pattern):
    for _, name in instances_in(text):
        if re.search(pattern, plain(name)):
            return plain(name)
    raise SystemExit("gatesim: no instance matches %s" % pattern)


# SIMULATION

class Result:
    def __init__(self, name, code, log, seconds):
        self.name = name
        self.code = code
        self.log = log
        self.text = log.read_text(errors="replace")
        self.seconds = seconds

    def passed(self, marker):
        return self.code == 0 and re.search(marker, self.text, re.M) is not None

    def lines(self, pattern):
        return [line for line in self.text.splitlines() if re.search(pattern, line)]


def cell_models(build):
    listing = build / "cells" / "cells.f"
    if not listing.exists():
        subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("cells.py")), "--out",
                        str(build / "cells")], check=True, stdout=subprocess.DEVNULL)
    return [line for line in listing.read_text().splitlines() if line]


def simulate(build, folder, name, top, sources, plusargs=(), include=None):
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / (name + ".f")
    lines = ["-nospecify"]
    if include:
        lines.append("+incdir+%s" % include)
    lines += cell_models(build) + [str(SRAM_MODEL)] + [str(source) for source in sources]
    listing.write_text("\n".join(lines) + "\n")
    log = folder / (name + ".log")
    command = [POPPY, "sim", "-f", str(listing), "--top", top, "--seed", str(SEED), "--threads", str(THREADS)]
    started = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(command + list(plusargs), stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    return Result(name, done.returncode, log, time.time() - started)


# SCAN SHIFT

def write_probes(path, chains, count):
    # chains maps a chain to its flops' full paths in chain order, or to None
    # where the order is not known. Each chain's state is copied whole, since
    # a bit at a time would wake its checker once for every flop.
    lines = ["// Generated by tools/gatesim/gatesim.py from the scan chain files; not edited by hand."]
    probed = "".join("1" if chains.get(chain) else "0" for chain in reversed(range(count)))
    lines.append("assign probed = %d'b%s;" % (count, probed))
    for chain, paths in sorted(chains.items()):
        if not paths:
            continue
        if len(paths) > MAX_FLOPS:
            raise SystemExit("gatesim: chain %d has %d flops, more than the harness takes" % (chain, len(paths)))
        lines += ["", "always @(negedge clk) begin : g_sample_%d" % chain,
                  "  logic [%d:0] sample;" % (MAX_FLOPS - 1),
                  "  if (sampling[%d]) begin" % chain,
                  "    sample = '0;"]
        for position, flop in enumerate(paths):
            lines.append("    sample[%d] = %s.QN;" % (position, flop))
        lines += ["    chain_state[%d] = sample;" % chain, "  end", "end"]
    path.write_text("\n".join(lines) + "\n")


def scan_tile(build, tile, chain_file, label="tile"):
    folder = build / "scan" / label
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chain_file)
    write_probes(folder / "scan_probes.svh",
                 {chain: ["dut." + escaped(name) for name in names] for chain, names in chains.items()}, TILE_CHAINS)
    plusargs = ["+chain%d=%d" % (chain, len(names)) for chain, names in chains.items()] + ["+sram_shift"]
    return simulate(build, folder, "tile_scan", "tile_scan_tb",
                    [tile, HARNESS / "scan_chain_check.sv", HARNESS / "tile_scan_tb.sv"], plusargs, folder)


def scan_top(build, top, tile, tile_chain_file, top_chain_file, label="top"):
    folder = build / "scan" / label
    folder.mkdir(parents=True, exist_ok=True)
    tile_chains = read_chains(tile_chain_file)
    top_chains = read_chains(top_chain_file) if top_chain_file.exists() else {}
    netlist = Netlist(top)
    tiles = tile_order(netlist.instances_of("fvs_tile"))
    paths = {}
    lengths = {}
    notes = ["%d tiles, each from %s" % (len(tiles), tile)]
    problems = []
    for chain in range(TILE_CHAINS):
        through_tiles = ["dut.%s.%s" % (escaped(instance), escaped(flop))
                         for instance in tiles for flop in tile_chains.get(chain, [])]
        own = top_chains.get(chain, [])
        lengths[chain] = len(through_tiles) + len(own)
        paths[chain] = None if own else through_tiles
        if own:
            notes.append("chain %d also holds %d of the top's flops, whose place in it is not known, so its order "
                         "is not probed" % (chain, len(own)))

    # Chains 4 and 5 exist once the top's layout has stitched its own flops.
    scan_flops = sum(1 for cell, _ in netlist.instances if cell.startswith("SDFH"))
    for chain in range(TILE_CHAINS, TOP_CHAINS):
        if chain in top_chains:
            lengths[chain] = len(top_chains[chain])
            paths[chain] = ["dut." + escaped(flop) for flop in top_chains[chain]]
        elif scan_flops:
            problems.append("chain %d: the top has %d scan flops but %s lists none on this chain"
                            % (chain, scan_flops, top_chain_file))
        else:
            notes.append("chain %d: the top has no scan flops yet, not checked" % chain)
    write_probes(folder / "scan_probes.svh", paths, TOP_CHAINS)
    plusargs = ["+chain%d=%d" % (chain, length) for chain, length in lengths.items()] + ["+sram_shift"]
    result = simulate(build, folder, "top_scan", "top_scan_tb",
                      [tile, top, HARNESS / "scan_chain_check.sv", HARNESS / "top_scan_tb.sv"], plusargs, folder)
    return result, notes, problems


def check_scan(args, build):
    failures = 0
    if "tile" in args.levels:
        print("tile netlist: %s" % Netlist(args.tile_netlist).summary())
        result = scan_tile(build, args.tile_netlist, args.tile_chains)
        report(result, r"^chain \d+:")
        good = result.passed(r"^tile scan: %d of %d chains pass" % (TILE_CHAINS, TILE_CHAINS))
        verdict("tile scan shift", result, good)
        failures += not good
    if "top" in args.levels:
        print("top netlist: %s" % Netlist(args.top_netlist).summary())
        result, notes, problems = scan_top(build, args.top_netlist, args.tile_netlist, args.tile_chains,
                                           args.top_chains)
        for note in notes + problems:
            print("    top: " + note)
        report(result, r"^chain \d+:")
        good = result.passed(r"^top scan: %d of %d chains pass" % (TOP_CHAINS, TOP_CHAINS)) and not problems
        verdict("top scan shift", result, good)
        failures += not good
    return failures


def self_test_scan(args, build):
    folder = build / "scan" / "self_test"
    folder.mkdir(parents=True, exist_ok=True)
    caught = 0
    total = 0
    tile_text = read_netlist(args.tile_netlist)
    chains = read_chains(args.tile_chains)

    # Chain 1: the flop after the middle takes the middle flop's scan input,
    # so the middle flop drops out of the chain.
    middle = len(chains[1]) // 2
    skipped = reconnect(tile_text, chains[1][middle + 1], "SI", pin_net(tile_text, chains[1][middle], "SI"))

    # Chain 2: the middle flop's scan input is tied low.
    opened = reconnect(tile_text, chains[2][len(chains[2]) // 2], "SI", "1'b0")

    # Chain 3: two neighbours in the middle change places.
    first = len(chains[3]) // 2
    a, b, after = chains[3][first], chains[3][first + 1], chains[3][first + 2]
    into_a = pin_net(tile_text, a, "SI")
    swapped = reconnect(tile_text, b, "SI", into_a)
    swapped = reconnect(swapped, a, "SI", pin_net(tile_text, b, "QN"))
    swapped = reconnect(swapped, after, "SI", pin_net(tile_text, a, "QN"))

    cases = [
        ("tile, chain 1 skips flop %d" % middle, skipped, [1]),
        ("tile, chain 2 open at flop %d" % (len(chains[2]) // 2), opened, [2]),
        ("tile, chain 3 flops %d and %d swapped" % (first, first + 1), swapped, [3]),
    ]
    for index, (title, text, failing) in enumerate(cases):
        if "tile" not in args.levels:
            break
        netlist = folder / ("tile_%d.v" % index)
        netlist.write_text(text)
        result = scan_tile(build, netlist, args.tile_chains, "self_test_tile_%d" % index)
        total += 1
        caught += expect_chains(title, result, failing)

    # Top: tile 2 takes chains 0 and 1 crossed at its scan inputs, and the
    # top's own chain 5, where it exists, is open in the middle.
    if "top" in args.levels:
        top_text = read_netlist(args.top_netlist)
        tiles = tile_order(Netlist(args.top_netlist).instances_of("fvs_tile"))
        start, end = instance_span(top_text, tiles[2])
        block = top_text[start:end]
        found = re.search(r"\.scan_in\(\{([^{}]*)\}\)", block)
        nets = [net.strip() for net in found.group(1).split(",")]
        nets[2], nets[3] = nets[3], nets[2]
        block = block[:found.start(1)] + ",\n    ".join(nets) + block[found.end(1):]
        broken = top_text[:start] + block + top_text[end:]
        title = "top, chains 0 and 1 crossed into %s" % tiles[2]
        failing = [0, 1]
        top_chains = read_chains(args.top_chains) if args.top_chains.exists() else {}
        if 5 in top_chains:
            flop = top_chains[5][len(top_chains[5]) // 2]
            broken = reconnect(broken, flop, "SI", "1'b0")
            title += ", chain 5 open at flop %d" % (len(top_chains[5]) // 2)
            failing.append(5)
        netlist = folder / "top_0.v"
        netlist.write_text(broken)
        result, _, _ = scan_top(build, netlist, args.tile_netlist, args.tile_chains, args.top_chains,
                                "self_test_top_0")
        total += 1
        caught += expect_chains(title, result, failing)
    return total - caught


def expect_chains(title, result, failing):
    lines = result.lines(r"^chain \d+:.*(pass|FAIL)$")
    failed = sorted(int(re.match(r"chain (\d+)", line).group(1)) for line in lines if line.endswith("FAIL"))
    good = result.code != 0 and failed == sorted(failing)
    print("self-test %s: %s" % (title, "caught" if good else "MISSED"))
    for line in lines:
        if line.endswith("FAIL"):
            print("    " + line)
    for line in result.lines(r"^chain \d+: (bit|flop) ")[:4]:
        print("    " + line)
    return good


# RESET

def reset_tile(build, tile, label="tile", plusargs=()):
    folder = build / "reset" / label
    return simulate(build, folder, "tile_reset", "tile_reset_tb",
                    [tile, HARNESS / "x_watch.sv", HARNESS / "tile_reset_tb.sv"], plusargs)


def reset_top(build, top, tile, label="top", plusargs=()):
    folder = build / "reset" / label
    return simulate(build, folder, "top_reset", "top_reset_tb",
                    [tile, top, HARNESS / "x_watch.sv", HARNESS / "top_reset_tb.sv"], plusargs)


# The link clock's phase against core_clk, in ns, for each run of the top.
LINK_PHASES = ("0.3", "1.7")


def check_reset(args, build):
    failures = 0
    if "tile" in args.levels:
        print("tile netlist: %s" % Netlist(args.tile_netlist).summary())
        result = reset_tile(build, args.tile_netlist)
        report(result, r"\((control|data)\):|^tile reset:")
        good = result.passed(r"^tile reset: pass")
        verdict("tile reset", result, good)
        failures += not good
    if "top" in args.levels:
        print("top netlist: %s" % Netlist(args.top_netlist).summary())
        print("top: tiles from %s" % args.tile_netlist)
        for phase in LINK_PHASES:
            result = reset_top(build, args.top_netlist, args.tile_netlist, "top_phase_%s" % phase,
                               ["+link_phase=%s" % phase])
            print("link_clk phase %s ns:" % phase)
            report(result, r"\((control|data)\):|^top reset:")
            good = result.passed(r"^top reset: pass")
            verdict("top reset, link phase %s ns" % phase, result, good)
            failures += not good
    return failures


def self_test_reset(args, build):
    folder = build / "reset" / "self_test"
    folder.mkdir(parents=True, exist_ok=True)
    missed = 0

    # A port flop whose D is its own QN ignores the reset and stays unknown.
    if "tile" in args.levels:
        tile_text = read_netlist(args.tile_netlist)
        flop = first_instance(tile_text, r"^u_port/bist_done\b")
        netlist = folder / "tile_0.v"
        netlist.write_text(reconnect(tile_text, flop, "D", pin_net(tile_text, flop, "QN")))
        result = reset_tile(build, netlist, "self_test_tile_0")
        missed += not expect_lines("tile, %s holds its state" % flop, result, [r"^bist_done \(control\): unknown"])

        # The tile's own reset is cut too short.
        result = reset_tile(build, args.tile_netlist, "self_test_tile_1", ["+reset_cycles=1"])
        missed += not expect_lines("tile, reset of one cycle", result, [r"^step_done \(control\): unknown"])

    if "top" in args.levels:
        top_text = read_netlist(args.top_netlist)
        flop = first_instance(top_text, r"^u_sequencer\.sched_done\b")
        netlist = folder / "top_0.v"
        netlist.write_text(reconnect(top_text, flop, "D", pin_net(top_text, flop, "QN")))
        result = reset_top(build, netlist, args.tile_netlist, "self_test_top_0")
        missed += not expect_lines("top, %s holds its state" % flop, result, [r"^sched_done \(control\): unknown"])

        # Pins low for one cycle of each clock: the synchronizers have not yet
        # taken the reset, so the handshakes are still unknown at its end.
        result = reset_top(build, args.top_netlist, args.tile_netlist, "self_test_top_1",
                           ["+core_reset_cycles=1", "+link_reset_cycles=1", "+idle_cycles=50"])
        missed += not expect_lines("top, resets of one cycle", result, [r"from an unknown state: host_in_ready"])
    return missed


def expect_lines(title, result, patterns):
    good = result.code != 0 and all(result.lines(pattern) for pattern in patterns)
    print("self-test %s: %s" % (title, "caught" if good else "MISSED"))
    for line in result.lines(r"FAIL|tile mbist:|must be 0")[:6]:
        print("    " + line)
    return good


# MBIST

def write_bist_probes(path, tile):
    names = {}
    for key, pattern in (("compare_valid", r"^u_mbist/compare_valid\$"),
                         ("mismatch[0]", r"^u_mbist/mismatch\[0\]\$"),
                         ("mismatch[1]", r"^u_mbist/mismatch\[1\]\$"),
                         ("mismatch[2]", r"^u_mbist/mismatch\[2\]\$")):
        names[key] = first_instance(tile, pattern)
    lines = ["// Generated by tools/gatesim/gatesim.py from the tile netlist; not edited by hand."]
    for key, name in names.items():
        lines.append("assign %s = ~dut.%s.QN;" % (key, escaped(name)))
    lines += ["", "function automatic logic [127:0] memory_word(int memory, int row);", "  case (memory)"]
    for memory, unit in enumerate(("u_sram_prim", "u_sram_slope", "u_sram_cons")):
        macro = first_instance(tile, r"^%s[./]u_macro$" % unit)
        lines.append("    %d: return dut.%s.memory[row];" % (memory, escaped(macro)))
    lines += ["    default: return 'x;", "  endcase", "endfunction"]
    path.write_text("\n".join(lines) + "\n")


def mbist_run(build, tile, label, expect, fault=None):
    folder = build / "mbist" / label
    folder.mkdir(parents=True, exist_ok=True)
    write_bist_probes(folder / "mbist_probes.svh", read_netlist(tile))
    plusargs = ["+expect=%d" % expect]
    if fault:
        plusargs.append("+sram_fault=%s" % fault)
    return simulate(build, folder, "tile_mbist", "tile_mbist_tb", [tile, HARNESS / "tile_mbist_tb.sv"], plusargs,
                    folder)


# Tile 0, memory, row, bit: a stuck-at-1 bit in each memory, at rows and bits
# from both ends of the array.
FAULTS = ((0, "0:0:0:0"), (1, "0:1:77:90"), (2, "0:2:255:127"))


def check_mbist(args, build):
    print("tile netlist: %s" % Netlist(args.tile_netlist).summary())
    failures = 0
    runs = [("clean", -1, None)] + [("fault_%d" % memory, memory, fault) for memory, fault in FAULTS]
    for label, expect, fault in runs:
        result = mbist_run(build, args.tile_netlist, label, expect, fault)
        report(result, r"^tile mbist:|stuck at 1")
        good = result.passed(r"^tile mbist: pass")
        verdict("tile mbist, %s" % ("no fault" if fault is None else "fault " + fault), result, good)
        failures += not good
    return failures


def self_test_mbist(args, build):
    folder = build / "mbist" / "self_test"
    folder.mkdir(parents=True, exist_ok=True)
    missed = 0

    # A fault where a clean run is expected, and a fault in another memory
    # than the one expected.
    result = mbist_run(build, args.tile_netlist, "self_test_0", -1, "0:1:77:90")
    missed += not expect_lines("fault 0:1:77:90 in a run expected clean", result, [r"clean run did not pass"])
    result = mbist_run(build, args.tile_netlist, "self_test_1", 0, "0:2:12:3")
    missed += not expect_lines("fault in memory 2 where memory 0 is expected", result,
                               [r"fault in memory 0 was not flagged"])

    # The compare register of memory 1 is held at no mismatch.
    tile_text = read_netlist(args.tile_netlist)
    flop = first_instance(tile_text, r"^u_mbist/mismatch\[1\]\$")
    netlist = folder / "tile_0.v"
    netlist.write_text(reconnect(tile_text, flop, "D", "1'b0"))
    result = mbist_run(build, netlist, "self_test_2", 1, "0:1:77:90")
    missed += not expect_lines("compare of memory 1 held clear, fault in memory 1", result,
                               [r"fault in memory 1 was not flagged", r"fail 0,"])

    # The conservative memory never takes a write, so its words stay unknown.
    macro = first_instance(tile_text, r"^u_sram_cons[./]u_macro$")
    netlist = folder / "tile_1.v"
    netlist.write_text(reconnect(tile_text, macro, "we_in", "1'b0"))
    result = mbist_run(build, netlist, "self_test_3", -1)
    missed += not expect_lines("memory 2 without writes", result, [r", 256 words not zero", r"clean run did not pass"])
    return missed


# REPORTING

def report(result, pattern):
    for line in result.lines(pattern):
        print("    " + line)


def verdict(title, result, good):
    print("%s: %s in %.1f s (log %s)" % (title, "pass" if good else "FAIL", result.seconds, result.log))


def main():
    parser = argparse.ArgumentParser(description="Gate-level checks of the final netlists in the simulator.")
    parser.add_argument("check", choices=("scan", "reset", "mbist"))
    parser.add_argument("--self-test", action="store_true",
                        help="run the check on broken copies of its inputs, each of which must fail")
    parser.add_argument("--levels", default="tile,top", help="tile, top or both, comma-separated")
    parser.add_argument("--tile-netlist", type=pathlib.Path, default=ROOT / "build/fvs_tile/final.v")
    parser.add_argument("--tile-chains", type=pathlib.Path, default=ROOT / "build/fvs_tile/scan_chains.txt")
    parser.add_argument("--top-netlist", type=pathlib.Path, default=ROOT / "build/fvs_top/final.v")
    parser.add_argument("--top-chains", type=pathlib.Path, default=ROOT / "build/fvs_top/scan_chains.txt")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/gatesim")
    args = parser.parse_args()
    args.levels = args.levels.split(",")
    args.tile_netlist = args.tile_netlist.resolve()
    args.top_netlist = args.top_netlist.resolve()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    started = time.time()
    if args.self_test:
        missed = {"scan": self_test_scan, "reset": self_test_reset, "mbist": self_test_mbist}[args.check](args, build)
        print("%s self-test: %s, %.0f s" % (args.check, "every broken input caught" if not missed else
                                            "%d broken inputs not caught" % missed, time.time() - started))
        return 1 if missed else 0
    failures = {"scan": check_scan, "reset": check_reset, "mbist": check_mbist}[args.check](args, build)
    print("%s: %s, %.0f s" % (args.check, "pass" if not failures else "%d runs failed" % failures,
                              time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
