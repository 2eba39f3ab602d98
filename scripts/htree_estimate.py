#!/usr/bin/env python3
"""First-order latency of the spine's H-tree: NLDM buffer tables and distributed RC wires."""
import gzip, re, sys, math

LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{}_nldm_220122.lib.gz"

def tables(corner, cell="BUFx16f_ASAP7_75t_L"):
    text = gzip.open(LIB.format(corner), "rt").read()
    body = text[text.index(f"cell ({cell})"):][:60000]
    cap = float(re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([\d.]+)", body)[1])
    out = {}
    for arc in ("cell_rise", "rise_transition"):
        m = re.search(arc + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);', body)
        i1 = [float(x) for x in m[1].split(",")]
        i2 = [float(x) for x in m[2].split(",")]
        vals = [[float(x) for x in row.strip().strip('"').split(",")] for row in m[3].replace("\\\n", "").split('",')]
        out[arc] = (i1, i2, vals)
    return cap, out

def lookup(table, slew, load):
    i1, i2, v = table
    def seg(axis, x):
        for k in range(len(axis) - 1):
            if x <= axis[k + 1] or k == len(axis) - 2:
                return k, (x - axis[k]) / (axis[k + 1] - axis[k])
    a, fa = seg(i1, slew)
    b, fb = seg(i2, load)
    top = v[a][b] + (v[a][b + 1] - v[a][b]) * fb
    bottom = v[a + 1][b] + (v[a + 1][b + 1] - v[a + 1][b]) * fb
    return top + (bottom - top) * fa

# M6 at its default width, from the platform's wire table: the router tapers the trunk's rule away
R_UM = 11.8619          # ohm per um
C_UM = 0.176146         # fF per um
TAP_LOAD = 30.0         # fF, the input of a tap's first tree cells and their wire

def stage(corner, slew, wire_um, branches, load_pin):
    cap, t = tables(corner)
    load = branches * (wire_um * C_UM + load_pin)
    delay = lookup(t["cell_rise"], slew, load)
    out_slew = lookup(t["rise_transition"], slew, load)
    # Distributed line: 50% delay 0.38 RC plus 0.69 R times the far load, 10-90% slew 0.9 RC
    # plus 2.2 R times the load (ohm times fF is 1e-3 ps)
    r = R_UM * wire_um
    wire_delay = (0.377 * r * wire_um * C_UM + 0.693 * r * load_pin) * 1e-3
    wire_slew = (0.9 * r * wire_um * C_UM + 2.2 * r * load_pin) * 1e-3
    far_slew = math.hypot(out_slew, wire_slew)
    return delay, wire_delay, far_slew

for corner in ("SS", "TT", "FF"):
    cap, _ = tables(corner)
    slew = 20.0
    total = 0.0
    rows = []
    for name, wire, branches, load in (("root", 204.1, 1, cap), ("repeater", 204.1, 1, cap),
                                        ("split", 208.2, 2, cap), ("arm", 104.1, 2, cap),
                                        ("tap", 0.0, 1, TAP_LOAD)):
        delay, wire_delay, slew = stage(corner, slew, wire, branches, load)
        total += delay + wire_delay
        rows.append(f"{name} {delay:.1f}+{wire_delay:.1f}")
    print(f"{corner}: {'; '.join(rows)}; tap output {total:.1f} ps")
