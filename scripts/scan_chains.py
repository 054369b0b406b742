import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_conv"]


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.alias = {}
        self.parse(tokens(open(path).read()))

    # NET NAMES
    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return self.bits(name, (msb, lsb))
        return [name]

    def canonical(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    # PARSER
    def expression(self, stream):
        token = stream.popleft()
        if token == "{":
            result = []
            while True:
                result += self.expression(stream)
                token = stream.popleft()
                if token == "}":
                    return result
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation")
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        if token[0] == "\\":
            return [token]
        if stream and stream[0] == "[":
            stream.popleft()
            msb = int(stream.popleft())
            lsb = msb
            if stream[0] == ":":
                stream.popleft()
                lsb = int(stream.popleft())
            if stream.popleft() != "]":
                raise NetlistError(f"bad select on {token}")
            return self.bits(token, (msb, lsb))
        return self.bits(token)

    def parse(self, stream):
        modules = [index for index, token in enumerate(stream) if token == "module"]
        if len(modules) != 1:
            raise NetlistError(f"a flat netlist has one module, this one has {len(modules)}")
        stream = collections.deque(stream[modules[0] + 1:])
        self.top = stream.popleft()
        while stream.popleft() != ";":
            pass
        while stream:
            head = stream.popleft()
            if head == "endmodule":
                return
            if head in ("input", "output", "inout", "wire"):
                select = None
                if stream[0] == "[":
                    select = (int(stream[1]), int(stream[3]))
                    for _ in range(5):
                        stream.popleft()
                while True:
                    name = stream.popleft()
                    if select is not None:
                        self.ranges[name] = select
                    if head != "wire":
                        for bit in self.bits(name):
                            self.directions[bit] = head
                    if stream.popleft() == ";":
                        break
            elif head == "assign":
                left = self.expression(stream)
                if stream.popleft() != "=":
                    raise NetlistError("assign without '='")
                right = self.expression(stream)
                if stream.popleft() != ";":
                    raise NetlistError("assign without ';'")
                for target, source in zip(left, right):
                    if target is not None and source is not None and target != source:
                        self.alias[target] = source
            else:
                self.instance(head, stream)
        raise NetlistError("module has no endmodule")

    def instance(self, cell, stream):
        if stream[0] == "#":
            raise NetlistError(f"parameters on {cell} are not expected in a gate netlist")
        name = stream.popleft()
        if stream.popleft() != "(":
            raise NetlistError(f"instance {name} of {cell} has no pin list")
        pins = {}
        while stream[0] != ")":
            if stream.popleft() != ".":
                raise NetlistError(f"instance {name}: only named pin connections are read")
            pin = stream.popleft()
            if stream.popleft() != "(":
                raise NetlistError(f"instance {name} pin {pin}: no '('")
            pins[pin] = [] if stream[0] == ")" else self.expression(stream)
            if stream.popleft() != ")":
                raise NetlistError(f"instance {name} pin {pin}: no ')'")
            if stream[0] == ",":
                stream.popleft()
        stream.popleft()
        if stream.popleft() != ";":
            raise NetlistError(f"instance {name}: no ';'")
        self.instances[name] = (cell, pins)


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is not None:
                        self.loads.setdefault(netlist.canonical(bit), []).append((name, pin))
        self.ports = {}
        for bit, direction in netlist.directions.items():
            self.ports.setdefault(netlist.canonical(bit), []).append(bit)
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin in ("X", "Y", "GCLK"):
                for bit in pins.get(pin, []):
                    if bit is not None:
                        self.drivers[netlist.canonical(bit)] = name
        self.clock_ports = {}

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        if len(bits) != 1 or bits[0] is None:
            raise NetlistError(f"{name} pin {pin} is not connected to a net")
        return self.netlist.canonical(bits[0])

    # A flop's clock is the input port that its clock pin reaches back through buffers and clock gates.
    def clock_port(self, net):
        if net in self.clock_ports:
            return self.clock_ports[net]
        inputs = [port for port in self.ports.get(net, []) if self.netlist.directions[port] == "input"]
        if inputs:
            port = inputs[0]
        elif net in self.drivers:
            name = self.drivers[net]
            cell = self.netlist.instances[name][0]
            if BUFFER.match(cell):
                port = self.clock_port(self.pin_net(name, "A"))
            elif CLOCK_GATE.match(cell):
                port = self.clock_port(self.pin_net(name, "CLK"))
            else:
                port = f"{cell} {name}"
        else:
            port = "no driver"
        self.clock_ports[net] = port
        return port

    # The next links of a chain are the scan inputs and scan_out ports that a net reaches through buffers and
    # inverters. Functional loads on the way are left aside.
    def reach(self, net, inverted, trail):
        found = []
        for port in self.ports.get(net, []):
            if port.startswith("scan_out[") and self.netlist.directions[port] == "output":
                found.append(("port", port, inverted))
        for name, pin in self.loads.get(net, []):
            cell = self.netlist.instances[name][0]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A" and name not in trail:
                trail.add(name)
                found += self.reach(self.pin_net(name, "X"), inverted, trail)
            elif INVERTER.match(cell) and pin == "A" and name not in trail:
                trail.add(name)
                found += self.reach(self.pin_net(name, "Y"), not inverted, trail)
        return found

    def trace(self, index):
        port = f"scan_in[{index}]"
        if self.netlist.directions.get(port) != "input":
            raise NetlistError(f"the netlist has no input port {port}")
        net = self.netlist.canonical(port)
        flops = []
        on_chain = set()
        inverted = False
        where = port
        while True:
            found = self.reach(net, inverted, set())
            if not found:
                raise NetlistError(f"chain {index}: {where} reaches no scan input and no scan_out port")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise NetlistError(f"chain {index}: {where} reaches {len(found)} scan inputs or ports ({names})")
            kind, name, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index}: {where} leads to {name}")
                return flops, inverted
            if name in on_chain:
                raise NetlistError(f"chain {index}: {name} is reached twice, the chain loops")
            on_chain.add(name)
            flops.append(name)
            net = self.pin_net(name, "Q")
            where = name


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file to receive the chain lengths and inversions as plusargs")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        chains = Chains(netlist)
        cells = [cell for cell, pins in netlist.instances.values()]
        scan_flops = sum(1 for cell in cells if SCAN_FLOP.match(cell))
        plain_flops = sum(1 for cell in cells if FLOP.match(cell) and not SCAN_FLOP.match(cell))
        print(f"netlist {netlist.top}: {len(cells)} instances, {scan_flops} scan flops, {plain_flops} other flops")
        if scan_flops == 0:
            raise NetlistError("the netlist has no scan flops, so it has no chains")

        plusargs = []
        total = 0
        for index, expected in enumerate(CHAIN_CLOCKS):
            flops, inverted = chains.trace(index)
            if not flops:
                raise NetlistError(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")
            clocks = {}
            for flop in flops:
                clocks.setdefault(chains.clock_port(chains.pin_net(flop, "CLK")), []).append(flop)
            if list(clocks) != [expected]:
                found = ", ".join(f"{len(members)} on {port} (first {members[0]})" for port, members in clocks.items())
                raise NetlistError(f"chain {index} should run on {expected} alone: {found}")
            polarity = "inverting" if inverted else "non-inverting"
            print(f"chain {index}: {len(flops)} flops on {expected}, {polarity}, first {flops[0]}, last {flops[-1]}")
            plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={int(inverted)}"]
            total += len(flops)
        print(f"chained flops: {total} of {scan_flops} scan flops")
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
