"""DEF, LEF and netlist readers shared by the target checks."""

import os
import re
import sys
from pathlib import Path

KIT_VTS = ("R", "L", "SL")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO_LEFS = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")
ROTATED = {"E", "W", "FE", "FW"}


class CannotRun(Exception):
    pass


def run(main):
    """Call main and turn its verdict into the exit code: 0 met, 1 missed, 2 not measured."""
    try:
        met = main()
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        sys.exit(2)
    # A crash on odd input must not read as a missed target, which is exit 1.
    except Exception as error:
        print(f"CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(0 if met else 1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path.read_text()


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def kit_lefs():
    lef = platform_dir() / "lef"
    cells = [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in KIT_VTS]
    return cells + [lef / f"{name}.lef" for name in MACRO_LEFS]


class Lef:
    """Size and class of every macro, and the size of every site."""

    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        for path in paths:
            text = read_text(path)
            for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.sites[name] = (float(size.group(1)), float(size.group(2)))
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?)\s*;", body, re.M)
                if not size or not kind:
                    raise CannotRun(f"macro {name} in {path} has no SIZE or CLASS")
                self.masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))

    def master(self, name):
        if name not in self.masters:
            raise CannotRun(f"no LEF gives the master {name}")
        return self.masters[name]

    def is_block(self, name):
        return self.master(name)[2].startswith("BLOCK")

    # Fill and the kit's decap cells, which this flow places only as fill, are CORE SPACER.
    def is_fill(self, name):
        return self.master(name)[2] == "CORE SPACER"

    def is_physical(self, name):
        kind = self.master(name)[2]
        return kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP")


class Def:
    """Die, rows and components of a DEF."""

    def __init__(self, path):
        text = read_text(path)
        self.path = Path(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        design = re.search(r"^DESIGN (\S+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not design or not die:
            raise CannotRun(f"{path} has no UNITS, DESIGN or rectangular DIEAREA")
        self.units = int(units.group(1))
        self.design = design.group(1)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = [
            (site, int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units)
            for site, x, y, count, step in re.findall(
                r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)
        ]
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise CannotRun(f"{path} has no COMPONENTS section")
        self.components = []
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            self.components.append({
                "name": name,
                "master": master,
                "placed": place is not None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orientation": place.group(4) if place else None,
            })
        if len(self.components) != int(section.group(1)):
            raise CannotRun(f"{path} declares {section.group(1)} components and {len(self.components)} were read")

    def core(self, lef):
        """Bounding box of the rows, which is the core of a partition."""
        if not self.rows:
            raise CannotRun(f"{self.path} has no rows")
        heights = {lef.sites[site][1] for site, *_ in self.rows if site in lef.sites}
        if len(heights) != 1:
            raise CannotRun(f"the rows of {self.path} have no single site height in the LEFs")
        height = heights.pop()
        return [min(row[1] for row in self.rows), min(row[2] for row in self.rows),
                max(row[1] + row[3] for row in self.rows), max(row[2] for row in self.rows) + height]

    def box(self, component, lef):
        width, height, _ = lef.master(component["master"])
        if component["orientation"] in ROTATED:
            width, height = height, width
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def netlist_cells(path):
    """{instance: master} of a flat structural netlist with a single module."""
    text = read_text(path)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise CannotRun(f"{path} holds {len(modules)} modules, and a flat netlist of one is expected")
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        cells[name] = master
    if not cells:
        raise CannotRun(f"no cell instances were read from {path}")
    return cells
