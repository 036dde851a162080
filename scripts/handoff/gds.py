# Hand-off GDS of one level

import argparse
import shutil
import sys

import klayout.db as db


def fail(text):
    print(f"gds: FAIL {text}")
    sys.exit(1)


def top_cell(layout, level):
    names = [cell.name for cell in layout.top_cells()]
    if names != [level]:
        fail(f"top cells are {names}, expected exactly {level}")
    return layout.cell(level)


def own_geometry(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = db.Region(cell.shapes(index))
    return found


def flat_geometry(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = region
    return found


def instances(layout, cell):
    found = set()
    for inst in cell.each_inst():
        array = inst.cell_inst
        shape = (str(array.a), str(array.b), array.na, array.nb) if inst.is_regular_array() else ()
        found.add((layout.cell(inst.cell_index).name, str(inst.cplx_trans), shape))
    return found


def same_geometry(first, second):
    for key in set(first) | set(second):
        if not (first.get(key, db.Region()) ^ second.get(key, db.Region())).is_empty():
            return False
    return True


# Cells of the partition that differ in the block's layout
def compare_partition(top, group, name):
    source = group.cell(name)
    differing = []
    kit_merged = 0
    for index in [source.cell_index()] + list(source.called_cells()):
        cell = group.cell(index)
        copy = top.cell(cell.name)
        if copy is None:
            differing.append(f"{cell.name} missing")
            continue
        if not same_geometry(own_geometry(group, cell), own_geometry(top, copy)):
            differing.append(f"{cell.name} shapes")
            continue
        if instances(group, cell) == instances(top, copy):
            continue
        # Cells of the same name in two kit GDS files are merged on reading,
        # so compare what such a cell draws, not how it is built.
        if same_geometry(flat_geometry(group, cell), flat_geometry(top, copy)):
            kit_merged += 1
        else:
            differing.append(f"{cell.name} drawing")
    return differing, kit_merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--partition", help="the partition's GDS, for the block")
    parser.add_argument("--partition-name", default="fmc_group")
    arguments = parser.parse_args()

    # Check the level's own layout
    print(f"gds: reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = top_cell(layout, arguments.level)
    if cell.is_empty():
        fail(f"{arguments.level} is empty")
    if not arguments.partition:
        shutil.copyfile(arguments.gds, arguments.out)
        print(f"gds: {arguments.level} copied, {layout.cells()} cells")
        return

    # Check whether the block already holds the partition
    name = arguments.partition_name
    group = db.Layout()
    group.read(arguments.partition)
    top_cell(group, name)
    if group.dbu != layout.dbu:
        fail(f"database units differ: {layout.dbu} and {group.dbu}")
    holder = layout.cell(name)
    if holder is None:
        fail(f"{arguments.level} places no {name}")
    merged = holder.child_instances() == 0
    if merged:
        # Clear the partition's place and read its GDS into it, as the flow's
        # stream-out does, so that cells of the same name take both contents.
        print(f"gds: {name} holds no cells in {arguments.level}, merging {arguments.partition}")
        layout.prune_subcells(holder.cell_index(), -1)
        holder.clear()
        layout.read(arguments.partition)
        top_cell(layout, arguments.level)
    else:
        print(f"gds: {arguments.level} already holds {name}, comparing it with {arguments.partition}")

    # Compare the partition cell by cell
    differing, kit_merged = compare_partition(layout, group, name)
    if differing:
        for line in differing[:20]:
            print(f"gds: {name} differs: {line}")
        fail(f"{len(differing)} cells of {name} differ from the partition's GDS")
    print(f"gds: {name} matches the partition's GDS, {kit_merged} kit cells merged by name draw the same")

    # Write the block
    if merged:
        layout.write(arguments.out)
    else:
        shutil.copyfile(arguments.gds, arguments.out)
    print(f"gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
