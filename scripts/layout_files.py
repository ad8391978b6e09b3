import re


# LEF
def read_lef(paths):
    """Layers, vias and masters of the given LEF files."""
    lef = {"layers": {}, "vias": {}, "masters": {}, "order": [], "sites": {}}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as source:
            lines = source.read().splitlines()
        block = None          # ("LAYER" | "VIA" | "MACRO", name)
        pin = None
        in_port = False
        in_obs = False
        layer = None
        spacing_table = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0].upper()
            if block is None:
                if key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block = ("SKIP", key)
                elif key in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                    block = ("SKIP" if key != "SITE" else "SITE", words[1])
                elif key in ("LAYER", "VIA", "MACRO") and len(words) > 1:
                    block = (key, words[1])
                    if key == "LAYER":
                        lef["layers"][words[1]] = {"type": None, "width": None, "spacing": None}
                        lef["order"].append(words[1])
                    elif key == "VIA":
                        lef["vias"][words[1]] = []
                    else:
                        lef["masters"][words[1]] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "class": "",
                                                    "pins": {}}
                continue
            kind, name = block
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = None
                continue
            if kind == "SKIP":
                continue
            if kind == "SITE":
                if key == "SIZE":
                    lef["sites"][name] = (float(words[1]), float(words[3]))
                continue
            if kind == "LAYER":
                entry = lef["layers"][name]
                if key == "TYPE":
                    entry["type"] = words[1]
                elif key == "WIDTH" and not spacing_table and entry["width"] is None:
                    entry["width"] = float(words[1])
                elif key == "SPACINGTABLE":
                    spacing_table = True
                elif spacing_table and key == "WIDTH" and float(words[1]) == 0.0:
                    if entry["spacing"] is None:
                        entry["spacing"] = float(words[2])
                    spacing_table = False
                elif key == "SPACING" and entry["spacing"] is None and len(words) > 1:
                    entry["spacing"] = float(words[1])
            elif kind == "VIA":
                if key == "LAYER":
                    lef["vias"][name].append(words[1])
            else:
                master = lef["masters"][name]
                if pin is None and not in_obs:
                    if key == "SIZE":
                        master["size"] = (float(words[1]), float(words[3]))
                    elif key == "ORIGIN":
                        master["origin"] = (float(words[1]), float(words[2]))
                    elif key == "CLASS":
                        master["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif key == "PIN":
                        pin = words[1]
                        master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    elif key == "OBS":
                        in_obs = True
                elif in_obs:
                    if key == "END":
                        in_obs = False
                else:
                    entry = master["pins"][pin]
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                        in_port = False
                    elif key == "PORT":
                        in_port = True
                    elif key == "END" and in_port:
                        in_port = False
                    elif key == "DIRECTION":
                        entry["direction"] = words[1]
                    elif key == "USE":
                        entry["use"] = words[1]
                    elif in_port and key == "LAYER":
                        layer = words[1]
                    elif in_port and key in ("RECT", "POLYGON"):
                        numbers = [float(word) for word in words[1:] if word != ";"]
                        xs, ys = numbers[0::2], numbers[1::2]
                        entry["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return lef


def routing_layers(lef):
    return [name for name in lef["order"] if lef["layers"][name]["type"] == "ROUTING"]


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+(\d+)\s*;(.*?)^END \1\b", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "rows": [], "gcell": {"X": [], "Y": []}, "components": {},
              "pins": {}, "nets": {}, "rules": {}, "vias": {}}
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        design["rows"].append((match.group(1), x, y, count_x, count_y, step_x, step_y))
    for match in re.finditer(r"^GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        start, count, step = (int(value) for value in match.groups()[1:])
        design["gcell"][match.group(1)].extend(start + index * step for index in range(count))
    for axis in ("X", "Y"):
        design["gcell"][axis] = sorted(set(design["gcell"][axis]))

    parts = sections(text)
    for item in statements(parts.get("COMPONENTS", "")):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    for item in statements(parts.get("PINS", "")):
        words = item.split()
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        shapes = []
        for port in re.split(r"\+\s+PORT", item):
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if place:
                    box = transform_box((int(x0), int(y0), int(x1), int(y1)), (0, 0),
                                        (int(place.group(2)), int(place.group(3))), place.group(4), relative=True)
                    shapes.append((layer, box))
        design["pins"][words[1]] = {"net": net.group(1) if net else None,
                                    "direction": direction.group(1) if direction else "INPUT",
                                    "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    for item in statements(parts.get("NONDEFAULTRULES", "")):
        name = item.split()[1]
        rule = {}
        for layer, width, rest in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)((?:\s+(?:SPACING|WIREEXT)\s+\d+)*)",
                                             item):
            spacing = re.search(r"SPACING\s+(\d+)", rest)
            rule[layer] = {"width": int(width), "spacing": int(spacing.group(1)) if spacing else None}
        design["rules"][name] = rule
    for item in statements(parts.get("VIAS", "")):
        name = item.split()[1]
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", item)
        if layers:
            design["vias"][name] = [layers.group(1), layers.group(2)]
        else:
            design["vias"][name] = sorted(set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", item)))
    for item in statements(parts.get("NETS", "")):
        head, _, rest = item.partition("+")
        name = head.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", item)
        wiring = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*)", item, re.S)
        design["nets"][name] = {"connections": connections, "use": use.group(1) if use else "SIGNAL",
                                "rule": rule.group(1) if rule else None,
                                "wiring": wiring.group(1) if wiring else ""}
    return design


# GEOMETRY
def transform_box(box, origin, location, orient, size=(0, 0), relative=False):
    """A master's box placed at location with orient; relative pins keep their own origin."""
    x0, y0, x1, y1 = box
    width, height = size
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        px -= origin[0]
        py -= origin[1]
        if relative:
            width = height = 0
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            raise ValueError("unknown orientation %s" % orient)
        corners.append((location[0] + point[0], location[1] + point[1]))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def pin_boxes(component, master, pin, units):
    """Die boxes of one instance pin, in database units."""
    size = tuple(round(value * units) for value in master["size"])
    origin = tuple(round(value * units) for value in master["origin"])
    boxes = []
    for layer, (x0, y0, x1, y1) in master["pins"][pin]["shapes"]:
        box = tuple(round(value * units) for value in (x0, y0, x1, y1))
        boxes.append((layer, transform_box(box, origin, component["origin"], component["orient"], size)))
    return boxes


def core_box(design, lef):
    """Bounding box of the rows, in database units."""
    units = design["units"]
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        height = round(lef["sites"][site][1] * units)
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + count_x * step_x)
        y1 = max(y1, y + (count_y - 1) * step_y + height)
    return (x0, y0, x1, y1)
