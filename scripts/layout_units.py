from collections import Counter, defaultdict

# Data-flow order, west to east, then the register bank.
UNITS = ("u_flow", "u_line_store", "u_vinterp", "u_procamp", "u_hinterp", "u_ycc_to_rgb", "u_knee",
         "u_rgb_to_ycc", "u_decimate", "u_recheck", "u_output", "u_regs")

# Clock and reset pins carry no data, and scan pins join every unit in chain
# order, so none of them passes a unit on.
UNWIRED_PINS = {"CLK", "GCLK", "SCD", "SCE", "RESET_B", "SET_B"}
FIXED_OTHERS = ("clkbuf_", "u_gate_", "u_reset_sync")


def unit_of_name(name):
    prefix = name.split(".", 1)[0]
    return prefix if prefix in UNITS else None


# The synthesized logic is flat and its cells have generated names, so most
# cells carry no unit in their name. Each such cell takes the unit of the
# cells and macros it is wired to, nearest first, by majority at each step.
def units_by_wiring(layout, cells):
    unit = {}
    fixed = set()
    for name in cells:
        if name.startswith(FIXED_OTHERS):
            fixed.add(name)
        elif unit_of_name(name):
            unit[name] = unit_of_name(name)

    members = []
    for terminals in layout.nets.values():
        group = [instance for instance, pin in terminals
                 if instance in cells and instance not in fixed and pin not in UNWIRED_PINS]
        if len(group) > 1:
            members.append(group)

    while True:
        votes = defaultdict(Counter)
        for group in members:
            known = Counter(unit[instance] for instance in group if instance in unit)
            if not known:
                continue
            for instance in group:
                if instance not in unit:
                    votes[instance].update(known)
        if not votes:
            break
        for instance, counted in votes.items():
            unit[instance] = max(sorted(counted), key=counted.get)
    return unit
