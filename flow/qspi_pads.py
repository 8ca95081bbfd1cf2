# QSPI target beside its pads

# Hold the qspi_sck flops that launch onto, capture from or are reset by the
# QSPI pads, with the LUTs between them and the pads, in a region above
# bank 8. Without it the placer put the target 50 to 60 rows up the die, and
# every pad margin of the host port moved with the placement.
# The region is kept wide, because small regions stall the static placer's
# strict legalisation. Note that the rest of the host port and the scrubber
# follow the target into the corner, which lengthened engine-clock paths on
# most seeds tried.
PORTS = ("qspi_io[0]", "qspi_io[1]", "qspi_io[2]", "qspi_io[3]", "qspi_cs_n")
SPAN = 12
ROWS = 20
DEPTH = 3


def on_qspi_sck(cell):
    clock = cell.ports["CLK"].net if "CLK" in cell.ports else None
    return clock is not None and "qspi_sck" in clock.name


def port_net(cell, port):
    return cell.ports[port].net if port in cell.ports else None


# find the pads by the port on their B pin
pads = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    net = port_net(cell, "B")
    if net is not None and net.name in PORTS:
        pads[net.name] = cell
missing = [port for port in PORTS if port not in pads]
if missing:
    raise RuntimeError(f"qspi_pads: no I/O cell for {', '.join(missing)}")

flops, luts = set(), set()

# follow each pad input through LUTs to the flops that take it
for port, pad in pads.items():
    pending = [(port_net(pad, "O"), [])]
    while pending:
        net, path = pending.pop()
        if net is None:
            continue
        for user in net.users:
            cell = user.cell
            if cell.type == "TRELLIS_FF" and on_qspi_sck(cell):
                flops.add(cell.name)
                luts.update(path)
            elif cell.type == "TRELLIS_COMB" and user.port in ("A", "B", "C", "D") and len(path) < DEPTH:
                pending.append((port_net(cell, "F"), path + [cell.name]))

# follow each data and enable output back through LUTs to its flops
for port, pad in pads.items():
    pending = [(port_net(pad, pin), []) for pin in ("I", "T")]
    while pending:
        net, path = pending.pop()
        if net is None or net.driver.cell is None:
            continue
        cell = net.driver.cell
        if cell.type == "TRELLIS_FF" and on_qspi_sck(cell):
            flops.add(cell.name)
            luts.update(path)
        elif cell.type == "TRELLIS_COMB" and net.driver.port == "F" and len(path) < DEPTH:
            pending.extend((port_net(cell, pin), path + [cell.name]) for pin in ("A", "B", "C", "D"))

if not flops:
    raise RuntimeError("qspi_pads: no qspi_sck flop faces the QSPI pads")

# place the region over the pad columns, from the bottom fabric row upwards
columns, bottom = [], 0
for pad in pads.values():
    tile = pad.attrs["BEL"].split("/")
    columns.append(int(tile[0][1:]))
    bottom = max(bottom, int(tile[1][1:]))
left = max(min(columns) - SPAN, 2)
right = max(columns) + SPAN
ctx.createRectangularRegion("qspi_pads", left, bottom - ROWS, right, bottom - 1)

for name in sorted(flops | luts):
    ctx.constrainCellToRegion(name, "qspi_pads")
print(f"qspi_pads: {len(flops)} flops and {len(luts)} LUTs held in columns {left} to {right}, "
      f"rows {bottom - ROWS} to {bottom - 1}")
