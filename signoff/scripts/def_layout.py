"""Header, rows and components of a DEF, and cell sizes from LEF, for the layout checks."""

import re
from pathlib import Path

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                macro = None
    if not sizes:
        raise CheckError(f"no MACRO sizes in {' '.join(str(path) for path in paths)}")
    return sizes


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.read()

    def read(self):
        section = None
        pending = ""
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    elif words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "ROW":
                        # ROW name site x y orient DO count BY 1 STEP step_x step_y
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    self.add_component(pending.strip())
                    pending = ""
        if section is None:
            raise CheckError(f"{self.path}: no COMPONENTS section")
        if self.dbu is None or self.die is None:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")

    def add_component(self, statement):
        match = re.match(r"^- (\S+) (\S+)\b.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            self.components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        elif re.match(r"^- (\S+) (\S+)", statement):
            name, master = statement.split()[1:3]
            self.components[name.replace("\\", "")] = (master, "UNPLACED", None, None, None)
        else:
            raise CheckError(f"{self.path}: unparsed component '{statement[:80]}'")

    def core(self, site_height):
        if not self.rows:
            raise CheckError(f"{self.path}: no ROW statements")
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] * row[3] for row in self.rows)
        top = max(row[1] for row in self.rows) + site_height
        return left, bottom, right, top

    def logic_cells(self):
        """Kit cells that are not taps, fill or decap, as {name: master}."""
        return {name: component[0] for name, component in self.components.items()
                if KIT_CELL.match(component[0]) and not component[0].startswith(PHYSICAL_ONLY)}
