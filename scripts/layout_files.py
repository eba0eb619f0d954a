# ----------------------------------------------------------------------------
# layout_files.py : LEF and DEF readers for the layout checks
# ----------------------------------------------------------------------------

import re


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_tap(self):
        return self.kind == "CORE WELLTAP"

    @property
    def is_spacer(self):
        return self.kind == "CORE SPACER"


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}


class LayoutError(Exception):
    pass


# ==========================================================================
# LEF
# ==========================================================================

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            head = words[0]
            if head == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif head == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif head == "END" and len(words) == 2 and master and words[1] == master.name:
                master = None
            elif head == "END" and len(words) == 2 and site and words[1] == site:
                site = None
            elif head == "SIZE" and len(words) >= 4:
                if master and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif site:
                    sites[site] = (float(words[1]), float(words[3]))
            elif master and head == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif master and head == "PIN":
                pin = words[1]
                master.pins[pin] = "INPUT"
            elif master and pin and head == "DIRECTION":
                master.pins[pin] = words[1]
            elif master and pin and head == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if not masters:
        raise LayoutError("no MACRO in " + " ".join(paths))
    return masters, sites


# ==========================================================================
# DEF
# ==========================================================================

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, with_nets=False):
    layout = Layout()
    section = None
    statement = []

    for line in open(path):
        words = line.split()
        if not words:
            continue
        head = words[0]

        if section is None:
            if head == "UNITS":
                layout.dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) / layout.dbu for word in words if re.match(r"^-?\d+$", word)]
                layout.die = numbers[:4]
            elif head == "ROW":
                layout.rows.append((words[2], float(words[3]) / layout.dbu, float(words[4]) / layout.dbu,
                                    int(words[7]), int(words[9]), float(words[11]) / layout.dbu,
                                    float(words[12]) / layout.dbu))
            elif head == "COMPONENTS":
                section = "COMPONENTS"
            elif head == "NETS" and with_nets:
                section = "NETS"
            continue

        if head == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue

        # Components are one statement each, nets run over many lines and
        # only their connections, ahead of the first '+', are kept.
        if section == "COMPONENTS":
            if head == "-":
                layout.components[words[1]] = words[2]
        elif section == "NETS":
            if head == "-":
                statement = [words[1], line.split("+", 1)[0][line.index(words[1]) + len(words[1]):]]
                keep = "+" not in line and not line.rstrip().endswith(";")
                if not keep:
                    layout.nets[statement[0]] = CONNECTION.findall(statement[1])
                    statement = []
            elif statement:
                statement[1] += " " + line.split("+", 1)[0].split(";", 1)[0]
                if "+" in line or line.rstrip().endswith(";"):
                    layout.nets[statement[0]] = CONNECTION.findall(statement[1])
                    statement = []

    if layout.die is None or not layout.components:
        raise LayoutError(path + " has no die area or no components")
    if with_nets and not layout.nets:
        raise LayoutError(path + " has no nets")
    return layout


def core_box(layout, sites):
    """Bounding box of the rows in um."""
    if not layout.rows:
        raise LayoutError("no rows in the layout")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise LayoutError("site " + site + " is in no LEF")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def plain_name(name):
    return name.replace("\\", "")
