"""Reads and edits the components and net connections of a DEF file."""

import re
from pathlib import Path


def escape(name):
    """Writes an instance name as DEF does, with its brackets escaped."""
    return re.sub(r"\\?([\[\]])", r"\\\1", name)


class Design:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", self.text, re.M | re.S)
        nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", self.text, re.M | re.S)
        if components is None or nets is None:
            raise ValueError(f"{path} has no COMPONENTS or NETS section")
        self.head = self.text[:components.start()]
        self.middle = self.text[components.end():nets.start()]
        self.tail = self.text[nets.end():]
        self.components = re.findall(r"^\s*- .*?;\n", components.group(2), re.M | re.S)
        self.nets = re.findall(r"^\s*- .*?;\n", nets.group(2), re.M | re.S)
        self.nets = [Net(statement) for statement in self.nets]

    def component_names(self):
        return [statement.split()[1] for statement in self.components]

    def master_of(self, instance):
        for statement in self.components:
            words = statement.split()
            if words[1] == instance:
                return words[2]
        return None

    def scan_load(self, net):
        """The net and the instance whose SCD pin the net drives, through buffers and delay cells."""
        for _ in range(100):
            for instance, pin in net.connections:
                if pin == "SCD":
                    return net, instance
            buffers = [instance for instance, pin in net.connections
                       if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", self.master_of(instance) or "")]
            following = [self.net_of(instance, "X") for instance in buffers]
            following = [net for net in following if net is not None]
            if len(following) != 1:
                return None, None
            net = following[0]
        return None, None

    def remove_components(self, names):
        names = set(names)
        self.components = [statement for statement in self.components if statement.split()[1] not in names]
        for net in self.nets:
            net.connections = [pair for pair in net.connections if pair[0] not in names]
        self.nets = [net for net in self.nets if net.connections]

    def net_of(self, instance, pin):
        for net in self.nets:
            if (instance, pin) in net.connections:
                return net
        return None

    def add_net(self, name, connections):
        net = Net(f"- {name} + USE SIGNAL ;\n")
        net.connections = list(connections)
        self.nets.append(net)
        return net

    def save(self):
        text = self.head
        text += f"COMPONENTS {len(self.components)} ;\n" + "".join(self.components) + "END COMPONENTS\n"
        text += self.middle
        text += f"NETS {len(self.nets)} ;\n" + "".join(net.text() for net in self.nets) + "END NETS\n"
        text += self.tail
        self.path.write_text(text)


class Net:
    """A net statement: its name, its connections, and the rest (use, routing) as written."""

    def __init__(self, statement):
        match = re.match(r"(\s*-\s+(\S+))(.*?)(?=\s\+\s|\s;\s*$)", statement, re.S)
        self.name = match.group(2)
        self.connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(3))
        self.lead = match.group(1)
        self.rest = statement[match.end():]

    def text(self):
        pairs = " ".join(f"( {instance} {pin} )" for instance, pin in self.connections)
        return f"{self.lead} {pairs}{self.rest}"
