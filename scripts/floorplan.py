#!/usr/bin/env python3
# Unit placement table

import argparse
import json
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/\S+$")
INDEX = re.compile(r"\[\d+\]")
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
CLOCK_BUFFERS = {"DCCA", "TRELLIS_ECLKBUF"}
KINDS = ["LUT", "FF", "DPR16X4", "DP16KD", "IO"]
TRIM = 0.05


class FloorplanError(Exception):
    pass


def progress(text):
    print(f"floorplan: {text}", file=sys.stderr, flush=True)


def load_cells(path):
    try:
        with open(path) as f:
            design = json.load(f)
    except OSError as error:
        raise FloorplanError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise FloorplanError(f"{path} is not JSON: {error}")

    modules = design.get("modules") if isinstance(design, dict) else None
    if not modules:
        raise FloorplanError(f"{path} holds no module")
    module = next((m for m in modules.values() if m.get("cells")), None)
    if module is None:
        raise FloorplanError(f"{path} holds no cells")
    return module["cells"], module.get("netnames", {})


def kind_of(cell):
    cell_type = cell.get("type", "")
    if cell_type == "TRELLIS_COMB":
        # The LUT halves of a DPR16X4 are counted with its TRELLIS_RAMW cell
        mode = cell.get("parameters", {}).get("MODE", "LOGIC")
        return "LUT" if mode in ("LOGIC", "CCU2") else None
    if cell_type == "TRELLIS_FF":
        return "FF"
    if cell_type == "TRELLIS_RAMW":
        return "DPR16X4"
    if cell_type == "DP16KD":
        return "DP16KD"
    if cell_type in IO_TYPES:
        return "IO"
    return None


def unit_of(name, cell_type=""):
    """Row of a hierarchical name: the instance of kp_top, and for the engine its next level."""
    parts = name.lstrip("\\").split(".")
    if len(parts) > 1:
        head = INDEX.sub("", parts[0])
        if head == "engine":
            return f"engine.{parts[1]}" if len(parts) > 2 else "engine (own)"
        return head
    if cell_type in CLOCK_BUFFERS:
        return "(clock buffers)"
    if "$tr_io" in name:
        return INDEX.sub("", name.split("$")[0]) + " (pads)"
    if cell_type in IO_TYPES:
        return INDEX.sub("", name)
    return None


def net_units(netnames):
    """Row of every named net bit, for cells that nextpnr renamed."""
    units = {}
    for net, info in netnames.items():
        if info.get("hide_name"):
            continue
        unit = unit_of(net)
        if unit is None:
            continue
        for bit in info.get("bits", []):
            if isinstance(bit, int):
                units.setdefault(bit, unit)
    return units


def cells_on_bits(cells):
    users = {}
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, []).append(name)
    return users


def resolve(unknown, cells, netnames, units):
    """Units of the cells that nextpnr renamed (carry halves it split or added)."""
    bit_units = net_units(netnames)
    users = cells_on_bits(cells)

    # take a named net of the cell first, outputs before inputs
    for name in unknown:
        cell = cells[name]
        directions = cell.get("port_directions", {})
        ports = sorted(cell.get("connections", {}).items(), key=lambda p: directions.get(p[0]) != "output")
        units[name] = next((bit_units[b] for _, bits in ports for b in bits if b in bit_units), None)

    # then follow the carry chain to a neighbour that has a unit, past constant nets
    for _ in range(len(unknown)):
        changed = False
        for name in unknown:
            if units[name] is not None:
                continue
            for bits in cells[name].get("connections", {}).values():
                found = next((units[u] for b in bits if len(users.get(b, [])) <= 16
                              for u in users.get(b, []) if units.get(u)), None)
                if found:
                    units[name] = found
                    changed = True
                    break
        if not changed:
            break


def place(cells, netnames):
    units = {}
    points = {}
    unplaced = []
    for name, cell in cells.items():
        attributes = cell.get("attributes", {}) if isinstance(cell, dict) else {}
        bel = str(attributes.get("NEXTPNR_BEL", attributes.get("BEL", "")))
        m = BEL.match(bel)
        if not m:
            unplaced.append((name, bel))
            continue
        points[name] = (int(m.group(1)), int(m.group(2)))
        units[name] = unit_of(name, cell.get("type", ""))
    if unplaced:
        name, bel = unplaced[0]
        raise FloorplanError(f"{len(unplaced)} of {len(cells)} cells have no placed BEL, first {name} (BEL '{bel}')")

    unknown = [n for n, u in units.items() if u is None and n.startswith("$nextpnr_")]
    if unknown:
        progress(f"tracing {len(unknown)} renamed cells through their nets")
        resolve(unknown, cells, netnames, units)

    rows = {}
    for name, (x, y) in points.items():
        row = rows.setdefault(units[name] or "(kp_top)", {"x": [], "y": [], **{k: 0 for k in KINDS}})
        row["x"].append(x)
        row["y"].append(y)
        kind = kind_of(cells[name])
        if kind:
            row[kind] += 1
    return rows


def span(values):
    ordered = sorted(values)
    drop = int(len(ordered) * TRIM)
    return ordered[drop], ordered[-1 - drop]


def order(unit):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", unit)]


def table(rows, source):
    columns = max(max(r["x"]) for r in rows.values())
    lines = [f"Written by scripts/floorplan.py from {source}.",
             f"{sum(len(r['x']) for r in rows.values())} cells, columns 0 to {columns}, "
             f"row 0 at the top edge. X and Y give the span of the middle 90% of a unit's cells.",
             "Cells counts every placed cell, the LUT halves of each DPR16X4 and clock cells included.",
             "A cell is counted with the instance its name starts with, and yosys names some cells",
             "after a net of a neighbouring instance.",
             ""]
    header = f"{'Unit':<22} {'Cells':>6} {'LUT':>6} {'FF':>6} {'DPR16X4':>7} {'DP16KD':>6} {'IO':>4}" \
             f" {'X':>9} {'Y':>9} {'Centroid':>12}"
    lines += [header, "-" * len(header)]

    # engine stages below the engine total
    totals = {}
    for unit, row in rows.items():
        head = "engine" if unit == "engine (own)" or unit.startswith("engine.") else unit
        total = totals.setdefault(head, {"x": [], "y": [], **{k: 0 for k in KINDS}})
        total["x"] += row["x"]
        total["y"] += row["y"]
        for k in KINDS:
            total[k] += row[k]
    listing = []
    for unit in sorted(totals, key=lambda u: (-len(totals[u]["x"]), order(u))):
        listing.append((unit, totals[unit]))
        if unit == "engine":
            stages = [u for u in rows if u == "engine (own)" or u.startswith("engine.")]
            listing += [(f"  {u}", rows[u]) for u in sorted(stages, key=order)]

    for unit, row in listing:
        x_low, x_high = span(row["x"])
        y_low, y_high = span(row["y"])
        count = len(row["x"])
        centroid = f"{sum(row['x']) / count:.1f}, {sum(row['y']) / count:.1f}"
        lines.append(f"{unit:<22} {count:>6} {row['LUT']:>6} {row['FF']:>6} {row['DPR16X4']:>7} "
                     f"{row['DP16KD']:>6} {row['IO']:>4} {f'{x_low}-{x_high}':>9} {f'{y_low}-{y_high}':>9} "
                     f"{centroid:>12}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cells, span and centroid of each unit in a routed nextpnr JSON")
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    try:
        progress(f"reading {args.routed}")
        cells, netnames = load_cells(args.routed)
        progress(f"grouping {len(cells)} cells by unit")
        rows = place(cells, netnames)
        text = table(rows, args.routed)
    except FloorplanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
        progress(f"wrote {args.out} ({len(rows)} rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
