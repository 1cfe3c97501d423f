#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

TAG = "check-spares"

# role -> (minimum count in a group, master prefix)
ROLES = {
    "dff": (2, "DFF"),
    "inv": (1, "INV"),
    "buf": (1, "BUF"),
    "nand2": (1, "NAND2"),
    "nor2": (1, "NOR2"),
    "aoi22": (1, "AOI22"),
    "oai22": (1, "OAI22"),
    "xor2": (1, "XOR2"),
    "xnor2": (1, "XNOR2"),
    "tiehi": (1, "TIEHI"),
    "tielo": (1, "TIELO"),
}
ROLE_ORDER = {role: n for n, role in enumerate(ROLES)}
SPARE_NAME = re.compile(r"spare_g(\d\d)_(" + "|".join(ROLES) + r")_([1-9]\d*)")
ANY_SPARE = re.compile(r"spare_g(\d\d)_[a-z0-9]+_[1-9]\d*")
TIE_CELL = re.compile(r"spare_g(\d\d)_tie(?:hi|lo)_[1-9]\d*")

DEFAULT_SITE_UM = (0.054, 0.27)  # asap7sc7p5t, when no LEF names the site
ROTATED = ("E", "W", "FE", "FW")


class DefError(Exception):
    pass


def spare_rule():
    rule = os.environ.get("SPARE_RULE") or "pins"
    if rule not in ("pins", "name"):
        raise DefError(f"SPARE_RULE '{rule}' is neither pins nor name")
    return rule


def tie_groups(terminals):
    """{net: group} of the nets that hold the pin of a spare group's tie cell,
    from (instance, net) pairs."""
    groups = {}
    for instance, net in terminals:
        match = TIE_CELL.fullmatch(instance.lstrip("\\"))
        if match and net:
            groups[net] = match.group(1)
    return groups


class Connections:
    """The nets as the spare rule reads them. pins maps (instance, pin) to a net,
    None where the pin is open, and a port is instance PIN. directions maps every
    spare cell to {pin: INPUT or OUTPUT}."""

    def __init__(self, pins, directions):
        self.pins = pins
        self.directions = directions
        self.on_net = {}
        for terminal, net in pins.items():
            if net:
                self.on_net.setdefault(net, []).append(terminal)
        self.ties = tie_groups((instance, net) for (instance, _), net in pins.items())

    def others(self, instance, pin):
        net = self.pins.get((instance, pin))
        if not net:
            return []
        return [terminal for terminal in self.on_net[net] if terminal != (instance, pin)]


def spare_free(name, connections):
    """True while the spare cell is free. Under SPARE_RULE=name every spare_* name is."""
    bare = name.lstrip("\\")
    if not bare.startswith("spare_"):
        return False
    if spare_rule() == "name":
        return True
    match = ANY_SPARE.fullmatch(bare)
    if not match or name not in connections.directions:
        return False
    group = match.group(1)
    pins = connections.directions[name]

    # A tie cell is used once its net reaches anything but an input of a free
    # spare of its own group. Any other spare reads its own ties and drives nothing.
    if TIE_CELL.fullmatch(bare):
        return all(tie_load(instance, pin, group, connections)
                   for output, direction in pins.items() if direction == "OUTPUT"
                   for instance, pin in connections.others(name, output))
    for pin, direction in pins.items():
        net = connections.pins.get((name, pin))
        if direction == "INPUT" and (net is None or connections.ties.get(net) != group):
            return False
        if direction == "OUTPUT" and connections.others(name, pin):
            return False
    return True


def tie_load(instance, pin, group, connections):
    match = ANY_SPARE.fullmatch(instance.lstrip("\\"))
    return (match is not None and match.group(1) == group
            and connections.directions.get(instance, {}).get(pin) == "INPUT"
            and spare_free(instance, connections))


class Row:
    __slots__ = ("name", "site", "x", "y", "orient", "nx", "ny", "sx", "sy")

    def __init__(self, name, site, x, y, orient, nx, ny, sx, sy):
        self.name, self.site, self.x, self.y, self.orient = name, site, x, y, orient
        self.nx, self.ny, self.sx, self.sy = nx, ny, sx, sy


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


class Spare:
    __slots__ = ("comp", "group", "role", "index")

    def __init__(self, comp, group, role, index):
        self.comp, self.group, self.role, self.index = comp, group, role, index


class Design:
    def __init__(self):
        self.scale = None
        self.rows = []
        self.components_declared = None
        self.component_count = 0
        self.spares = []       # Spare, parsed names
        self.bad_names = []    # spare_* instances whose name does not parse
        self.unplaced = []     # spare instances without a placement


def parse_int(token, what):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{what}: '{token}' is not an integer")


def parse_row(statement):
    t = statement.replace(";", " ; ").split()
    if t[-1] == ";":
        t.pop()
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] [+ PROPERTY ...]
    if len(t) < 6:
        raise DefError(f"short ROW statement: {statement.strip()}")
    name, site = t[1], t[2]
    x, y = parse_int(t[3], f"ROW {name} x"), parse_int(t[4], f"ROW {name} y")
    orient = t[5]
    nx = ny = 1
    sx = sy = None
    rest = t[6:]
    if rest and rest[0] == "DO":
        if len(rest) < 4 or rest[2] != "BY":
            raise DefError(f"ROW {name}: bad DO ... BY ... ({statement.strip()})")
        nx, ny = parse_int(rest[1], f"ROW {name} DO"), parse_int(rest[3], f"ROW {name} BY")
        rest = rest[4:]
        if rest and rest[0] == "STEP":
            if len(rest) < 3:
                raise DefError(f"ROW {name}: bad STEP ({statement.strip()})")
            sx, sy = parse_int(rest[1], f"ROW {name} STEP"), parse_int(rest[2], f"ROW {name} STEP")
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise DefError(f"ROW {name}: unexpected '{rest[0]}' ({statement.strip()})")
    if nx < 1 or ny < 1:
        raise DefError(f"ROW {name}: empty row")
    return Row(name, site, x, y, orient, nx, ny, sx, sy)


def parse_component(statement):
    t = statement.split()
    if len(t) < 3 or t[0] != "-":
        raise DefError(f"bad component statement: {statement.strip()[:120]}")
    name, master = t[1], t[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for n in range(3, len(t)):
        if t[n] in ("PLACED", "FIXED", "COVER") and t[n - 1] == "+":
            if n + 5 >= len(t) or t[n + 1] != "(" or t[n + 4] != ")" or t[n + 5] in (";", "+"):
                raise DefError(f"component {name}: bad placement ({statement.strip()[:120]})")
            status = t[n]
            x = parse_int(t[n + 2], f"component {name} x")
            y = parse_int(t[n + 3], f"component {name} y")
            orient = t[n + 5]
            break
    return Component(name, master, status, x, y, orient)


def read_def(path, spares_only=True):
    """Rows, units and the spare instances of a DEF. Stops after END COMPONENTS."""
    design = Design()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    names = set()
    with handle:
        lines = iter(handle)
        pending = ""
        in_components = False
        ended = False
        for line in lines:
            if in_components:
                stripped = line.strip()
                if not pending:
                    if not stripped:
                        continue
                    if stripped.startswith("END COMPONENTS"):
                        in_components = False
                        ended = True
                        break
                    if stripped[0] != "-":
                        raise DefError(f"unexpected line in COMPONENTS: {stripped[:120]}")
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                statement, pending = pending, ""
                design.component_count += 1
                # cheap filter: the name is the second token
                head = statement[:200].split(None, 2)
                if len(head) < 2:
                    raise DefError(f"bad component statement: {statement.strip()[:120]}")
                name = head[1]
                if name in names:
                    raise DefError(f"component {name} appears twice")
                if not name.startswith("spare_"):
                    continue
                names.add(name)
                comp = parse_component(statement)
                match = SPARE_NAME.fullmatch(name)
                if not match:
                    design.bad_names.append(name)
                    continue
                if comp.status == "UNPLACED":
                    design.unplaced.append(name)
                    continue
                design.spares.append(Spare(comp, int(match.group(1)), match.group(2), int(match.group(3))))
                continue
            if pending:
                pending += " " + line.strip()
                if not line.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                design.rows.append(parse_row(statement))
                continue
            stripped = line.lstrip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                words = stripped.split()
                if len(words) < 4:
                    raise DefError(f"bad UNITS line: {stripped.strip()}")
                design.scale = parse_int(words[3], "UNITS")
            elif stripped.startswith("ROW "):
                if stripped.rstrip().endswith(";"):
                    design.rows.append(parse_row(stripped))
                else:
                    pending = stripped.strip()
            elif stripped.startswith("COMPONENTS "):
                words = stripped.split()
                if len(words) < 2:
                    raise DefError(f"bad COMPONENTS line: {stripped.strip()}")
                design.components_declared = parse_int(words[1], "COMPONENTS")
                in_components = True
    if design.scale is None:
        raise DefError(f"no UNITS DISTANCE MICRONS line in {path}")
    if not design.rows:
        raise DefError(f"no ROW statement in {path}")
    if design.components_declared is None:
        raise DefError(f"no COMPONENTS section in {path}")
    if not ended:
        raise DefError(f"no END COMPONENTS in {path}")
    if design.components_declared != design.component_count:
        raise DefError(f"COMPONENTS says {design.components_declared} but the section holds "
                       f"{design.component_count}")
    return design


def read_lefs(paths):
    """MACRO and SITE sizes (um) from LEF files: {name: (w, h)}, {site: (w, h)}."""
    macros, sites = {}, {}
    pattern = re.compile(r"^\s*(MACRO|SITE)\s+(\S+)\s*$|^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
    for path in paths:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error}")
        current = None
        for match in pattern.finditer(text):
            if match.group(1):
                current = (match.group(1), match.group(2))
            elif current is not None:
                size = (float(match.group(3)), float(match.group(4)))
                (macros if current[0] == "MACRO" else sites).setdefault(current[1], size)
                current = None
    return macros, sites


def read_lef_pins(paths):
    """{macro: {pin: direction}} of the signal pins in LEF files (supplies left out)."""
    pins = {}
    for path in paths:
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise DefError(f"cannot read {path}: {error}")
        macro = pin = direction = use = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    pins.setdefault(macro, {})
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    direction = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            if direction is None:
                                raise DefError(f"{path}: pin {pin} of {macro} has no DIRECTION")
                            pins[macro][pin] = direction
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_components(path):
    """Every component of a DEF: {name: Component}."""
    components = {}
    declared = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        pending = ""
        inside = False
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    declared = parse_int(line.split()[1], "COMPONENTS")
                    inside = True
                continue
            stripped = line.strip()
            if not pending:
                if not stripped:
                    continue
                if stripped.startswith("END COMPONENTS"):
                    break
                if stripped[0] != "-":
                    raise DefError(f"unexpected line in COMPONENTS: {stripped[:120]}")
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            comp = parse_component(pending)
            pending = ""
            if comp.name in components:
                raise DefError(f"component {comp.name} appears twice")
            components[comp.name] = comp
        else:
            raise DefError(f"no COMPONENTS section ending in END COMPONENTS in {path}")
    if declared != len(components):
        raise DefError(f"COMPONENTS says {declared} but the section holds {len(components)}")
    return components


PIN_TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_connections(path):
    """The nets of a DEF: {(instance, pin): net} from NETS (a port is instance
    PIN), and a digest of the wiring of each net of NETS and SPECIALNETS."""
    pins, wiring, special = {}, {}, {}
    found = set()
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        section = None
        pending = []
        for line in handle:
            if section is None:
                words = line.split(None, 1)
                if words and words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                    found.add(section)
                continue
            stripped = line.strip()
            if not pending:
                if not stripped:
                    continue
                if stripped.startswith("END "):
                    if stripped.split()[1] != section:
                        raise DefError(f"{stripped} ends {section}")
                    section = None
                    continue
                if not stripped.startswith("- "):
                    raise DefError(f"unexpected line in {section}: {stripped[:120]}")
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(pending)
            pending = []
            name = text.split(None, 2)[1]
            cut = text.find(" + ")
            head = text[:cut] if cut >= 0 else text[:-1]
            tail = " ".join(text[cut:].split()) if cut >= 0 else ""
            digest = hashlib.blake2b(tail.encode(), digest_size=16).digest()
            if section == "SPECIALNETS":
                special[name] = digest
                continue
            if name in wiring:
                raise DefError(f"net {name} appears twice")
            wiring[name] = digest
            for instance, pin in PIN_TERM.findall(head):
                if (instance, pin) in pins:
                    raise DefError(f"pin {instance} {pin} is on {pins[instance, pin]} and {name}")
                pins[instance, pin] = name
    if section is not None or pending:
        raise DefError(f"{path} ends inside {section}")
    if "NETS" not in found:
        raise DefError(f"no NETS section in {path}")
    return pins, wiring, special


def spare_use(spares, pins, lef_pins):
    """{name: (free, {pin: net})} of spare components, from the nets of
    read_connections and the pins of read_lef_pins."""
    directions = {}
    for spare in spares:
        comp = spare.comp
        if not lef_pins.get(comp.master):
            raise DefError(f"no LEF pins for {comp.master} ({comp.name})")
        directions[comp.name] = lef_pins[comp.master]
    connections = Connections(pins, directions)
    use = {}
    for spare in spares:
        name = spare.comp.name
        nets = {pin: pins.get((name, pin)) for pin in directions[name]}
        use[name] = (spare_free(name, connections), nets)
    return use


def to_units(value_um, scale):
    return int(round(value_um * scale))


def site_size(row, sites, scale):
    w, h = sites.get(row.site, DEFAULT_SITE_UM)
    w, h = to_units(w, scale), to_units(h, scale)
    if row.orient in ROTATED:
        w, h = h, w
    return w, h


def site_lines(rows, sites, scale):
    """Each horizontal line of sites as (row, y2, x2_first, step2, count), in half units."""
    out = []
    for row in rows:
        w, h = site_size(row, sites, scale)
        sx = row.sx if row.sx else w
        sy = row.sy if row.sy else h
        for j in range(row.ny):
            y2 = 2 * (row.y + j * sy) + h
            out.append((row, y2, 2 * row.x + w, 2 * sx, row.nx))
    return out


def line_worst(y2, x0, step, count, centers_by_x):
    """Largest min-L1 distance over sites x0 + i*step (i < count) at height y2,
    to centers (cx, cy) sorted by cx; all integers. Returns (distance, x)."""
    # lower envelope of V shapes |x - cx| + c, c = |y2 - cy|
    env = []
    for cx, cy in centers_by_x:
        c = abs(y2 - cy)
        while env:
            tx, tc = env[-1]
            if cx - tx + c <= tc:      # the new V lies under the top one everywhere
                env.pop()
                continue
            break
        if env and cx - env[-1][0] + env[-1][1] <= c:
            continue                   # the top V lies under the new one everywhere
        env.append((cx, c))
    last = x0 + (count - 1) * step

    def general(x):
        return min(abs(x - ex) + ec for ex, ec in env)

    best = general(x0)
    best_x = x0
    for x in ((last,) if count > 1 else ()):
        d = general(x)
        if d > best:
            best, best_x = d, x
    for k in range(len(env) - 1):
        ax, ac = env[k]
        bx, bc = env[k + 1]
        # crossing at x* = (ax + bx + bc - ac) / 2; sites i and i+1 flank it
        i = (ax + bx + bc - ac - 2 * x0) // (2 * step)
        for n in (i, i + 1):
            if n < 0 or n >= count:
                continue
            x = x0 + n * step
            if ax <= x <= bx:
                d = min(x - ax + ac, bx - x + bc)
            else:
                d = general(x)
            if d > best or (d == best and x < best_x):
                best, best_x = d, x
    return best, best_x


def worst_distance(lines, centers):
    """Exact worst case over all site lines. centers: [(cx2, cy2)] in half units.
    Returns (distance2, x2, y2, row, per-line list of (row, distance2))."""
    ordered = sorted(centers)
    worst = (-1, None, None, None)
    per_line = []
    for row, y2, x0, step, count in lines:
        d, x = line_worst(y2, x0, step, count, ordered)
        per_line.append((row, y2, d))
        if d > worst[0]:
            worst = (d, x, y2, row)
    return worst[0], worst[1], worst[2], worst[3], per_line


def nearest(x2, y2, centers):
    return min(range(len(centers)), key=lambda n: (abs(x2 - centers[n][0]) + abs(y2 - centers[n][1]), n))


def regions(lines, per_line):
    """Rows grouped by their x extent and runs of adjacent y: [(x0, x1, y0, y1, sites, worst)]."""
    by_extent = {}
    for (row, y2, x0, step, count), (_, _, d) in zip(lines, per_line):
        key = (x0 - step // 2, x0 + (count - 1) * step + step // 2)
        by_extent.setdefault(key, []).append((y2, count, d))
    out = []
    for (left, right), items in sorted(by_extent.items()):
        items.sort()
        run = [items[0]]
        pitch = min((b[0] - a[0] for a, b in zip(items, items[1:]) if b[0] > a[0]), default=0)
        for item in items[1:]:
            if item[0] - run[-1][0] > pitch:
                out.append((left, right, run))
                run = []
            run.append(item)
        out.append((left, right, run))
    result = []
    for left, right, run in out:
        half = (run[1][0] - run[0][0]) // 2 if len(run) > 1 else 0
        result.append((left, right, run[0][0] - half, run[-1][0] + half,
                       sum(r[1] for r in run), max(r[2] for r in run)))
    result.sort(key=lambda r: (r[2], r[0]))
    return result


def um(value2, scale):
    return f"{value2 / (2 * scale):.3f}"


def fail(message, tag=None):
    print(f"{tag or TAG}: FAIL ({message})")
    sys.exit(1)


def parse_expect(text):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text or "")
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not MIN:MAX")
    low = int(match.group(1))
    high = int(match.group(2)) if match.group(2) else low
    if high < low:
        raise argparse.ArgumentTypeError(f"'{text}': MAX is below MIN")
    return low, high


def group_boxes(spares, macros, scale):
    """{group: (x0, y0, x1, y1)} in DEF units; raises on an unknown master."""
    boxes = {}
    for spare in spares:
        c = spare.comp
        if c.master not in macros:
            raise DefError(f"no LEF SIZE for {c.master} ({c.name})")
        w, h = (to_units(v, scale) for v in macros[c.master])
        if c.orient in ROTATED:
            w, h = h, w
        box = (c.x, c.y, c.x + w, c.y + h)
        old = boxes.get(spare.group)
        boxes[spare.group] = box if old is None else (
            min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return boxes


def coverage(arguments):
    global TAG
    if arguments.free:
        TAG = "check-free-spares"
    try:
        design = read_def(arguments.def_file)
        macros, sites = read_lefs(arguments.lef or [])
    except DefError as error:
        fail(f"unparsable input: {error}")
    scale = design.scale
    problems = []
    if design.bad_names:
        problems.append(f"{len(design.bad_names)} spare instance names do not parse "
                        f"(first {design.bad_names[0]})")
        for name in design.bad_names:
            print(f"unparsed spare name: {name}")
    if design.unplaced:
        problems.append(f"{len(design.unplaced)} spare instances unplaced (first {design.unplaced[0]})")
    spares = design.spares
    if not spares:
        fail("no spare instance (spare_g<NN>_<role>_<k>) in " + arguments.def_file
             + ("; " + "; ".join(problems) if problems else ""))

    # masters must fit their role
    wrong = [s for s in spares if not s.comp.master.startswith(ROLES[s.role][1])]
    for s in wrong:
        print(f"master does not fit role: {s.comp.name} is {s.comp.master}")
    if wrong:
        problems.append(f"{len(wrong)} spares with a master that does not fit the role "
                        f"(first {wrong[0].comp.name} {wrong[0].comp.master})")

    # Spares in use leave the count, and a group whose cells are all in use but
    # its ties is no group any more.
    used = []
    if arguments.free:
        try:
            pins = read_connections(arguments.def_file)[0]
            use = spare_use(spares, pins, read_lef_pins(arguments.lef))
        except DefError as error:
            fail(f"unparsable input: {error}")
        used = [s for s in spares if not use[s.comp.name][0]]
        for s in used:
            nets = " ".join(f"{pin}={net or 'open'}" for pin, net in sorted(use[s.comp.name][1].items()))
            print(f"in use: {s.comp.name} {nets}")
        spares = [s for s in spares if use[s.comp.name][0]]
        live = {s.group for s in spares if not s.role.startswith("tie")}
        spares = [s for s in spares if s.group in live]
        if not spares:
            fail(f"no free spare left in {arguments.def_file} ({len(used)} in use)")

    groups = {}
    for s in spares:
        groups.setdefault(s.group, []).append(s)
    try:
        boxes = group_boxes(spares, macros, scale)
    except DefError as error:
        fail(f"unparsable input: {error}")

    state = "free " if arguments.free else ""
    print(f"spares: {len(spares)} {state}cells in {len(groups)} groups, from {arguments.def_file}"
          + (f", {len(used)} in use" if arguments.free else ""))
    by_role, by_master = {}, {}
    for s in spares:
        by_role[s.role] = by_role.get(s.role, 0) + 1
        by_master[s.comp.master] = by_master.get(s.comp.master, 0) + 1
    print("by role: " + ", ".join(f"{role} {by_role.get(role, 0)}" for role in ROLES))
    print("by master: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())))

    incomplete = []
    centers, labels = [], []
    print("group  cells  center_x_um  center_y_um  box_w_um  box_h_um  mix")
    for g in sorted(groups):
        members = groups[g]
        count = {}
        for s in members:
            count[s.role] = count.get(s.role, 0) + 1
        missing = [f"{role} {count.get(role, 0)}/{need}" for role, (need, _) in ROLES.items()
                   if count.get(role, 0) < need]
        x0, y0, x1, y1 = boxes[g]
        centers.append((x0 + x1, y0 + y1))
        labels.append(f"g{g:02d}")
        mix = " ".join(f"{role}:{count[role]}" for role in ROLES if role in count)
        short = "SHORT" if arguments.free else "INCOMPLETE"
        note = f"  {short} (short of {', '.join(missing)})" if missing else ""
        print(f"g{g:02d}  {len(members):5d}  {(x0 + x1) / (2 * scale):11.3f}  {(y0 + y1) / (2 * scale):11.3f}"
              f"  {(x1 - x0) / scale:8.3f}  {(y1 - y0) / scale:8.3f}  {mix}{note}")
        if missing:
            incomplete.append(f"g{g:02d}")
    if incomplete and not arguments.free:
        problems.append(f"{len(incomplete)} groups with an incomplete mix ({', '.join(incomplete[:8])}"
                        f"{', ...' if len(incomplete) > 8 else ''})")

    if arguments.expect_groups:
        low, high = arguments.expect_groups
        if not low <= len(groups) <= high:
            problems.append(f"{len(groups)} groups, outside the expected {low}..{high}")

    lines = site_lines(design.rows, sites, scale)
    total_sites = sum(count for _, _, _, _, count in lines)
    d2, x2, y2, row, per_line = worst_distance(lines, centers)
    near = nearest(x2, y2, centers)
    limit2 = int(round(arguments.limit * scale * 2))
    print(f"sites: {total_sites} in {len(design.rows)} rows")
    print(f"{'region (rows by x extent and adjacent y), um':46s}  {'sites':>9}  {'worst_um':>9}")
    for left, right, bottom, top, count, worst in regions(lines, per_line):
        label = f"x {um(left, scale)}..{um(right, scale)}, y {um(bottom, scale)}..{um(top, scale)}"
        print(f"{label:46s}  {count:9d}  {um(worst, scale):>9}")
    where = (f"site ({um(x2, scale)}, {um(y2, scale)}) of {row.name}, nearest group {labels[near]} "
             f"at ({um(centers[near][0], scale)}, {um(centers[near][1], scale)})")
    print(f"worst: {um(d2, scale)} um (L1) from {where}")
    if d2 > limit2:
        problems.append(f"a site {um(d2, scale)} um from the nearest group, over {arguments.limit:g} um: {where}")
    if problems:
        fail("; ".join(problems))
    if arguments.free:
        mix = (f"{len(groups)} groups of {len(spares)} free cells, {len(groups) - len(incomplete)} with a complete mix; "
               f"{len(used)} spare cells in use")
    else:
        mix = f"{len(groups)} groups of {len(spares)} cells, each with a complete mix"
    print(f"{TAG}: PASS (every one of {total_sites} sites within {um(d2, scale)} um (L1) of a group center, "
          f"limit {arguments.limit:g} um, worst at {where}; {mix})")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spare_map(arguments):
    try:
        design = read_def(arguments.def_file)
    except DefError as error:
        print(f"spare-map: FAIL (unparsable DEF: {error})")
        sys.exit(1)
    if design.bad_names or design.unplaced or not design.spares:
        print(f"spare-map: FAIL ({len(design.spares)} spares, {len(design.bad_names)} unparsed names, "
              f"{len(design.unplaced)} unplaced)")
        sys.exit(1)
    scale = design.scale
    spares = sorted(design.spares, key=lambda s: (s.group, ROLE_ORDER[s.role], s.index))
    command = " ".join(["scripts/spare_report.py", "map", "--def", arguments.def_file, "--out", arguments.out])
    lines = [f"# generated by `{command}` from {arguments.def_file} (sha256 {sha256(arguments.def_file)[:16]}); "
             "do not edit. x_um, y_um: lower-left origin of the instance as placed in the DEF",
             "instance,master,group,role,index,x_um,y_um,orientation,status"]
    for s in spares:
        c = s.comp
        lines.append(f"{c.name},{c.master},g{s.group:02d},{s.role},{s.index},"
                     f"{c.x / scale:.3f},{c.y / scale:.3f},{c.orient},{c.status}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    groups = len({s.group for s in spares})
    print(f"spare-map: {len(spares)} spares of {groups} groups written to {arguments.out}")


def use_map(arguments):
    try:
        design = read_def(arguments.def_file)
        pins = read_connections(arguments.def_file)[0]
        use = spare_use(design.spares, pins, read_lef_pins(arguments.lef))
    except DefError as error:
        print(f"spare-use: FAIL (unparsable input: {error})")
        sys.exit(1)
    if design.bad_names or design.unplaced or not design.spares:
        print(f"spare-use: FAIL ({len(design.spares)} spares, {len(design.bad_names)} unparsed names, "
              f"{len(design.unplaced)} unplaced)")
        sys.exit(1)
    scale = design.scale
    spares = sorted(design.spares, key=lambda s: (s.group, ROLE_ORDER[s.role], s.index))
    command = " ".join(["scripts/spare_report.py", "use", "--def", arguments.def_file, "--lef", "(cell LEFs)",
                        "--out", arguments.out])
    with open(arguments.out, "w", newline="") as handle:
        handle.write(f"# generated by `{command}` from {arguments.def_file} (sha256 {sha256(arguments.def_file)[:16]}); "
                     "do not edit. x_um, y_um: lower-left origin of the instance as placed in the DEF. use: free, "
                     "or pin=net for every signal pin\n")
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["instance", "master", "group", "role", "index", "x_um", "y_um", "orientation", "status", "use"])
        for s in spares:
            c = s.comp
            free, nets = use[c.name]
            state = "free" if free else " ".join(f"{pin}={net or 'open'}" for pin, net in sorted(nets.items()))
            table.writerow([c.name, c.master, f"g{s.group:02d}", s.role, s.index, f"{c.x / scale:.3f}",
                            f"{c.y / scale:.3f}", c.orient, c.status, state])
    used = [s for s in spares if not use[s.comp.name][0]]
    groups = sorted({s.group for s in used})
    print(f"spare-use: {len(spares)} spares, {len(used)} in use in {len(groups)} groups"
          f"{' (' + ', '.join(f'g{g:02d}' for g in groups) + ')' if groups else ''}, written to {arguments.out}")


def changes(arguments):
    tag = "eco-changes"
    try:
        before = read_components(arguments.before)
        after = read_components(arguments.after)
    except DefError as error:
        fail(f"unparsable input: {error}", tag)

    # a metal-only change keeps every cell where it was
    kinds = {"added": [], "removed": [], "moved": [], "re-oriented": [], "changed master": []}
    for name in sorted(before.keys() - after.keys()):
        kinds["removed"].append(name)
    for name in sorted(after.keys() - before.keys()):
        kinds["added"].append(name)
    status = []
    for name in sorted(before.keys() & after.keys()):
        old, new = before[name], after[name]
        if old.master != new.master:
            kinds["changed master"].append(f"{name} {old.master} to {new.master}")
        if (old.x, old.y) != (new.x, new.y):
            kinds["moved"].append(f"{name} from ({old.x}, {old.y}) to ({new.x}, {new.y})")
        if old.orient != new.orient:
            kinds["re-oriented"].append(f"{name} {old.orient} to {new.orient}")
        if old.status != new.status:
            status.append(f"{name} {old.status} to {new.status}")
    for line in status:
        print(f"status: {line}")
    broken = []
    for kind, items in kinds.items():
        for item in items:
            print(f"{kind}: {item}")
        if items:
            broken.append(f"{len(items)} {kind} (first {items[0]})")
    if broken:
        fail("not a metal-only change: " + "; ".join(broken), tag)

    try:
        pins_before, wiring_before, special_before = read_connections(arguments.before)
        pins_after, wiring_after, special_after = read_connections(arguments.after)
    except DefError as error:
        fail(f"unparsable input: {error}", tag)
    rows = []
    for key in sorted(pins_before.keys() | pins_after.keys()):
        old, new = pins_before.get(key), pins_after.get(key)
        if old != new:
            rows.append((key[0], key[1], old or "", new or ""))
    rerouted = sum(1 for net in wiring_before.keys() & wiring_after.keys() if wiring_before[net] != wiring_after[net])
    nets_added = len(wiring_after.keys() - wiring_before.keys())
    nets_removed = len(wiring_before.keys() - wiring_after.keys())
    special = sum(1 for net in special_before.keys() | special_after.keys()
                  if special_before.get(net) != special_after.get(net))

    command = " ".join(["scripts/spare_report.py", "changes", "--before", arguments.before, "--after",
                        arguments.after, "--out", arguments.out])
    with open(arguments.out, "w", newline="") as handle:
        handle.write(f"# generated by `{command}` from {arguments.before} (sha256 {sha256(arguments.before)[:16]}) "
                     f"and {arguments.after} (sha256 {sha256(arguments.after)[:16]}); do not edit. "
                     "An empty net is an open pin; instance PIN is a port\n")
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["instance", "pin", "net_before", "net_after"])
        table.writerows(rows)
    instances = {row[0] for row in rows}
    spares = {name for name in instances if ANY_SPARE.fullmatch(name)}
    print(f"routing: {rerouted} of {len(wiring_before.keys() & wiring_after.keys())} nets differ, "
          f"{nets_added} nets added, {nets_removed} removed, {special} special nets differ")
    print(f"{tag}: PASS ({len(rows)} pins changed on {len(instances)} instances, {len(spares)} of them spare cells; "
          f"{rerouted} nets routed differently, {nets_added} added, {nets_removed} removed; "
          f"{len(after)} components, none added, removed, moved, re-oriented or of another master"
          f"{f'; {len(status)} changed status' if status else ''}; written to {arguments.out})")


def remove(arguments):
    match = re.fullmatch(r"g?(\d\d)", arguments.group)
    if not match:
        print(f"spare-remove: FAIL (group '{arguments.group}' is not gNN)")
        sys.exit(1)
    prefix = f"spare_g{match.group(1)}_"
    removed = set()
    out = []
    section = None
    count_line = None
    term = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    try:
        handle = open(arguments.def_file, errors="replace")
    except OSError as error:
        print(f"spare-remove: FAIL (cannot read {arguments.def_file}: {error})")
        sys.exit(1)
    with handle:
        skipping = False
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    count_line = len(out)
                elif stripped.startswith(("NETS ", "SPECIALNETS ")):
                    section = "NETS"
                out.append(line)
                continue
            if stripped.startswith("END "):
                section = None
                out.append(line)
                continue
            if section == "COMPONENTS":
                if skipping or stripped.startswith("- " + prefix):
                    if not skipping:
                        removed.add(stripped.split()[1])
                    skipping = not stripped.endswith(";")
                    continue
                out.append(line)
            else:
                if removed and prefix in line:
                    line = term.sub(lambda m: "" if m.group(1) in removed else m.group(0), line)
                out.append(line)
    if count_line is None or not removed:
        print(f"spare-remove: FAIL (no instance {prefix}* in {arguments.def_file})")
        sys.exit(1)
    words = out[count_line].split()
    declared = int(words[1])
    out[count_line] = f"COMPONENTS {declared - len(removed)} ;\n"
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    print(f"spare-remove: {len(removed)} instances of group g{match.group(1)} removed, "
          f"{arguments.out} written (their net terms dropped; wires left as they were)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("coverage", help="check the spare groups' mix and their coverage of every site")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--lef", action="extend", nargs="+", required=True,
                   help="cell LEFs (SIZE of the spare masters; the SITE size where given)")
    p.add_argument("--limit", type=float, required=True, help="largest allowed L1 distance, um")
    p.add_argument("--expect-groups", type=parse_expect, metavar="MIN:MAX")
    p.set_defaults(run=coverage)
    p.add_argument("--free", action="store_true", help="count only the spares that are not in use")
    p = sub.add_parser("map", help="write the spare map (CSV)")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--out", required=True)
    p.set_defaults(run=spare_map)
    p = sub.add_parser("use", help="write the spare map with each spare's use (CSV)")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--lef", action="extend", nargs="+", required=True, help="cell LEFs (the pins of the spare masters)")
    p.add_argument("--out", required=True)
    p.set_defaults(run=use_map)
    p = sub.add_parser("changes", help="list the pins whose net changed between two DEFs of one placement (CSV)")
    p.add_argument("--before", required=True)
    p.add_argument("--after", required=True)
    p.add_argument("--out", required=True)
    p.set_defaults(run=changes)
    p = sub.add_parser("remove", help="write a copy of the DEF without one group")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--group", required=True, help="gNN")
    p.add_argument("--out", required=True)
    p.set_defaults(run=remove)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
