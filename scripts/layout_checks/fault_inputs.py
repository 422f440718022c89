import os
import sys
import time

import klayout.db as kdb

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def path(name):
    return os.path.join(folder, name)


def write(name, text):
    with open(path(name), "w") as stream:
        stream.write(text)


def future(name):
    write(name, "")
    later = time.time() + 3600
    os.utime(path(name), (later, later))


# layouts: a 20 x 10 um die with M7 straps, V6 and V7 cuts on the free tracks only
M7, M7_PIN, V6, V7, DIEAREA = (70, 0), (70, 251), (65, 0), (75, 0), (235, 0)


def layout(name, die=True, metal=True, extra=()):
    design = kdb.Layout()
    design.dbu = 0.00025

    def units(microns):
        return round(microns / design.dbu)

    def box(x, y, width, height):
        return kdb.Box(units(x - width / 2), units(y - height / 2), units(x + width / 2), units(y + height / 2))

    top = design.create_cell("frx")
    strap = design.create_cell("strap")
    if metal:
        strap.shapes(design.layer(*M7)).insert(box(0, 5, 0.032, 10))
    for y in (2, 6):
        strap.shapes(design.layer(*V6)).insert(box(0, y, 0.032, 0.032))
        strap.shapes(design.layer(*V7)).insert(box(0, y, 0.032, 0.032))
    for k in range(100):
        for track in (1, 2):
            x = 0.016 + 0.064 * track + 0.192 * k
            top.insert(kdb.CellInstArray(strap.cell_index(), kdb.Trans(units(x), 0)))
    if die:
        top.shapes(design.layer(*DIEAREA)).insert(kdb.Box(0, 0, units(20), units(10)))
    for kind, x, layer in extra:
        if kind == "instance":
            top.insert(kdb.CellInstArray(strap.cell_index(), kdb.Trans(units(x), 0)))
        else:
            top.shapes(design.layer(*layer)).insert(box(x, 4, 0.032, 1 if layer[0] == 70 else 0.032))
    design.write(path(name))


def reserved(k):
    return 0.016 + 0.192 * k


layout("good.gds")
layout("m7_on_track.gds", extra=[("shape", reserved(50), M7)])
layout("m7_pin_on_track.gds", extra=[("shape", reserved(51), M7_PIN)])
layout("m7_near_track.gds", extra=[("shape", reserved(30) + 0.040, M7)])
layout("strap_on_track.gds", extra=[("instance", reserved(60), None)])
layout("v6_on_track.gds", extra=[("shape", reserved(40), V6)])
layout("v7_on_track.gds", extra=[("shape", reserved(41), V7)])
layout("no_die.gds", die=False)
layout("no_m7.gds", metal=False)

# clock reports in the format of scripts/clock_report.tcl, a good pair and edited copies
write("clock.odb", "")


def clock_report(corner, database="clock.odb", memory=None, offset=None, drop=None, extra=""):
    core, axi, advance = (340.0, 343.0, 60.0) if corner == "slow" else (204.0, 200.0, 36.0)
    if offset is not None:
        axi = core + offset
    lines = [f"corner {corner}, database {path(database)}",
             "%-10s %6s %9s %9s %9s %9s" % ("clock", "sinks", "min ps", "mean ps", "max ps", "skew ps"),
             "%-10s %6d %9.1f %9.1f %9.1f %9.1f" % ("core_clk", 8942, core - 40, core, core + 45, 85),
             "%-10s %6d %9.1f %9.1f %9.1f %9.1f" % ("axi_clk", 79, axi - 1, axi, axi + 1, 2),
             "axi_clk mean - core_clk mean %+.1f ps" % (axi - core)]
    for plane in range(10):
        for pin in ("wclk", "rclk"):
            name = f"g_plane\\[{plane}\\].u_sram.u_macro/{pin}"
            if name == drop:
                continue
            ahead = memory if memory is not None and plane == 4 else advance
            lines.append("%-36s %7.1f ps  %+6.1f ps from the core flops' mean" % (name, core - ahead, -ahead))
    lines += ["%-5s WNS %8.1f ps  TNS %10.1f ps" % ("setup", 14.4, 0), "%-5s WNS %8.1f ps  TNS %10.1f ps" % ("hold", 9.4, 0)]
    return "\n".join(lines) + "\n" + extra


write("clock_slow.rpt", clock_report("slow"))
write("clock_fast.rpt", clock_report("fast"))
write("clock_slow_late_memory.rpt", clock_report("slow", memory=30))
write("clock_slow_early_memory.rpt", clock_report("slow", memory=80))
write("clock_fast_memory_behind.rpt", clock_report("fast", memory=-3))
write("clock_slow_axi_early.rpt", clock_report("slow", offset=-12))
write("clock_fast_axi_late.rpt", clock_report("fast", offset=12))
write("clock_slow_no_rclk.rpt", clock_report("slow", drop="g_plane\\[7\\].u_sram.u_macro/rclk"))
write("clock_slow_unparsed.rpt", clock_report("slow", extra="core_clk skew n/a\n"))
write("clock_other.odb", "")
write("clock_fast_other_database.rpt", clock_report("fast", database="clock_other.odb"))
future("clock_newer.odb")
write("clock_slow_stale.rpt", clock_report("slow", database="clock_newer.odb"))

# global route reports in the router's format, a clean one and edited copies
write("route_input.odb", "")
ROWS = [("M1", 0, 0), ("M2", 530655, 241300), ("M3", 727723, 267760), ("M4", 562984, 94344),
        ("M5", 562634, 29890), ("M6", 390183, 31700), ("M7", 271213, 54)]


def route_report(overflow=None, drop=None, cut=False, extra=""):
    rule = "-" * 87
    lines = ["[INFO GRT-0020] Min routing layer: M2", "[INFO GRT-0021] Max routing layer: M7",
             "[INFO GRT-0111] Final number of vias: 469997", "",
             "[INFO GRT-0096] Final congestion report:",
             "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow", rule]
    total = 0
    for layer, resource, demand in ROWS:
        if layer == drop:
            continue
        spill = overflow if layer == "M4" and overflow else 0
        total += spill
        usage = 100 * demand / resource if resource else 0
        lines.append("%-10s %10d %13d %15.2f%% %13d / %2d / %2d" % (layer, resource, demand, usage, min(spill, 3), 0, spill))
    lines.append(rule)
    if not cut:
        lines.append("%-10s %10d %13d %15.2f%% %13d / %2d / %2d" % ("Total", 3045392, 665048, 21.84, min(total, 3), 0, total))
    lines += ["", "[INFO GRT-0018] Total wirelength: 483634 um"]
    return "\n".join(lines) + "\n" + extra


write("route.grt.rpt", route_report())
write("route_overflow.grt.rpt", route_report(overflow=3))
write("route_no_m7.grt.rpt", route_report(drop="M7"))
write("route_cut.grt.rpt", route_report(cut=True))
write("route_no_table.grt.rpt", route_report().split("[INFO GRT-0096]")[0])
write("route_garbled.grt.rpt", route_report().replace("M5     ", "M5 n/a "))
write("route_warning.grt.rpt", route_report(extra="[WARNING GRT-0115] Global routing finished with congestion.\n"))
write("route.congestion.rpt", "violation type: Horizontal congestion\n"
      "\tsrcs: net:_00173_ net:_00175_\n\tcomment: capacity:3 usage:4 overflow:1\n"
      "\tbbox = (53.0100, 77.5200) - (53.5800, 78.0900) on Layer -\n")
future("route_newer.odb")
