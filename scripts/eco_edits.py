import math

from netlist_graph import verilog_to_def

GROUP = 8                       # Liberty's fanout limit in this kit
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


class Edits:
    def __init__(self, places):
        self.lines = []
        self.places = places
        self.created = {}
        self.removed = []
        self.moved = 0

    def place_of(self, name):
        if name in self.created:
            return self.created[name]
        return self.places[verilog_to_def(name)]

    def inst(self, master, name, where):
        x, y = where
        self.created[name] = (int(x), int(y))
        self.lines.append(f"eco_inst {master} {{{name}}} {int(x)} {int(y)}")

    def connect(self, inst, pin, net):
        # A net driven by a new cell of the same name takes a suffix, since a
        # netlist may not hold a cell and a wire of one name.
        if net in self.created:
            net = net + "_net"
        self.lines.append(f"eco_connect {{{verilog_to_def(inst)}}} {pin} {{{verilog_to_def(net)}}}")

    def move(self, inst, pin, net):
        self.moved += 1
        self.connect(inst, pin, net)

    def remove(self, inst):
        self.removed.append(inst)
        self.lines.append(f"eco_remove {{{verilog_to_def(inst)}}}")


def centroid(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def clusters(items, where, size=GROUP):
    """Splits items into groups of at most size, near neighbours together."""
    items = sorted(items, key=lambda item: where(item))
    count = math.ceil(len(items) / size) if items else 0
    if count <= 1:
        return [items] if items else []
    groups = [[] for _ in range(count)]
    stripes = sorted(items, key=lambda item: where(item)[0])
    per = math.ceil(len(stripes) / count)
    for index, item in enumerate(stripes):
        groups[min(index // per, count - 1)].append(item)
    return [group for group in groups if group]


# FREE ROOM
def lef_sizes(paths):
    """Master name -> (width, height) in microns, from LEF files."""
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def free_room(def_path, lefs, bin_um=40.0):
    """Free cell area per bin of the core, in square microns, with fill counted as free."""
    import re
    sizes = lef_sizes(lefs)
    units = 1000
    used = {}
    inside = False
    die = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match or match.group(2).startswith("sg13g2_fill"):
                continue
            width, height = sizes.get(match.group(2), (0.0, 0.0))
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(match.group(3)) / units, int(match.group(4)) / units
            for bx in range(int(x0 // bin_um), int((x0 + width) // bin_um) + 1):
                for by in range(int(y0 // bin_um), int((y0 + height) // bin_um) + 1):
                    overlap_x = min(x0 + width, (bx + 1) * bin_um) - max(x0, bx * bin_um)
                    overlap_y = min(y0 + height, (by + 1) * bin_um) - max(y0, by * bin_um)
                    if overlap_x > 0 and overlap_y > 0:
                        used[(bx, by)] = used.get((bx, by), 0.0) + overlap_x * overlap_y
    if die is None:
        raise ValueError(f"no DIEAREA in {def_path}")
    room = {}
    for bx in range(int(die[0] // bin_um)):
        for by in range(int(die[1] // bin_um)):
            room[(bx, by)] = bin_um * bin_um - used.get((bx, by), 0.0)
    return room, units, bin_um


def roomy_place(room, units, bin_um, near, need, usable=0.5, reach=2):
    """The centre of the bin nearest to near (database units) whose neighbourhood of
    reach bins each way has need square microns free at the given usable share."""
    x, y = near[0] / units, near[1] / units
    best = None
    span = range(-reach, reach + 1)
    for (bx, by) in room:
        free = sum(room.get((bx + dx, by + dy), 0.0) for dx in span for dy in span)
        if free * usable < need:
            continue
        distance = ((bx + 0.5) * bin_um - x) ** 2 + ((by + 0.5) * bin_um - y) ** 2
        if best is None or distance < best[0]:
            best = (distance, bx, by)
    if best is None:
        raise ValueError(f"no room for {need} square microns")
    return (int((best[1] + 0.5) * bin_um * units), int((best[2] + 0.5) * bin_um * units))



def spread(room, units, bin_um, near, cells, usable=0.4):
    """Places cells (name, area in square microns), given in an order that keeps
    connected cells together, into the free room around near: bins ring by ring
    and, within a ring, by angle, so that cells next in the order land in the same
    bin or the next. Each bin takes up to the given share of its free room, which
    is then used up. Returns name -> place in database units."""
    import math
    x, y = near[0] / units, near[1] / units

    def key(item):
        dx, dy = (item[0] + 0.5) * bin_um - x, (item[1] + 0.5) * bin_um - y
        return (round(math.hypot(dx, dy) / bin_um), math.atan2(dy, dx))

    order = sorted(room, key=key)
    places = {}
    position = 0
    left = room[order[0]] * usable
    for name, area in cells:
        while left < area:
            position += 1
            if position >= len(order):
                raise ValueError("no room left for the new cells")
            left = room[order[position]] * usable
        left -= area
        room[order[position]] -= area
        bx, by = order[position]
        places[name] = (int((bx + 0.5) * bin_um * units), int((by + 0.5) * bin_um * units))
    return places
