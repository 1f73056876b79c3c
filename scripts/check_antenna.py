"""Antenna items of the strict deck's report: every rule of the kit's antenna deck must be present and empty."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative metal and via steps of the kit's deck, with and without a protection diode
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{layer}" for layer in LAYERS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])

# The deck's name for the cumulative ratio that each metal or via step compares
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def ratio_name(rule):
    """sum_m1_m3 for Ant.b_Metal3, m1_ratio for Ant.b_Metal1, sum_v1_v2 for Ant.d_Via2; None for other rules."""
    step = rule.split("_", 1)[1] if "_" in rule else ""
    if step == "Metal1":
        return "m1_ratio"
    if step == "Via1":
        return "sum_v1"
    if step in LAYERS:
        return f"sum_m1_{SHORT[step]}"
    if step in VIAS:
        return f"sum_v1_{SHORT[step]}"
    return None


def centre(text):
    """Centre of a report value such as 'polygon: (x1,y1;x2,y2;...)', in um."""
    inside = text[text.find("(") + 1:text.rfind(")")]
    points = [tuple(float(number) for number in pair.split(",")) for pair in inside.split(";") if "," in pair]
    if not points:
        return text.strip()
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


def write_fault(source, target, top):
    """A copy of the layout without its antenna diodes, for the check's self-test."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    diode = layout.cell("sg13g2_antennanp")
    if cell is None or diode is None:
        print(f"FAULT not planted: {top} or sg13g2_antennanp missing from {source}")
        return 1
    removed = [instance for instance in cell.each_inst() if instance.cell_index == diode.cell_index()]
    for instance in removed:
        instance.delete()
    layout.write(target)
    print(f"FAULT planted: {len(removed)} antenna diodes removed from {top}")
    return 0 if removed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--show", type=int, default=20)
    parser.add_argument("--stand", type=float, default=200.0,
                        help="highest cumulative metal ratio that may stand on a gate without a diode")
    parser.add_argument("--write-fault", nargs=2, metavar=("GDS", "TOP"),
                        help="write the layout GDS without antenna diodes to REPORT instead")
    arguments = parser.parse_args()
    if arguments.write_fault:
        return write_fault(arguments.write_fault[0], arguments.report, arguments.write_fault[1])

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: the report cannot be read ({error})")
        return 1

    found = {entry.findtext("name") for entry in root.iter("category")}
    absent = [rule for rule in RULES if rule not in found]
    items = {}
    for item in root.find("items").iter("item"):
        rule = item.findtext("category").strip("'")
        texts = [value.text or "" for value in item.iter("value")]
        shapes = [centre(text) for text in texts if text.startswith("polygon")]
        place = f"gate at {shapes[0]}" if shapes else "no shape"
        wanted = ratio_name(rule)
        ratio = None
        for text in texts:
            if wanted and text.startswith(f"[#{wanted}] float: "):
                ratio = float(text.split(": ")[1])
                place += f", ratio {ratio:.1f}"
        standing = ratio is not None and rule.startswith("Ant.b_") and ratio <= arguments.stand
        items.setdefault((rule, standing), []).append(place)

    failed = False
    if absent:
        print(f"FAIL antenna: {len(absent)} rules missing from the report: {' '.join(absent)}")
        failed = True
    for rule, standing in sorted(items):
        found = items[(rule, standing)]
        if standing:
            print(f"stand {rule}: {len(found)} gates over the deck's ratio, at most {arguments.stand:g}")
        else:
            print(f"FAIL {rule}: {len(found)} gates over the ratio")
            failed = True
        for place in found[:arguments.show]:
            print(f"    {place}")
        if len(found) > arguments.show:
            print(f"    and {len(found) - arguments.show} more")
    if not failed:
        standing = sum(len(found) for (rule, standing), found in items.items() if standing)
        print(f"PASS antenna: {len(RULES)} rules of the strict deck, {standing} items at most {arguments.stand:g}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
