import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import BUFFER, FLOP, INVERTER, Chains, Netlist  # noqa: E402


def instance_span(text, cell, name):
    header = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not header:
        sys.exit(f"damage_netlist: instance {name} not found")
    return header.end(), text.index(");", header.end())


def pin_span(text, cell, name, pin):
    start, end = instance_span(text, cell, name)
    connection = re.compile(r"\." + pin + r"\s*\(\s*").search(text, start, end)
    if not connection:
        sys.exit(f"damage_netlist: {name} has no pin {pin}")
    net_start = connection.end()
    if text[net_start] == "\\":
        net_end = re.compile(r"\s").search(text, net_start).start()
    else:
        net_end = text.index(")", net_start)
    return net_start, net_end


def connect(text, cell, name, pin, net):
    net_start, net_end = pin_span(text, cell, name, pin)
    return text[:net_start] + net + " " + text[net_end:]


def driving_flop(netlist, chains, port):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in ("X", "Y", "Q"):
            for bit in pins.get(pin, []):
                if bit is not None:
                    drivers[netlist.canonical(bit)] = name
    net = netlist.canonical(port)
    while net in drivers:
        name = drivers[net]
        cell = netlist.instances[name][0]
        if FLOP.match(cell):
            return name
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        net = chains.pin_net(name, "A")
    sys.exit(f"damage_netlist: {port} is not driven by a flop through buffers")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a flat gate netlist with one fault")
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-link", type=int, metavar="CHAIN", help="tie the scan input of a flop mid-chain low")
    fault.add_argument("--shift-off", type=int, metavar="CHAIN", help="tie the scan enable of a flop mid-chain low")
    fault.add_argument("--unknown-output", metavar="PORT", help="take the reset off the flop behind PORT")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains = Chains(netlist)
    text = open(arguments.netlist).read()

    if arguments.unknown_output is not None:
        name = driving_flop(netlist, chains, arguments.unknown_output)
        cell, pins = netlist.instances[name]
        if "RESET_B" not in pins:
            sys.exit(f"damage_netlist: {name} ({cell}) has no reset pin")
        # The flop keeps its own value, so it stays unknown without its reset.
        q_start, q_end = pin_span(text, cell, name, "Q")
        text = connect(text, cell, name, "D", text[q_start:q_end])
        text = connect(text, cell, name, "RESET_B", "1'b1")
        print(f"{arguments.unknown_output}: {name} ({cell}) holds its output and has no reset")
    else:
        chain = arguments.cut_link if arguments.cut_link is not None else arguments.shift_off
        flops, _ = chains.trace(chain)
        name = flops[len(flops) // 2]
        cell = netlist.instances[name][0]
        pin = "SCD" if arguments.cut_link is not None else "SCE"
        text = connect(text, cell, name, pin, "1'b0")
        print(f"chain {chain}: {pin} of {name}, flop {len(flops) // 2 + 1} of {len(flops)}, tied low")

    with open(arguments.damaged, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
