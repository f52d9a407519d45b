"""Print the [power] feed points of signoff/laiwu_gemv.toml, one set for each bump."""

# Bumps sit on a 50 um grid for each rail, the VSS grid offset by 27.5 um in x
# and 25 um in y, so that every bump is centred on an M9 strap of its rail. A
# 16 um pad lands on every strap of its rail that runs under it, and each such
# strap gets a feed point at the bump's height. The M9 straps of the frozen
# outline repeat every 5 um from x = 2.08 (VDD) and x = 4.58 (VSS) to the core's
# east edge, over the macros too, and run from y = 1.07 to 85.33.
PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 5.0
STRAP_LAST = 369.58
DIE = (372.06, 86.40)
RAILS = {
    "VDD": {"first_strap": 2.08, "origin": (12.08, 5.7)},
    "VSS": {"first_strap": 4.58, "origin": (39.58, 30.7)},
}


def straps(first):
    x = first
    while x <= STRAP_LAST + 1e-6:
        yield round(x, 2)
        x += STRAP_PITCH


def bumps(origin):
    x0, y0 = origin
    y = y0
    while y < DIE[1]:
        x = x0
        while x < DIE[0]:
            yield x, y
            x += PITCH
        y += PITCH


print("[power]")
for rail, setting in RAILS.items():
    points = []
    for bump_x, bump_y in bumps(setting["origin"]):
        for strap in straps(setting["first_strap"]):
            if abs(strap - bump_x) <= PAD / 2:
                points.append(f'["M9", {strap:.2f}, {bump_y:.2f}]')
    print(f"sources.{rail} = [")
    for start in range(0, len(points), 4):
        print("  " + ", ".join(points[start:start + 4]) + ",")
    print("]")
