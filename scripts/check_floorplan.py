#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Run it in OpenROAD's Python, which has odb:
    openroad -python -no_splash -exit scripts/check_floorplan.py --level hash_tile \
        --settings flow/hash_tile/settings.tcl --floorplan FLOORPLAN.odb PLACED.odb
    openroad -python -no_splash -exit scripts/check_floorplan.py --level navan_hash \
        --settings flow/navan_hash/settings.tcl --tile-chains CHAINS.tsv PLACED.odb
A .def layout is read with the kit's LEFs and any --lef. It prints one line
per check and exits with 1 if any check fails or cannot be made.
"""

import argparse
import collections
import math
import os
import pathlib
import re
import sys

import odb

# Floorplan and scan targets, by level
TARGETS = {
    "hash_tile": {
        "utilization": 0.54,
        "utilization_tolerance": 0.005,
        "aspect": 2.0,
        "aspect_tolerance": 0.05,
        "pin_edge": "south",
        "lowest_layer": "M2",
        "highest_layer": "M6",
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "supply_pin_layer": "M6",
        "scan_enable": "scan_en",
        "chains": 6,
        "chain_spread": 0.10,
        "slvt_share": 0.25,
        "macros": 0,
    },
    "navan_hash": {
        "lowest_layer": "M1",
        "highest_layer": "M7",
        "supply_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "bump_layers": {"M8", "M9"},
        "bump_pitch": 50.0,
        "tile_master": "hash_tile",
        "north_orientation": "R0",
        "south_orientation": "MX",
        "channel": 10.0,
        "tile_aspect": 2.0,
        "aspect_tolerance": 0.05,
        "pin_sides": [(r"^phv_in_|^core_", "west"), (r"^phv_out_", "east"), (r"^result_", "north"),
                      (r"^test_|^scan_", "south")],
        "chains": 48,
        "chain_spread": 0.10,
        "test_control_flops": 9,
        # The phase generator with its test_rst_n synchronizer, and the
        # scan enable flops
        "control_flop_groups": {r"^u_phase_gen\.": 4, r"^u_scan_enable\.": 5},
        "slvt_share": 0.25,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_layout(path, lefs=()):
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        lef_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for lef in [lef_dir / name for name in KIT_LEFS] + list(lefs):
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"FAIL read: no block in {path}")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


def cell_area(block):
    """Standard cell area in um2, taps and endcaps excluded."""
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def check_settings(checks, settings, target):
    checks.expect("settings utilization", math.isclose(float(settings.get("core_utilization", "nan")),
                                                      target["utilization"]),
                  f"core_utilization {settings.get('core_utilization')} against {target['utilization']}")
    checks.expect("settings aspect", math.isclose(float(settings.get("core_aspect", "nan")), target["aspect"]),
                  f"core_aspect {settings.get('core_aspect')} against {target['aspect']}")
    checks.expect("settings pin edge", settings.get("pin_edge") == target["pin_edge"],
                  f"pin_edge {settings.get('pin_edge')} against {target['pin_edge']}")
    allowed = (LAYER_ORDER.index(target["lowest_layer"]), LAYER_ORDER.index(target["highest_layer"]))
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings.get(key, "M1-Pad"))
        checks.expect(f"settings {key}", allowed[0] <= low and high <= allowed[1],
                      f"{settings.get(key)} within {target['lowest_layer']}-{target['highest_layer']}")
    checks.expect("settings supply pins", settings.get("supply_pin_layer") == target["supply_pin_layer"],
                  f"supply_pin_layer {settings.get('supply_pin_layer')} against {target['supply_pin_layer']}")
    checks.expect("settings chains", settings.get("scan_chains") == str(target["chains"]),
                  f"scan_chains {settings.get('scan_chains')} against {target['chains']}")


def check_outline(checks, floorplan, placed, target):
    core = floorplan.getCoreArea()
    width, height = microns(floorplan, core.dx()), microns(floorplan, core.dy())
    utilization = cell_area(floorplan) / (width * height) if width * height else 0.0
    checks.expect("starting utilization", abs(utilization - target["utilization"]) <= target["utilization_tolerance"],
                  f"{100 * utilization:.2f}% of a {width:.3f} x {height:.3f} um core against "
                  f"{100 * target['utilization']:.0f}% +- {100 * target['utilization_tolerance']:.1f}%")
    aspect = width / height if height else 0.0
    checks.expect("aspect", abs(aspect - target["aspect"]) <= target["aspect_tolerance"] * target["aspect"],
                  f"core width over height {aspect:.3f} against {target['aspect']}")

    same = (placed.getDieArea().ll() == floorplan.getDieArea().ll() and placed.getDieArea().ur() == floorplan.getDieArea().ur()
            and placed.getCoreArea().ll() == core.ll() and placed.getCoreArea().ur() == core.ur())
    checks.expect("outline", same, "die and core unchanged since the floorplan")
    final = cell_area(placed) / (width * height) if width * height else 0.0
    print(f"INFO utilization after placement and repair: {100 * final:.2f}%")


def check_placement(checks, block, target):
    core = block.getCoreArea()
    unplaced = outside = 0
    macros = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros += 1
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside += 1
    checks.expect("placed", unplaced == 0, f"{unplaced} cells unplaced")
    checks.expect("keep-out", outside == 0, f"{outside} cells in the margin between core and die, which is kept for pins")
    checks.expect("macros", macros == target["macros"], f"{macros} macros against {target['macros']}")

    taps = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
    rows = len(block.getRows())
    checks.expect("taps", taps >= rows > 0, f"{taps} taps in {rows} rows")

    counts = collections.Counter()
    for inst in block.getInsts():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    checks.expect("SLVT share", total > 0 and share <= target["slvt_share"],
                  f"{100 * share:.1f}% SLVT of {total} cells against {100 * target['slvt_share']:.0f}%")


def check_pins(checks, block, target):
    die = block.getDieArea()
    allowed = (LAYER_ORDER.index(target["lowest_layer"]), LAYER_ORDER.index(target["highest_layer"]))
    wrong_edge, wrong_layer, unplaced = [], [], []
    positions = []
    supply_layers = set()
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= {box.getTechLayer().getName() for box in boxes}
            continue
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        for box in boxes:
            edge = ("south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax()
                    else "west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax() else "inside")
            if edge != target["pin_edge"]:
                wrong_edge.append(f"{bterm.getName()} ({edge})")
            layer = box.getTechLayer().getName()
            if not allowed[0] <= LAYER_ORDER.index(layer) <= allowed[1]:
                wrong_layer.append(f"{bterm.getName()} ({layer})")
            positions.append((layer, box.xMin(), box.xMax(), bterm.getName()))

    checks.expect("pins placed", not unplaced, f"{len(unplaced)} signal pins without a shape {unplaced[:5]}")
    checks.expect("pin edge", not wrong_edge,
                  f"{len(wrong_edge)} signal pins off the {target['pin_edge']} edge {wrong_edge[:5]}")
    checks.expect("pin layers", not wrong_layer,
                  f"{len(wrong_layer)} signal pins outside {target['lowest_layer']}-{target['highest_layer']} "
                  f"{wrong_layer[:5]}")

    crowded = []
    positions.sort()
    for (layer, _, right, name), (next_layer, left, _, next_name) in zip(positions, positions[1:]):
        if layer == next_layer and left - right < block.getTech().findLayer(layer).getSpacing():
            crowded.append(f"{name}/{next_name}")
    checks.expect("pin spacing", not crowded, f"{len(crowded)} pin pairs closer than the layer's spacing {crowded[:5]}")

    checks.expect("supply pins", supply_layers == {target["supply_pin_layer"]},
                  f"supply pins on {sorted(supply_layers) or 'nothing'} against {target['supply_pin_layer']}")
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getWireShapeType() in ("STRIPE", "FOLLOWPIN", "RING"):
                        grid_layers.add(box.getTechLayer().getName())
    checks.expect("supply layers", grid_layers and grid_layers <= target["supply_layers"],
                  f"grid on {sorted(grid_layers) or 'nothing'} within {sorted(target['supply_layers'])}")


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def buffer_output(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def loads(net):
    """Input pins and ports that a net reaches, through repair and hold buffers."""
    pins, ports = [], list(net.getBTerms())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        output = buffer_output(inst) if is_buffer(inst) else None
        if output is not None:
            more_pins, more_ports = loads(output)
            pins += more_pins
            ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def source(net):
    """The net behind a chain of buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return net


def check_scan(checks, block, target):
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|ASYNC_DFF)", inst.getMaster().getName())]
    checks.expect("scan flops", not plain, f"{len(plain)} flops without scan {plain[:5]}")

    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    enable = []
    for name, inst in flops.items():
        net = source(inst.findITerm("SE").getNet())
        if net is None or not any(bterm.getName() == target["scan_enable"] for bterm in net.getBTerms()):
            enable.append(name)
    checks.expect("scan enable", flops and not enable,
                  f"{len(enable)} of {len(flops)} scan flops with SE off port {target['scan_enable']} {enable[:5]}")

    # Follow each chain from scan_in through SI and QN to scan_out
    lengths, seen, broken = [], set(), []
    for chain in range(target["chains"]):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if not scan_in or not scan_out or not scan_in.getNet():
            broken.append(f"chain {chain} has no ports")
            continue
        net, length = scan_in.getNet(), 0
        while True:
            pins, ports = loads(net)
            inputs = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops]
            if len(inputs) != 1:
                if scan_out.getName() not in [bterm.getName() for bterm in ports]:
                    broken.append(f"chain {chain} ends after {length} flops without scan_out[{chain}]")
                elif inputs:
                    broken.append(f"chain {chain} forks after {length} flops")
                break
            inst = inputs[0].getInst()
            if inst.getName() in seen:
                broken.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                broken.append(f"chain {chain} stops at {inst.getName()}")
                break
        lengths.append(length)
    checks.expect("chains", not broken and len(lengths) == target["chains"],
                  f"{len(lengths)} chains against {target['chains']} {broken[:3]}")
    outside = len(flops) - len(seen)
    checks.expect("flops in chains", flops and outside == 0, f"{outside} of {len(flops)} scan flops in no chain")
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    checks.expect("chain balance", spread <= target["chain_spread"],
                  f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                  f"{100 * spread:.1f}% apart against {100 * target['chain_spread']:.0f}%")


# Top level


def check_top_settings(checks, settings, target):
    allowed = (LAYER_ORDER.index(target["lowest_layer"]), LAYER_ORDER.index(target["highest_layer"]))
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings.get(key, "M1-Pad"))
        checks.expect(f"settings {key}", allowed[0] <= low and high <= allowed[1],
                      f"{settings.get(key)} within {target['lowest_layer']}-{target['highest_layer']}")
    pin_layers = []
    for key in ("west_pin_layers", "east_pin_layer", "north_pin_layer", "south_pin_layer"):
        pin_layers += settings.get(key, "Pad").split()
    checks.expect("settings pin layers",
                  all(name in LAYER_ORDER and allowed[0] <= LAYER_ORDER.index(name) <= allowed[1] for name in pin_layers),
                  f"{' '.join(pin_layers)} within {target['lowest_layer']}-{target['highest_layer']}")
    channel = float(settings.get("channel", "nan"))
    checks.expect("settings channel", 0 < channel <= target["channel"],
                  f"channel {settings.get('channel')} um against at most {target['channel']} um")
    chains = int(settings.get("top_chains", "0"))
    checks.expect("settings chains", 0 < chains <= target["chains"],
                  f"top_chains {settings.get('top_chains')} against at most {target['chains']}")
    balance = float(settings.get("scan_balance", "nan"))
    checks.expect("settings chain balance", 0 < balance <= target["chain_spread"],
                  f"scan_balance {settings.get('scan_balance')} against {target['chain_spread']}")
    checks.expect("settings test-control flops", settings.get("test_control_flops") == str(target["test_control_flops"]),
                  f"test_control_flops {settings.get('test_control_flops')} against {target['test_control_flops']}")


def box_text(block, box):
    return (f"({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) "
            f"({microns(block, box.xMax()):.3f}, {microns(block, box.yMax()):.3f})")


def find_tiles(checks, block, target):
    tiles = {}
    others = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.fullmatch(r"u_tile_([0-7])", inst.getName())
        if match and inst.getMaster().getName() == target["tile_master"]:
            tiles[int(match.group(1))] = inst
        else:
            others.append(inst.getName())
    checks.expect("tiles", len(tiles) == 8 and not others,
                  f"{len(tiles)} {target['tile_master']} instances u_tile_0 to u_tile_7, other macros {others[:5]}")
    return tiles


def check_tiles(checks, block, tiles, target):
    """Two rows of four tiles facing an east-west spine."""
    if len(tiles) != 8:
        checks.expect("tile rows", False, "not eight tiles")
        return None
    boxes = {index: inst.getBBox() for index, inst in tiles.items()}
    north, south = range(4), range(4, 8)

    unplaced = [inst.getName() for inst in tiles.values() if not inst.isPlaced()]
    checks.expect("tiles placed", not unplaced, f"{len(unplaced)} tiles unplaced {unplaced}")

    wrong = [f"u_tile_{index} {tiles[index].getOrient()}" for index in north
             if tiles[index].getOrient() != target["north_orientation"]]
    wrong += [f"u_tile_{index} {tiles[index].getOrient()}" for index in south
              if tiles[index].getOrient() != target["south_orientation"]]
    checks.expect("macro orientation", not wrong,
                  f"north row {target['north_orientation']}, south row {target['south_orientation']}, "
                  f"{len(wrong)} off {wrong[:4]}")

    rows_ok = (len({boxes[index].yMin() for index in north}) == 1 and len({boxes[index].yMin() for index in south}) == 1
               and all(boxes[index].xMin() == boxes[index + 4].xMin() for index in north)
               and all(boxes[index].xMax() < boxes[index + 1].xMin() for index in (0, 1, 2, 4, 5, 6)))
    spine = boxes[0].yMin() - boxes[4].yMax()
    checks.expect("tile rows", rows_ok and spine > 0,
                  f"tiles 0 to 3 in a row north and 4 to 7 below them in a row south, west to east, "
                  f"spine {microns(block, spine):.3f} um between them")

    channels = []
    for index in (0, 1, 2, 4, 5, 6):
        channels.append(microns(block, boxes[index + 1].xMin() - boxes[index].xMax()))
    checks.expect("channels", channels and max(channels) <= target["channel"],
                  f"{min(channels):.3f} to {max(channels):.3f} um between neighbouring tiles "
                  f"against at most {target['channel']} um")

    aspects = [(box.xMax() - box.xMin()) / (box.yMax() - box.yMin()) for box in boxes.values() if box.yMax() > box.yMin()]
    checks.expect("tile aspect", len(aspects) == 8 and all(
        abs(aspect - target["tile_aspect"]) <= target["aspect_tolerance"] * target["tile_aspect"] for aspect in aspects),
        f"width over height {min(aspects, default=0):.3f} to {max(aspects, default=0):.3f} against "
        f"{target['tile_aspect']}")

    # Every signal pin of a tile on its edge at the spine
    away = []
    for index, inst in tiles.items():
        box = boxes[index]
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            facing = pin.yMin() <= box.yMin() if index in north else pin.yMax() >= box.yMax()
            if not facing:
                away.append(f"u_tile_{index}/{iterm.getMTerm().getName()}")
    checks.expect("tile pins face the spine", not away, f"{len(away)} tile pins away from the spine {away[:4]}")
    return boxes


def overlaps(one, other, margin=0):
    return (one.xMin() < other.xMax() + margin and other.xMin() - margin < one.xMax()
            and one.yMin() < other.yMax() + margin and other.yMin() - margin < one.yMax())


def check_top_placement(checks, block, boxes, settings, target):
    halo = round(float(settings.get("tile_halo", "0")) * block.getDbUnitsPerMicron())
    checks.expect("settings tile halo", halo > 0, f"tile_halo {settings.get('tile_halo')} um")
    tile_boxes = list(boxes.values()) if boxes else []

    rows = [row.getBBox() for row in block.getRows()]
    crossing = sum(1 for row in rows if any(overlaps(row, box, halo) for box in tile_boxes))
    checks.expect("keep-out rows", rows and not crossing,
                  f"{crossing} of {len(rows)} rows within {settings.get('tile_halo')} um of a tile")

    core = block.getCoreArea()
    unplaced, outside, over = [], 0, []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside += 1
        if any(overlaps(box, tile) for tile in tile_boxes):
            over.append(inst.getName())
    checks.expect("placed", not unplaced, f"{len(unplaced)} cells unplaced {unplaced[:5]}")
    checks.expect("keep-out", outside == 0, f"{outside} cells in the margin between core and die, which is kept for pins")
    checks.expect("keep-out tiles", not over, f"{len(over)} cells over a tile {over[:5]}")

    counts = collections.Counter()
    for inst in block.getInsts():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    checks.expect("SLVT share", total > 0 and share <= target["slvt_share"],
                  f"{100 * share:.1f}% SLVT of {total} cells against {100 * target['slvt_share']:.0f}%")


def check_top_pins(checks, block, target):
    die = block.getDieArea()
    allowed = (LAYER_ORDER.index(target["lowest_layer"]), LAYER_ORDER.index(target["highest_layer"]))
    unplaced, wrong_edge, wrong_layer, unmatched = [], [], [], []
    positions = []
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((edge for pattern, edge in target["pin_sides"] if re.search(pattern, bterm.getName())), None)
        if side is None:
            unmatched.append(bterm.getName())
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        for box in boxes:
            edge = ("south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax()
                    else "west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax() else "inside")
            if edge != side:
                wrong_edge.append(f"{bterm.getName()} ({edge}, not {side})")
            layer = box.getTechLayer().getName()
            if not allowed[0] <= LAYER_ORDER.index(layer) <= allowed[1]:
                wrong_layer.append(f"{bterm.getName()} ({layer})")
            low, high = (box.xMin(), box.xMax()) if edge in ("south", "north") else (box.yMin(), box.yMax())
            positions.append((layer, edge, low, high, bterm.getName()))

    checks.expect("pins named", not unmatched, f"{len(unmatched)} signal pins of no known side {unmatched[:5]}")
    checks.expect("pins placed", not unplaced, f"{len(unplaced)} signal pins without a shape {unplaced[:5]}")
    checks.expect("pin sides", not wrong_edge,
                  f"PHV in west, PHV out east, results north, test south, {len(wrong_edge)} off {wrong_edge[:5]}")
    checks.expect("pin layers", not wrong_layer,
                  f"{len(wrong_layer)} signal pins outside {target['lowest_layer']}-{target['highest_layer']} "
                  f"{wrong_layer[:5]}")

    crowded = []
    positions.sort()
    for (layer, edge, _, high, name), (next_layer, next_edge, low, _, next_name) in zip(positions, positions[1:]):
        if (layer, edge) == (next_layer, next_edge) and low - high < block.getTech().findLayer(layer).getSpacing():
            crowded.append(f"{name}/{next_name}")
    checks.expect("pin spacing", not crowded, f"{len(crowded)} pin pairs closer than the layer's spacing {crowded[:5]}")

    grid_layers = set()
    # Straps of each net on the bump layers, as (net, layer) to centre lines
    straps = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getWireShapeType() in ("STRIPE", "FOLLOWPIN", "RING"):
                        layer = box.getTechLayer().getName()
                        grid_layers.add(layer)
                        if layer in target["bump_layers"]:
                            horizontal = box.getDX() > box.getDY()
                            centre = (box.yMin() + box.yMax() if horizontal else box.xMin() + box.xMax()) // 2
                            straps[(net.getName(), layer, horizontal)].add(centre)
    checks.expect("supply layers", target["bump_layers"] <= grid_layers <= target["supply_layers"],
                  f"grid on {sorted(grid_layers) or 'nothing'}, with {sorted(target['bump_layers'])} from the bumps, "
                  f"within {sorted(target['supply_layers'])}")

    # Each net's straps on each bump layer reach every bump of the array
    pitch = round(target["bump_pitch"] * block.getDbUnitsPerMicron())
    widest = []
    for (net, layer, horizontal), centres in sorted(straps.items()):
        low, high = (die.yMin(), die.yMax()) if horizontal else (die.xMin(), die.xMax())
        points = [low] + sorted(centres) + [high]
        widest.append((max(b - a for a, b in zip(points, points[1:])), f"{net} {layer}"))
    gap, where = max(widest, default=(0, "nothing"))
    checks.expect("bump mesh", len(widest) == 4 and gap <= pitch,
                  f"widest gap {microns(block, gap):.3f} um ({where}) against the {target['bump_pitch']} um "
                  f"bump pitch, straps of {', '.join(sorted(name for _, name in widest)) or 'nothing'}")


def read_tile_chains(path):
    lengths = {}
    with open(path) as file:
        next(file, None)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"FAIL read: unparsed line in {path}: {line.strip()}")
            lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise SystemExit(f"FAIL read: no tile chains in {path}")
    return lengths


def check_top_scan(checks, block, target, tile_lengths):
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|ASYNC_DFF)", inst.getMaster().getName())]
    groups = collections.Counter(next((pattern for pattern in target["control_flop_groups"] if re.search(pattern, name)),
                                      None) for name in plain)
    others = [name for name in plain if not any(re.search(pattern, name) for pattern in target["control_flop_groups"])]
    expected = target["control_flop_groups"]
    by_group = ", ".join(f"{groups[pattern]} of {count} at {pattern}" for pattern, count in expected.items())
    checks.expect("flops outside scan", len(plain) == target["test_control_flops"] and not others and all(
        groups[pattern] == count for pattern, count in expected.items()),
        f"{len(plain)} flops without scan against the {target['test_control_flops']} test-control flops "
        f"({by_group}), others {others[:3]}")
    if tile_lengths is None:
        print("INFO chains: not traced, no --tile-chains given")
        return

    # Follow each chain from scan_in through top flops, lockup latches and
    # tile chains to scan_out
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    chain_ports = sorted(bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    lengths, seen, tile_chains, broken = [], set(), set(), []
    for port in chain_ports:
        chain = int(port[8:-1])
        scan_out = f"scan_out[{chain}]"
        net, length = block.findBTerm(port).getNet(), 0
        while net is not None:
            pins, ports = loads(net)
            steps = []
            for iterm in pins:
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                if pin == "SI" and inst.getName() in flops:
                    steps.append((inst, "QN", 1))
                elif pin == "D" and inst.getMaster().getName().startswith("DLL"):
                    steps.append((inst, "Q", 0))
                elif inst.getMaster().isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
                    link = int(pin[8:-1])
                    steps.append((inst, f"scan_out[{link}]", tile_lengths.get(link, 0)))
                    if link not in tile_lengths:
                        broken.append(f"chain {chain} enters {inst.getName()}/{pin}, which the tile chains do not list")
            if len(steps) != 1:
                if scan_out not in [bterm.getName() for bterm in ports]:
                    broken.append(f"chain {chain} ends after {length} flops without {scan_out}")
                elif steps:
                    broken.append(f"chain {chain} forks after {length} flops")
                break
            inst, output, count = steps[0]
            key = (inst.getName(), output)
            if key in seen:
                broken.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(key)
            if inst.getMaster().isBlock():
                tile_chains.add(key)
            length += count
            iterm = inst.findITerm(output)
            net = iterm.getNet() if iterm else None
            if net is None:
                broken.append(f"chain {chain} stops at {inst.getName()}/{output}")
        lengths.append(length)

    checks.expect("chains", not broken and 0 < len(lengths) <= target["chains"],
                  f"{len(lengths)} chains against at most {target['chains']} {broken[:3]}")
    outside = len(flops - {name for name, _ in seen})
    expected_links = 8 * len(tile_lengths)
    checks.expect("flops in chains", flops and outside == 0 and len(tile_chains) == expected_links,
                  f"{outside} of {len(flops)} top scan flops in no chain, {len(tile_chains)} of {expected_links} "
                  f"tile chains joined")
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    checks.expect("chain balance", spread <= target["chain_spread"],
                  f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                  f"{100 * spread:.1f}% apart against {100 * target['chain_spread']:.0f}%")


def check_top(checks, args, target):
    settings = read_settings(args.settings)
    check_top_settings(checks, settings, target)
    placed = read_layout(args.placed, args.lef)
    tile_lengths = read_tile_chains(args.tile_chains) if args.tile_chains else None
    tiles = find_tiles(checks, placed, target)
    boxes = check_tiles(checks, placed, tiles, target)
    check_top_placement(checks, placed, boxes, settings, target)
    check_top_pins(checks, placed, target)
    check_top_scan(checks, placed, target, tile_lengths)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", type=pathlib.Path, help="layout at the floorplan, default the placed one")
    parser.add_argument("--lef", type=pathlib.Path, action="append", default=[],
                        help="more LEF for a .def layout, such as the tile's abstract")
    parser.add_argument("--tile-chains", type=pathlib.Path, help="the tile's chain lengths, for the top's chains")
    parser.add_argument("placed", type=pathlib.Path)
    args = parser.parse_args()

    target = TARGETS[args.level]
    checks = Checks()
    for path in [args.placed, args.floorplan, pathlib.Path(args.settings), args.tile_chains] + args.lef:
        if path and not path.is_file():
            raise SystemExit(f"FAIL read: {path} does not exist")

    if args.level == "navan_hash":
        check_top(checks, args, target)
    else:
        placed = read_layout(args.placed, args.lef)
        floorplan = read_layout(args.floorplan, args.lef) if args.floorplan else placed
        check_settings(checks, read_settings(args.settings), target)
        check_outline(checks, floorplan, placed, target)
        check_placement(checks, placed, target)
        check_pins(checks, placed, target)
        check_scan(checks, placed, target)

    print(f"{'FAIL' if checks.failures else 'PASS'} {args.level}: {checks.failures} checks failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
