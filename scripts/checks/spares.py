#!/usr/bin/env python3
"""Spare cells of a level."""

import argparse
import bisect
import collections
import math
import re
import sys

SHARE_MIN_PCT = 0.9
REACH_UM = 20.0
GRID_UM = 0.5
LLR_PORT = "llr_data"
LLR_KINDS = (("NOR2x1", 64), ("AND3x1", 32), ("OR2x2", 32))
REGISTER_PREFIX = "u_registers"
REGISTER_TIES = 2
TILE_MASTER = "rne_tile"

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BARRED = re.compile(r"xp|x1p")
DRIVE = re.compile(r"x[1-9][0-9]*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
LOGIC_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([0-9]+)$")
TIE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_tie_(hi|lo)$")
REVISION_NAME = re.compile(r"^u_registers[./]u_revision[./]g_bit\[([0-9]+)\][./]g_tie[./]u_tie_(hi|lo)$")
WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING_SET = set(WIRING_STARTS)
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def say(message):
    print(f"spares: {message}", flush=True)


# LEF views

class Pin:
    def __init__(self):
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}

    def pins_of(self, direction):
        return sorted(name for name, pin in self.pins.items()
                      if pin.direction == direction and pin.use not in ("POWER", "GROUND"))


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.sites = {}


def lef_rect(words):
    values = [word for word in words[1:] if word != ";"]
    if values and values[0] == "MASK":
        values = values[2:]
    numbers = [float(value) for value in values]
    if words[0] == "POLYGON":
        xs, ys = numbers[0::2], numbers[1::2]
        return (min(xs), min(ys), max(xs), max(ys))
    return (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
            max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))


def read_lefs(paths):
    library = Library()
    for path in paths:
        macro = pin = None
        context = None
        skip_to = None
        layer = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if skip_to:
                    if key == "END" and len(words) > 1 and words[1] == skip_to:
                        skip_to = None
                    continue

                # Cells and blocks
                if macro:
                    if context == "obs":
                        if key == "END" and len(words) == 1:
                            context = None
                    elif context == "port":
                        if key == "END" and len(words) == 1:
                            context = "pin"
                        elif key == "LAYER":
                            layer = words[1]
                        elif key in ("RECT", "POLYGON"):
                            pin.shapes.append((layer, lef_rect(words)))
                    elif context == "pin":
                        if key == "END":
                            context = None
                            pin = None
                        elif key == "DIRECTION":
                            pin.direction = words[1]
                        elif key == "USE":
                            pin.use = words[1]
                        elif key == "PORT":
                            context = "port"
                    elif key == "PIN":
                        pin = macro.pins.setdefault(words[1], Pin())
                        context = "pin"
                    elif key == "OBS":
                        context = "obs"
                    elif key == "CLASS":
                        macro.kind = words[1]
                    elif key == "SIZE":
                        macro.width, macro.height = float(words[1]), float(words[3])
                    elif key == "ORIGIN":
                        macro.origin = (float(words[1]), float(words[2]))
                    elif key == "END" and len(words) > 1 and words[1] == macro.name:
                        library.macros[macro.name] = macro
                        macro = None
                    continue

                # Technology
                if context == "layer":
                    name = library.layer_order[-1]
                    if key == "END" and len(words) > 1 and words[1] == name:
                        context = None
                    elif key in ("TYPE", "WIDTH") and len(words) == 3:
                        library.layers[name][key] = words[1] if key == "TYPE" else float(words[1])
                    elif key == "SPACING" and len(words) == 3:
                        library.layers[name]["SPACING"] = min(float(words[1]), library.layers[name].get("SPACING", math.inf))
                    continue
                if context == "via":
                    if key == "END" and len(words) > 1 and words[1] == via_name:
                        context = None
                    elif key == "LAYER":
                        layer = words[1]
                    elif key in ("RECT", "POLYGON"):
                        library.vias[via_name].append((layer, lef_rect(words)))
                    continue
                if context == "site":
                    if key == "SIZE":
                        library.sites[site_name] = (float(words[1]), float(words[3]))
                    elif key == "END":
                        context = None
                    continue
                if key == "MACRO":
                    macro = Macro(words[1])
                    context = None
                elif key == "LAYER" and len(words) == 2:
                    library.layer_order.append(words[1])
                    library.layers[words[1]] = {}
                    context = "layer"
                elif key == "VIA" and len(words) >= 2:
                    via_name = words[1]
                    library.vias[via_name] = []
                    context = "via"
                elif key == "SITE" and len(words) == 2:
                    site_name = words[1]
                    context = "site"
                elif key in ("VIARULE", "NONDEFAULTRULE", "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                    skip_to = words[1] if key in ("VIARULE", "NONDEFAULTRULE") else key
        if macro or context:
            raise ValueError(f"{path} ends inside {macro.name if macro else context}")
    return library


# DEF layout

def transform(rect, orient, x, y, width, height):
    """Place a rect given in a cell's own frame, as DEF places the cell."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "W":
        return (x + height - y2, y + x1, x + height - y1, y + x2)
    if orient == "E":
        return (x + y1, y + width - x2, x + y2, y + width - x1)
    if orient == "FE":
        return (x + y1, y + x1, x + y2, y + x2)
    if orient == "FW":
        return (x + height - y2, y + width - x2, x + height - y1, y + width - x1)
    raise ValueError(f"orientation {orient}")


def turn(rect, orient):
    """Turn a via's rect about its origin."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        return rect
    if orient == "S":
        return (-x2, -y2, -x1, -y1)
    if orient == "FN":
        return (-x2, y1, -x1, y2)
    if orient == "FS":
        return (x1, -y2, x2, -y1)
    if orient == "W":
        return (-y2, x1, -y1, x2)
    if orient == "E":
        return (y1, -x2, y2, -x1)
    if orient == "FE":
        return (y1, x1, y2, x2)
    return (-y2, -x2, -y1, -x1)


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "box")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.box = None


class Layout:
    def __init__(self, library):
        self.library = library
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.blockages = []
        self.routed_nets = 0

    def dbu(self, value):
        return int(round(value * self.units))

    def macro(self, component):
        return self.library.macros.get(component.master)

    def place(self, component):
        macro = self.macro(component)
        if macro is None:
            return None
        width, height = self.dbu(macro.width), self.dbu(macro.height)
        if component.orient in ("E", "W", "FE", "FW"):
            component.box = (component.x, component.y, component.x + height, component.y + width)
        else:
            component.box = (component.x, component.y, component.x + width, component.y + height)
        return component.box

    def pin_shapes(self, component, pin_name, layer):
        macro = self.macro(component)
        width, height = self.dbu(macro.width), self.dbu(macro.height)
        origin_x, origin_y = macro.origin
        shapes = []
        for shape_layer, rect in macro.pins[pin_name].shapes:
            if shape_layer != layer:
                continue
            local = tuple(self.dbu(value + offset) for value, offset in zip(rect, (origin_x, origin_y, origin_x, origin_y)))
            shapes.append(transform(local, component.orient, component.x, component.y, width, height))
        return shapes

    def tracks_of(self, layer, axis):
        return [(start, count, step) for track_axis, start, count, step, layers in self.tracks
                if track_axis == axis and layer in layers]

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def others_on(self, net, instance, pin):
        return [member for member in self.nets.get(net, ()) if member != (instance, pin)]


def def_via(tokens):
    """Shapes of a DEF via, as fixed rects or generated from a via rule."""
    shapes = []
    params = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            values = []
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                if tokens[index] not in ("(", ")"):
                    values.append(int(tokens[index]))
                index += 1
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        values = []
        index += 2
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            values.append(tokens[index])
            index += 1
        params[key] = values
    if "VIARULE" not in params:
        return shapes

    # Generated via: a cut array centred on the origin, each metal enclosing it
    cut_x, cut_y = (int(value) for value in params["CUTSIZE"])
    bottom, cut, top = params["LAYERS"]
    space_x, space_y = (int(value) for value in params["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in params["ENCLOSURE"])
    rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in params.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in params.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes.append((bottom, (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                            origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)))
    shapes.append((top, (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                         origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)))
    # the cut array as one box, which its metals enclose anyway
    shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
    return shapes


class DefReader:
    """Streams a DEF once. Wiring shapes on the watched layers go to a sink,
    which is made ready from the components before the nets are read."""

    def __init__(self, library, sink=None):
        self.layout = Layout(library)
        self.sink = sink
        self.via_layers = {}
        self.via_watched = {}
        self.watched = sink.layers if sink else set()
        routing = [name for name in library.layer_order if library.layers[name].get("TYPE") == "ROUTING"]
        self.routing_rank = {name: rank for rank, name in enumerate(routing)}

    def read(self, path):
        layout = self.layout
        section = None
        tokens = []
        handlers = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "COMPONENTS": self.component,
                    "BLOCKAGES": self.blockage, "SPECIALNETS": self.special_net, "NETS": self.net}
        seen = set()
        finished = False
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    key = words[0]
                    if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "GCELLGRID", "TECHNOLOGY",
                               "COMPONENTMASKSHIFT", "HISTORY") or key.startswith("#"):
                        continue
                    if key == "UNITS":
                        layout.units = int(words[3])
                    elif key == "DIEAREA":
                        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                        layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif key == "ROW":
                        self.row(words)
                    elif key == "TRACKS":
                        self.track(words)
                    elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                        finished = True
                        break
                    elif key == "END":
                        raise ValueError(f"unparsed line: {line.strip()}")
                    else:
                        section = key
                        seen.add(key)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if tokens:
                        raise ValueError(f"{section} ends inside a statement: {' '.join(tokens[:6])}")
                    if section == "COMPONENTS" and self.sink:
                        self.sink.prepare(layout)
                    section = None
                    continue
                handler = handlers.get(section)
                if handler is None:
                    continue
                tokens.extend(words)
                if words[-1] == ";":
                    if tokens[0] != "-":
                        raise ValueError(f"unparsed statement in {section}: {' '.join(tokens[:6])}")
                    handler(tokens)
                    tokens = []
        if not finished:
            raise ValueError(f"{path} ends without END DESIGN" + (f", inside {section}" if section else ""))
        for required in ("COMPONENTS", "NETS"):
            if required not in seen:
                raise ValueError(f"{path} has no {required} section")
        return layout

    def row(self, words):
        layout = self.layout
        site = layout.library.sites.get(words[2])
        if site is None:
            raise ValueError(f"no LEF site {words[2]} for row {words[1]}")
        x, y = int(words[3]), int(words[4])
        count_x = count_y = 1
        step_x = step_y = 0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = int(words[at + 1]), int(words[at + 2])
        site_x, site_y = layout.dbu(site[0]), layout.dbu(site[1])
        layout.rows.append((x, y, x + (count_x - 1) * step_x + site_x, y + (count_y - 1) * step_y + site_y))

    def track(self, words):
        at = words.index("LAYER")
        layers = set(word for word in words[at + 1:] if word != ";")
        self.layout.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), layers))

    def via(self, tokens):
        self.layout.vias[tokens[1]] = def_via(tokens)

    def rule(self, tokens):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.layout.rules[tokens[1]] = widths

    def component(self, tokens):
        name = tokens[1].replace("\\", "")
        component = Component(name, tokens[2])
        index = 3
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
                component.status = tokens[index + 1]
                component.x, component.y = int(tokens[index + 3]), int(tokens[index + 4])
                component.orient = tokens[index + 6]
                index += 7
            else:
                index += 1
        self.layout.components[name] = component

    def blockage(self, tokens):
        if tokens[1] != "LAYER":
            return
        layer = tokens[2]
        for index, token in enumerate(tokens):
            if token == "RECT":
                numbers = [int(tokens[index + offset]) for offset in (2, 3, 6, 7)]
                self.layout.blockages.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))

    def special_net(self, tokens):
        if self.sink:
            self.wiring(tokens, 2, True, {}, tokens[1])

    def net(self, tokens):
        layout = self.layout
        name = tokens[1].replace("\\", "")
        members = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            instance, pin = tokens[index + 1].replace("\\", ""), tokens[index + 2].replace("\\", "")
            members.append((instance, pin))
            layout.pin_net[(instance, pin)] = name
            index += 3
            while tokens[index] != ")":
                index += 1
            index += 1
        layout.nets[name] = members
        if not WIRING_SET.isdisjoint(tokens[index:]):
            layout.routed_nets += 1
        if self.sink:
            widths = {}
            if "NONDEFAULTRULE" in tokens:
                rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
                if rule not in layout.rules:
                    raise ValueError(f"net {name} names the unknown rule {rule}")
                widths = layout.rules[rule]
            self.wiring(tokens, index, False, widths, name)

    def via_shapes(self, name):
        if name not in self.via_watched:
            shapes = self.layout.vias.get(name)
            if shapes is None:
                shapes = [(layer, tuple(self.layout.dbu(value) for value in rect))
                          for layer, rect in self.layout.library.vias.get(name, ())]
                if not shapes:
                    return None
            self.via_watched[name] = [(layer, rect) for layer, rect in shapes if layer in self.watched]
            metals = sorted({layer for layer, _ in shapes if layer in self.routing_rank}, key=self.routing_rank.get)
            self.via_layers[name] = (metals[0], metals[-1]) if metals else (None, None)
        return self.via_watched[name]

    def wiring(self, tokens, index, special, widths, net):
        """Feed a net's wires, patches and vias on the watched layers to the sink."""
        library = self.layout.library
        accept = self.sink.accept
        watched = self.watched
        count = len(tokens)
        active = False
        layer = None
        width = 0
        last = None

        def default_width(name):
            return widths.get(name, self.layout.dbu(library.layers.get(name, {}).get("WIDTH", 0.0)))

        while index < count:
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                if key in WIRING_STARTS or key == "SHIELD":
                    active = True
                    index += 3 if key == "SHIELD" else 2
                    token = "NEW"
                    index -= 1
                elif active and key in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                else:
                    active = False
                    index += 2
                    continue
            if not active:
                index += 1
                continue
            if token == "NEW":
                layer = tokens[index + 1]
                index += 2
                if special:
                    width = int(tokens[index])
                    index += 1
                else:
                    width = default_width(layer)
                last = None
            elif token == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if tokens[index + 3] == ")":
                    extension = None
                    index += 4
                else:
                    extension = int(tokens[index + 3])
                    index += 5
                if last is not None and layer in watched:
                    self.segment(accept, layer, width, last, (x, y, extension), special, net)
                last = (x, y, extension)
            elif token == "RECT":
                if layer in watched:
                    dx1, dy1, dx2, dy2 = (int(tokens[index + offset]) for offset in (2, 3, 4, 5))
                    accept(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, net)
                index += 7
            elif token == "VIRTUAL":
                x = tokens[index + 2]
                y = tokens[index + 3]
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y), None)
                index += 5
            elif token == "MASK":
                index += 2
            elif token == "TAPER":
                width = default_width(layer)
                index += 1
            elif token == "TAPERRULE":
                width = self.layout.rules.get(tokens[index + 1], {}).get(layer, default_width(layer))
                index += 2
            elif token == ";":
                break
            else:
                shapes = self.via_shapes(token)
                if shapes is None:
                    raise ValueError(f"net {net}: unparsed wiring at '{token}'")
                index += 1
                orient = "N"
                if index < count and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < count and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        x = last[0] + column * step_x
                        y = last[1] + row * step_y
                        for shape_layer, rect in shapes:
                            x1, y1, x2, y2 = turn(rect, orient)
                            accept(shape_layer, x + x1, y + y1, x + x2, y + y2, net)
                bottom, top = self.via_layers[token]
                if not special and layer in (bottom, top):
                    layer = top if layer == bottom else bottom
                    width = default_width(layer)

    @staticmethod
    def segment(accept, layer, width, start, end, special, net):
        half = width / 2
        start_extension = start[2] if start[2] is not None else (0 if special else half)
        end_extension = end[2] if end[2] is not None else (0 if special else half)
        (x1, y1), (x2, y2) = start[:2], end[:2]
        if y1 == y2:
            if x2 < x1:
                x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
            accept(layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half, net)
        elif x1 == x2:
            if y2 < y1:
                y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
            accept(layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension, net)
        else:
            accept(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, net)


def read_layout(def_path, library, sink=None):
    return DefReader(library, sink).read(def_path)


def is_open(layout, instance, pin):
    """An output is open when it is on no net, or alone on its net."""
    net = layout.net_of(instance, pin)
    return net is None or not layout.others_on(net, instance, pin)


def base_name(master):
    return master.split("_ASAP7")[0]


# Free access over open outputs

class Access:
    """M2 landings over the open outputs, and the wires that cover them."""

    layers = {"M2", "V1", "V2"}
    BIN = 1000

    def __init__(self, pins):
        self.pins = pins
        self.landings = []
        self.bins = collections.defaultdict(list)
        self.covered = {}

    def prepare(self, layout):
        library = layout.library
        m2 = library.layers.get("M2", {})
        if "WIDTH" not in m2 or "SPACING" not in m2:
            raise ValueError("no M2 width or spacing in the LEFs")
        self.half = layout.dbu(m2["WIDTH"]) / 2 + layout.dbu(m2["SPACING"])
        tracks = layout.tracks_of("M2", "Y")
        if not tracks:
            raise ValueError("no M2 tracks in the DEF")
        for instance, pin in self.pins:
            component = layout.components[instance]
            points = set()
            for x1, y1, x2, y2 in layout.pin_shapes(component, pin, "M1"):
                for start, count, step in tracks:
                    first = max(0, math.floor((y1 - start) / step) + 1)
                    final = min(count - 1, math.ceil((y2 - start) / step) - 1)
                    for index in range(first, final + 1):
                        points.add(((x1 + x2) / 2, start + index * step))
            for x, y in sorted(points):
                number = len(self.landings)
                box = (x - self.half, y - self.half, x + self.half, y + self.half)
                self.landings.append((instance, pin, x, y, box))
                for key in range(math.floor(box[1] / self.BIN), math.floor(box[3] / self.BIN) + 1):
                    bisect.insort(self.bins[key], (box[0], number))
        self.starts = {key: [entry[0] for entry in entries] for key, entries in self.bins.items()}

    def accept(self, layer, x1, y1, x2, y2, net):
        width = 2 * self.half
        for key in range(math.floor(y1 / self.BIN), math.floor(y2 / self.BIN) + 1):
            entries = self.bins.get(key)
            if not entries:
                continue
            starts = self.starts[key]
            for position in range(bisect.bisect_right(starts, x1 - width), bisect.bisect_left(starts, x2)):
                number = entries[position][1]
                bx1, by1, bx2, by2 = self.landings[number][4]
                if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1 and number not in self.covered:
                    self.covered[number] = f"{net} {layer}"


# Distances

def rect_distance(x, y, rect):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return math.hypot(dx, dy)


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def farthest_point(points, rects, bucket):
    """Largest distance from a point to its nearest rect, and where."""
    grid = collections.defaultdict(list)
    for rect in rects:
        for gx in range(math.floor(rect[0] / bucket), math.floor(rect[2] / bucket) + 1):
            for gy in range(math.floor(rect[1] / bucket), math.floor(rect[3] / bucket) + 1):
                grid[(gx, gy)].append(rect)
    every = list(rects) + [(x, y, x, y) for x, y in points]
    extent = bbox(every)
    limit = 2 + math.ceil(max(extent[2] - extent[0], extent[3] - extent[1]) / bucket)
    worst = (0.0, None)
    for x, y in points:
        gx, gy = math.floor(x / bucket), math.floor(y / bucket)
        best = math.inf
        ring = 0
        while ring <= limit:
            for cx in range(gx - ring, gx + ring + 1):
                for cy in (range(gy - ring, gy + ring + 1) if cx in (gx - ring, gx + ring) else (gy - ring, gy + ring)):
                    for rect in grid.get((cx, cy), ()):
                        distance = rect_distance(x, y, rect)
                        if distance < best:
                            best = distance
            if best <= ring * bucket:
                break
            ring += 1
        if best > worst[0]:
            worst = (best, (x, y))
    return worst


def row_points(rows, step, keep):
    """Sample points along the middle of each row, both ends included."""
    points = []
    for x1, y1, x2, y2 in rows:
        y = (y1 + y2) / 2
        count = max(1, math.ceil((x2 - x1) / step))
        for index in range(count + 1):
            x = min(x1 + index * step, x2)
            if keep(x, y):
                points.append((x, y))
    return points


def bbox(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


# Checks

def trace_to_flop(layout, net, misses, label):
    """Follow a net back through buffers and inverters to its flip-flop."""
    for _ in range(8):
        drivers = []
        for instance, pin in layout.nets.get(net, ()):
            if instance == "PIN":
                continue
            macro = layout.macro(layout.components[instance])
            if macro and pin in macro.pins and macro.pins[pin].direction == "OUTPUT":
                drivers.append((instance, macro))
        if len(drivers) != 1:
            misses.append(f"{label}: {len(drivers)} drivers on {net}")
            return None
        instance, macro = drivers[0]
        base = base_name(macro.name)
        if FLOP.match(base):
            return instance
        inputs = macro.pins_of("INPUT")
        if not BUFFER.match(base) or len(inputs) != 1:
            misses.append(f"{label}: {instance} ({macro.name}) drives {net}, not a buffer or a flip-flop")
            return None
        net = layout.net_of(instance, inputs[0])
        if net is None:
            misses.append(f"{label}: {instance} input {inputs[0]} is on no net")
            return None
    misses.append(f"{label}: no flip-flop within 8 cells")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true", help="fail when the DEF holds no routing")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    level = args.level
    lines = []

    def figure(key, passed, text):
        verdict = "PASS" if passed else "FAIL"
        say(f"{verdict} {key}  {text}")
        lines.append(f"{key}\t{verdict}\t{text}")

    def finish():
        with open(args.figures, "w") as figures:
            figures.write("\n".join(lines) + "\n")
        return 0 if lines and all("\tPASS\t" in line for line in lines) else 1

    def listed(misses, limit=3):
        shown = "; ".join(misses[:limit])
        return f"{len(misses)} miss{'es' if len(misses) > 1 else ''}: {shown}" + (" ..." if len(misses) > limit else "")

    # Read the kit and find the spares among the components
    report = open(args.report, "w")
    try:
        library = read_lefs(args.lef)
        say(f"{level} from {args.def_path}, components first")
        pins = []

        class Candidates(Access):
            def prepare(self, layout):
                for name, component in layout.components.items():
                    macro = layout.macro(component)
                    if macro is None:
                        continue
                    if name.startswith("spare_") or REVISION_NAME.match(name):
                        self.pins.extend((name, pin) for pin in macro.pins_of("OUTPUT"))
                Access.prepare(self, layout)
                say(f"{len(self.pins)} spare and revision outputs, {len(self.landings)} M2 landings over them")

        access = Candidates(pins)
        layout = read_layout(args.def_path, library, access)
    except (OSError, ValueError, KeyError, IndexError) as error:
        figure(f"spares_{level}", False, f"cannot read the layout: {error}")
        return finish()
    routed = layout.routed_nets > 0
    say(f"{len(layout.components)} components, {len(layout.nets)} nets, {layout.routed_nets} routed")
    print(f"{level}: {args.def_path}, {len(layout.components)} components, {len(layout.nets)} nets, "
          f"{layout.routed_nets} of them routed", file=report)

    unknown = sorted({component.master for component in layout.components.values() if layout.macro(component) is None})
    if unknown:
        figure(f"spares_{level}", False, f"no LEF for {len(unknown)} masters, as {unknown[0]}")
        return finish()
    for component in layout.components.values():
        layout.place(component)

    # Sort the spares into islands
    logic = collections.defaultdict(list)
    ties = collections.defaultdict(dict)
    loose_ties = collections.defaultdict(list)
    misses = []
    for name, component in sorted(layout.components.items()):
        if not name.startswith("spare_"):
            continue
        base = base_name(component.master)
        tie = TIE_NAME.match(name)
        cell = LOGIC_NAME.match(name)
        if tie:
            ties[tie.group(1)][tie.group(2)] = component
        elif cell and (TIE_HIGH.match(base) or TIE_LOW.match(base)):
            loose_ties[cell.group(1)].append(component)
        elif cell:
            logic[cell.group(1)].append(component)
        else:
            misses.append(f"{name}: name not of the form spare_<island>_<n> or spare_<island>_tie_hi/lo")
    spares = [component for cells in logic.values() for component in cells]
    spares += [component for pair in ties.values() for component in pair.values()]
    spares += [component for cells in loose_ties.values() for component in cells]
    if not spares:
        figure(f"spares_{level}", False, "no spare cell (spare_*) in the layout")
        return finish()
    say(f"{len(spares)} spares: {sum(len(cells) for cells in logic.values())} logic cells in {len(logic)} islands, "
        f"{sum(len(pair) for pair in ties.values())} island ties, {sum(len(cells) for cells in loose_ties.values())} open ties")

    # Judge each logic spare: kind, drive, ties on its inputs, open outputs
    for island, cells in sorted(logic.items()):
        high_net, low_net = f"spare_{island}_hi", f"spare_{island}_lo"
        for component in cells:
            macro = layout.macro(component)
            base = base_name(component.master)
            if BARRED.search(base) or not DRIVE.search(base):
                misses.append(f"{component.name}: {component.master} is barred or below x1")
            if SEQUENTIAL.match(base) or any(pin.use == "CLOCK" for pin in macro.pins.values()) or "CLK" in macro.pins:
                misses.append(f"{component.name}: {component.master} is sequential")
            if PHYSICAL.match(base) or macro.kind != "CORE" or not macro.pins_of("OUTPUT"):
                misses.append(f"{component.name}: {component.master} is no logic cell")
            for pin in macro.pins_of("INPUT"):
                net = layout.net_of(component.name, pin)
                if net not in (high_net, low_net):
                    misses.append(f"{component.name}/{pin} on {net or 'no net'}, not on {high_net} or {low_net}")
            for pin in macro.pins_of("OUTPUT"):
                if not is_open(layout, component.name, pin):
                    misses.append(f"{component.name}/{pin} drives {layout.net_of(component.name, pin)}")

    # Each island's tie pair and its two nets
    for island in sorted(set(logic) | set(ties)):
        for side, pattern, pin, net in (("hi", TIE_HIGH, "H", f"spare_{island}_hi"), ("lo", TIE_LOW, "L", f"spare_{island}_lo")):
            component = ties[island].get(side)
            if component is None:
                misses.append(f"island {island}: no spare_{island}_tie_{side}")
                continue
            if not pattern.match(base_name(component.master)):
                misses.append(f"{component.name}: {component.master} is no {'TIEHI' if side == 'hi' else 'TIELO'}")
                continue
            if layout.net_of(component.name, pin) != net:
                misses.append(f"{component.name}/{pin} on {layout.net_of(component.name, pin) or 'no net'}, not on {net}")
            for instance, member_pin in layout.others_on(net, component.name, pin):
                if not (LOGIC_NAME.match(instance) and LOGIC_NAME.match(instance).group(1) == island):
                    misses.append(f"{net} reaches {instance}/{member_pin} outside island {island}")
        if island not in logic:
            misses.append(f"island {island}: ties but no logic spare")

    # Open spare ties
    for island, cells in sorted(loose_ties.items()):
        kinds = {"TIEHI" if TIE_HIGH.match(base_name(component.master)) else "TIELO" for component in cells}
        if kinds != {"TIEHI", "TIELO"}:
            misses.append(f"island {island}: open ties of one kind only ({', '.join(sorted(kinds))})")
        for component in cells:
            for pin in layout.macro(component).pins_of("OUTPUT"):
                if not is_open(layout, component.name, pin):
                    misses.append(f"{component.name}/{pin} drives {layout.net_of(component.name, pin)}")

    # Placement status; the flow's FIRM is written as FIXED
    for component in spares:
        if component.status not in ("FIXED", "FIRM"):
            misses.append(f"{component.name}: {component.status}, not fixed")

    counts = collections.Counter(base_name(component.master) for component in spares)
    logic_count = sum(len(cells) for cells in logic.values())
    kinds_text = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"\nSpares: {len(spares)} cells, {logic_count} logic cells in {len(logic)} islands", file=report)
    for master, count in sorted(collections.Counter(component.master for component in spares).items()):
        print(f"  {master:24} {count:5d}", file=report)
    units = layout.units
    print(f"\n{'island':8} {'cells':>5} {'ties':>4}  {'box (um)':34} {'centre (um)':16}  kinds", file=report)
    for island in sorted(set(logic) | set(ties) | set(loose_ties)):
        cells = logic.get(island, []) + list(ties.get(island, {}).values()) + loose_ties.get(island, [])
        box = bbox([component.box for component in cells])
        middle = centre(box)
        island_kinds = collections.Counter(base_name(component.master) for component in cells)
        box_text = f"{box[0] / units:.2f} {box[1] / units:.2f} {box[2] / units:.2f} {box[3] / units:.2f}"
        print(f"{island:8} {len(logic.get(island, [])):5d} {len(ties.get(island, {})) + len(loose_ties.get(island, [])):4d}  "
              f"{box_text:34} {middle[0] / units:7.2f} {middle[1] / units:7.2f}  "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(island_kinds.items())), file=report)
    if misses:
        print("\nMisses:", file=report)
        for miss in misses:
            print(f"  {miss}", file=report)
    figure(f"spares_{level}", not misses,
           listed(misses) if misses else
           f"{logic_count} logic spares in {len(logic)} islands and {len(spares) - logic_count} ties ({kinds_text}); "
           "every input on its island's tie net, every output open, all fixed")

    # Own cells, without fill, taps, blocks and spares
    spare_names = {component.name for component in spares}
    own = [component for component in layout.components.values()
           if component.name not in spare_names and not PHYSICAL.match(component.master)
           and layout.macro(component).kind == "CORE" and component.status in ("PLACED", "FIXED", "FIRM")]
    share = 100.0 * logic_count / len(own) if own else 0.0
    print(f"\nOwn placed cells without fill, taps, blocks and spares: {len(own)}; logic spares {share:.2f} % of them", file=report)

    # Final utilization with and without the spares: cells but fill, decap and
    # taps over the core rows (tile) or the strip (top), SRAMs counted in it
    def area_of(component):
        box = component.box
        return (box[2] - box[0]) * (box[3] - box[1]) / units / units
    if level == "rne_tile":
        region_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in layout.rows) / units / units
        inside = lambda component: True
        region_text = "of the core rows"
    else:
        tiles = [component.box[0] for component in layout.components.values() if component.master == TILE_MASTER]
        strip_east = max((x2 for x1, y1, x2, y2 in layout.rows if tiles and x2 <= min(tiles)), default=0)
        region_area = strip_east * (layout.die[3] - layout.die[1]) / units / units if layout.die else 0.0
        inside = lambda component: centre(component.box)[0] < strip_east
        region_text = f"of the strip, {strip_east / units:.3f} um wide"
    used = [component for component in layout.components.values()
            if inside(component) and layout.macro(component) and not PHYSICAL.match(component.master)
            and component.master != TILE_MASTER]
    used_area = sum(area_of(component) for component in used)
    spare_area = sum(area_of(component) for component in spares if inside(component))
    if region_area > 0:
        with_spares = 100.0 * used_area / region_area
        without_spares = 100.0 * (used_area - spare_area) / region_area
        line = (f"final utilization {with_spares:.2f} % with spares and {without_spares:.2f} % without "
                f"({used_area:.1f} and {used_area - spare_area:.1f} um2 of cells, SRAMs included, {region_text}, "
                f"{region_area:.1f} um2; fill, decap and taps aside)")
        say(line)
        print(f"\nUtilization: {line}", file=report)

    logic_rects = [component.box for cells in logic.values() for component in cells]
    step = GRID_UM * units
    reach = REACH_UM * units

    if level == "rne_tile":
        figure(f"spares_share_{level}", share >= SHARE_MIN_PCT,
               f"{logic_count} logic spares are {share:.2f} % of {len(own)} own placed cells, at least {SHARE_MIN_PCT} %")
        points = row_points(layout.rows, step, lambda x, y: True)
        if not points or not logic_rects:
            figure(f"spares_spread_{level}", False, f"{len(points)} row points and {len(logic_rects)} logic spares to measure")
        else:
            worst, where = farthest_point(points, logic_rects, 10 * units)
            print(f"Largest distance from {len(points)} core row points to the nearest logic spare: "
                  f"{worst / units:.2f} um at {where[0] / units:.2f} {where[1] / units:.2f}", file=report)
            figure(f"spares_spread_{level}", worst <= reach,
                   f"{worst / units:.2f} um from the core row point {where[0] / units:.2f},{where[1] / units:.2f} um "
                   f"to the nearest of {len(logic_rects)} logic spares ({len(points)} points at {GRID_UM} um), limit {REACH_UM:.0f} um")
    else:
        # Output registers of llr_data, through the port buffers
        trace_misses = []
        flops = {}
        ports = sorted((pin for instance, pin in layout.pin_net if instance == "PIN" and pin.startswith(LLR_PORT + "[")),
                       key=lambda pin: int(pin[len(LLR_PORT) + 1:-1]))
        for port in ports:
            flop = trace_to_flop(layout, layout.net_of("PIN", port), trace_misses, port)
            if flop:
                flops[port] = flop
        flop_points = {flop: centre(layout.components[flop].box) for flop in set(flops.values())}
        near = collections.Counter()
        llr_worst = 0.0
        print(f"\n{LLR_PORT}: {len(ports)} ports, {len(flop_points)} flip-flops traced", file=report)
        for component in spares:
            cx, cy = centre(component.box)
            distance = min((math.hypot(cx - fx, cy - fy) for fx, fy in flop_points.values()), default=math.inf)
            if distance <= reach:
                near[base_name(component.master)] += 1
            if LOGIC_NAME.match(component.name) and LOGIC_NAME.match(component.name).group(1).startswith("llr"):
                llr_worst = max(llr_worst, distance)
        for island in sorted(name for name in logic if name.startswith("llr")):
            group = int(re.sub(r"[^0-9]", "", island) or -1)
            own_flops = [flops[port] for port in ports if int(port[len(LLR_PORT) + 1:-1]) // 6 == group and port in flops]
            middle = centre(bbox([component.box for component in logic[island]]))
            distances = [math.hypot(middle[0] - fx, middle[1] - fy) for fx, fy in (flop_points[flop] for flop in own_flops)]
            print(f"  island {island}: centre {middle[0] / units:.2f} {middle[1] / units:.2f} um, "
                  f"{min(distances, default=math.inf) / units:.2f} to {max(distances, default=math.inf) / units:.2f} um "
                  f"from the {len(own_flops)} flip-flops of LLR {group}", file=report)
        short = [f"{count_wanted - near[kind]} {kind}" for kind, count_wanted in LLR_KINDS if near[kind] < count_wanted]
        if trace_misses or not ports:
            figure(f"spares_llr_{level}", False,
                   listed(trace_misses) if trace_misses else f"no {LLR_PORT} port in the DEF")
        else:
            figure(f"spares_llr_{level}", not short,
                   ", ".join(f"{near[kind]} {kind}" for kind, _ in LLR_KINDS)
                   + f" within {REACH_UM:.0f} um of the {len(flop_points)} {LLR_PORT} flip-flops, at least "
                   + ", ".join(f"{count} {kind}" for kind, count in LLR_KINDS)
                   + (f", short of {', '.join(short)}" if short else "")
                   + f"; llr island cells at most {llr_worst / units:.2f} um away")

        # Open ties beside the register block. The revision field's ties are
        # left out of its box: they are placed by a step of their own and may
        # stand far from the registers, which would stretch the box.
        register_rects = [component.box for name, component in layout.components.items()
                          if name.startswith(REGISTER_PREFIX) and not REVISION_NAME.match(name)]
        if not register_rects:
            figure(f"spares_register_ties_{level}", False, f"no {REGISTER_PREFIX}* cell in the DEF")
        else:
            block = bbox(register_rects)
            near_ties = collections.Counter()
            for cells in loose_ties.values():
                for component in cells:
                    pins_open = all(is_open(layout, component.name, pin) for pin in layout.macro(component).pins_of("OUTPUT"))
                    if pins_open and rect_distance(*centre(component.box), block) <= reach:
                        near_ties["TIEHI" if TIE_HIGH.match(base_name(component.master)) else "TIELO"] += 1
            print(f"\nRegister block {block[0] / units:.2f} {block[1] / units:.2f} {block[2] / units:.2f} {block[3] / units:.2f} um "
                  f"({len(register_rects)} cells, without the revision field), open spare ties within {REACH_UM:.0f} um: "
                  f"{near_ties['TIEHI']} TIEHI, {near_ties['TIELO']} TIELO", file=report)
            figure(f"spares_register_ties_{level}",
                   near_ties["TIEHI"] >= REGISTER_TIES and near_ties["TIELO"] >= REGISTER_TIES,
                   f"{near_ties['TIEHI']} TIEHI and {near_ties['TIELO']} TIELO open spares within {REACH_UM:.0f} um "
                   f"of the register block, at least {REGISTER_TIES} of each")

        # The strip: rows west of the westmost tile, outside the macros
        tiles = [component.box for component in layout.components.values() if component.master == TILE_MASTER]
        blocks = [component.box for component in layout.components.values() if layout.macro(component).kind == "BLOCK"]
        if not tiles:
            figure(f"spares_spread_{level}", False, f"no {TILE_MASTER} instance to bound the strip")
        else:
            strip_east = min(box[0] for box in tiles)
            strip_rows = [row for row in layout.rows if row[2] <= strip_east]
            points = row_points(strip_rows, step, lambda x, y: not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks))
            if not points or not logic_rects:
                figure(f"spares_spread_{level}", False, f"{len(points)} strip row points and {len(logic_rects)} logic spares to measure")
            else:
                worst, where = farthest_point(points, logic_rects, 10 * units)
                print(f"Largest distance from {len(points)} strip row points (west of {strip_east / units:.3f} um) to the "
                      f"nearest logic spare: {worst / units:.2f} um at {where[0] / units:.2f} {where[1] / units:.2f}", file=report)
                figure(f"spares_spread_{level}", worst <= reach,
                       f"{worst / units:.2f} um from the strip row point {where[0] / units:.2f},{where[1] / units:.2f} um "
                       f"to the nearest of {len(logic_rects)} logic spares ({len(points)} points at {GRID_UM} um), limit {REACH_UM:.0f} um")

    # Free M2 access over every open output
    open_pins = [(instance, pin) for instance, pin in pins if is_open(layout, instance, pin)]
    by_pin = collections.defaultdict(list)
    for number, (instance, pin, x, y, box) in enumerate(access.landings):
        by_pin[(instance, pin)].append(number)
    blocked = 0
    for instance, pin in open_pins:
        for number in by_pin[(instance, pin)]:
            x, y = access.landings[number][2:4]
            if any(layer == "M2" and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for layer, rect in layout.blockages):
                blocked += 1
                break
    spare_open = sum(1 for instance, _ in open_pins if instance.startswith("spare_"))
    revision_open = len(open_pins) - spare_open
    print(f"\nOpen outputs: {spare_open} of spares, {revision_open} of the revision field's ties; "
          f"{blocked} have an M2 routing blockage over an access point", file=report)
    if not routed:
        say("the DEF holds no routing, so free access is not judged")
        print("The DEF holds no routing: free access was not judged.", file=report)
        if args.routed:
            figure(f"spares_access_{level}", False, f"no routed net in {args.def_path}")
    else:
        shut = []
        for instance, pin in open_pins:
            numbers = by_pin[(instance, pin)]
            if not numbers or all(number in access.covered for number in numbers):
                shut.append((instance, pin, numbers))
        print(f"Pins without a free access point: {len(shut)} of {len(open_pins)}", file=report)
        for instance, pin, numbers in shut:
            covers = sorted({access.covered[number] for number in numbers})
            print(f"  {instance}/{pin}: {len(numbers)} access points, covered by {', '.join(covers) or 'none found'}", file=report)
        free = len(open_pins) - len(shut)
        text = (f"{len(shut)} of {len(open_pins)} open outputs ({spare_open} spare, {revision_open} revision tie) "
                f"have no access point free of M2 and vias; {free} have one")
        if shut:
            text += f", as {shut[0][0]}/{shut[0][1]}"
        figure(f"spares_access_{level}", not shut and open_pins, text if open_pins else "no open output found")
    report.close()
    return finish()


if __name__ == "__main__":
    sys.exit(main())
