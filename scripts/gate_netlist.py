import re

from check_settings_reset import read_netlist

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
MODEL_OUTPUTS = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)


def model_outputs(paths):
    """Output pins of every module in the given cell or macro models."""
    outputs = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in MODEL_MODULE.finditer(text):
            names = set()
            for declaration in MODEL_OUTPUTS.findall(match.group(3)):
                names.update(name.strip() for name in declaration.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


class Connectivity:
    """Bit-level drivers and loads of one flat netlist module."""

    def __init__(self, path, outputs):
        self.path = path
        self.netlist = read_netlist(path)
        if self.netlist.unparsed:
            line, text = self.netlist.unparsed[0]
            raise ValueError(f"{path}:{line}: unparsed statement '{text}'")
        if len(self.netlist.modules) != 1:
            raise ValueError(f"{path}: {len(self.netlist.modules)} modules, one expected")
        self.module = self.netlist.modules[0]
        self.ports = self.netlist.ports
        self.instances = self.netlist.instances
        self.drivers = {}
        self.loads = {}
        for name, (master, pins, _) in self.instances.items():
            if master not in outputs:
                raise ValueError(f"{path}: no model of {master} (instance {name})")
            for pin, bits in pins.items():
                table = self.drivers if pin in outputs[master] else self.loads
                for index, bit in enumerate(bits):
                    table.setdefault(bit, []).append((name, pin, len(bits) - 1 - index))
        self.aliases = {}
        self.alias_of = {}
        for left, right, _ in self.netlist.assigns:
            for target, source in zip(left, right):
                self.aliases.setdefault(source, []).append(target)
                self.alias_of[target] = source

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin, index=0):
        bits = self.instances[instance][1].get(pin)
        if bits is None:
            return None
        return bits[len(bits) - 1 - index]

    def forward(self, net):
        """Sinks reached from net through buffers and inverters, each with its inversion."""
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                sinks.append((("port", net, 0), inverted))
            for target in self.aliases.get(net, []):
                pending.append((target, inverted))
            for instance, pin, index in self.loads.get(net, []):
                master = self.master(instance)
                if BUFFERS.match(master):
                    pending.append((self.pin_net(instance, "X"), inverted))
                elif INVERTERS.match(master):
                    pending.append((self.pin_net(instance, "Y"), inverted ^ 1))
                else:
                    sinks.append(((instance, pin, index), inverted))
        return sinks

    def backward(self, net):
        """The cell pin or input port that drives net through buffers and inverters."""
        inverted = 0
        for _ in range(256):
            if net in self.alias_of:
                net = self.alias_of[net]
                continue
            if self.ports.get(net) == "input":
                return ("port", net, 0), inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            instance, pin, index = drivers[0]
            master = self.master(instance)
            if BUFFERS.match(master):
                net = self.pin_net(instance, "A")
            elif INVERTERS.match(master):
                net = self.pin_net(instance, "A")
                inverted ^= 1
            else:
                return (instance, pin, index), inverted
        return None, inverted


def instance_statement(text, name):
    """Start and end of an instance statement in netlist text, found by instance name."""
    written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end + 1


def pin_text(text, name, pin):
    start, end = instance_statement(text, name)
    match = re.search(r"\.\s*" + pin + r"\s*\(((?:\\\S+\s|[^()])*)\)", text[start:end])
    if not match:
        raise ValueError(f"instance {name} has no pin {pin}")
    return match.group(1)


def set_pin_text(text, name, pin, value):
    start, end = instance_statement(text, name)
    statement = text[start:end]
    match = re.search(r"(\.\s*" + pin + r"\s*\()((?:\\\S+\s|[^()])*)(\))", statement)
    if not match:
        raise ValueError(f"instance {name} has no pin {pin}")
    statement = statement[:match.start(2)] + value + statement[match.end(2):]
    return text[:start] + statement + text[end:]
