import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gate_sim"))
import netlist
from scan_flush import Chain, trace_chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    case = json.loads(Path(arguments.case).read_text())

    # FLOPS AT THE POSITION
    directions = netlist.read_cell_directions(arguments.models)
    modules = netlist.read_netlist(arguments.netlist)
    if arguments.partition_netlist:
        modules.update(netlist.read_netlist(arguments.partition_netlist))
    for module in modules.values():
        directions[module.name] = module.directions
    connectivity = netlist.Connectivity(netlist.top_module(modules, case["design"]), directions)
    instances = {netlist.plain_name(name): name for name in connectivity.by_name}
    flops = []
    for index in case["chains"]:
        chain = Chain(index, "", 0, "", "")
        trace_chain(connectivity, chain, {})
        if chain.errors or len(chain.flops) < case["position"]:
            raise netlist.NetlistError(f"chain {index} has no flop {case['position']}: {chain.errors}")
        flops.append(instances[chain.flops[case["position"] - 1]])

    # SWAP
    text = Path(arguments.netlist).read_text()
    first, second = flops
    first_input = connectivity.by_name[first].pins["SI"]
    second_input = connectivity.by_name[second].pins["SI"]
    text = netlist.reconnect(text, first, "SI", first_input, second_input)
    text = netlist.reconnect(text, second, "SI", second_input, first_input)
    Path(arguments.out).write_text(text)
    print(f"scan inputs of {netlist.plain_name(first)} and {netlist.plain_name(second)} swapped")


if __name__ == "__main__":
    sys.exit(main())
