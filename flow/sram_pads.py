# SRAM output flops beside their pads

# Keep every fabric flop that feeds an SRAM I/O register within a few columns
# of its pad. The I/O registers take the falling edge, so each of these paths
# has half a cycle, but nextpnr times them as a full cycle and would place the
# flops anywhere between the controller and the pads.
SPAN = 6
ROWS = (1, 9)

regions = set()
constrained = 0
for name, cell in ctx.cells:
    if cell.type not in ("IOLOGIC", "SIOLOGIC"):
        continue
    clock = cell.ports["CLK"].net if "CLK" in cell.ports else None
    if clock is None or clock.name != "$glbnet$sram_clk" and clock.name != "sram_clk":
        continue
    column = int(cell.attrs["BEL"].split("/")[0][1:])
    region = f"sram_pad_x{column}"
    if region not in regions:
        ctx.createRectangularRegion(region, max(column - SPAN, 1), ROWS[0], column + SPAN, ROWS[1])
        regions.add(region)
    for port in ("TXDATA0", "TSDATA0"):
        net = cell.ports[port].net if port in cell.ports else None
        if net is None or net.driver.cell is None or net.driver.cell.type not in ("TRELLIS_FF", "TRELLIS_COMB"):
            continue
        flop = net.driver.cell
        ctx.constrainCellToRegion(flop.name, region)
        constrained += 1

        # take the LUT in front of the flop along, because the two share a slice
        if flop.type == "TRELLIS_FF" and "DI" in flop.ports and flop.ports["DI"].net is not None:
            data = flop.ports["DI"].net
            if data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB" and len(data.users) == 1:
                ctx.constrainCellToRegion(data.driver.cell.name, region)

print(f"sram_pads: {constrained} flops held beside {len(regions)} pad columns")
if constrained == 0:
    raise RuntimeError("sram_pads: no fabric flop feeds an SRAM I/O register")
