#!/usr/bin/env python3
"""Layers that a metal-only change must keep, compared between two GDS files.

Every GDS layer is compared except those that the change may draw: mcon,
met1, via, met2, via2 and met3 with their pin, label and fill datatypes.
via3, met4, via4, met5 and everything below mcon must be equal, shape for
shape and instance for instance. Run with the KLayout Python module.
"""
import argparse
import sys
from collections import Counter

import klayout.db as kdb

# sky130 GDS layers that a metal-only change may draw (all datatypes of
# met1 to met3 but via3, and the mcon cut)
CHANGE_LAYERS = {67: {44}, 68: None, 69: None, 70: "all but 44"}
NAMES = {(64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
         (67, 16): "li1 pin", (67, 5): "li1 label", (70, 44): "via3", (71, 20): "met4", (71, 16): "met4 pin",
         (71, 5): "met4 label", (71, 28): "met4 fill", (71, 44): "via4", (72, 20): "met5", (72, 16): "met5 pin",
         (72, 5): "met5 label", (72, 28): "met5 fill"}


def may_change(layer, datatype):
    rule = CHANGE_LAYERS.get(layer)
    if layer not in CHANGE_LAYERS:
        return False
    if rule is None:
        return True
    if rule == "all but 44":
        return datatype != 44
    return datatype in rule


def name_of(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def shape_key(shape):
    if shape.is_text():
        return f"T {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    return f"{shape.to_s()}"


def instance_key(layout, inst):
    return f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"


def compared_layers(layout):
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not may_change(info.layer, info.datatype):
            result[(info.layer, info.datatype)] = index
    return result


def cell_signature(layout, cell, layers):
    """Own shapes of a cell on the compared layers, and its instances."""
    lines = []
    for key, index in sorted(layers.items()):
        lines += sorted(f"{key} {shape_key(shape)}" for shape in cell.shapes(index).each())
    lines += sorted(instance_key(layout, inst) for inst in cell.each_inst())
    return lines


def top_content(layout, top, layers):
    """Top-cell shapes and the instances that carry a compared layer, by layer."""
    content = {}
    for key, index in layers.items():
        content[key] = Counter(shape_key(shape) for shape in top.shapes(index).each())
    carries = {}
    for cell in layout.each_cell():
        carries[cell.cell_index()] = [key for key, index in layers.items() if not cell.bbox(index).empty()]
    for inst in top.each_inst():
        for key in carries[inst.cell_index]:
            content[key][instance_key(layout, inst)] += 1
    return content


def item_box(layout, index, item):
    """Box of a differing top-cell item on one layer, from its key."""
    if index is None:
        return None
    if item.startswith("P "):
        return kdb.Polygon.from_s(item[2:]).bbox()
    if item.startswith("T "):
        return None
    name, transformation = item.split(" ", 1)[0], item.split(" ", 1)[1]
    cell = layout.cell(name)
    if cell is None:
        return None
    trans = kdb.ICplxTrans.from_s(" ".join(transformation.split()[:3]))
    return cell.bbox(index).transformed(trans)


def same_shapes(start_top, start_index, final_top, final_index, boxes):
    """Whether the merged shapes of one layer agree inside every box."""
    if start_index is None or final_index is None:
        return False
    for box in boxes:
        window = box.enlarged(10, 10)
        before = kdb.Region(start_top.begin_shapes_rec_touching(start_index, window)) & kdb.Region(window)
        after = kdb.Region(final_top.begin_shapes_rec_touching(final_index, window)) & kdb.Region(window)
        if not (before ^ after).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--write-fault", help="write a copy of --final with one cell moved and stop")
    args = parser.parse_args()

    final = load(args.final)
    final_top = final.cell(args.top)
    if final_top is None:
        sys.exit(f"FAIL: {args.final} has no cell {args.top}")

    if args.write_fault:
        for inst in final_top.each_inst():
            name = final.cell(inst.cell_index).name
            if name.startswith("sky130_fd_sc_hd__") and "fill" not in name and "tap" not in name:
                inst.transform(kdb.Trans(kdb.Vector(460, 0)))
                final.write(args.write_fault)
                print(f"fault copy: {name} at {inst.trans} moved by 0.46 um, written to {args.write_fault}")
                return
        sys.exit("FAIL: no standard cell to move")

    start = load(args.start)
    start_top = start.cell(args.top)
    if start_top is None:
        sys.exit(f"FAIL: {args.start} has no cell {args.top}")
    start_layers = compared_layers(start)
    final_layers = compared_layers(final)
    keys = sorted(set(start_layers) | set(final_layers))
    lines = [f"start: {args.start}", f"final: {args.final}",
             "compared: every layer but mcon, met1, via, met2, via2 and met3 (pin, label and fill included)"]
    faults = 0

    # Cell definitions below the top
    start_cells = {cell.name: cell for cell in start.each_cell() if cell.name != args.top}
    final_cells = {cell.name: cell for cell in final.each_cell() if cell.name != args.top}
    for name in sorted(set(start_cells) | set(final_cells)):
        if name not in start_cells or name not in final_cells:
            continue
        if cell_signature(start, start_cells[name], start_layers) != \
                cell_signature(final, final_cells[name], final_layers):
            lines.append(f"FAIL: cell {name} differs on a compared layer")
            faults += 1

    # Top cell, layer by layer
    start_content = top_content(start, start_top, start_layers)
    final_content = top_content(final, final_top, final_layers)
    for key in keys:
        before = start_content.get(key, Counter())
        after = final_content.get(key, Counter())
        gone = before - after
        new = after - before
        label = NAMES.get(key, f"{key[0]}/{key[1]}")
        count = sum(before.values())
        if gone or new:
            # An item may differ while the layer's shapes do not, such as a
            # contact whose li1 landing lies inside the pin it lands on, so
            # the merged shapes are compared around every differing item
            boxes = [item_box(start, start_layers.get(key), item) for item in gone.elements()] + \
                [item_box(final, final_layers.get(key), item) for item in new.elements()]
            if all(box is not None for box in boxes) and same_shapes(start_top, start_layers.get(key), final_top,
                                                 final_layers.get(key), boxes):
                lines.append(f"same: {label}, {count} items; {sum(gone.values())} gone and {sum(new.values())} new "
                             f"with the merged shapes equal around them")
                continue
            faults += 1
            lines.append(f"FAIL: {label}: {sum(gone.values())} of {count} items gone, {sum(new.values())} new")
            for item in list(gone)[:3]:
                lines.append(f"    gone: {item}")
            for item in list(new)[:3]:
                lines.append(f"    new:  {item}")
        else:
            lines.append(f"same: {label}, {count} items")
    lines.append(f"{len(keys)} layers compared, {faults} differences")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(f"FAIL: {faults} differences on layers that a metal-only change must keep")
    print("base layers, via3, met4, via4 and met5 are equal")


if __name__ == "__main__":
    main()
