#!/usr/bin/env python3
"""Usage: scan_chain.py trace NETLIST OUT_JSON [--chains scan_chains.txt]
       scan_chain.py break NETLIST TRACE_JSON CHAIN OUT_NETLIST"""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8

# Cells a chain may pass through between a flop and the next scan data pin, with their pins
# and whether they invert.
TRANSPARENT = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

TOKEN = re.compile(r"""
      (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<punct>[()\[\]{}.,;:=])
    | (?P<bad>.)
    """, re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ==== NETLIST READER =========================================================
# The structural subset that OpenROAD writes: one module, declarations, assigns and named
# instance connections. Anything else is an error rather than something to skip.

class Instance:
    __slots__ = ("name", "cell", "pins", "start", "end")

    def __init__(self, name, cell, pins, start, end):
        self.name = name
        self.cell = cell
        self.pins = pins          # pin -> list of nets, MSB first
        self.start = start        # text span of the statement
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.top = None
        self.ports = {}           # name -> direction
        self.ranges = {}          # name -> (msb, lsb)
        self.assigns = []         # (lhs net, rhs net)
        self.instances = []
        self._tokenize()
        self._parse()

    def _tokenize(self):
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                line = self.text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group()))
            self.offsets.append(match.start())
        self.tokens.append(("end", ""))
        self.offsets.append(len(self.text))

    def _fail(self, position, message):
        line = self.text.count("\n", 0, self.offsets[position]) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def _expect(self, position, value):
        kind, word = self.tokens[position]
        if word != value:
            self._fail(position, f"expected '{value}', found " + ("the end of the file" if kind == "end"
                                                                  else f"'{word}'"))
        return position + 1

    def _parse(self):
        tokens = self.tokens
        position = self._expect(0, "module")
        self.top = tokens[position][1]
        position += 1
        while tokens[position][1] != ";":
            if tokens[position][0] == "end":
                self._fail(position, "module header has no end")
            position += 1
        position += 1

        while True:
            kind, word = tokens[position]
            if word == "endmodule":
                break
            if kind == "end":
                self._fail(position, "no endmodule")
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                position = self._declaration(position)
            elif word == "assign":
                position = self._assign(position)
            elif kind in ("name", "escaped"):
                position = self._instance(position)
            else:
                self._fail(position, f"cannot read statement starting with '{word}'")
        if tokens[position + 1][0] != "end":
            self._fail(position + 1, "more than one module")

    def _declaration(self, position):
        direction = self.tokens[position][1]
        position += 1
        bounds = None
        if self.tokens[position][1] == "[":
            msb = int(self.tokens[position + 1][1])
            position = self._expect(position + 2, ":")
            lsb = int(self.tokens[position][1])
            position = self._expect(position + 1, "]")
            bounds = (msb, lsb)
        while True:
            name = self.tokens[position][1]
            if bounds:
                self.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            position += 1
            if self.tokens[position][1] == ";":
                return position + 1
            position = self._expect(position, ",")

    def _expression(self, position):
        """Nets of a connection, MSB first. A constant stands as its own name."""
        kind, word = self.tokens[position]
        if word == "{":
            nets = []
            position += 1
            while True:
                part, position = self._expression(position)
                nets.extend(part)
                if self.tokens[position][1] == "}":
                    return nets, position + 1
                position = self._expect(position, ",")
        if kind == "number":
            return [word], position + 1
        if kind == "escaped":
            return [word], position + 1
        if kind != "name":
            self._fail(position, f"cannot read connection '{word}'")
        position += 1
        if self.tokens[position][1] == "[":
            index = self.tokens[position + 1][1]
            position = self._expect(position + 2, "]")
            return [f"{word}[{index}]"], position
        if word in self.ranges:
            msb, lsb = self.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [word], position

    def _assign(self, position):
        lhs, position = self._expression(position + 1)
        position = self._expect(position, "=")
        rhs, position = self._expression(position)
        position = self._expect(position, ";")
        if len(lhs) != len(rhs):
            self._fail(position - 1, "assign of unequal widths")
        self.assigns.extend(zip(lhs, rhs))
        return position

    def _instance(self, position):
        start = self.offsets[position]
        cell = self.tokens[position][1]
        name = self.tokens[position + 1][1]
        position = self._expect(position + 2, "(")
        pins = {}
        while self.tokens[position][1] != ")":
            position = self._expect(position, ".")
            pin = self.tokens[position][1]
            position = self._expect(position + 1, "(")
            if self.tokens[position][1] == ")":
                nets = []
            else:
                nets, position = self._expression(position)
            position = self._expect(position, ")")
            pins[pin] = nets
            if self.tokens[position][1] == ",":
                position += 1
        position = self._expect(position + 1, ";")
        self.instances.append(Instance(name, cell, pins, start, self.offsets[position - 1] + 1))
        return position

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise NetlistError(f"{instance.name}: pin {pin} has {len(nets)} bits")
        return nets[0]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def same_name(name):
    """Instance names as both the netlist and the database listing spell them."""
    return name.replace("\\", "")


# ==== CHAIN TRACE ============================================================

def transparent(cell):
    for pattern, input_pin, output_pin, inverts in TRANSPARENT:
        if pattern.match(cell):
            return input_pin, output_pin, inverts
    return None


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.through = defaultdict(list)     # net -> (next net, inverts)
        self.scan_data = defaultdict(list)   # net -> flops whose SCD it is
        self.flops = []
        for instance in netlist.instances:
            if SCAN_FLOP.match(instance.cell):
                self.flops.append(instance)
                data = netlist.net(instance, "SCD")
                if data:
                    self.scan_data[data].append(instance)
                continue
            pins = transparent(instance.cell)
            if pins:
                source = netlist.net(instance, pins[0])
                sink = netlist.net(instance, pins[1])
                if source and sink:
                    self.through[source].append((sink, pins[2]))
        for lhs, rhs in netlist.assigns:
            self.through[rhs].append((lhs, 0))
        self.outputs = {f"scan_out[{chain}]": chain for chain in range(CHAINS)}

    def reach(self, net):
        """Scan data pins and scan_out ports fed by a net through buffers, delays and inverters."""
        seen = {net: 0}
        queue = [net]
        found = {}
        while queue:
            current = queue.pop()
            parity = seen[current]
            for flop in self.scan_data.get(current, ()):
                key = ("flop", flop.name)
                if found.setdefault(key, (flop, parity))[1] != parity:
                    raise NetlistError(f"{plain(flop.name)} is reached both inverted and not")
            if current in self.outputs:
                found[("port", current)] = (self.outputs[current], parity)
            for sink, inverts in self.through.get(current, ()):
                if sink not in seen:
                    seen[sink] = parity ^ inverts
                    queue.append(sink)
        return list(found.items())

    def chain(self, index):
        if "scan_in" not in self.netlist.ports or "scan_out" not in self.netlist.ports:
            raise NetlistError("no scan_in or scan_out port")
        net = f"scan_in[{index}]"
        order = []
        on_chain = set()
        parity = 0
        source = net
        while True:
            found = self.reach(net)
            if not found:
                raise NetlistError(f"chain {index}: {source} reaches no scan data pin and no scan_out")
            if len(found) > 1:
                names = ", ".join(plain(key[1]) for key, _ in found[:4])
                raise NetlistError(f"chain {index}: {source} fans out to {len(found)} scan inputs "
                                   f"({names})")
            (kind, name), (target, inverts) = found[0]
            parity ^= inverts
            if kind == "port":
                if target != index:
                    raise NetlistError(f"chain {index}: ends at {name}, not scan_out[{index}]")
                return order, parity
            if target.name in on_chain:
                raise NetlistError(f"chain {index}: loops back to {plain(target.name)}")
            order.append(target)
            on_chain.add(target.name)
            net = self.netlist.net(target, "Q")
            source = f"Q of {plain(target.name)} (position {len(order) - 1})"
            if net is None:
                raise NetlistError(f"chain {index}: {plain(target.name)} (position {len(order) - 1}) "
                                   "has no Q net")


def read_listing(path):
    chains = defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            raise NetlistError(f"{path}:{number}: expected CHAIN POSITION INSTANCE")
        chains[int(fields[0])][int(fields[1])] = same_name(fields[2])
    return {chain: [names[p] for p in sorted(names)] for chain, names in chains.items()}


def trace(netlist, out_path, listing=None):
    tracer = Tracer(netlist)
    result = {"netlist": str(netlist.path), "scan_flops": len(tracer.flops), "chains": []}
    chained = set()
    errors = []
    for index in range(CHAINS):
        try:
            order, parity = tracer.chain(index)
        except NetlistError as error:
            errors.append(str(error))
            continue
        chained.update(flop.name for flop in order)
        result["chains"].append({
            "chain": index,
            "length": len(order),
            "inverting": parity,
            "flops": [plain(flop.name) for flop in order],
        })
        print(f"trace chain {index}: {len(order)} flops" + (", inverting" if parity else ""))

    if not errors:
        loose = [plain(flop.name) for flop in tracer.flops if flop.name not in chained]
        print(f"trace: {len(chained)} of {len(tracer.flops)} scan flops on the chains")
        if loose:
            errors.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    if listing and not errors:
        expected = read_listing(listing)
        for chain in result["chains"]:
            if expected.get(chain["chain"]) != [same_name(name) for name in chain["flops"]]:
                errors.append(f"chain {chain['chain']}: order differs from {listing}")
        if not errors:
            print(f"trace: order equals {listing}")

    result["errors"] = errors
    Path(out_path).write_text(json.dumps(result, indent=1) + "\n")
    for error in errors:
        print(f"trace error: {error}")
    return not errors


# ==== BROKEN COPY ============================================================
# A flop near the middle of one chain takes its own D net as scan data, which cuts the chain there.

def break_chain(netlist, traced, chain, out_path):
    order = next(item for item in traced["chains"] if item["chain"] == chain)["flops"]
    by_name = {plain(instance.name): instance for instance in netlist.instances}

    # A D net that is a flop output, or a buffered copy of one, would also cut the chain that the
    # flop belongs to, so such flops are passed over.
    tracer = Tracer(netlist)
    copies = {sink for sinks in tracer.through.values() for sink, _ in sinks}
    copies.update(netlist.net(flop, "Q") for flop in tracer.flops)
    middle = len(order) // 2
    for name in order[middle:] + order[:middle]:
        flop = by_name[name]
        data = netlist.net(flop, "D")
        scan = netlist.net(flop, "SCD")
        if data and data != scan and data not in copies:
            break
    else:
        raise NetlistError(f"chain {chain}: no flop to break")

    statement = netlist.text[flop.start:flop.end]
    edited, count = re.subn(r"\.SCD\(\s*" + re.escape(scan) + r"\s*\)",
                            lambda _: f".SCD({data} )", statement)
    if count != 1:
        raise NetlistError(f"{name}: SCD connection not found")
    Path(out_path).write_text(netlist.text[:flop.start] + edited + netlist.text[flop.end:])
    position = order.index(name)
    print(f"break: chain {chain} position {position} {name} takes SCD from its own D {plain(data)}")
    return name, position


def main():
    args = sys.argv[1:]
    if args[:1] == ["trace"] and len(args) == 5 and args[3] == "--chains":
        listing = args.pop()
        args.pop()
    else:
        listing = None
    try:
        if args[:1] == ["trace"] and len(args) == 3:
            return 0 if trace(Netlist(args[1]), args[2], listing) else 1
        if args[:1] == ["break"] and len(args) == 5:
            traced = json.loads(Path(args[2]).read_text())
            break_chain(Netlist(args[1]), traced, int(args[3]), args[4])
            return 0
    except (NetlistError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"scan_chain.py: {error}")
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
