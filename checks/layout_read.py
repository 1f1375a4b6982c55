"""Reads the parts of a DEF, of the kit's LEF and of the block's abstract LEF that the checks need."""
import os
import re

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
    "fakeregfile_64x64.lef",
]


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef():
    masters = {}
    for name in LEF_FILES:
        path = os.path.join(PLATFORM_DIR, "lef", name)
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: {path} is missing")
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master.block = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters


class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special = []
        self.net_layers = {}

    def box(self, component, masters):
        master = masters[component.master]
        width, height = master.width, master.height
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: {path} is missing")
    layout = Layout()
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        layout.units = int(match.group(1))
    scale = 1.0 / layout.units
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit(f"FAIL: {path} has no DIEAREA")
    layout.die = tuple(int(v) * scale for v in match.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        x, y = int(x) * scale, int(y) * scale
        width = int(count_x) * int(step_x) * scale
        layout.rows.append((x, y, x + width, y + 0.27))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        x = y = None
        orient = "N"
        status = "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                x, y = int(words[index + 2]) * scale, int(words[index + 3]) * scale
                orient = words[index + 5]
        layout.components[name] = Component(name, master, x, y, orient, status)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        layer = None
        point = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                point = (int(words[index + 2]) * scale, int(words[index + 3]) * scale)
        layout.pins[name] = (layer, point)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        match = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            soft = "SOFT" in entry or "PARTIAL" in entry
            layout.blockages.append((tuple(int(v) * scale for v in match.groups()), soft))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for shape in re.finditer(r"(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", section.group(1)):
            layer, width, x1, y1, x2, y2 = shape.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            layout.special.append((layer, int(width) * scale, int(x1) * scale, int(y1) * scale, int(x2) * scale, int(y2) * scale))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layout.nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        if layers:
            layout.net_layers[name] = layers
    return layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_abstract(path):
    """The block's size, its pins with their direction, use and shapes, and its obstructions by layer."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1:
            in_obstruction = False
            layer = None
        elif words[0] == "END" and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and (in_obstruction or pin is not None):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if len(values) != 4:
                raise SystemExit(f"FAIL: LEF: unread rectangle: {line.strip()}")
            if in_obstruction:
                obstructions.setdefault(layer, []).append(tuple(values))
            else:
                pin["shapes"].append((layer, tuple(values)))
    return size, pins, obstructions
