#!/usr/bin/env python3
"""Base layers of two GDS files"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Layers of the metal stack and above, by their names in the kit's layer map.
# Every other layer, named or not, counts as a base layer.
BACK_END = re.compile(
    r"^(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12]|MIM|Vmim|Passiv|dfpad|TEXT|NoMetFiller|NoRCX|"
    r"AntMetal[12]|AntVia1|Polimide|IND|ThinFilmRes|BackMetal1|BackPassiv|Redist|IntBond\w+|DevBond\w+|"
    r"MEMPAD|MEMVia|AlCuStop|Exchange\d|Graph\w+|Si\w*WG|Si\w*Grating|FLM|SNS\w+|Sensor)$")


def default_layer_map():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
    return os.path.join(kit, "sg13g2.lyp")


def read_layer_map(path):
    """Names of (layer, datatype) pairs from a KLayout layer properties file."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block, re.S)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block, re.S)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    return names


def is_base(key, names):
    name = names.get(key)
    if name is None:
        return True
    return not BACK_END.match(name.split(".")[0])


def read_gds(path):
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
    print(f"compare_base_layers: read {path} ({tops[0].name}) in {time.time() - started:.1f} s", flush=True)
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def move_one_fill_square(layout, top, names):
    """Move one Activ fill square by half a micron, in memory."""
    activ_fill = next((key for key, name in names.items() if name == "Activ.filler"), None)
    if activ_fill is None:
        raise RuntimeError("the layer map names no Activ.filler layer")
    index = layer_keys(layout).get(activ_fill)
    if index is None:
        raise RuntimeError("the GDS has no Activ fill to move")
    instance = next((each for each in top.each_inst() if not each.cell.bbox_per_layer(index).empty()), None)
    if instance is None:
        raise RuntimeError("no instance holds Activ fill")
    if instance.is_regular_array():
        instance.explode()
    before = set(shape.polygon.to_s() for shape in top.shapes(index).each())
    instance.flatten()
    moved = [shape for shape in top.shapes(index).each() if shape.polygon.to_s() not in before][:1]
    if not moved:
        raise RuntimeError("flattening the fill instance gave no Activ fill square")
    box = moved[0].polygon.bbox()
    moved[0].transform(db.Trans(db.Vector(int(round(0.5 / layout.dbu)), 0)))
    print(f"compare_base_layers: bad input, Activ fill square at ({box.left * layout.dbu:.2f}, "
          f"{box.bottom * layout.dbu:.2f}) um moved 0.5 um east", flush=True)


def xor_layer(first, second, key, tile_um, threads):
    """Flat XOR of one layer of two layouts, tile by tile."""
    first_layout, first_top, first_index = first
    second_layout, second_top, second_index = second
    result = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", first_layout, first_top.cell_index(), first_index)
    processor.input("b", second_layout, second_top.cell_index(), second_index)
    processor.output("o", result)
    processor.dbu = first_layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return result.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layer-map", default=default_layer_map())
    parser.add_argument("--tile", type=float, default=500.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--bad", action="store_true",
                        help="move one Activ fill square of the second file first, so that the check must fail")
    args = parser.parse_args()

    started = time.time()
    try:
        names = read_layer_map(args.layer_map)
        if not names:
            raise RuntimeError(f"no layer in {args.layer_map}")
        first_layout, first_top = read_gds(args.first)
        second_layout, second_top = read_gds(args.second)
        if abs(first_layout.dbu - second_layout.dbu) > 1e-12:
            raise RuntimeError(f"database units differ: {first_layout.dbu} and {second_layout.dbu}")
        if args.bad:
            move_one_fill_square(second_layout, second_top, names)
    except (OSError, RuntimeError) as error:
        print(f"compare_base_layers: FAIL, {error}")
        return 2

    first_keys = layer_keys(first_layout)
    second_keys = layer_keys(second_layout)
    keys = sorted(set(first_keys) | set(second_keys))
    base = [key for key in keys if is_base(key, names)]
    skipped = [key for key in keys if not is_base(key, names)]
    print(f"compare_base_layers: {len(base)} base layers compared, {len(skipped)} metal and upper layers left out, "
          f"tiles of {args.tile:g} um on {args.threads} threads", flush=True)

    differing = 0
    area_unit = first_layout.dbu ** 2
    for key in base:
        layer_started = time.time()
        first_index = first_keys.get(key)
        if first_index is None:
            first_index = first_layout.layer(*key)
        second_index = second_keys.get(key)
        if second_index is None:
            second_index = second_layout.layer(*key)
        difference = xor_layer((first_layout, first_top, first_index), (second_layout, second_top, second_index),
                               key, args.tile, args.threads)
        count = difference.count()
        area = difference.area() * area_unit
        verdict = "differs" if count else "equal"
        name = names.get(key, "unnamed")
        print(f"  {key[0]:>3}/{key[1]:<3} {name:<22} {verdict:<8} {count:>8} polygons {area:>14.3f} um2 "
              f"{time.time() - layer_started:7.1f} s", flush=True)
        if count:
            differing += 1
            for polygon in list(difference.each())[:3]:
                box = polygon.bbox()
                print(f"          at ({box.left * first_layout.dbu:.2f}, {box.bottom * first_layout.dbu:.2f}) to "
                      f"({box.right * first_layout.dbu:.2f}, {box.top * first_layout.dbu:.2f}) um")

    left_out = ", ".join(f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}" for key in skipped)
    print(f"compare_base_layers: left out {left_out}")
    elapsed = time.time() - started
    if differing:
        print(f"compare_base_layers: FAIL, {differing} of {len(base)} base layers differ ({elapsed:.0f} s)")
        return 1
    print(f"compare_base_layers: PASS, {len(base)} base layers equal ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
