import argparse
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gate_sim"))
import netlist
from constraints import read_mode
from tools import ToolError, run_tool

PARTITION = "lane_quad"
RESETS = {"rst_core_n": "reset_core_n", "rst_axi_n": "reset_axi_n"}

# The bench's clocks: clk_core at 1 ns and clk_axi divided from it, rising
# with every other core edge. The function mode must time the same.
CLOCKS = {"clk_core": ("clock_core", 1000), "clk_axi": ("clock_axi", 2000)}

# Control outputs must be known in reset, once the reset pipeline has passed,
# and from the release on. Data outputs are reported. The fill levels count
# as control, since the top's lane arbiters grant on them.
OUTPUT_CLASSES = {
    "lane_quad": {
        "control": r"phy_tx_valid|phy_tx_elec_idle|xbar_rx_valid|xbar_fill|xbar_inject_fill|reg_rsp_valid",
        "data": r"phy_tx_data|xbar_rx_word|reg_rsp_rdata|reg_rsp_error|scan_out",
    },
    "alavus_xbar": {
        "control": r"phy_\w+_tx_valid|phy_\w+_tx_elec_idle|s_axi_(awready|wready|arready|bvalid|rvalid)"
                   r"|status_irq|status_error|status_seq_busy",
        "data": r"phy_\w+_tx_data|s_axi_(bresp|rdata|rresp)|scan_out",
    },
}

# ALAVUS-XBAR specification, Reset pipeline: core logic is in reset from core
# edge 4 after the pin is sampled low, and from edge 5 behind the ECO's extra
# register. The status outputs register core logic in clk_axi and may take it
# one clk_axi period later, at edge 7. Sample c is taken after core edge c.
SETTLE_CYCLES = 7
AUTOMATIC_NAME = re.compile(r"(^|/)(_\d+_|net\d+)$")


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed

    def info(self, text):
        self.lines.append(f"INFO {text}")


def string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# REGISTER NAMES
# A flop's register is named by the output port that it drives through
# buffers and inverters, or else by the first net there with an RTL name, or
# else by the flop.
def register_name(connectivity, instance):
    pending = [connectivity.pin_net(instance, "QN")]
    seen = set()
    named = None
    while pending:
        net = pending.pop(0)
        if net in seen or net is None:
            continue
        seen.add(net)
        if named is None and not AUTOMATIC_NAME.search(netlist.plain_name(net)):
            named = netlist.plain_name(net)
        for owner, pin in connectivity.loads.get(net, []):
            if owner == "port":
                return pin
            master = connectivity.by_name[owner].master
            if netlist.BUFFER_MASTER.match(master) or netlist.INVERTER_MASTER.match(master):
                pending.append(connectivity.net(connectivity.by_name[owner].pins["Y"]))
    return named or netlist.plain_name(instance)


def output_register(levels, bit):
    path = []
    connectivity = levels[None]
    net = connectivity.net(bit)
    while True:
        source, inverted = connectivity.source(net)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return f"input {source[1]}"
        owner, pin = source
        instance = connectivity.by_name[owner]
        if instance.master == PARTITION:
            path.append(netlist.plain_name(owner))
            connectivity = levels[PARTITION]
            net = connectivity.net(pin)
            continue
        if not netlist.FLOP_MASTER.match(instance.master):
            return "/".join(path + [f"{netlist.plain_name(owner)} ({instance.master})"])
        name = register_name(connectivity, owner)
        flop = netlist.plain_name(owner)
        return "/".join(path + [flop]) + (f" ({name})" if name != flop else "")


# GENERATED BENCH PARTS
def write_bench_parts(out, top, connectivities, mode):
    for port, clock in mode.clocks.items():
        if port not in CLOCKS or CLOCKS[port][1] != clock.period:
            raise netlist.NetlistError(f"{mode.path}: clock {port} at {clock.period:g} ps is not the bench's")
    connections = []
    for port in top.ports:
        width = len(top.port_bits(port))
        if top.directions[port] != "input":
            value = ""
        elif port in CLOCKS:
            if port not in mode.clocks:
                raise netlist.NetlistError(f"{mode.path} has no clock on {port}")
            value = CLOCKS[port][0]
        elif port in RESETS:
            value = RESETS[port]
        elif re.match(r"(clk|rst)", port):
            raise netlist.NetlistError(f"input {port} is neither a known clock nor a known reset")
        elif port in mode.cases:
            value = f"{{{width}{{1'b{mode.cases[port]}}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    (out / "dut.vh").write_text(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")

    outputs = [port for port in top.ports if top.directions[port] == "output"]
    (out / "outputs.vh").write_text("".join(
        f'      $fdisplay(trace, "%0d %s %b", cycle, {string(port)}, dut.{port});\n' for port in outputs))

    lines = []
    for prefix, connectivity in connectivities:
        for instance in connectivity.module.instances:
            if netlist.FLOP_MASTER.match(instance.master):
                name = "/".join(prefix + [netlist.plain_name(instance.name)])
                reference = ".".join(["dut"] + [netlist.reference(part) for part in prefix + [instance.name]])
                lines.append(f'      $fdisplay(flops, "%0d %s %b", phase, {string(name)}, {reference}.QN);\n')
    (out / "flops.vh").write_text("".join(lines))
    return outputs, len(lines)


# ANALYSIS
def read_samples(path, outputs, cycles):
    samples = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[1] not in outputs or set(fields[2]) - set("01xz"):
            raise ToolError(f"{path}:{number}: cannot read '{line}'")
        samples.setdefault(fields[1], []).append((int(fields[0]), fields[2]))
    for port in outputs:
        if len(samples.get(port, [])) != cycles:
            raise ToolError(f"{path}: {port} has {len(samples.get(port, []))} samples, expected {cycles}")
    return samples


def unknown_bits(value):
    return [len(value) - 1 - position for position, bit in enumerate(value) if bit in "xz"]


def read_flops(path, flop_count):
    states = {0: {}, 1: {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("0", "1") or fields[2] not in ("0", "1", "x", "z"):
            raise ToolError(f"{path}:{number}: cannot read '{line}'")
        states[int(fields[0])][fields[1]] = fields[2]
    for phase, label in ((0, "at the end of reset"), (1, "at the end of the run")):
        if len(states[phase]) != flop_count:
            raise ToolError(f"{path}: {len(states[phase])} flop states {label}, expected {flop_count}")
    return states


# Lanes and quads are counted together.
def flop_group(name):
    group = name.rsplit("/", 1)[0] if "/" in name else "."
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_quad_\w+?/", "u_quad_*/", group))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--run-cycles", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_sim.rpt").unlink(missing_ok=True)
    verdicts = Verdicts()
    verdicts.info(f"netlist {arguments.netlist}"
                  + (f", partition netlist {arguments.partition_netlist}" if arguments.partition_netlist else ""))

    try:
        # NETLISTS
        if arguments.design not in OUTPUT_CLASSES:
            raise netlist.NetlistError(f"no output classes for {arguments.design}")
        if arguments.reset_cycles <= SETTLE_CYCLES:
            raise netlist.NetlistError(f"a reset of {arguments.reset_cycles} cycles ends before the outputs settle")
        mode = read_mode(arguments.constraints)
        directions = netlist.read_cell_directions(arguments.models)
        modules = netlist.read_netlist(arguments.netlist)
        netlist_files = [arguments.netlist]
        if arguments.design != PARTITION:
            if not arguments.partition_netlist:
                raise netlist.NetlistError(f"{arguments.design} needs the partition's netlist")
            modules.update(netlist.read_netlist(arguments.partition_netlist))
            netlist_files.append(arguments.partition_netlist)
        for module in modules.values():
            directions[module.name] = module.directions
        top = netlist.top_module(modules, arguments.design)
        levels = {None: netlist.Connectivity(top, directions)}
        connectivities = [([], levels[None])]
        if arguments.design != PARTITION:
            levels[PARTITION] = netlist.Connectivity(netlist.top_module(modules, PARTITION), directions)
            for instance in top.instances:
                if instance.master == PARTITION:
                    connectivities.append(([netlist.plain_name(instance.name)], levels[PARTITION]))
        classes = OUTPUT_CLASSES[arguments.design]
        outputs, flop_count = write_bench_parts(out, top, connectivities, mode)
        kinds = {port: next((kind for kind, pattern in classes.items() if re.fullmatch(pattern, port)), None)
                 for port in outputs}
        unclassified = [port for port in outputs if kinds[port] is None]
        if unclassified:
            raise netlist.NetlistError(f"outputs without a class: {' '.join(unclassified)}")
        controls = [port for port in outputs if kinds[port] == "control"]
        verdicts.info(f"control outputs: {' '.join(controls)}")

        # SIMULATION
        # Icarus is four-state: every flop, latch and memory word starts
        # unknown. The top runs once in each clk_axi phase.
        cycles = arguments.reset_cycles + arguments.run_cycles
        phases = [0, 1] if "clk_axi" in top.ports else [0]
        runs = {}
        for phase in phases:
            run = out / f"phase{phase}"
            run.mkdir(exist_ok=True)
            defines = [f"-DRESET_CYCLES={arguments.reset_cycles}", f"-DRUN_CYCLES={arguments.run_cycles}",
                       f"-DAXI_PHASE={phase}", f'-DTRACE="{(run / "outputs.txt").resolve()}"',
                       f'-DFLOPS="{(run / "flops.txt").resolve()}"']
            compile_seconds = run_tool(
                ["iverilog", "-g2012", "-o", str(run / "reset.vvp"), "-I", str(out), "-s", "reset_bench", *defines,
                 arguments.bench, *netlist_files, *arguments.models],
                run / "compile.log", arguments.timeout)
            simulation_seconds = run_tool(["vvp", "-n", str(run / "reset.vvp")], run / "simulation.log",
                                          arguments.timeout)
            verdicts.info(f"Icarus compile {compile_seconds:.0f} s, simulation {simulation_seconds:.0f} s for "
                          f"{arguments.reset_cycles} core cycles in reset and {arguments.run_cycles} after"
                          + (f", clk_axi rising at {'odd' if phase else 'even'} core edges" if len(phases) > 1
                             else ""))
            runs[phase] = (read_samples(run / "outputs.txt", outputs, cycles), read_flops(run / "flops.txt", flop_count))
            (run / "reset.vvp").unlink()

        # OUTPUTS
        windows = {"in reset": range(SETTLE_CYCLES, arguments.reset_cycles),
                   "after release": range(arguments.reset_cycles, cycles)}
        verdicts.info(f"resets low from the start and first sampled high at core edge {arguments.reset_cycles}; "
                      + ", ".join(f"{window} cycles {span[0]} to {span[-1]}" for window, span in windows.items()))
        for port in outputs:
            width = len(top.port_bits(port))
            for window, window_cycles in windows.items():
                unknown = {}
                unknown_cycles = []
                for phase, (samples, _) in runs.items():
                    for cycle, value in samples[port]:
                        bits = unknown_bits(value) if cycle in window_cycles else []
                        for bit in bits:
                            unknown.setdefault(bit, (cycle, phase))
                        if bits:
                            unknown_cycles.append(cycle)
                name = f"{kinds[port]} {port} {window}"
                if not unknown:
                    detail = f"{width} {'bit' if width == 1 else 'bits'} known"
                else:
                    cycle, phase = min(unknown.values())
                    detail = (f"{len(unknown)} of {width} bits unknown in cycles {cycle} to {max(unknown_cycles)}"
                              + (f", first in clk_axi phase {phase}" if len(phases) > 1 else ""))
                if kinds[port] == "control":
                    if unknown:
                        registers = sorted({output_register(levels, top.port_bits(port)[width - 1 - bit])
                                            for bit in unknown})
                        detail += f", registers {' '.join(registers[:6])}"
                    verdicts.add(name, not unknown, detail)
                else:
                    verdicts.info(f"{name}: {detail}")

        # FLOPS
        for phase, (_, states) in runs.items():
            for point, label in ((0, "at the end of reset"), (1, f"{arguments.run_cycles} cycles after release")):
                unknown = [name for name, value in states[point].items() if value in "xz"]
                groups = Counter(flop_group(name) for name in unknown)
                verdicts.info(f"{len(unknown)} of {flop_count} flops unknown {label}"
                              + (f" in clk_axi phase {phase}" if len(phases) > 1 else "")
                              + (": " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items()))
                                 if unknown and phase == phases[0] else ""))
    except (netlist.NetlistError, ToolError, OSError) as error:
        verdicts.add("reset simulation", False, str(error))
    except Exception as error:
        (out / "crash.log").write_text(traceback.format_exc())
        verdicts.add("reset simulation", False, f"crashed with {type(error).__name__}: {error}, see {out / 'crash.log'}")

    verdicts.lines.append(f"{'FAIL' if verdicts.failures else 'PASS'} reset simulation of {arguments.design}: "
                          f"{verdicts.failures} failures")
    (out / "reset_sim.rpt").write_text("\n".join(verdicts.lines) + "\n")
    print("\n".join(verdicts.lines))
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
