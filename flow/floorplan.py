# Camera regions by device side
#
# nextpnr script, run before placement and again before routing. Cameras 0 and
# 1 take the left half and cameras 2 and 3 the right half, each pair splitting
# DSP row 34 and EBR row 46 between its upper and lower camera. The control
# block and master timing are free.
#
# The block RAMs, the multipliers and the receiver's logic are held in the
# regions. With the aligner, transmitter and link monitor cells as well, nextpnr
# 0.11's strict legaliser stalled on every seed tried once the control plane was
# complete, and with every camera cell for over an hour. Without the receiver,
# its training and reset paths spread and missed the receive clock on every seed.

import re

REGIONS = {
    0: (0, 0, 62, 48),
    1: (0, 30, 62, 94),
    2: (63, 0, 125, 48),
    3: (63, 30, 125, 94),
}

HARD_BLOCKS = {"DP16KD", "MULT18X18D"}
CAMERA_CELL = re.compile(r"gen_camera\[(\d)\]\.channel\.")

# Each unit's multipliers take one DSP row, and the flip-flops that feed them
# or take their products are held in a band around that row. With the camera
# region alone, a multiplier could land two DSP rows away from its registers,
# which cost up to 6 ns of routing on the core clock. A side's two merge units
# share row 34, and reconstruction and tone take the outer row of their camera.
MULTIPLIER_BANDS = {
    "left_upper": (0, 2, 62, 18),
    "left_middle": (0, 30, 62, 42),
    "left_lower": (0, 50, 62, 66),
    "right_upper": (63, 2, 125, 18),
    "right_middle": (63, 30, 125, 42),
    "right_lower": (63, 50, 125, 66),
}
MULTIPLIER_ROWS = {
    0: {"merge": "left_middle", "recon": "left_upper", "tone_stage": "left_upper"},
    1: {"merge": "left_middle", "recon": "left_lower", "tone_stage": "left_lower"},
    2: {"merge": "right_middle", "recon": "right_upper", "tone_stage": "right_upper"},
    3: {"merge": "right_middle", "recon": "right_lower", "tone_stage": "right_lower"},
}
MULTIPLIER_OPERAND = re.compile(r"[AB]\d+$")
MULTIPLIER_PRODUCT = re.compile(r"P\d+$")

# Hold each transmit STOP flip-flop next to its ECLKSYNCB, which sits at the
# middle of its side (X0 or X126, Y46 to Y47). The STOP release must reach the
# ECLKSYNCB within one ECLK period of its launching edge (doc/clocks.rst), which
# a flip-flop placed in the fabric's centre misses by up to 1.1 ns. Each region
# spans ten columns, because nextpnr 0.11's strict legaliser searches a region
# at random with no limit, and with regions of two columns it stalled on three
# of four seeds.
STOP_REGIONS = {"left": (2, 40, 11, 53), "right": (115, 40, 124, 53)}
TX_EDGE = re.compile(r"gen_tx_edge\[(\d)\]\.edge_sync$")

# Hold the first flip-flop after each SPI input next to the pads (AL28, AM28 and
# AM29 of the frozen pinout, X96 to X98 on the bottom edge). The interface
# guide allows 3.0 ns from pad to flip-flop, and a free flip-flop placed 30
# columns away took 3.152 ns on seed 1 of place and route 11.
PIN_REGIONS = {"spi_pins": (86, 84, 108, 94)}
PIN_INPUTS = {"spi_sclk$tr_io": "spi_pins", "spi_cs_n$tr_io": "spi_pins", "spi_mosi$tr_io": "spi_pins"}


def multiplier_flip_flops(cell):
    """Flip-flops that drive an operand of a multiplier or take its product."""
    found = set()
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if MULTIPLIER_OPERAND.match(port_name) and net.driver.cell is not None:
            found.add(net.driver.cell)
        elif MULTIPLIER_PRODUCT.match(port_name):
            # Iterate with a plain loop, because nextpnr's net iterators fail inside a generator
            for user in net.users:
                found.add(user.cell)
    return {flip_flop.name for flip_flop in found if flip_flop.type == "TRELLIS_FF"}


def held_cells():
    """Map each held cell to the name of its region."""
    held = {}

    # Collect the multipliers' registers first, so that their band wins
    bands = {}
    for name, cell in ctx.cells:
        match = CAMERA_CELL.search(name)
        if match and cell.type == "MULT18X18D":
            camera = int(match.group(1))
            unit = name[match.end():].split(".")[0]
            band = MULTIPLIER_ROWS[camera].get(unit)
            if band is None:
                raise RuntimeError(f"floorplan: multiplier {name} is in unit {unit}, which has no DSP row")
            held[name] = band
            for flip_flop in multiplier_flip_flops(cell):
                bands.setdefault(flip_flop, set()).add(band)
    for flip_flop, names in bands.items():
        if len(names) == 1:
            held[flip_flop] = names.pop()

    for name, cell in ctx.cells:
        match = CAMERA_CELL.search(name)
        receiver = ".receiver." in name
        if match and name not in held and (cell.type in HARD_BLOCKS or receiver):
            held[name] = f"camera{match.group(1)}"

    stops = 0
    for name, cell in ctx.cells:
        match = TX_EDGE.search(name)
        if cell.type == "ECLKSYNCB" and match:
            driver = cell.ports["STOP"].net.driver.cell
            side = "left" if int(match.group(1)) < 2 else "right"
            held[driver.name] = f"tx_stop_{side}"
            stops += 1
    if stops != 4:
        raise RuntimeError(f"floorplan: found {stops} transmit STOP flip-flops, expected 4")

    for pad, region in PIN_INPUTS.items():
        flip_flops = []
        for user in ctx.cells[pad].ports["O"].net.users:
            if user.cell.type == "TRELLIS_FF":
                flip_flops.append(user.cell.name)
        if len(flip_flops) != 1:
            raise RuntimeError(f"floorplan: {pad} feeds {len(flip_flops)} flip-flops, expected 1")
        held[flip_flops[0]] = region
    return held


def boxes():
    found = {f"camera{camera}": box for camera, box in REGIONS.items()}
    found.update(MULTIPLIER_BANDS)
    found.update({f"tx_stop_{side}": box for side, box in STOP_REGIONS.items()})
    found.update(PIN_REGIONS)
    return found


def inside(box, location):
    x0, y0, x1, y1 = box
    return x0 <= location.x <= x1 and y0 <= location.y <= y1


def create_regions(held):
    for region, (x0, y0, x1, y1) in boxes().items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name, region in held.items():
        ctx.constrainCellToRegion(name, region)

    counts = {}
    for region in held.values():
        counts[region] = counts.get(region, 0) + 1
    for region, box in boxes().items():
        print(f"floorplan: region {region} {box} holds {counts.get(region, 0)} cells")
    missing = [region for region in boxes() if not counts.get(region)]
    if missing:
        raise RuntimeError(f"floorplan: regions {', '.join(missing)} received no cells")


def return_strays(held):
    """Move every held cell that placement left outside its region back in.

    nextpnr 0.11's annealing refinement swaps a cell into an occupied site and
    moves the occupant to the cell's old site without testing the occupant's
    region, so a held cell near a region edge can end a few columns outside.
    """
    regions = boxes()
    strays = []
    for name, region in sorted(held.items()):
        cell = ctx.cells[name]
        if not inside(regions[region], ctx.getBelLocation(cell.bel)):
            strays.append((name, region))
    print(f"floorplan: {len(strays)} of {len(held)} held cells placed outside their region")
    if not strays:
        return

    kinds = {ctx.cells[name].type for name, _ in strays}
    sites = {}
    slice_bels = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in kinds:
            sites.setdefault(kind, []).append((bel, ctx.getBelLocation(bel)))
        if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
            slice_bels.setdefault(str(bel).rsplit(".", 1)[0], []).append(bel)

    # Leave a cell that finds no site where it is, so that the placement report fails on it
    for name, region in strays:
        cell = ctx.cells[name]
        old = cell.bel
        here = ctx.getBelLocation(old)
        if cell.type == "TRELLIS_FF" and fed_by_own_lut(cell, old):
            print(f"floorplan: ERROR {name} is packed with the LUT beside it, left at {old}")
            continue
        candidates = sorted((abs(location.x - here.x) + abs(location.y - here.y), bel)
                            for bel, location in sites[cell.type]
                            if inside(regions[region], location) and ctx.checkBelAvail(bel))
        for _, bel in candidates:
            ctx.unbindBel(old)
            ctx.bindBel(bel, cell, STRENGTH_STRONG)
            if ctx.isBelLocationValid(bel, False):
                break
            ctx.unbindBel(bel)
            ctx.bindBel(old, cell, STRENGTH_WEAK)
        else:
            moved = take_site(cell, regions[region], sites[cell.type], slice_bels, held)
            if moved is None:
                print(f"floorplan: ERROR no legal site for {name} in region {region}, left at {old}")
                continue
            print(f"floorplan: moved {moved[0]} from {moved[1]} to {moved[2]} to free a site")
        print(f"floorplan: moved {name} from {old} into region {region} at {cell.bel}")


def bind_nearest(cell, location, sites, slice_bels):
    """Bind a flip-flop to the nearest slice that is wholly free. Returns the site, or None."""
    def empty(bel):
        return all(ctx.checkBelAvail(other) for other in slice_bels[str(bel).rsplit(".", 1)[0]])

    for _, bel in sorted((abs(other.x - location.x) + abs(other.y - location.y), bel)
                         for bel, other in sites if ctx.checkBelAvail(bel) and empty(bel)):
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False):
            return bel
        ctx.unbindBel(bel)
    return None


def fed_by_own_lut(flip_flop, bel):
    """True where the LUT beside the flip-flop drives its data input.

    Such a pair is packed together, and its data input is wired to the LUT's
    output alone, so neither can move without the other. On seed 4 of place and
    route 12 moving one left that input without a route.
    """
    try:
        net = flip_flop.ports["DI"].net
    except KeyError:
        return False
    if net is None or net.driver.cell is None or net.driver.cell.bel is None:
        return False
    site = str(bel)
    return str(net.driver.cell.bel) == site[:-3] + "K" + site[-1]


def take_site(cell, box, sites, slice_bels, held):
    """Give a held cell the site of a free cell inside its region when no site there is free.

    A full STOP region left camera 3's STOP flip-flop outside it on seed 2 of
    place and route 11. The free cell goes to the nearest legal site instead.
    Returns the free cell's name, old site and new site, or None.
    """
    old = cell.bel
    here = ctx.getBelLocation(old)
    taken = sorted((abs(location.x - here.x) + abs(location.y - here.y), bel)
                   for bel, location in sites if inside(box, location) and not ctx.checkBelAvail(bel))
    for _, bel in taken:
        occupant = ctx.getBoundBelCell(bel)
        if occupant is None or occupant.name in held or fed_by_own_lut(occupant, bel):
            continue
        ctx.unbindBel(bel)
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
        if ctx.isBelLocationValid(bel, False):
            new = bind_nearest(occupant, ctx.getBelLocation(bel), sites, slice_bels)
            if new is not None:
                return occupant.name, bel, new
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, STRENGTH_WEAK)
        ctx.bindBel(bel, occupant, STRENGTH_WEAK)
    return None


# Create the regions before placement, and return strays before routing
held = held_cells()
if any(ctx.cells[name].bel is None for name in held):
    create_regions(held)
else:
    return_strays(held)
