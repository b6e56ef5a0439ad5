"""Stream a routed DEF to GDS with the platform's layer map."""

import argparse
import os
import sys

import klayout.db as pya
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", default="", help="masters that have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--image", help="also draw the layout to this PNG")
    args = parser.parse_args()

    # Take the layer map from the platform's technology, and give the LEF
    # paths in full. The technology names them relative to the DEF's
    # folder, and a LEF that is not found only costs the vias a warning.
    platform = os.environ["PLATFORM_DIR"]
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    for path in args.lef:
        if not os.path.isfile(path):
            sys.exit(f"gds: no LEF {path}")

    # Read the routed layout
    print(f"gds: reading {args.def_file}")
    layout = pya.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds: no cell {args.design} in {args.def_file}")

    # Split joined wires back into one path per segment. KLayout joins a
    # wire whose first or last segment is shorter than half its width, and
    # the joined path loses the half-width extension at the inner point, so
    # the end of the router's wire would be missing from the GDS.
    split = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each()):
            if not shape.is_path() or shape.path.num_points() < 3:
                continue
            path = shape.path
            points = list(path.each_point())
            last = len(points) - 2
            segments = []
            for number in range(last + 1):
                begin = path.bgn_ext if number == 0 else path.width // 2
                end = path.end_ext if number == last else path.width // 2
                segments.append(pya.Path(points[number:number + 2], path.width, begin, end))
            shape.path = segments[0]
            for segment in segments[1:]:
                top.shapes(index).insert(segment, shape.prop_id)
            split += 1
    print(f"gds: {split} joined wires split into their segments")

    # Empty every cell that the LEF gave, then load the cells' own layout.
    # KLayout names the LEF's vias VIA_*, and those stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)

    # Keep the design's tree alone, and stop on a cell without layout
    # unless it is a macro that has none
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.design).copy_tree(top)
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != args.design:
            if args.empty and cell.name.startswith(tuple(args.empty.split(","))):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
        if cell.name != args.design and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is not placed in {args.design}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors")

    result.write(args.out)
    print(f"gds: wrote {args.out}, {result.cells()} cells")

    # Draw the routed layout with the platform's layer colours
    if args.image:
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(args.out, technology.name, True)
        view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
        shown = {30: 0x30a040, 40: 0xd03030, 50: 0xe09020, 60: 0x8040c0}
        layer = view.begin_layers()
        while not layer.at_end():
            props = layer.current()
            props.visible = props.source_datatype == 0 and props.source_layer in shown
            if props.visible:
                props.fill_color = props.frame_color = shown[props.source_layer]
                props.dither_pattern = 1
            layer.next()
        view.max_hier()
        view.zoom_fit()
        box = result.top_cell().dbbox()
        view.save_image(args.image, 800, int(800 * box.height() / box.width()))
        print(f"gds: drew {args.image}")


if __name__ == "__main__":
    main()
