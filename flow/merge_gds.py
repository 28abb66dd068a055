# GDS of the routed DEF, with the standard cells' and SRAMs' own layouts
# merged in place of their LEF abstracts. Run by:
# klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS
import os
import re
import sys

import pya

# sky130 layer numbers for the routing layers, their vias, pins and labels
ROUTING = {
    "li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72,
}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}


def settings():
    # The kit paths come from the flow's common settings, read as Tcl set lines
    values = {"PDK_ROOT": os.environ["PDK_ROOT"]}
    text = open("flow/settings/common.tcl").read()
    for name, value in re.findall(r"^set (\w+) (\S+)$", text, re.M):
        values[name] = value
    for name, value in re.findall(r"^set ::env\((\w+)\) (\S+)$", text, re.M):
        values[name] = value

    def expand(value):
        return re.sub(r"\$(?:::env\()?(\w+)\)?", lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")), value)

    for name in list(values):
        values[name] = expand(values[name])
    macros = re.search(r"set ::env\(MACRO_NAMES\) \{([^}]*)\}", text).group(1).split()
    return values, macros


def layer_map():
    lines = []
    for name, number in ROUTING.items():
        lines.append(f"{name} : {number}/20")
        lines.append(f"{name}.PIN : {number}/16")
        lines.append(f"{name}.LABEL : {number}/5")
    for name, (number, datatype) in CUTS.items():
        lines.append(f"{name} : {number}/{datatype}")
    lines.append("DIEAREA : 235/4")
    return pya.LayerMap.from_string("\n".join(lines))


def region(layout, top, number, datatype, store):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index), store)


# Some cells stop their npc short of the cell edge, so an abutting cell's npc
# can come closer than the 0.27 um of npc.2. The rule asks for such shapes to
# be merged: the gaps are closed with npc in the top cell, each patch kept
# 0.09 um from licon on diffusion (licon.4).
def merge_npc(layout, top):
    # hierarchical regions, so that each cell's shapes are worked on once
    store = pya.DeepShapeStore()
    npc = region(layout, top, 95, 20, store).merged()
    patches = npc.sized(135).sized(-135) - npc
    licon = region(layout, top, 66, 44, store)
    diffusion = region(layout, top, 65, 20, store) + region(layout, top, 65, 44, store)
    contacts = licon & diffusion
    if contacts.separation_check(patches, 90).size() or not (contacts & patches).is_empty():
        print("an npc patch would come within 0.09 um of a diffusion contact")
        sys.exit(1)
    top.shapes(layout.layer(95, 20)).insert(patches.flatten())
    print(f"npc gaps under 0.27 um closed: {patches.count()}")


def main():
    values, macros = settings()
    sram_views = os.environ["SRAM_VIEWS"]
    # A top names its hardened blocks' LEFs and GDS files in place of the SRAMs
    block_lefs = os.environ.get("MERGE_BLOCK_LEFS", "").split()
    block_gds = os.environ.get("MERGE_BLOCK_GDS", "").split()
    if block_lefs:
        macros = []
    # LEF paths would count from the DEF's folder, so they are made absolute
    lefs = [os.path.abspath(path) for path in [values["TECH_LEF"], values["SC_LEF"]] + [f"{sram_views}/{macro}.lef" for macro in macros] + block_lefs]

    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.produce_cell_outlines = False
    config.dbu = 0.001
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Swap each abstract for the cell's own layout
    kit_gds = [os.path.join(values["MACRO_GDS_DIR"], f"{macro}.gds") for macro in macros]
    missing = set(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and "_VIA" not in cell.name)
    blocks = []
    for path in block_gds:
        library = pya.Layout()
        library.read(path)
        blocks.append(library.top_cell().name)
    missing -= set(blocks)
    for path in [values["SC_GDS"]] + kit_gds:
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in missing:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                missing.discard(cell.name)
    if missing:
        print(f"no layout for {len(missing)} cells: {sorted(missing)[:10]}")
        sys.exit(1)

    # A block's own layout replaces its abstract whole. The cells that it
    # shares with the top by name are the kit's, so either copy serves.
    for path in block_gds:
        options = pya.LoadLayoutOptions()
        options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, options)
    top = layout.cell(top.name)

    merge_npc(layout, top)

    # Pin shapes are drawn metal too, so that wires of the level above reach them
    for number in ROUTING.values():
        pins = layout.find_layer(number, 16)
        if pins is None:
            continue
        drawing = layout.layer(number, 20)
        top.shapes(drawing).insert(top.shapes(pins))

    # No time stamps, so that the same DEF gives the same GDS byte for byte:
    # a top's sign-off takes the block's run only on the GDS that it judged
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"wrote {gds_file}: top {top.name}, {layout.cells()} cells")


main()
