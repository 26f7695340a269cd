import json
import os
import re

import pya

data_path = os.environ["PICTURES_DATA"]
out_dir = os.environ["PICTURES_DIR"]
run = os.environ["PICTURES_RUN"]
with open(data_path) as source:
    data = json.load(source)

height = 800
margin = 14
title_height = 46
legend_width = 250
die = data["die"]
scale = (height - title_height - 2 * margin) / (die[3] - die[1])
plot_width = round((die[2] - die[0]) * scale)
width = margin + plot_width + margin + legend_width

domain_colours = ["#2b6cb0", "#e0851b", "#2f9e44", "#8e44ad", "#d62f2f"]
unclocked_colour = "#c4c4c4"

labels = [
    (r"g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(high|low)", r"bank \1 \2"),
    (r"u_usb_ingress\.u_d\w+_(high|low)", r"usb in \1"),
    (r"u_usb_egress\.u_d\w+_(high|low)", r"usb out \1"),
    (r"u_emu_(rx|tx)_port", r"emu \1"),
    (r"u_(command|status)_store", r"\1 store"),
]


def short_label(name):
    for pattern, label in labels:
        match = re.search(pattern, name)
        if match:
            return match.expand(label)
    return name.split(".")[0]


def pen(text, thickness=1.0):
    line = pya.QPen(pya.QBrush(pya.QColor(text)), thickness)
    line.setCapStyle(pya.Qt.RoundCap)
    return line


def dashed(text, thickness=1.2):
    line = pen(text, thickness)
    line.setStyle(pya.Qt.DashLine)
    return line


def point(x, y):
    return pya.QPointF(margin + (x - die[0]) * scale, title_height + margin + (die[3] - y) * scale)


def rect(box):
    return pya.QRectF(point(box[0], box[3]), point(box[2], box[1]))


def ramp(stops, value):
    value = min(max(value, stops[0][0]), stops[-1][0])
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low) if high > low else 0.0
            a, b = pya.QColor(low_colour), pya.QColor(high_colour)
            return pya.QColor(round(a.red + share * (b.red - a.red)),
                              round(a.green + share * (b.green - a.green)),
                              round(a.blue + share * (b.blue - a.blue)))
    return pya.QColor(stops[-1][1])


def source_name(path):
    return "/".join(path.split("/")[-2:])


def start(title, subtitle):
    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing)
    painter.setPen(pen("#202020"))
    painter.setFont(pya.QFont("DejaVu Sans", 12, pya.QFont.Bold))
    painter.drawText(margin, 22, f"uasp, {run}: {title}")
    painter.setFont(pya.QFont("DejaVu Sans", 9))
    painter.setPen(pen("#555555"))
    painter.drawText(margin, 39, subtitle)
    return image, painter


def outline(painter, macro_pen, label_pen=None):
    centred = pya.QTextOption(pya.Qt.AlignCenter)
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen("#000000", 1.2))
    painter.drawRect(rect(die))
    for keepout in data["keepouts"]:
        painter.setPen(dashed("#000000"))
        painter.drawRect(rect(keepout))
        if label_pen:
            painter.setPen(label_pen)
            painter.setFont(pya.QFont("DejaVu Sans", 7))
            painter.drawText(rect(keepout), "PLL\nkeep-out", centred)
    for macro in data["macros"]:
        box = rect(macro["box"])
        painter.setPen(macro_pen)
        painter.drawRect(box)
        if not label_pen:
            continue
        painter.setPen(label_pen)
        painter.setFont(pya.QFont("DejaVu Sans", 7))
        if box.width >= box.height:
            painter.drawText(box, short_label(macro["name"]), centred)
            continue
        # tall narrow macros are labelled upwards
        painter.save()
        painter.translate(box.center())
        painter.rotate(-90)
        painter.drawText(pya.QRectF(-box.height / 2, -box.width / 2, box.height, box.width),
                         short_label(macro["name"]), centred)
        painter.restore()


def legend_writer(painter):
    left = margin + plot_width + margin + 6
    state = {"y": title_height + margin + 6}

    def line(text, swatch=None, bold=False, shape="box"):
        y = state["y"]
        painter.setFont(pya.QFont("DejaVu Sans", 9, pya.QFont.Bold if bold else pya.QFont.Normal))
        if isinstance(swatch, pya.QPen):
            painter.setPen(swatch)
            painter.drawLine(pya.QPointF(left, y + 7.5), pya.QPointF(left + 13, y + 7.5))
        elif swatch is not None:
            painter.setPen(pen("#404040", 0.6))
            painter.setBrush(pya.QBrush(swatch))
            if shape == "dot":
                painter.drawEllipse(pya.QRectF(left + 2, y + 3, 9, 9))
            elif shape == "diamond":
                painter.drawPolygon(pya.QPolygonF([pya.QPointF(left + 6.5, y + 2), pya.QPointF(left + 11.5, y + 7.5),
                                                   pya.QPointF(left + 6.5, y + 13), pya.QPointF(left + 1.5, y + 7.5)]))
            else:
                painter.drawRect(pya.QRectF(left, y + 2, 13, 11))
        painter.setPen(pen("#202020"))
        painter.drawText(pya.QPointF(left + (20 if swatch is not None else 0), y + 12), text)
        state["y"] += 18

    def gap(size=8):
        state["y"] += size

    def position():
        return left, state["y"]

    return line, gap, position


def finish(image, painter, name, note):
    painter.end()
    image.setText("Description", f"Generated by scripts/picture_data.py and scripts/pictures.py (make pictures) from {note}; uasp, {run}")
    path = os.path.join(out_dir, name)
    if not image.save(path, "PNG"):
        raise RuntimeError(f"PICTURES FAIL: cannot write {path}")
    print(f"{path}: {os.path.getsize(path)} bytes")


# placement by clock domain
image, painter = start("placement by clock domain",
                       f"{source_name(data['odb'])}; logic takes the domain of the nearest register it feeds")
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setPen(pya.QPen(pya.Qt.NoPen))
counts = [0] * (len(data["domains"]) + 1)
for cell in sorted(data["cells"], key=lambda cell: cell[4] < 0, reverse=True):
    painter.setBrush(pya.QBrush(pya.QColor(domain_colours[cell[4]] if cell[4] >= 0 else unclocked_colour)))
    painter.drawRect(rect(cell))
    counts[cell[4]] += 1
painter.setRenderHint(pya.QPainter.Antialiasing)
outline(painter, pen("#000000", 1.0), pen("#000000"))
line, gap, _ = legend_writer(painter)
line("Clock domain", bold=True)
for index, name in enumerate(data["domains"]):
    line(f"{name}: {counts[index]:,} cells", pya.QColor(domain_colours[index]))
line(f"unclocked: {counts[-1]:,} cells", pya.QColor(unclocked_colour))
gap()
line("Registers by clock", bold=True)
for index, name in enumerate(data["domains"]):
    line(f"{name}: {data['flops'][index]:,}")
gap()
line("Macro, labelled", pya.QColor("#ffffff"))
line("PLL keep-out", dashed("#000000"))
finish(image, painter, "placement-domains.png", source_name(data["odb"]))

# clock tree by level
tree = data["tree"]
levels = max(node[2] for node in tree["nodes"])
turbo = ["#30123b", "#4454c4", "#3e9bfe", "#18d6cb", "#46f884", "#a2fc3c", "#e1dd37", "#fea331", "#ef5911", "#c22402", "#7a0403"]
level_stops = [(levels * index / (len(turbo) - 1), value) for index, value in enumerate(turbo)]


def level_colour(level, lighten=0.0):
    value = ramp(level_stops, level)
    return ramp([(0.0, value.name()), (1.0, "#ffffff")], lighten)


image, painter = start(f"{data['tree_clock']} tree by level",
                       f"{source_name(data['odb'])}; routed wires in the colour of their driver's level, leaf nets pale")
outline(painter, pen("#a0a0a0", 0.8))
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.setBrush(pya.QBrush(pya.QColor("#c8c8c8")))
for x, y, macro in tree["sinks"]:
    painter.drawRect(pya.QRectF(point(x, y), pya.QSizeF(1.5, 1.5)))
for x0, y0, x1, y1, level, leaf in sorted(tree["wires"], key=lambda wire: -wire[5]):
    painter.setPen(pya.QPen(pya.QBrush(level_colour(level, 0.55 if leaf else 0.0)), 1.0 if leaf else 1.6))
    painter.drawLine(point(x0, y0), point(x1, y1))
painter.setPen(pen("#000000", 3.4))
for x0, y0, x1, y1 in tree["trunk"]:
    painter.drawLine(point(x0, y0), point(x1, y1))
painter.setRenderHint(pya.QPainter.Antialiasing)
population = {}
for x, y, level, kind in sorted(tree["nodes"], key=lambda node: -node[2]):
    painter.setPen(pen("#202020", 0.6))
    painter.setBrush(pya.QBrush(level_colour(level)))
    centre = point(x, y)
    if kind == "gate":
        painter.drawPolygon(pya.QPolygonF([centre + pya.QPointF(0, -4.5), centre + pya.QPointF(4.5, 0),
                                           centre + pya.QPointF(0, 4.5), centre + pya.QPointF(-4.5, 0)]))
    else:
        painter.drawEllipse(centre, 3.0, 3.0)
    population.setdefault(level, [0, 0])[kind == "gate"] += 1
port = point(*tree["port"])
painter.setPen(pen("#000000", 1.0))
painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
painter.drawPolygon(pya.QPolygonF([port + pya.QPointF(-6, 0), port + pya.QPointF(6, 0), port + pya.QPointF(0, -10)]))
painter.setFont(pya.QFont("DejaVu Sans", 8, pya.QFont.Bold))
tag = pya.QRectF(port + pya.QPointF(9, -14), pya.QSizeF(92, 13))
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.drawRect(tag)
painter.setPen(pen("#000000"))
painter.drawText(tag, f"{data['tree_clock']} port", pya.QTextOption(pya.Qt.AlignCenter))
line, gap, _ = legend_writer(painter)
line("Level below the port", bold=True)
for level in sorted(population):
    buffers, gates = population[level]
    text = f"{level}: {buffers} buffer{'s' if buffers != 1 else ''}"
    if gates:
        text += f", {gates} gate{'s' if gates != 1 else ''}"
    line(text, level_colour(level), shape="dot")
gap()
line("Buffer", pya.QColor("#ffffff"), shape="dot")
line("Clock gate", pya.QColor("#ffffff"), shape="diamond")
line("Trunk, port to register tree", pen("#000000", 3.4))
line("Leaf net, to its registers", pen(level_colour(levels - 1, 0.55).name(), 1.6))
registers = sum(1 for sink in tree["sinks"] if not sink[2])
line(f"Sinks: {registers:,} registers,", pya.QColor("#c8c8c8"))
line(f"{len(tree['sinks']) - registers} macro clock pins")
gap()
line("Trunk nets", bold=True)
for name in tree["trunk_nets"]:
    line(name)
finish(image, painter, "clock-tree.png", source_name(data["odb"]))

# Global-route congestion in steps of 0.05. The keep-out is blocked on every layer and is left
# blank, since it would read full.
congestion = data["congestion"]
heat_stops = [(0.0, "#f4f6fb"), (0.4, "#b9d7ea"), (0.6, "#fde28a"), (0.8, "#f59a38"), (0.9, "#e0452b"), (1.0, "#7a0a26")]
heat = [ramp(heat_stops, step / 20) for step in range(21)]
xs = congestion["x"] + [die[2]]
ys = congestion["y"] + [die[3]]


def blank(box):
    return any(box[0] >= keepout[0] and box[1] >= keepout[1] and box[2] <= keepout[2] and box[3] <= keepout[3]
               for keepout in data["keepouts"])


image, painter = start("global-route congestion",
                       f"{source_name(data['groute'])}; usage over capacity per GCell, summed over "
                       f"{congestion['layers'][0]} to {congestion['layers'][-1]}")
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setPen(pya.QPen(pya.Qt.NoPen))
values = []
for row, ratios in enumerate(congestion["ratio"]):
    for column, ratio in enumerate(ratios):
        box = [xs[column], ys[row], xs[column + 1], ys[row + 1]]
        if ratio is None or blank(box):
            continue
        values.append(ratio)
        painter.setBrush(pya.QBrush(heat[min(int(ratio * 20 + 0.5), 20)]))
        painter.drawRect(rect(box))
outline(painter, pen("#000000", 1.0))
line, gap, position = legend_writer(painter)
line("Usage over capacity", bold=True)
gap(6)
left, top = position()
bar = pya.QRectF(left, top, 22, 21 * 14)
for step, shade in enumerate(heat):
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(shade))
    painter.drawRect(pya.QRectF(bar.left, bar.bottom - (step + 1) * 14, bar.width, 14))
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen("#404040", 0.8))
painter.drawRect(bar)
painter.setFont(pya.QFont("DejaVu Sans", 9))
for step in range(0, 21, 4):
    y = bar.bottom - (step + 0.5) * 14
    painter.drawLine(pya.QPointF(bar.right, y), pya.QPointF(bar.right + 4, y))
    painter.drawText(pya.QPointF(bar.right + 7, y + 4), f"{step / 20:.1f}")
gap(bar.height + 12)
values.sort()
line(f"{len(values):,} GCells of {xs[1] - xs[0]:.2f} um")
line(f"mean {sum(values) / len(values):.2f}, median {values[len(values) // 2]:.2f}")
line(f"worst 1%: {values[int(len(values) * 0.99)]:.2f} and above")
line(f"full (1.0): {sum(1 for value in values if value >= 1.0):,}")
gap()
line("Blocked tracks count as used,", bold=False)
line("so the macros read high.")
gap()
line("Macro", pya.QColor("#ffffff"))
line("PLL keep-out, blank", dashed("#000000"))
finish(image, painter, "congestion.png", source_name(data["groute"]))

# supply straps and pins
supply = data["supply"]
pin_layers = sorted({pin[4] for pin in supply["pins"]})
image, painter = start("supply straps and pins",
                       f"{source_name(supply['odb'])}; M6 and M7 straps of VDD and VSS, pins on {' and '.join(pin_layers)} outlined")
outline(painter, pen("#909090", 0.8))
strap_colours = {("M6", "VDD"): "#f4b6b6", ("M6", "VSS"): "#b6c8f4", ("M7", "VDD"): "#c8102e", ("M7", "VSS"): "#1f3fbf"}
painter.setPen(pya.QPen(pya.Qt.NoPen))
counts = {}
for layer in ("M6", "M7"):
    for strap in supply["straps"]:
        if strap[4] != layer:
            continue
        painter.setBrush(pya.QBrush(pya.QColor(strap_colours[(layer, strap[5])])))
        box = rect(strap)
        # straps thinner than a pixel are drawn a pixel wide
        painter.drawRect(pya.QRectF(box.x, box.y, max(box.width, 1.0), max(box.height, 1.0)))
        counts[(layer, strap[5])] = counts.get((layer, strap[5]), 0) + 1
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen("#ffb000", 0.6))
for pin in supply["pins"]:
    box = rect(pin)
    painter.drawRect(pya.QRectF(box.x - 1.5, box.y - 1.5, max(box.width, 1.0) + 3, max(box.height, 1.0) + 3))
line, gap, _ = legend_writer(painter)
line("Supply straps", bold=True)
for layer in ("M6", "M7"):
    for net in ("VDD", "VSS"):
        line(f"{net} on {layer}: {counts.get((layer, net), 0)} shapes", pya.QColor(strap_colours[(layer, net)]))
gap()
line(f"Pin shapes: {len(supply['pins'])} on {' and '.join(pin_layers)}", pen("#ffb000", 1.5))
line("Macro", pen("#909090", 0.8))
finish(image, painter, "supply-grid.png", source_name(supply["odb"]))
