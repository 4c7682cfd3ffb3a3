#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py  Outline, macros, pins, rows and taps
# ----------------------------------------------------------------------------
import fnmatch
import math
import os
import re
import sys


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import design, load, number, setting, tcl  # noqa: E402


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


block = load()
tcl("repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO")
tcl("repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI")

# The tie cells land beside pins that have no place yet. Global placement
# places them, and the grid check meanwhile sees no cell off its rails.
for inst in block.getInsts():
    if not inst.getMaster().isBlock() and inst.isPlaced():
        inst.setPlacementStatus("NONE")

db = block.getDb()
dbu = block.getDbUnitsPerMicron()
build_dir = os.environ["BUILD_DIR"]
report = []


def to_dbu(value):
    return int(round(value * dbu))


def to_um(value):
    return value / dbu


def snap(value, pitch, offset=0.0, mode="nearest"):
    rounding = {"nearest": round, "down": math.floor, "up": math.ceil}[mode]
    return round(rounding(round((value - offset) / pitch, 6)) * pitch + offset, 3)


# ----------------------------------------------------------------------------
# Area from the netlist, flops taken at their scan twin's size
# ----------------------------------------------------------------------------
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
scan_twin = dict(line.split()[:2] for line in open("flow/cells/scan.txt") if line.strip() and not line.startswith("#"))


def master_area(master):
    return to_um(master.getWidth()) * to_um(master.getHeight())


cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        macros.append(inst)
    else:
        cell_area += master_area(masters[scan_twin.get(master.getName(), master.getName())])

synthesized_area = cell_area
if os.environ.get("CELL_AREA_UM2"):
    cell_area = float(os.environ["CELL_AREA_UM2"])
    report.append(f"cell area overridden to {cell_area:.0f} um2 (synthesized {synthesized_area:.0f} um2)")

site = [site for lib in db.getLibs() for site in lib.getSites() if site.getName() == setting("site")][0]
site_width = to_um(site.getWidth())
row_height = to_um(site.getHeight())
tap_master = masters[tcl("lindex [cell_list flow/cells/tap.txt] 0")]
tap_distance = number("tap_distance")
tap_share = to_um(tap_master.getWidth()) / (2 * tap_distance)

die_width, die_height = (float(value) for value in setting("die_size").split())
core_x = snap(number("die_margin"), site_width)
core_y = snap(number("die_margin"), row_height)
core_width = snap(die_width - 2 * core_x, site_width, mode="down")
core_height = snap(die_height - 2 * core_y, row_height, mode="down")
core_area = core_width * core_height
utilization = (macro_area * (1 - tap_share) + cell_area) / core_area + tap_share

report.append(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, taps {100 * tap_share:.2f}% of rows")
report.append(f"core {core_width:.2f} x {core_height:.2f} um ({core_area / 1e6:.3f} mm2)")
report.append(f"die  {die_width:.2f} x {die_height:.2f} um ({die_width * die_height / 1e6:.3f} mm2)")
report.append(f"utilization {100 * utilization:.2f}% (cells, taps and macros over the core; "
              f"target {100 * number('utilization'):.0f}%)")

tcl(f"initialize_floorplan -site {setting('site')} -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core_x} {core_y} {core_x + core_width} {core_y + core_height}}}")
tcl("source flow/scripts/tracks.tcl")

# ----------------------------------------------------------------------------
# Regions west to east
# ----------------------------------------------------------------------------
# Each logic region gets a width that puts its units at the same density.
# The decoder core also holds the extrinsic macros with their halos and the
# long-edge distance, which come off its free area first.
halo = number("macro_side_halo")
edge_distance = number("macro_edge_distance")


def find_macro(token):
    found = [inst for inst in macros if token in re.split(r"[./\\]+", inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one macro named by {token}, found {[inst.getName() for inst in found]}")
    return found[0]


sym_lo_a, sym_hi_a = find_macro("sym_lo_a"), find_macro("sym_hi_a")
sym_lo_b, sym_hi_b = find_macro("sym_lo_b"), find_macro("sym_hi_b")
ext_lo, ext_hi = find_macro("ext_lo"), find_macro("ext_hi")
sym_width = to_um(sym_lo_a.getMaster().getWidth())
ext_width = to_um(ext_lo.getMaster().getWidth())
ext_height = to_um(ext_lo.getMaster().getHeight())

region_units = setting("region_units").split()
unit_area = {}
for name, patterns in zip(region_units[0::2], region_units[1::2]):
    unit_area[name] = sum(master_area(masters[scan_twin.get(inst.getMaster().getName(), inst.getMaster().getName())])
                          for inst in block.getInsts() if not inst.getMaster().isBlock()
                          and any(fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)
                                  for pattern in patterns.split(",")))
logic_width = core_width - 2 * sym_width - 6 * halo
ext_blocked = 2 * (ext_width + 2 * halo) * (ext_height + edge_distance)
region_density = sum(unit_area.values()) / (logic_width * core_height - ext_blocked)
# The front end and output regions keep a floor width. The front end's fence
# in global placement stalls when it is much narrower than the core is high.
front_width = snap(max(unit_area["front_end"] / (region_density * core_height), number("front_end_min_width")),
                   site_width)
output_width = snap(max(unit_area["output_apb"] / (region_density * core_height), number("output_min_width")),
                    site_width)
decoder_width = logic_width - front_width - output_width
free_area = {"front_end": front_width * core_height, "output_apb": output_width * core_height,
             "decoder_core": decoder_width * core_height - ext_blocked}
report.append("logic regions: " + ", ".join(f"{name} {area:.0f} um2 at {100 * area / free_area[name]:.1f}%"
                                            for name, area in unit_area.items()))
if decoder_width < ext_width + 2 * halo:
    sys.exit(f"floorplan: decoder core {decoder_width:.0f} um cannot hold the extrinsic macros")

regions = []
x = 0.0
for name, width in (("front_end", front_width), ("symbol_buffer_a", sym_width + 2 * halo),
                    ("decoder_core", decoder_width + 2 * halo), ("symbol_buffer_b", sym_width + 2 * halo),
                    ("output_apb", output_width)):
    regions.append((name, x, x + width))
    x += width
region_x = {name: (low, high) for name, low, high in regions}
report.append("regions from the core's west edge (um):")
report += [f"  {name:16s} {low:9.1f} {high:9.1f}" for name, low, high in regions]

# ----------------------------------------------------------------------------
# Macros flush with the long edges, port 0 towards the channel
# ----------------------------------------------------------------------------
grid_pitch, grid_offset = (float(value) for value in setting("sram_grid").split())
core_top = core_y + core_height


def place_macro(inst, x_core, side, orient):
    height = to_um(inst.getMaster().getHeight())
    x_die = snap(core_x + x_core, site_width, core_x)
    if side == "north":
        top = snap(core_top - edge_distance, grid_pitch, grid_offset, "down")
    else:
        top = snap(core_y + edge_distance + height, grid_pitch, grid_offset, "up")
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x_die), to_dbu(top - height))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    report.append(f"  {inst.getName():40s} {orient:5s} x {to_um(box.xMin()):9.2f} y {to_um(box.yMin()):8.2f}"
                  f" to {to_um(box.yMax()):8.2f}")
    return box


report.append("macros (die coordinates, um):")
sym_a_x = region_x["symbol_buffer_a"][0] + halo
sym_b_x = region_x["symbol_buffer_b"][0] + halo
decoder_low, decoder_high = region_x["decoder_core"]
# The extrinsic macros stand at the west end of the decoder core, so that
# the engines get one unbroken area each and their channel continues the one
# between the symbol A macros.
ext_x = decoder_low + halo
boxes = {
    "sym_lo_a": place_macro(sym_lo_a, sym_a_x, "north", "R0"),
    "sym_hi_a": place_macro(sym_hi_a, sym_a_x, "south", "MX"),
    "ext_lo": place_macro(ext_lo, ext_x, "north", "R0"),
    "ext_hi": place_macro(ext_hi, ext_x, "south", "MX"),
    "sym_lo_b": place_macro(sym_lo_b, sym_b_x, "north", "MY"),
    "sym_hi_b": place_macro(sym_hi_b, sym_b_x, "south", "R180"),
}
channels = {}
if core_height < 2 * (edge_distance + to_um(ext_lo.getMaster().getHeight())) + 2 * halo:
    sys.exit(f"floorplan: a {core_height:.0f} um core leaves no channel between the extrinsic macros")
for pair, north, south in (("symbol_a", "sym_lo_a", "sym_hi_a"), ("extrinsic", "ext_lo", "ext_hi"),
                           ("symbol_b", "sym_lo_b", "sym_hi_b")):
    channels[pair] = (boxes[south].yMax(), boxes[north].yMin())
    report.append(f"  channel {pair:10s} {to_um(boxes[north].yMin() - boxes[south].yMax()):7.2f} um")

# ----------------------------------------------------------------------------
# Pins on the short edges only
# ----------------------------------------------------------------------------
west_patterns = ["clk_core", "rst_n", "test_mode", "scan_en", "smp_valid", "smp_i*", "smp_q*"]
east_patterns = ["dec_valid", "dec_ready", "dec_data*", "dec_last", "dec_status*", "sts_*", "pclk", "presetn",
                 "psel", "penable", "pwrite", "pready", "pslverr", "paddr*", "pwdata*", "prdata*"]
pin_layer = setting("pin_layer_west_east")
pin_pitch = number("pin_pitch")
track_pitch, track_offset = 0.68, 0.34

ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def ports_matching(patterns):
    names = []
    for pattern in patterns:
        names += sorted((name for name in ports if fnmatch.fnmatchcase(name, pattern) and name not in names), key=natural)
    return names


scan_in = sorted((name for name in ports if name.startswith("scan_in")), key=natural)
scan_out = sorted((name for name in ports if name.startswith("scan_out")), key=natural)
west = ports_matching(west_patterns)
east = ports_matching(east_patterns)
stray = set(ports) - set(west) - set(east) - set(scan_in) - set(scan_out)
if stray:
    sys.exit(f"floorplan: no edge for ports {sorted(stray)}")


def place_edge(names, scan_names, x):
    band = core_height / max(len(scan_names), 1)
    taken = []
    for index, name in enumerate(scan_names):
        y = snap(core_y + band * (index + 0.5), track_pitch, track_offset)
        taken.append(y)
        tcl(f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x} {y}}} -pin_size {{1.0 0.3}} "
            "-force_to_die_boundary")
    slots = []
    step = 0
    middle = core_y + core_height / 2
    while len(slots) < len(names):
        for sign in ((1,) if step == 0 else (1, -1)):
            y = snap(middle + sign * step * pin_pitch, track_pitch, track_offset)
            if all(abs(y - other) >= pin_pitch for other in taken) and y not in slots:
                slots.append(y)
        step += 1
    for name, y in zip(names, sorted(slots[:len(names)], reverse=True)):
        tcl(f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x} {y}}} -pin_size {{1.0 0.3}} "
            "-force_to_die_boundary")


place_edge(west, scan_in, 0.0)
place_edge(east, scan_out, die_width)
report.append(f"pins: {len(west) + len(scan_in)} west, {len(east) + len(scan_out)} east on {pin_layer}")

# ----------------------------------------------------------------------------
# Rows, taps and channel blockages
# ----------------------------------------------------------------------------
row_halo = number("macro_row_halo")
tcl(f"tapcell -distance {tap_distance} -tapcell_master {tap_master.getName()} "
    f"-halo_width_x {halo} -halo_width_y {row_halo}")

# The symbol channels carry the clock trunk, the register bus and the writer's
# path to block B. No blockage is drawn over them: the unit fences of global
# placement leave them to the few cells outside any fence, and global
# placement counts a blockage as fixed area in every fence.

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
pin_lines = []
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        if re.match(r"(addr0|addr1|wmask0)\[", pin):
            pin_lines.append(f'"{inst.getName()}/{pin}"')
with open(os.path.join(build_dir, "macro_pins.toml"), "w") as out:
    out.write("[[timing.macro_pin]]\n")
    out.write("name = [\n    " + ",\n    ".join(pin_lines) + ",\n]\n")
    out.write('reason = "the kit limits these SRAM inputs to 0.04 ns, which no cell meets at ss"\n')

tcl(f"write_db {os.environ['ODB_OUT']}")
with open(os.path.join(build_dir, "floorplan.rpt"), "w") as out:
    out.write("\n".join(report) + "\n")
print("\n".join(report))
