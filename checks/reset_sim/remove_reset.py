import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gate_sim"))
import netlist

INVERTER = "INVx1_ASAP7_75t_L"
MULTIPLEXER = "AO22x1_ASAP7_75t_L"


# The register behind the output keeps its value while the reset is active
# and takes its next state otherwise, as if its reset branch were deleted
# from the RTL: D = reset_n ? D : Q.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    case = json.loads(Path(arguments.case).read_text())

    # REGISTER AND RESET
    directions = netlist.read_cell_directions(arguments.models)
    modules = netlist.read_netlist(arguments.netlist)
    if arguments.partition_netlist:
        modules.update(netlist.read_netlist(arguments.partition_netlist))
    for module in modules.values():
        directions[module.name] = module.directions
    connectivity = netlist.Connectivity(netlist.top_module(modules, case["design"]), directions)
    source, _ = connectivity.source(connectivity.net(case["output"]))
    if source is None or source[0] == "port" or not netlist.FLOP_MASTER.match(connectivity.by_name[source[0]].master):
        raise netlist.NetlistError(f"{case['output']} is not driven by a flop of {case['design']}: {source}")
    flop = connectivity.by_name[source[0]]
    resets = [connectivity.net(name) for name in (case["reset"], "\\" + case["reset"])
              if connectivity.net(name) in connectivity.driver]
    if len(resets) != 1:
        raise netlist.NetlistError(f"no driven net {case['reset']}")
    reset = resets[0]

    # EDIT
    text = Path(arguments.netlist).read_text()
    if text.count("endmodule") != 1:
        raise netlist.NetlistError(f"{arguments.netlist} is not a single module")
    end = text.rindex("endmodule")
    data = flop.pins["D"]
    wires = ["reset_removed_q", "reset_removed_active", "reset_removed_d"]
    cells = [
        f" {INVERTER} reset_removed_hold (.A({netlist.reference(flop.pins['QN'])}), .Y(reset_removed_q));\n",
        f" {INVERTER} reset_removed_sense (.A({netlist.reference(reset)}), .Y(reset_removed_active));\n",
        f" {MULTIPLEXER} reset_removed_select (.A1({netlist.reference(reset)}), .A2({netlist.reference(data)}), "
        f".B1(reset_removed_active), .B2(reset_removed_q), .Y(reset_removed_d));\n",
    ]
    text = text[:end] + "".join(cells) + text[end:]
    declarations = text.index("\n wire ") + 1
    text = text[:declarations] + "".join(f" wire {wire};\n" for wire in wires) + text[declarations:]
    text = netlist.reconnect(text, flop.name, "D", data, "reset_removed_d")
    Path(arguments.out).write_text(text)
    print(f"reset of {netlist.plain_name(flop.name)}, the register of {case['output']}, removed")


if __name__ == "__main__":
    sys.exit(main())
