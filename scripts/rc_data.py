# ------------------------------------------------------------------------------
# rc_data.py : routed wires, extracted parasitics and wire-load tables
# ------------------------------------------------------------------------------
import csv
import hashlib
import os
import re


class InputError(Exception):
    """An input that is missing or cannot be read."""


def net_key(name):
    """Names compared across DEF, SPEF and the database, without escapes."""
    return name.replace("\\", "")


def need(path, what):
    if not path or not os.path.exists(path):
        raise InputError(f"no {what} ({path or 'not given'})")
    return path


# ==============================================================================
# Technology LEF
# ==============================================================================

def lef_layers(path):
    """Routing and cut layers in order, and the cut layer of every LEF via."""
    layers = []
    vias = {}
    block = None
    with open(need(path, "technology LEF")) as handle:
        for raw in handle:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA") and len(words) >= 2:
                    block = [keyword, words[1], None, []]
                elif keyword in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) >= 2:
                    block = ["SKIP", words[1], None, []]
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = ["SKIP", keyword, None, []]
                continue
            if keyword == "END" and len(words) >= 2 and words[1] == block[1]:
                if block[0] == "LAYER":
                    layers.append((block[1], block[2]))
                elif block[0] == "VIA":
                    vias[block[1]] = block[3]
                block = None
            elif block[0] == "LAYER" and keyword == "TYPE":
                block[2] = words[1].upper()
            elif block[0] == "VIA" and keyword == "LAYER":
                block[3].append(words[1])
    routing = [name for name, kind in layers if kind == "ROUTING"]
    cuts = [name for name, kind in layers if kind == "CUT"]
    via_cut = {}
    for name, via_layers in vias.items():
        found = [layer for layer in via_layers if layer in cuts]
        if found:
            via_cut[name] = found[0]
    if not routing or not cuts:
        raise InputError(f"no routing or cut layers in {path}")
    return routing, cuts, via_cut


# ==============================================================================
# Routed DEF
# ==============================================================================

def _statements(handle, end):
    """Statements of a DEF section, each as a list of words, up to END section."""
    words = []
    for raw in handle:
        line = raw.strip()
        if line.startswith("END ") and line.split()[1] == end:
            return
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    raise InputError(f"DEF section {end} has no end")


def _via_cut(words, cuts):
    """Cut layer of a via defined in the DEF's VIAS section."""
    for index, word in enumerate(words):
        if word == "LAYERS" and index + 3 < len(words) and words[index + 2] in cuts:
            return words[index + 2]
        if word in ("RECT", "POLYGON") and index + 1 < len(words) and words[index + 1] in cuts:
            return words[index + 1]
    return None


def _route_lengths(words, routing, cuts, via_cut, dbu, net):
    """Wire length by layer (um) and via count by cut layer of one net's wiring."""
    lengths = {}
    vias = {}
    index = 0
    layer = None
    last = None
    keywords = {"TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE", "VIRTUAL", "RECT"}
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            if layer not in routing:
                raise InputError(f"net {net}: unknown layer {layer}")
            last = None
            index += 2
            continue
        if word == "+":
            index += 1
            if index < len(words) and words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                continue
            # Another net property, such as USE or WEIGHT: up to the next +
            layer = None
            while index < len(words) and words[index] != "+":
                index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "SHAPE"):
            index += 2
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word == "RECT":
            index += 7
            continue
        if word == "VIRTUAL":
            x, y = words[index + 2], words[index + 3]
            last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            index += 5
            continue
        if word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[layer] = lengths.get(layer, 0.0) + length / dbu
            last = point
            index = end + 1
            continue
        if layer is not None and word not in keywords:
            cut = via_cut.get(word)
            if cut is None:
                raise InputError(f"net {net}: via {word} of unknown cut layer")
            vias[cut] = vias.get(cut, 0) + 1
            index += 1
            continue
        raise InputError(f"net {net}: cannot read '{word}' in its wiring")
    return lengths, vias


def routed_nets(def_path, lef_path):
    """Per signal net: pins, clock or not, wire length by layer and vias by cut layer."""
    routing, cuts, via_cut = lef_layers(lef_path)
    dbu = None
    nets = {}
    with open(need(def_path, "routed DEF")) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = int(words[3])
            elif words[0] == "VIAS":
                for statement in _statements(handle, "VIAS"):
                    if statement[0] == "-":
                        cut = _via_cut(statement, cuts)
                        if cut:
                            via_cut[statement[1]] = cut
            elif words[0] == "NETS":
                if dbu is None:
                    raise InputError(f"{def_path} has no UNITS before NETS")
                for statement in _statements(handle, "NETS"):
                    if statement[0] != "-":
                        continue
                    name = statement[1]
                    pins = 0
                    names = set()
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        pins += 1
                        owner, pin = statement[index + 1], statement[index + 2]
                        names.add(net_key(pin if owner == "PIN" else f"{owner}/{pin}"))
                        index = statement.index(")", index) + 1
                    use = "SIGNAL"
                    if "USE" in statement:
                        use = statement[statement.index("USE") + 1]
                    if use not in ("SIGNAL", "CLOCK"):
                        continue
                    lengths, vias = _route_lengths(statement[index:], routing, cuts, via_cut, dbu, name)
                    nets[net_key(name)] = {"pins": pins, "pin_names": frozenset(names), "clock": use == "CLOCK",
                                           "lengths": lengths, "vias": vias}
    if not nets:
        raise InputError(f"no signal nets in {def_path}")
    if not any(net["lengths"] for net in nets.values()):
        raise InputError(f"{def_path} holds no routed wire")
    return routing, cuts, nets


# ==============================================================================
# SPEF
# ==============================================================================

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def spef_nets(path):
    """Per net: total capacitance (fF, ground and coupling), summed resistance (ohm),
    driver and load counts and the cells that drive it."""
    names = {}
    nets = {}
    c_scale = None
    r_scale = None
    current = None
    section = None
    with open(need(path, "SPEF")) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                r_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = words[1]
            elif head == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise InputError(f"{path} gives no C or R unit before its nets")
                name = net_key(names.get(words[1], words[1]))
                current = {"cap_ff": float(words[2]) * c_scale, "res_ohm": 0.0,
                           "drivers": 0, "loads": 0, "driver_cells": set()}
                nets[name] = current
                section = None
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                current = None
                section = None
            elif section == "*CONN" and current is not None and head in ("*I", "*P") and len(words) >= 3:
                # An input port drives the net and an output port loads it
                direction = words[2].upper()
                if direction not in ("I", "O", "B"):
                    raise InputError(f"{path}: no direction I, O or B in '{raw.strip()}'")
                drives = direction in ("O", "B") if head == "*I" else direction in ("I", "B")
                loads = direction in ("I", "B") if head == "*I" else direction in ("O", "B")
                current["drivers"] += drives
                current["loads"] += loads
                if drives and head == "*I" and "*D" in words:
                    current["driver_cells"].add(words[words.index("*D") + 1])
            elif section == "res" and current is not None and len(words) >= 4:
                current["res_ohm"] += float(words[3]) * r_scale
    if not nets:
        raise InputError(f"no nets in {path}")
    return nets


# ==============================================================================
# Liberty
# ==============================================================================

def tie_cells(paths):
    """Cells without inputs whose every output is a constant."""
    ties = set()
    for path in paths:
        cell = None
        pins = []
        with open(need(path, "Liberty")) as handle:
            for raw in handle:
                line = raw.strip()
                found = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    if cell and pins and all(d == "output" and f in ("0", "1") for d, f in pins):
                        ties.add(cell)
                    cell = found.group(1)
                    pins = []
                    continue
                if re.match(r"(pin|bus)\s*\(", line):
                    pins.append(["", ""])
                elif pins and line.startswith("direction"):
                    pins[-1][0] = line.split(":")[1].strip(' ";')
                elif pins and line.startswith("function"):
                    pins[-1][1] = line.split(":")[1].strip(' ";')
        if cell and pins and all(d == "output" and f in ("0", "1") for d, f in pins):
            ties.add(cell)
    if not ties:
        raise InputError(f"no tie cell in {' '.join(paths)}")
    return ties


# ==============================================================================
# RC tables
# ==============================================================================

def rc_table(path):
    """(name, R or C) -> value of an RC table, in ohm and fF per um (per via for R).

    Names are the layers and vias of set_layer_rc, and "signal wire" and
    "clock wire" for set_wire_rc, whose C may be given by direction ("C
    horizontal", "C vertical"). OpenROAD's units are kohm and pF.
    """
    values = {}
    with open(need(path, "RC table")) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#")[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            if words[0] == "set_layer_rc":
                options = dict(zip(words[1::2], words[2::2]))
                name = options.get("-layer") or options.get("-via")
            else:
                kind = [word for word in words if word in ("-signal", "-clock")]
                options = dict(zip(*[iter([word for word in words[1:] if word not in ("-signal", "-clock")])] * 2))
                name = f"{kind[0][1:]} wire" if kind else "signal wire"
            if not name:
                raise InputError(f"{path}:{number}: no layer or via in '{raw.strip()}'")
            for option, quantity in (("-resistance", "R"), ("-capacitance", "C"),
                                     ("-h_capacitance", "C horizontal"), ("-v_capacitance", "C vertical")):
                if option in options:
                    try:
                        values[(name, quantity)] = float(options[option]) * 1e3
                    except ValueError:
                        raise InputError(f"{path}:{number}: cannot read {option} {options[option]}") from None
    if not values:
        raise InputError(f"no set_layer_rc or set_wire_rc in {path}")
    return values


def def_digest(path):
    """SHA-256 of a DEF without its comment lines, which name the writer."""
    digest = hashlib.sha256()
    with open(need(path, "routed DEF"), "rb") as handle:
        for line in handle:
            if not line.lstrip().startswith(b"#"):
                digest.update(line)
    return digest.hexdigest()


# ==============================================================================
# Wire-load tables
# ==============================================================================

def wire_caps(path, what):
    """net -> (pins, wire capacitance in fF) from a table with net, pins and wire_cap_ff.

    pins is the set of pin names where the table has them, else their count.
    """
    return {name: (row.get("pin_names", row["pins"]), row["wire_cap_ff"])
            for name, row in estimate_table(path, what).items()}


def same_pins(net, pins):
    """Whether a routed net has the pins of an estimate: their names where
    the estimate gives them, else their count."""
    if isinstance(pins, frozenset):
        return net["pin_names"] == pins
    return net["pins"] == pins


def estimate_table(path, what, columns=()):
    """net -> pins, wire_cap_ff and the named length columns (um) of an estimate."""
    table = {}
    with open(need(path, what)) as handle:
        reader = csv.DictReader(handle)
        for column in ("net", "pins", "wire_cap_ff", *columns):
            if column not in (reader.fieldnames or []):
                raise InputError(f"{path} has no column {column}")
        named = "pin_names" in reader.fieldnames
        for row in reader:
            try:
                entry = {"pins": int(row["pins"]), "wire_cap_ff": float(row["wire_cap_ff"])}
                entry.update((column, float(row[column])) for column in columns)
            except (TypeError, ValueError):
                raise InputError(f"{path}: cannot read the row of {row['net']}") from None
            if named:
                names = frozenset(net_key(pin) for pin in (row["pin_names"] or "").split())
                if len(names) != entry["pins"]:
                    raise InputError(f"{path}: {row['net']} lists {len(names)} pin names for {entry['pins']} pins")
                entry["pin_names"] = names
            table[net_key(row["net"])] = entry
    if not table:
        raise InputError(f"{path} is empty")
    return table


def write_rows(path, header, rows):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)

