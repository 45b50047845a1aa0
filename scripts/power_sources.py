# bump pads of 16 um at a 50 um pitch per rail, with feed points on the M9 straps under each pad
width, pitch = 4.0, 10.8
first = {"VDD": 8.964, "VSS": 3.564}
half = 8.0
def straps(net, x0):
    found = []
    k = 0
    while True:
        centre = first[net] + k * pitch
        if centre > x0 + half:
            return found
        if abs(centre - x0) <= half - width / 2:
            found.append(round(centre, 3))
        k += 1
def pads(net, xs, ys):
    lines = []
    for y in ys:
        for x in xs:
            points = [f'["M9", {sx:g}, {y + dy:.1f}]' for sx in straps(net, x) for dy in (-6, -3, 0, 3, 6)]
            assert points, (net, x)
            lines.append("  " + ", ".join(points) + ",")
    return "\n".join(lines)
# the top's die and the slices' centre line, as its floorplan step reports them. each rail's bumps sit 50 um
# apart in rows on that line and 50 um from it, and in columns centred on the die, the rails alternating
# along a row, with every pad centre at least 10 um inside the die
die_width, die_height, centre_line = 978.48, 208.07, 104.09
span = 50 * int((die_width - 20) // 50)
first_column = round((die_width - span) / 2, 2)
vdd_columns = [round(first_column + 50 * i, 2) for i in range(span // 50 + 1)]
vss_columns = [round(x + 25, 2) for x in vdd_columns[:-1]]
rows = [round(centre_line + 50 * k, 2) for k in range(-3, 4) if 10 <= centre_line + 50 * k <= die_height - 10]
vdd = pads("VDD", vdd_columns, rows)
vss = pads("VSS", vss_columns, rows)
print("[power.sources]")
print("VDD = [\n" + vdd + "\n]")
print("VSS = [\n" + vss + "\n]")
