#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    """GDS layer and datatype to the kit's name, such as (67, 0) to Metal5.drawing."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        numbers = source.split("@")[0].split("/")
        if name and len(numbers) == 2 and all(number.strip().isdigit() for number in numbers):
            names.setdefault((int(numbers[0]), int(numbers[1])), name.strip())
    return names


class Gds:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            sys.exit("no cell %s in %s" % (top_name, path))
        self.layers = {(info.layer, info.datatype): index
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.counts = {}

    def instances(self, cell):
        """Each placement of a cell as its child's name, transformation and array."""
        keys = {}
        for instance in cell.each_inst():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
            key = (instance.cell.name, str(instance.cplx_trans), array)
            keys[key] = instance
        return keys

    def flat_count(self, cell, key):
        """Shapes on a layer in a cell and every cell below it, as many times as each is placed."""
        memo = (cell.cell_index(), key)
        if memo not in self.counts:
            count = cell.shapes(self.layers[key]).size() if key in self.layers else 0
            for instance in cell.each_inst():
                count += instance.size() * self.flat_count(instance.cell, key)
            self.counts[memo] = count
        return self.counts[memo]

    def own_shapes(self, cell, key):
        if key not in self.layers:
            return db.Region(), []
        shapes = cell.shapes(self.layers[key])
        texts = sorted((text.string, text.x, text.y) for text in db.Texts(shapes).each())
        return db.Region(shapes), texts

    def window_shapes(self, key, windows):
        """Flat shapes of a layer that reach into the windows, cut to them."""
        if key not in self.layers or windows.is_empty():
            return db.Region()
        iterator = db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], windows, True)
        return db.Region(iterator) & windows


def layers_below(gds, cell):
    return {key for key in gds.layers if gds.flat_count(cell, key)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the base layout")
    parser.add_argument("--result", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", nargs="*", help="layer names, such as Metal2, that alone may change; none checked if not given")
    parser.add_argument("--names", help="KLayout layer properties that name the layers (the platform's .lyp)")
    parser.add_argument("--report", help="file for the table of layers")
    arguments = parser.parse_args()

    names_path = arguments.names or os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
    names = layer_names(names_path)
    start = Gds(arguments.start, arguments.top)
    result = Gds(arguments.result, arguments.top)
    keys = sorted(set(start.layers) | set(result.layers))

    # CELLS BELOW THE TOP
    # A cell that differs, or exists on one side only, marks every layer it holds as changed.
    whole = set()
    for name in set(start.cells) | set(result.cells):
        if name == arguments.top:
            continue
        if name not in start.cells or name not in result.cells:
            gds = start if name in start.cells else result
            whole |= layers_below(gds, gds.cells[name])
            continue
        before, after = start.cells[name], result.cells[name]
        differs = set(start.instances(before)) != set(result.instances(after))
        for key in keys:
            if differs:
                break
            before_region, before_texts = start.own_shapes(before, key)
            after_region, after_texts = result.own_shapes(after, key)
            differs = not (before_region ^ after_region).is_empty() or before_texts != after_texts
        if differs:
            whole |= layers_below(start, before) | layers_below(result, after)

    # TOP CELL
    # Placements and shapes that differ give the windows in which the layers are compared flat.
    windows = db.Region()
    start_instances, result_instances = start.instances(start.top), result.instances(result.top)
    for key in set(start_instances) ^ set(result_instances):
        instance = start_instances.get(key) or result_instances.get(key)
        windows.insert(instance.bbox())
    for key in keys:
        before_region, before_texts = start.own_shapes(start.top, key)
        after_region, after_texts = result.own_shapes(result.top, key)
        for polygon in (before_region ^ after_region).each():
            windows.insert(polygon.bbox())
        for text in set(before_texts) ^ set(after_texts):
            windows.insert(db.Box(text[1] - 1, text[2] - 1, text[1] + 1, text[2] + 1))
    windows.merge()

    rows = []
    changed = []
    for key in keys:
        name = names.get(key, "%d/%d" % key)
        difference = start.window_shapes(key, windows) ^ result.window_shapes(key, windows)
        is_changed = key in whole or not difference.is_empty()
        rows.append((name, "%d/%d" % key, start.flat_count(start.top, key), result.flat_count(result.top, key),
                     difference.count(), difference.area() * start.layout.dbu ** 2, "changed" if is_changed else "same"))
        if is_changed:
            changed.append(name)

    lines = ["%-20s %-7s %10s %10s %6s %10s" % ("layer", "gds", "start", "result", "xor", "xor um2")]
    lines += ["%-20s %-7s %10d %10d %6d %10.3f  %s" % row for row in rows]
    lines.append("%d windows of change, %d cells below the top differ in layers %s" % (
        windows.count(), len(whole), ", ".join(sorted(names.get(key, "%d/%d" % key) for key in whole)) or "none"))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    print("GDS layers changed: %s" % (", ".join(changed) or "none"))
    if arguments.allowed is None:
        return 0
    others = [name for name in changed if name.split(".")[0] not in arguments.allowed]
    if others:
        print("FAIL layers other than %s changed: %s" % (", ".join(arguments.allowed), ", ".join(others)))
        return 1
    print("PASS no layer other than %s changed" % ", ".join(arguments.allowed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
