# QSPI pad-facing cells

# Fix the flops that take a QSPI data line straight from its pad, the flops
# that drive a line and the LUT that drives the line enables in the bottom
# logic row, above their pads. The rest of the host port is placed freely,
# because it meets these cells only on paths that nextpnr times at qspi_sck.
# A wide region around the whole target was tried first and pulled the host
# port and the scrubber into the corner, which cost engine-clock closure.
DATA_PORTS = ("qspi_io[0]", "qspi_io[1]", "qspi_io[2]", "qspi_io[3]")
ROW = 93


def port_net(cell, port):
    return cell.ports[port].net if port in cell.ports else None


def net_name(cell, port):
    net = port_net(cell, port)
    return net.name if net is not None else ""


def on_qspi_sck(cell):
    return cell.type == "TRELLIS_FF" and "qspi_sck" in net_name(cell, "CLK")


def fail(text):
    raise RuntimeError(f"qspi_pads: {text}")


# find the pads by the port on their B pin
pads = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and net_name(cell, "B") in DATA_PORTS:
        pads[net_name(cell, "B")] = cell
if len(pads) != len(DATA_PORTS):
    fail(f"found {len(pads)} of {len(DATA_PORTS)} data pads")

# collect the flops on each pad, grouped so that a slice holds one group
tiles = {}
enables = set()
for port, pad in sorted(pads.items()):
    x, y, site = pad.attrs["BEL"].split("/")
    column = int(x[1:])
    cells = {}

    for user in port_net(pad, "O").users:
        if not on_qspi_sck(user.cell) or user.port not in ("M", "DI"):
            fail(f"{port} reaches {user.cell.name}.{user.port}, not a qspi_sck flop input")
        key = ("take", net_name(user.cell, "CE"), net_name(user.cell, "LSR"))
        if key in cells:
            fail(f"{port} reaches two flops with one clock enable")
        cells[key] = user.cell

    driver = port_net(pad, "I").driver
    if not on_qspi_sck(driver.cell) or driver.port != "Q":
        fail(f"{port} is driven by {driver.cell.name}.{driver.port}, not by a qspi_sck flop")
    cells[("drive", net_name(driver.cell, "CE"), net_name(driver.cell, "LSR"))] = driver.cell

    driver = port_net(pad, "T").driver
    if driver.cell.type != "TRELLIS_COMB" or driver.port != "F":
        fail(f"the enable of {port} is driven by {driver.cell.name}.{driver.port}, not by a LUT")
    enables.add(driver.cell.name)

    tiles.setdefault(column, []).append((site, cells))

# give each group a slice of the tile above its pads, one flop per pad
placed = 0
for column, entries in sorted(tiles.items()):
    if len(entries) > 2:
        fail(f"{len(entries)} data pads share column {column}")
    groups = sorted(set(key for _, cells in entries for key in cells))
    if len(groups) > 3:
        fail(f"{len(groups)} flop groups in column {column}, and three slices are free")
    for letter, key in zip("ABC", groups):
        for half, (site, cells) in enumerate(sorted(entries)):
            if key not in cells:
                fail(f"pad {site} of column {column} has no flop of group {key}")
            cells[key].setAttr("BEL", f"X{column}/Y{ROW}/SLICE{letter}.FF{half}")
            placed += 1

# the enable LUT beside the first pair
if len(enables) > 2:
    fail(f"{len(enables)} LUTs drive the data line enables")
first = min(tiles)
for half, name in enumerate(sorted(enables)):
    ctx.cells[name].setAttr("BEL", f"X{first}/Y{ROW}/SLICED.K{half}")

print(f"qspi_pads: {placed} flops and {len(enables)} LUT fixed in row {ROW}, "
      f"columns {', '.join(str(column) for column in sorted(tiles))}")
