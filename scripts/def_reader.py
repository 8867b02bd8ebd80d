"""Placed instances, nets, pins and die of a DEF file, with cell sizes and pin directions from LEF."""

import re


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = set()
        self.outputs = set()


class Instance:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    def size(self):
        if self.orient in ("E", "W", "FE", "FW"):
            return self.master.height, self.master.width
        return self.master.width, self.master.height

    def center(self):
        width, height = self.size()
        return self.x + width / 2, self.y + height / 2


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "INPUT":
                        master.inputs.add(pin)
                    elif words[1] == "OUTPUT":
                        master.outputs.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


class Design:
    """Components, nets and pins of one DEF file, in microns."""

    def __init__(self, path, masters):
        self.instances = {}
        self.nets = {}
        self.pins = {}
        self.unplaced = []
        self.die = None
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS")
        scale = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = [float(value) / scale for value in die.groups()]

        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS")
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master_name = words[1], words[2]
            if master_name not in masters:
                raise ValueError(f"{path}: no LEF for {master_name}")
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if not place:
                self.unplaced.append(name)
                continue
            x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
            self.instances[name] = Instance(name, masters[master_name], x, y, place.group(3))

        for kind in ("SPECIALNETS", "NETS"):
            section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M)
            if not section:
                continue
            for entry in section.group(1).split(";"):
                words = entry.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
                self.nets.setdefault(words[1], []).extend(connections)

        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        if section:
            for entry in section.group(1).split(";"):
                words = entry.split()
                if len(words) >= 5 and words[0] == "-" and words[2] == "+" and words[3] == "NET":
                    self.pins[words[1]] = words[4]

    def pin_nets(self):
        """{(instance, pin): net} of every instance pin on a net."""
        found = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    found[(instance, pin)] = net
        return found
