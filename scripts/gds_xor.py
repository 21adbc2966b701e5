import pya

# Run by klayout -zz -r with -rd before=, after=, tech= and out=. Each layer of the two
# GDS files is compared flat over the whole die (the cells' own shapes included) and the
# area of their XOR written as a table; a layer with any area left is a mask that the
# change needs.
# Layer names come from the technology's layer map: 'M1 : 19/0';...
technology = pya.Technology()
technology.load(tech)
names = {}
with open(tech) as source:
    text = source.read()
start = text.find("layer_map('")
for entry in text[start + len("layer_map("):text.find(")", start)].split(";"):
    entry = entry.strip().strip("'")
    if ":" in entry:
        name, number = [part.strip() for part in entry.split(":")]
        layer, datatype = number.split("/")
        names[(int(layer), int(datatype))] = name

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)

infos = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = info

store = pya.DeepShapeStore()
store.threads = 4
rows = []
for key in sorted(infos):
    regions = []
    for layout in layouts:
        index = layout.find_layer(infos[key])
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    rows.append((key, difference.count(), area))

with open(out, "w") as report:
    report.write("%-10s %-8s %9s %10s\n" % ("layer", "gds", "polygons", "area_um2"))
    for key, count, area in rows:
        report.write("%-10s %-8s %9d %10.4f\n" % (names.get(key, "-"), "%d/%d" % key, count, area))
print("wrote " + out)
