import argparse
import random
import re
import shutil
import sys
import traceback
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gate_sim"))
import netlist
from constraints import read_mode
from tools import ToolError, run_tool

PARTITION = "lane_quad"
QUADS = ["u_quad_a_host", "u_quad_b_host", "u_quad_a_target", "u_quad_b_target"]
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")
MATCH_WINDOW = 32


@dataclass
class Chain:
    index: int
    clock: str
    length: int
    first: str
    last: str
    traced: int = 0
    inverted: bool = False
    flops: list = field(default_factory=list)
    clocks: Counter = field(default_factory=Counter)
    errors: list = field(default_factory=list)


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed

    def info(self, text):
        self.lines.append(f"INFO {text}")


# STITCH REPORT
def read_stitch_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if match is None:
            raise netlist.NetlistError(f"{path}:{number}: cannot read '{line}'")
        index, clock, length, first, last = match.groups()
        if int(index) in chains:
            raise netlist.NetlistError(f"{path}:{number}: chain {index} is listed twice")
        unescape = lambda name: name.replace("\\[", "[").replace("\\]", "]")
        chains[int(index)] = Chain(int(index), clock, int(length), unescape(first), unescape(last))
    if not chains:
        raise netlist.NetlistError(f"{path}: no chain")
    return chains


# TRACE
def is_chain_sink(connectivity):
    def accept(load):
        if load[0] == "port":
            return load[1].startswith("scan_out[")
        instance = connectivity.by_name[load[0]]
        if netlist.SCAN_FLOP_MASTER.match(instance.master):
            return load[1] == "SI"
        return instance.master == PARTITION and load[1].startswith("scan_in[")
    return accept


def trace_chain(connectivity, chain, segments):
    accept = is_chain_sink(connectivity)
    net = connectivity.net(f"scan_in[{chain.index}]")
    visited = set()
    while True:
        sinks = connectivity.sinks(net, accept)
        if len(sinks) != 1:
            where = f"net {netlist.plain_name(net)} after {chain.traced} flops"
            chain.errors.append(f"ends at {where}" if not sinks else f"forks to {len(sinks)} scan inputs at {where}")
            return
        (owner, pin), inverted = sinks[0]
        chain.inverted ^= inverted
        if owner == "port":
            if pin != f"scan_out[{chain.index}]":
                chain.errors.append(f"reaches {pin} after {chain.traced} flops")
            return
        if owner in visited:
            chain.errors.append(f"loops at {netlist.plain_name(owner)}")
            return
        visited.add(owner)
        if pin == "SI":
            chain.traced += 1
            chain.inverted ^= True
            chain.flops.append(netlist.plain_name(owner))
            chain.clocks[connectivity.clock_port(connectivity.pin_net(owner, "CLK"))] += 1
            net = connectivity.pin_net(owner, "QN")
        else:
            segment = segments.pop((owner, pin), None)
            if segment is None:
                chain.errors.append(f"enters {owner} at {pin}, which is no traced partition chain")
                return
            if segment.errors:
                chain.errors.append(f"passes {owner} {pin}, whose chain fails")
            chain.traced += segment.traced
            chain.inverted ^= segment.inverted
            chain.flops += [f"{owner}/{name}" for name in segment.flops]
            # The partition's clock ports are followed out to the top's.
            for port, count in segment.clocks.items():
                outside = connectivity.pin_net(owner, port) if port is not None else None
                chain.clocks[connectivity.clock_port(outside) if outside is not None else None] += count
            net = connectivity.pin_net(owner, pin.replace("scan_in", "scan_out"))
        if net is None:
            chain.errors.append(f"stops at an open scan output of {netlist.plain_name(owner)}")
            return


# Scan flops and clock gates must see 1 on SE, and partitions on scan_en,
# from a port that the shift mode holds.
def check_scan_enables(connectivity, verdicts, level, mode):
    wrong = []
    checked = 0
    for instance in connectivity.module.instances:
        if netlist.SCAN_FLOP_MASTER.match(instance.master) or netlist.CLOCK_GATE_MASTER.match(instance.master):
            pin = "SE"
        elif instance.master == PARTITION:
            pin = "scan_en"
        else:
            continue
        checked += 1
        net = connectivity.pin_net(instance.name, pin)
        source, inverted = connectivity.source(net) if net is not None else (None, False)
        held = source is not None and source[0] == "port" and source[1] in mode.cases
        if not held or mode.cases[source[1]] ^ inverted != 1:
            wrong.append(netlist.plain_name(instance.name))
    ports = " ".join(f"{port} {value}" for port, value in sorted(mode.cases.items())) or "no case analysis"
    detail = f"{checked - len(wrong)} of {checked} scan flops, clock gates and partitions enabled by {ports}"
    if wrong:
        detail += f"; not: {' '.join(wrong[:8])}"
    verdicts.add(f"{level} scan enables", not wrong and checked > 0, detail)


def trace_level(connectivity, chains, segments, verdicts, level, mode):
    for chain in chains.values():
        trace_chain(connectivity, chain, segments)
    on_chains = {name for chain in chains.values() for name in chain.flops}
    scan_flops = {netlist.plain_name(instance.name) for instance in connectivity.module.instances
                  if netlist.SCAN_FLOP_MASTER.match(instance.master)}
    missing = sorted(scan_flops - on_chains)
    verdicts.add(f"{level} chain coverage", not missing,
                 f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on the chains"
                 + (f"; off: {' '.join(missing[:8])}" if missing else ""))
    check_scan_enables(connectivity, verdicts, level, mode)


def check_chain_against_report(chain, verdicts, level, first_last, mode):
    problems = list(chain.errors)
    if not chain.errors:
        if chain.traced != chain.length:
            problems.append(f"{chain.traced} flops traced, {chain.length} stitched")
        if first_last and chain.flops and (chain.flops[0], chain.flops[-1]) != (chain.first, chain.last):
            problems.append(f"runs {chain.flops[0]} to {chain.flops[-1]}, stitched {chain.first} to {chain.last}")
    if set(chain.clocks) - {chain.clock}:
        counts = ", ".join(f"{count} on {port or 'no clock port'}" for port, count in chain.clocks.most_common())
        problems.append(f"stitched on {chain.clock}, flops {counts}")
    if chain.clock not in mode.clocks:
        problems.append(f"{chain.clock} is no clock of the shift mode")
    polarity = "inverted" if chain.inverted else "true"
    verdicts.add(f"{level} chain {chain.index} trace", not problems,
                 "; ".join(problems) if problems else f"{chain.traced} flops on {chain.clock}, output {polarity}")


# SHIFT MODE BENCH
# Every clock of the shift mode takes the one bench clock, so they must share
# a waveform. The case analysis values are applied, and every other input,
# the resets too, is held at 0.
def write_bench_connections(out, top, mode):
    waveforms = {(clock.period, clock.rise, clock.fall) for clock in mode.clocks.values()}
    if len(waveforms) != 1:
        raise netlist.NetlistError(f"the shift clocks differ in waveform: {sorted(waveforms)}")
    period, rise, fall = waveforms.pop()
    if rise != 0 or fall != period / 2:
        raise netlist.NetlistError(f"shift clock waveform {rise} {fall} is not a plain square wave")
    for port in list(mode.clocks) + list(mode.cases):
        if port not in top.directions or top.directions[port] != "input":
            raise netlist.NetlistError(f"{mode.path} names {port}, which is no input of {top.name}")
    connections = []
    for port in top.ports:
        width = len(top.port_bits(port))
        if top.directions[port] != "input":
            value = "scan_out" if port == "scan_out" else ""
        elif port in mode.clocks:
            value = "clock"
        elif port in mode.cases:
            value = f"{{{width}{{1'b{mode.cases[port]}}}}}"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    (out / "dut.vh").write_text(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")
    return period


def write_patterns(path, chain_count, cycles, seed):
    generator = random.Random(seed)
    rows = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return rows


# COMPARISON
# Output sample t shows pattern bit t - L of a chain of L flops, or its
# complement. The search over every shift names the shift that the chain
# really has when it is not the expected one.
def compare_chain(chain, patterns, observed, verdicts, level):
    cycles = len(patterns)
    seen = [row[chain.index] for row in observed]

    def matches(shift, inverted):
        return all(seen[t] == str(patterns[t - shift][chain.index] ^ inverted) for t in range(shift, cycles))

    expected_polarity = chain.inverted if not chain.errors else None
    shifts = [(shift, inverted) for shift in range(cycles - MATCH_WINDOW + 1) for inverted in (0, 1)
              if matches(shift, inverted)]
    passed = expected_polarity is not None and (chain.length, int(expected_polarity)) in shifts
    found = ", ".join(f"{shift} {'inverted' if inverted else 'true'}" for shift, inverted in shifts[:4]) or "none"
    detail = (f"pattern out after {chain.length} shifts, {'inverted' if chain.inverted else 'true'}" if passed
              else f"expected {chain.length} shifts; shifts that match: {found}")
    verdicts.add(f"{level} chain {chain.index} flush", passed, detail)
    return passed


def read_trace(path, chain_count, cycles):
    lines = Path(path).read_text().split()
    if len(lines) != cycles or any(len(line) != chain_count or set(line) - set("01xz") for line in lines):
        raise ToolError(f"{path}: expected {cycles} samples of {chain_count} bits")
    return [line[::-1] for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_flush.rpt").unlink(missing_ok=True)
    verdicts = Verdicts()
    verdicts.info(f"netlist {arguments.netlist}, stitch report {arguments.report}")
    if arguments.partition_netlist:
        verdicts.info(f"partition netlist {arguments.partition_netlist}, stitch report {arguments.partition_report}")

    try:
        # NETLISTS
        mode = read_mode(arguments.constraints)
        directions = netlist.read_cell_directions(arguments.models)
        modules = netlist.read_netlist(arguments.netlist)
        netlist_files = [arguments.netlist]
        if arguments.design != PARTITION:
            if not arguments.partition_netlist or not arguments.partition_report:
                raise netlist.NetlistError(f"{arguments.design} needs the partition's netlist and stitch report")
            modules.update(netlist.read_netlist(arguments.partition_netlist))
            netlist_files.append(arguments.partition_netlist)
        for module in modules.values():
            directions[module.name] = module.directions
        top = netlist.top_module(modules, arguments.design)
        connectivity = netlist.Connectivity(top, directions)
        chains = read_stitch_report(arguments.report)

        # PARTITION CHAINS
        segments = {}
        if arguments.design != PARTITION:
            partition_mode = read_mode(Path(arguments.constraints).parent.parent / PARTITION / "shift.sdc")
            partition_chains = read_stitch_report(arguments.partition_report)
            partition = netlist.Connectivity(netlist.top_module(modules, PARTITION), directions)
            trace_level(partition, partition_chains, {}, verdicts, PARTITION, partition_mode)
            for chain in partition_chains.values():
                check_chain_against_report(chain, verdicts, PARTITION, True, partition_mode)
            for quad, instance in enumerate(QUADS):
                if instance not in connectivity.by_name:
                    raise netlist.NetlistError(f"{arguments.design} has no {instance}")
                for chain in partition_chains.values():
                    index = 4 * quad + chain.index
                    if index in chains:
                        raise netlist.NetlistError(f"chain {index} is stitched in the top and runs through {instance}")
                    segments[(instance, f"scan_in[{chain.index}]")] = chain
                    chains[index] = Chain(index, chain.clock, chain.length, chain.first, chain.last)

        # DESIGN CHAINS
        trace_level(connectivity, chains, segments, verdicts, arguments.design, mode)
        # A partition chain's ends are named in the partition's report.
        for index in sorted(chains):
            own = arguments.design == PARTITION or index >= 4 * len(QUADS)
            check_chain_against_report(chains[index], verdicts, arguments.design, own, mode)
        if arguments.design != PARTITION:
            unused = sorted(f"{owner} {pin}" for owner, pin in segments)
            verdicts.add("partition chains", not unused, "every one on a chain of the top" if not unused
                         else f"not on a chain of the top: {' '.join(unused)}")
        chain_count = len(top.port_bits("scan_in"))
        if sorted(chains) != list(range(chain_count)):
            verdicts.add("chain count", False, f"{chain_count} scan inputs, chains {sorted(chains)} stitched")
            raise netlist.NetlistError("the chains do not match the scan ports")

        # SIMULATION
        period = write_bench_connections(out, top, mode)
        cycles = max(chain.length for chain in chains.values()) + arguments.margin
        patterns = write_patterns(out / "patterns.txt", chain_count, cycles, arguments.seed)
        cases = " ".join(f"{port} {value}" for port, value in sorted(mode.cases.items()))
        verdicts.info(f"shift mode of {mode.path}: {' '.join(sorted(mode.clocks))} at {period:g} ps in phase, "
                      f"case analysis {cases or 'none'}")
        defines = [f"-DCHAINS={chain_count}", f"-DCYCLES={cycles}", f"-DHALF_PERIOD={period / 2000:g}",
                   f'-DPATTERN="{(out / "patterns.txt").resolve()}"', f'-DTRACE="{(out / "trace.txt").resolve()}"']
        # The kit models carry timing checks that Verilator skips. Flops
        # start at random values, so a chain's first outputs are noise.
        build_seconds = run_tool(
            ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--x-initial", "unique",
             "-Wno-SPECIFYIGN", "-Wno-PINMISSING", "--top-module", "flush_bench", "-Mdir", str(out / "obj"),
             "-I" + str(out), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "flush", *defines,
             arguments.bench, *netlist_files, *arguments.models],
            out / "build.log", arguments.timeout)
        simulation_seconds = run_tool(
            [str((out / "obj" / "flush").resolve()), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
            out / "simulation.log", arguments.timeout)
        verdicts.info(f"Verilator build {build_seconds:.0f} s at {arguments.jobs} jobs, "
                      f"simulation {simulation_seconds:.1f} s for {cycles} shift cycles")
        observed = read_trace(out / "trace.txt", chain_count, cycles)
        shutil.rmtree(out / "obj")
        flushed = [chains[index] for index in sorted(chains)
                   if compare_chain(chains[index], patterns, observed, verdicts, arguments.design)]
        verdicts.info(f"{len(flushed)} of {len(chains)} chains flushed, "
                      f"{sum(chain.length for chain in flushed)} of {sum(chain.length for chain in chains.values())} "
                      f"stitched flops")
    except (netlist.NetlistError, ToolError, OSError) as error:
        verdicts.add("scan flush", False, str(error))
    except Exception as error:
        (out / "crash.log").write_text(traceback.format_exc())
        verdicts.add("scan flush", False, f"crashed with {type(error).__name__}: {error}, see {out / 'crash.log'}")

    verdicts.lines.append(f"{'FAIL' if verdicts.failures else 'PASS'} scan flush of {arguments.design}: "
                          f"{verdicts.failures} failures")
    (out / "scan_flush.rpt").write_text("\n".join(verdicts.lines) + "\n")
    print("\n".join(verdicts.lines))
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
