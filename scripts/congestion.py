import argparse
import bisect
import struct
import sys
import zlib
from types import SimpleNamespace

import numpy
import odb

LOCAL_DEMAND = 0.5
BIN = 100  # dbu along a track for the blockage raster
WORST = 12


def fail(message):
    print(f"congestion: {message}", file=sys.stderr)
    sys.exit(1)


class CongestionError(Exception):
    pass


def tile_index(bounds, value):
    return min(max(bisect.bisect_right(bounds, value) - 1, 0), len(bounds) - 2)


def measure(block, source, tile_size=None, layer_spec="Metal2-Metal5", adjustment=""):
    tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # LAYERS
    lowest, highest = (tech.findLayer(name) for name in layer_spec.split("-"))
    if lowest is None or highest is None:
        raise CongestionError(f"unknown layer in --layers {layer_spec}")
    layers = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and lowest.getRoutingLevel() <= layer.getRoutingLevel() <= highest.getRoutingLevel()]
    layer_index = {layer.getName(): index for index, layer in enumerate(layers)}
    horizontal = [layer.getDirection() == "HORIZONTAL" for layer in layers]
    for layer in layers:
        if layer.getDirection() not in ("HORIZONTAL", "VERTICAL"):
            raise CongestionError(f"{layer.getName()} has no preferred direction")

    # TILES
    if tile_size:
        step = int(round(tile_size * dbu))
        xs = list(range(die.xMin(), die.xMax(), step))
        ys = list(range(die.yMin(), die.yMax(), step))
        tile_source = f"fixed {tile_size:g} um tiles"
    else:
        grid = block.getGCellGrid()
        if grid is None or not grid.getGridX() or not grid.getGridY():
            raise CongestionError(f"{source} has no gcell grid, give --tile")
        xs = list(grid.getGridX())
        ys = list(grid.getGridY())
        tile_source = f"gcell grid, {(xs[1] - xs[0]) / dbu:g} x {(ys[1] - ys[0]) / dbu:g} um"
    # The grid's last row and column run to the die edge, so they can be larger than the rest.
    xs = numpy.array(xs + [die.xMax()], dtype=numpy.int64)
    ys = numpy.array(ys + [die.yMax()], dtype=numpy.int64)
    columns, rows = len(xs) - 1, len(ys) - 1

    # DEMAND FROM GUIDES
    # A guide loads a tile with its weight times the share of the tile's length that it covers along its layer's
    # direction, times the share of one gcell width that falls in the tile across it. On the gcell grid that is
    # exactly its weight in every tile it crosses. Per net and layer a tile counts once, at its largest load,
    # since CUGR's guides overlap at their ends and stack over each other at vias.
    demand = numpy.zeros((len(layers), rows, columns))
    local = numpy.zeros((len(layers), rows, columns))
    guides = 0
    routed_nets = 0
    wrong_way = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        net_guides = net.getGuides()
        if not net_guides:
            continue
        routed_nets += 1
        loads = {}
        for guide in net_guides:
            guides += 1
            index = layer_index.get(guide.getLayer().getName())
            if index is None:
                continue
            box = guide.getBox()
            if horizontal[index]:
                first, last, low, high, along, across = box.xMin(), box.xMax(), box.yMin(), box.yMax(), xs, ys
            else:
                first, last, low, high, along, across = box.yMin(), box.yMax(), box.xMin(), box.xMax(), ys, xs
            spanning = last - first > high - low
            weight = 1.0 if spanning else LOCAL_DEMAND
            wrong_way += high - low > last - first
            gcell = min(last - first, high - low)
            for tile in range(tile_index(along, first), tile_index(along, last - 1) + 1):
                length = (min(last, along[tile + 1]) - max(first, along[tile])) / (along[tile + 1] - along[tile])
                for other in range(tile_index(across, low), tile_index(across, high - 1) + 1):
                    width = (min(high, across[other + 1]) - max(low, across[other])) / gcell
                    key = (index, other, tile) if horizontal[index] else (index, tile, other)
                    value = weight * length * width
                    if loads.get(key, (0.0,))[0] < value:
                        loads[key] = (value, spanning)
        for key, (value, spanning) in loads.items():
            (demand if spanning else local)[key] += value

    # BLOCKAGES
    # Macro obstructions and pins, routing obstructions and the power grid's wires and vias take tracks away.
    # Placement blockages and standard cells leave the routing layers alone.
    shapes = [[] for _ in layers]

    def add_shape(layer, x0, y0, x1, y1):
        index = layer_index.get(layer.getName()) if layer is not None else None
        if index is not None:
            shapes[index].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        macros.append(inst)
        transform = inst.getTransform()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            corner0, corner1 = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
            transform.apply(corner0)
            transform.apply(corner1)
            add_shape(box.getTechLayer(), corner0.x(), corner0.y(), corner1.x(), corner1.y())

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add_shape(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    add_shape(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    add_shape(part.getTechLayer(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())

    # CAPACITY
    # A track is blocked where a shape comes within the layer's spacing of a minimum-width wire on it. Each track
    # adds its free length in a tile over the tile's length, so a tile's capacity is in whole-tile tracks.
    track_grids = {grid.getTechLayer().getName(): grid for grid in block.getTrackGrids()}
    capacity = numpy.zeros((len(layers), rows, columns))
    nominal = numpy.zeros((len(layers), rows, columns))
    for index, layer in enumerate(layers):
        grid = track_grids.get(layer.getName())
        if grid is None:
            raise CongestionError(f"{layer.getName()} has no track grid")
        if horizontal[index]:
            tracks, bounds_across, bounds_along, start, end = grid.getGridY(), ys, xs, die.xMin(), die.xMax()
        else:
            tracks, bounds_across, bounds_along, start, end = grid.getGridX(), xs, ys, die.yMin(), die.yMax()
        tracks = numpy.array(sorted(tracks), dtype=numpy.int64)
        tracks = tracks[(tracks >= bounds_across[0]) & (tracks <= bounds_across[-1])]
        if len(tracks) == 0:
            raise CongestionError(f"{layer.getName()} has no tracks inside the die")

        bins = -(-(end - start) // BIN)
        blocked = numpy.zeros((len(tracks), bins), dtype=bool)
        reach = layer.getWidth() / 2 + layer.getSpacing()
        for x0, y0, x1, y1 in shapes[index]:
            if horizontal[index]:
                low, high, first, last = y0, y1, x0, x1
            else:
                low, high, first, last = x0, x1, y0, y1
            track0 = numpy.searchsorted(tracks, low - reach, "right")
            track1 = numpy.searchsorted(tracks, high + reach, "left")
            bin0 = max(int((first - layer.getSpacing() - start) // BIN), 0)
            bin1 = min(int(-(-(last + layer.getSpacing() - start) // BIN)), bins)
            if track0 < track1 and bin0 < bin1:
                blocked[track0:track1, bin0:bin1] = True

        edges = numpy.minimum((bounds_along[:-1] - start) // BIN, bins - 1)
        lengths = numpy.diff(numpy.append(edges, bins))
        owner = numpy.clip(numpy.searchsorted(bounds_across, tracks, "right") - 1, 0, len(bounds_across) - 2)
        for tile in range(len(bounds_across) - 1):
            members = numpy.nonzero(owner == tile)[0]
            if len(members) == 0:
                continue
            free = numpy.add.reduceat(~blocked[members[0]:members[-1] + 1], edges, axis=1, dtype=numpy.int64)
            share = free.sum(axis=0) / lengths
            if horizontal[index]:
                capacity[index, tile, :] = share
                nominal[index, tile, :] = len(members)
            else:
                capacity[index, :, tile] = share
                nominal[index, :, tile] = len(members)
        del blocked

    # PIN ACCESS
    # Local guides on a layer that has lost more than half its tracks in the tile reach macro pins under the
    # macro's obstruction. They are reported apart, since counting them would flag every pin edge as congested.
    access = numpy.where(capacity < 0.5 * nominal, local, 0.0)
    demand += local - access

    # The router's layer adjustment, when given, holds back the same share of every tile's tracks.
    for item in filter(None, adjustment.split(",")):
        name, _, share = item.partition("=")
        if name not in layer_index:
            raise CongestionError(f"unknown layer in --adjustment {item}")
        try:
            capacity[layer_index[name]] *= 1.0 - float(share)
        except ValueError:
            raise CongestionError(f"bad share in --adjustment {item}")

    # RATIOS
    directions = {"H": numpy.array(horizontal), "V": ~numpy.array(horizontal)}
    ratio = {}
    for name, mask in directions.items():
        used, available = demand[mask].sum(axis=0), capacity[mask].sum(axis=0)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio[name] = numpy.where(available > 0, used / available, numpy.where(used > 0, numpy.inf, numpy.nan))
    worst_ratio = numpy.fmax(ratio["H"], ratio["V"])

    return SimpleNamespace(layers=layers, horizontal=horizontal, directions=directions, xs=xs, ys=ys, columns=columns,
                           rows=rows, tile_source=tile_source, demand=demand, capacity=capacity, access=access,
                           ratio=ratio, worst_ratio=worst_ratio, macros=macros, guides=guides, routed_nets=routed_nets,
                           wrong_way=wrong_way)


# Blue below half use, green to yellow up to full, red at or above full, grey where nothing can route.
def colours(values):
    result = numpy.empty(values.shape + (3,), dtype=numpy.uint8)
    result[:] = (200, 200, 200)
    low = values < 0.5
    mid = (values >= 0.5) & (values < 1.0)
    high = values >= 1.0
    share = numpy.clip(values / 0.5, 0, 1)
    for channel, (a, b) in enumerate(((20, 90), (30, 160), (120, 255))):
        result[..., channel] = numpy.where(low, a + (b - a) * share, result[..., channel])
    stops = [0.5, 0.75, 0.99, 1.0]
    palette = [(0, 170, 60), (240, 220, 0), (250, 120, 0), (200, 0, 0)]
    for channel in range(3):
        level = numpy.interp(values, stops, [colour[channel] for colour in palette])
        result[..., channel] = numpy.where(mid, level, result[..., channel])
        result[..., channel] = numpy.where(high, palette[-1][channel], result[..., channel])
    return result


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


if __name__ == "__main__":
    # ARGUMENTS
    parser = argparse.ArgumentParser(prog="congestion.py")
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--tile", type=float, help="tile size in um, default the global-routing gcell grid")
    parser.add_argument("--layers", default="Metal2-Metal5")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--direction", choices=("max", "H", "V"), default="max", help="ratio shown in the heat map")
    parser.add_argument("--adjustment", default="", help="share of tracks held back per layer, e.g. Metal2=0.3,Metal3=0.2")
    parser.add_argument("--spares", action="store_true",
                        help="outline each spare group (cells named spare_<set>_<number>_*) in magenta over the map")
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, args.odb)
    except Exception as error:
        fail(f"cannot read {args.odb}: {error}")
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{args.odb} holds no block")
    block = db.getChip().getBlock()
    if not any(len(net.getGuides()) for net in block.getNets()):
        fail(f"{args.odb} has no route guides, run global routing first")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    try:
        measured = measure(block, args.odb, args.tile, args.layers, args.adjustment)
    except CongestionError as error:
        fail(str(error))
    layers, horizontal, directions = measured.layers, measured.horizontal, measured.directions
    xs, ys, columns, rows = measured.xs, measured.ys, measured.columns, measured.rows
    demand, capacity, access, ratio, worst_ratio = measured.demand, measured.capacity, measured.access, measured.ratio, measured.worst_ratio
    macros = measured.macros

    def column_of(x):
        return tile_index(xs, x)

    def row_of(y):
        return tile_index(ys, y)

    # SUMMARY
    def um(value):
        return f"{value / dbu:.1f}"

    def macro_under(row, column):
        names = [inst.getName() for inst in macros
                 if inst.getBBox().xMin() < xs[column + 1] and inst.getBBox().xMax() > xs[column]
                 and inst.getBBox().yMin() < ys[row + 1] and inst.getBBox().yMax() > ys[row]]
        return f"  over {', '.join(names)}" if names else ""

    lines = [f"congestion of {args.odb}",
             f"tiles: {columns} x {rows}, {measured.tile_source}",
             f"layer adjustment: {args.adjustment or 'none'}",
             f"guides: {measured.guides} on {measured.routed_nets} nets, {measured.wrong_way} of them across their layer's direction",
             f"demand rule: a guide along its layer's direction adds 1 track to each tile it crosses, "
             f"any other guide {LOCAL_DEMAND:g} per gcell, pro rata where tiles and gcells differ"]
    for name, mask in directions.items():
        names = " ".join(layer.getName() for layer, keep in zip(layers, mask) if keep)
        lines.append(f"{name} ({names}): demand {demand[mask].sum():.0f}, capacity {capacity[mask].sum():.0f} tile-tracks")
    for limit in (0.9, 1.0):
        counts = {name: int(numpy.sum(values > limit)) for name, values in ratio.items()}
        lines.append(f"tiles above {limit:.0%}: {int(numpy.sum(worst_ratio > limit))} (H {counts['H']}, V {counts['V']})")
    # Tiles with demand but no capacity are counted above 100% and drawn red, but left out of the ranking below.
    blind = {}
    for name, mask in directions.items():
        stranded = demand[mask].sum(axis=0)[numpy.isinf(ratio[name])]
        blind[name] = f"{len(stranded)}" + (f" (up to {stranded.max():.1f} tracks)" if len(stranded) else "")
    lines.append(f"tiles with demand and no capacity: H {blind['H']}, V {blind['V']}")
    lines.append(f"pin access set apart on blocked layers: {access.sum():.1f} tracks in {int(numpy.sum(access.sum(axis=0) > 0))} tiles")

    covered = numpy.zeros((rows, columns), dtype=bool)
    for inst in macros:
        box = inst.getBBox()
        covered[row_of(box.yMin() + 1):row_of(box.yMax() - 1) + 1, column_of(box.xMin() + 1):column_of(box.xMax() - 1) + 1] = True
    for name, values in ratio.items():
        parts = []
        for label, where in (("over macros", covered), ("elsewhere", ~covered)):
            picked = values[where & numpy.isfinite(values)]
            if len(picked):
                parts.append(f"{label} mean {picked.mean():.2f}, 99th percentile {numpy.percentile(picked, 99):.2f}")
        lines.append(f"{name} ratio: " + ("; ".join(parts) or "no tiles with capacity"))

    ranked = []
    for name, values in ratio.items():
        finite = numpy.nan_to_num(values, nan=-1.0, posinf=-1.0)
        for flat in numpy.argsort(finite, axis=None)[::-1][:WORST]:
            row, column = divmod(int(flat), columns)
            ranked.append((finite[row, column], name, row, column))
    ranked.sort(reverse=True)
    lines.append("worst tiles (x, y of lower left in um, direction, demand/capacity, per layer):")
    for value, name, row, column in ranked[:WORST]:
        mask = directions[name]
        per_layer = " ".join(f"{layer.getName()} {demand[index, row, column]:.1f}/{capacity[index, row, column]:.1f}"
                             for index, layer in enumerate(layers) if mask[index])
        lines.append(f"  {um(xs[column]):>7} {um(ys[row]):>6}  {name}  "
                     f"{demand[mask][:, row, column].sum():5.1f}/{capacity[mask][:, row, column].sum():5.1f} = {value:5.2f}"
                     f"  {per_layer}{macro_under(row, column)}")
    summary = "\n".join(lines) + "\n"
    print(summary, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(summary)

    # HEAT MAP
    width = args.width
    height = max(1, round(width * die.dy() / die.dx()))
    centres_x = die.xMin() + (numpy.arange(width) + 0.5) * die.dx() / width
    centres_y = die.yMax() - (numpy.arange(height) + 0.5) * die.dy() / height
    pixel_columns = numpy.clip(numpy.searchsorted(xs, centres_x, "right") - 1, 0, columns - 1)
    pixel_rows = numpy.clip(numpy.searchsorted(ys, centres_y, "right") - 1, 0, rows - 1)
    shown_ratio = worst_ratio if args.direction == "max" else ratio[args.direction]
    image = colours(shown_ratio)[pixel_rows[:, None], pixel_columns[None, :]]

    def to_pixel_x(x):
        return int(numpy.clip((x - die.xMin()) * width // die.dx(), 0, width - 1))

    def to_pixel_y(y):
        return int(numpy.clip((die.yMax() - y) * height // die.dy(), 0, height - 1))

    for inst in macros:
        box = inst.getBBox()
        left, right = to_pixel_x(box.xMin()), to_pixel_x(box.xMax() - 1)
        top, bottom = to_pixel_y(box.yMax() - 1), to_pixel_y(box.yMin())
        image[top:top + 2, left:right + 1] = 0
        image[bottom - 1:bottom + 1, left:right + 1] = 0
        image[top:bottom + 1, left:left + 2] = 0
        image[top:bottom + 1, right - 1:right + 1] = 0

    # Spare groups: the box of each group's cells, widened to at least 3 pixels so that it shows.
    if args.spares:
        groups = {}
        for inst in block.getInsts():
            parts = inst.getName().split("_")
            if parts[0] != "spare" or len(parts) < 4 or not parts[2].isdigit():
                continue
            box = inst.getBBox()
            x0, y0, x1, y1 = groups.get((parts[1], parts[2]), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            groups[(parts[1], parts[2])] = (min(x0, box.xMin()), min(y0, box.yMin()), max(x1, box.xMax()), max(y1, box.yMax()))
        if not groups:
            fail(f"{args.odb} holds no spare group")
        for x0, y0, x1, y1 in groups.values():
            left, right = to_pixel_x(x0), max(to_pixel_x(x1 - 1), to_pixel_x(x0) + 2)
            top, bottom = to_pixel_y(y1 - 1), max(to_pixel_y(y0), to_pixel_y(y1 - 1) + 2)
            image[top:bottom + 1, left:right + 1] = (230, 0, 230)
        print(f"spare groups outlined: {len(groups)}")

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(args.out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"heat map: {args.out} ({width} x {height} px, {args.direction} ratio)")

