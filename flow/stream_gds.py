# run by klayout -zz -r flow/stream_gds.py -rd def_file=D -rd out_file=G -rd tech_file=LYT -rd lef_files='L ...'
#   -rd gds_files='G ...' -rd allow_empty=REGEX
import re
import sys

import pya


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


lefs = lef_files.split()
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# the technology names its LEF relative to a folder of its own; the flow gives full paths instead, or vias drop out
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {def_file} read, top cell {top.name}, {top.child_instances()} instances")

library = pya.Layout()
for path in gds_files.split():
    library.read(path)

cells = macro_names(lefs)
empty = re.compile(allow_empty)
missing = []
emptied = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in cells:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif empty.fullmatch(cell.name):
        emptied.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)
print(f"stream: left empty, having no layout in the kit: {' '.join(sorted(emptied))}")

layout.cleanup()
layout.write(out_file)
print(f"stream: wrote {out_file}")
