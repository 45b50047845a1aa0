# bump pads of 16 um at a 50 um pitch per rail, with feed points on the M9 straps under each pad
width, pitch = 1.6, 10.8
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
# the top's die, as its floorplan step reports it; each rail's bumps sit 50 um apart, offset by half a pitch,
# with every pad at least 10 um inside the die
die_width, die_height = 978.48, 208.07
def column(start, limit):
    return [start + 50 * i for i in range(int((limit - 10 - start) // 50) + 1)]
vdd = pads("VDD", column(25, die_width), column(25, die_height))
vss = pads("VSS", column(50, die_width), column(50, die_height))
print("[power.sources]")
print("VDD = [\n" + vdd + "\n]")
print("VSS = [\n" + vss + "\n]")
