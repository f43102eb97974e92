#!/usr/bin/env python3
"""Geometry of the L-shaped floorplan, used by the layout scripts and by the floorplan check."""

import argparse
import os
import sys

MACROS = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram7_64x256": (33.25, 46.8),
    "fakeregfile_128x64": (8.36, 33.6),
}

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round((value // grid) * grid, 4)


def snap_up(value, grid):
    return round(-((-value) // grid) * grid, 4)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"floorplan: {name} is not set")
    return value


class Floorplan:
    def __init__(self, width=None, height=None):
        self.width = snap(float(width or setting("BOX_WIDTH")), 2 * SITE_WIDTH)
        self.height = snap(float(height or setting("BOX_HEIGHT")), 2 * ROW_HEIGHT)
        self.margin = float(setting("CORE_MARGIN", "2.16"))
        self.grid_x = float(setting("MACRO_GRID_X", "0.432"))
        self.grid_y = float(setting("MACRO_GRID_Y", "2.16"))
        self.halo = float(setting("MACRO_HALO", "2.16"))

        # inside corner of the L; the notch is everything above and to the right of it
        self.notch_x = round(self.width / 2, 4)
        self.notch_y = round(self.height / 2, 4)

    def die_polygon(self):
        w, h, nx, ny = self.width, self.height, self.notch_x, self.notch_y
        return [(0, 0), (w, 0), (w, ny), (nx, ny), (nx, h), (0, h)]

    def core_polygon(self):
        m = self.margin
        w, h, nx, ny = self.width, self.height, self.notch_x, self.notch_y
        return [(m, m), (w - m, m), (w - m, ny - m), (nx - m, ny - m), (nx - m, h - m), (m, h - m)]

    def notch(self):
        return (self.notch_x, self.notch_y, self.width, self.height)

    def core_area(self):
        points = self.core_polygon()
        return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2

    def macro_slots(self):
        """Slots as (master, unit, x, y, orientation), in the order that instances sorted by name fill them."""
        slots = []
        m, halo = self.margin, self.halo
        staging_w, staging_h = MACROS["fakeram7_64x256"]
        bank_w, bank_h = MACROS["fakeram_256x128"]
        table_w, table_h = MACROS["fakeregfile_128x64"]

        # staging: two columns of four, pin edges facing one channel
        west_strip = float(setting("WEST_STRIP", "36.0"))
        channel = float(setting("STAGING_CHANNEL", "24.0"))
        left = snap_up(m + west_strip, self.grid_x)
        right = snap_up(left + staging_w + channel, self.grid_x)
        pitch = snap_up(staging_h + 2 * halo, self.grid_y)
        stack = 3 * pitch + staging_h
        bottom = snap(m + (self.height - 2 * m - stack) / 2, self.grid_y)
        for column, (x, orientation) in enumerate(((left, "MY"), (right, "R0"))):
            for row in range(4):
                y = round(bottom + (3 - row) * pitch, 4)
                slots.append(("fakeram7_64x256", "u_push_path", x, y, orientation))

        # credit banks under the notch floor, facing the credit-check logic between them
        credit_channel = float(setting("CREDIT_CHANNEL", "12.0"))
        credit_left = snap_down(self.notch_x - 12.0, self.grid_x)
        credit_right = snap_up(credit_left + bank_w + credit_channel, self.grid_x)
        credit_y = snap_down(self.notch_y - m - halo - bank_h, self.grid_y)
        slots.append(("fakeram_256x128", "u_credit_unit", credit_left, credit_y, "MY"))
        slots.append(("fakeram_256x128", "u_credit_unit", credit_right, credit_y, "R0"))

        # request table on the south edge, east of the credit banks
        table_channel = float(setting("TABLE_CHANNEL", "6.0"))
        table_left = snap_up(credit_right + bank_w + 2 * halo + 2.0, self.grid_x)
        table_right = snap_up(table_left + table_w + table_channel, self.grid_x)
        table_y = snap_up(m + halo, self.grid_y)
        # both MY: on the 0.432 um grid an R0 regfile has M3 and M5 tracks over its 24 nm pins, and
        # the router's vias there come within spacing of the macro's M4 supply pins
        slots.append(("fakeregfile_128x64", "u_req_table", table_left, table_y, "MY"))
        slots.append(("fakeregfile_128x64", "u_req_table", table_right, table_y, "MY"))

        # descriptor banks against the east edge: two pairs, each around its own channel
        desc_channel = float(setting("DESC_CHANNEL", "10.0"))
        group = 4 * bank_w + 2 * desc_channel
        desc_left = snap_down(self.width - m - halo - group - 0.5, self.grid_x)
        desc_y = table_y
        x = desc_left
        for orientation, gap in (("MY", desc_channel), ("R0", 0.0), ("MY", desc_channel), ("R0", 0.0)):
            slots.append(("fakeram_256x128", "u_desc_unit", x, desc_y, orientation))
            x = snap_up(x + bank_w + gap, self.grid_x)
        return slots

    def pin_segments(self):
        """Edges as (name, orientation, fixed coordinate, start, end, port groups in order along the edge)."""
        m = self.margin
        w, h, nx, ny = self.width, self.height, self.notch_x, self.notch_y
        return [
            # west edge, north to south: push data enters high, as it runs through the upper half
            ("west", "vertical", 0.0, h - m - 2, m + 2,
             ["stor_*", "smb_req_*", "host_cpl_*"]),
            # west face of the notch, north to south
            ("notch_west", "vertical", nx, h - m - 2, ny + m + 2,
             ["xport_push_*"]),
            # notch floor, west to east: headers over the credit banks, then work requests and completions
            ("notch_floor", "horizontal", ny, nx + m + 2, w - m - 2,
             ["xport_hdr_*", "xport_wr_*", "xport_cpl_*", "xport_idle"]),
            # south edge, west to east: scan, then AHB-Lite beside the register file, clocks below the inside corner
            ("south_scan", "horizontal", 0.0, 30.0, 100.0,
             ["scan_in*", "scan_out*"]),
            ("south_fabric", "horizontal", 0.0, 104.0, nx - 6.0,
             ["ahb_*", "hresetn", "hclk"]),
            ("south_core", "horizontal", 0.0, nx, nx + 8.0,
             ["core_clk", "core_rst_n", "scan_en"]),
        ]

    def describe(self):
        lines = [
            f"bounding box {self.width} x {self.height} um, notch from ({self.notch_x}, {self.notch_y})",
            f"core area of the L {self.core_area():.1f} um2",
        ]
        for master, unit, x, y, orientation in self.macro_slots():
            lines.append(f"{unit:14s} {master:20s} {x:8.3f} {y:8.3f} {orientation}")
        return "\n".join(lines)


def outline_for(area, utilization, margin):
    """Bounding box, 3:2 wide and on the row grid, whose L core holds the area at the utilization."""
    low, high = 10.0, 5000.0
    while high - low > 0.01:
        width = (low + high) / 2
        plan = Floorplan(width, width / 1.5)
        plan.margin = margin
        if plan.core_area() * utilization < area:
            low = width
        else:
            high = width
    return Floorplan(high, high / 1.5)


def tcl_list(points):
    return " ".join(f"{x} {y}" for x, y in points)


def write_tcl(plan, path):
    with open(path, "w") as out:
        out.write(f"# written by flow/floorplan.py\n")
        out.write(f"set die_polygon {{{tcl_list(plan.die_polygon())}}}\n")
        out.write(f"set core_polygon {{{tcl_list(plan.core_polygon())}}}\n")
        out.write(f"set notch {{{' '.join(str(v) for v in plan.notch())}}}\n")
        out.write(f"set macro_halo {plan.halo}\n")
        out.write("set macro_slots {\n")
        for master, unit, x, y, orientation in plan.macro_slots():
            out.write(f"  {{{master} {unit} {x} {y} {orientation}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tcl", help="write the plan as Tcl variables for the floorplan stage")
    parser.add_argument("--width", type=float)
    parser.add_argument("--height", type=float)
    parser.add_argument("--size-for", type=float, metavar="AREA",
                        help="print the outline whose L core holds AREA um2 of cells and macros at --utilization")
    parser.add_argument("--utilization", type=float, default=0.53)
    args = parser.parse_args()
    if args.size_for:
        plan = outline_for(args.size_for, args.utilization, float(setting("CORE_MARGIN", "2.16")))
        print(f"BOX_WIDTH = {plan.width}\nBOX_HEIGHT = {plan.height}\n"
              f"utilization {100 * args.size_for / plan.core_area():.1f}% of {plan.core_area():.0f} um2")
        return
    plan = Floorplan(args.width, args.height)
    if args.tcl:
        write_tcl(plan, args.tcl)
    print(plan.describe())


if __name__ == "__main__":
    main()
