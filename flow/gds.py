import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Standard cells take their drawn layout in place of the abstract that the DEF reader made from LEF.
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, merge)

drawn = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
missing = sorted(name for name in abstracts if name not in drawn and not name.startswith("VIA"))
unexpected = [name for name in missing if not any(name.startswith(prefix) for prefix in abstract_only.split())]
print("GDS: %d cells without a drawn layout: %s" % (len(missing), " ".join(missing)))
if unexpected:
    raise RuntimeError("no drawn layout for " + " ".join(unexpected))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out_file)
