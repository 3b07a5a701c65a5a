# fec_slice incremental routing: reading and sorting the router's violations
#
# Kept apart from flow/eco_route.py, which needs the OpenROAD session, so that
# tests/unit/test_eco_violations.py can run it in plain Python.

import re


def unescape(name):
    """Drop the backslashes that the router's reports put before special characters."""
    return re.sub(r"\\(.)", r"\1", name)


def read_violation_details(lines):
    """List each violation of a router report as a dict: type, nets, insts, layer and bbox.

    The report names a net as net:NAME and a cell as inst:NAME on the srcs
    line, with backslashes before brackets (net:status_word\\[12\\]); both
    the escaped and the plain spelling are kept, so that either finds the
    database's name. A routing blockage is named as obstruction: with no
    name, and sets obstruction. The bbox line gives the box in um and the
    layer; a violation without one has bbox and layer None.
    """
    violations = []
    for line in lines:
        line = line.strip()
        if line.startswith("violation type:"):
            violations.append({"type": line.split(":", 1)[1].strip(), "nets": set(), "insts": set(),
                               "obstruction": False, "layer": None, "bbox": None})
        elif line.startswith("srcs:"):
            if not violations:
                raise ValueError(f"a srcs line before any violation type: {line}")
            for kind, name in re.findall(r"\b(net|inst):(\S+)", line):
                names = violations[-1]["nets" if kind == "net" else "insts"]
                names.add(name)
                names.add(unescape(name))
            if re.search(r"\bobstruction:", line):
                violations[-1]["obstruction"] = True
        elif line.startswith("bbox"):
            match = re.fullmatch(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)", line)
            if not violations or match is None:
                raise ValueError(f"an unread bbox line: {line}")
            violations[-1]["bbox"] = [float(value) for value in match.groups()[:4]]
            violations[-1]["layer"] = match.group(5)
    return violations


def read_violations(lines):
    """List each violation of a router report as its set of nets and its set of instances."""
    return [(violation["nets"], violation["insts"]) for violation in read_violation_details(lines)]


def sort_violations(violations, rerouted, changed_cells, signal_names):
    """Find the violations that the ECO made and the nets to route again for them.

    A violation is the ECO's when it names a net routed in the ECO or a cell
    that it added, resized or moved (changed_cells). Of those, the ones with
    shapes of more than one owner (two nets, or a net and a cell) need their
    signal nets routed again: a held net that crosses a new cell's pins or
    obstructions is such a case, and it names no rerouted net. Violations of
    one net alone are counted apart.

    Returns the list of the ECO's violations, the list of those between
    shapes of different owners, and the set of signal nets to route again.
    """
    made = []
    between = []
    nets = set()
    for violation_nets, violation_insts in violations:
        if not (violation_nets & rerouted or violation_insts & changed_cells):
            continue
        made.append((violation_nets, violation_insts))
        owners = len({unescape(name) for name in violation_nets}) + len({unescape(name) for name in violation_insts})
        if owners > 1:
            between.append((violation_nets, violation_insts))
            nets |= violation_nets & signal_names
    return made, between, nets


CORNER_SPACING = "Corner Spacing"


def plan_reroutes(details, round_nets, signal_names, blocked=()):
    """Choose the nets to route again for the ECO's violations between owners, and the spots to block.

    details lists the violations between shapes of different owners that the
    ECO made, as read_violation_details gives them. The router checks no
    corner spacing against held wiring (run 030: in every round about one
    routed net in two made such a violation, and routing both nets of each
    again made as many new ones as it cleared). So for a corner-spacing
    violation between a net routed in this round (round_nets) and any other
    owner, only the nets routed in this round are routed again, and the
    violation's box is blocked on its layer so that they cannot come back to
    that corner. A corner that comes back although it was blocked (blocked
    lists the corners blocked so far) is one that the routed net cannot
    leave, where its pin lies (ECO 2 of run 031): then all its signal nets are
    routed again. The router also passes some corners between two nets that it
    routed in the same round, and routing both again brings the same corner
    back (ECO 2 of run 032, three rounds): of such a pair only the net whose
    name sorts last is routed again, the other is held, and the box is
    blocked. Every other violation has all its signal nets routed again.

    Returns the set of signal nets to route again and the list of
    (layer, box in um) to block.
    """
    nets = set()
    blocks = []
    known = {(layer, tuple(box)) for layer, box in blocked}
    for detail in details:
        named = {name for name in detail["nets"] if name in signal_names}
        moved = named & set(round_nets)
        others = {unescape(name) for name in detail["nets"]} - {unescape(name) for name in moved}
        again = detail["bbox"] is not None and (detail["layer"], tuple(detail["bbox"])) in known
        corner = detail["type"] == CORNER_SPACING and moved and not again
        if corner and (others or detail["insts"]):
            if detail["layer"] is None or detail["bbox"] is None:
                raise ValueError(f"a corner-spacing violation without a box: {detail}")
            nets |= moved
            blocks.append((detail["layer"], list(detail["bbox"])))
        elif corner and len({unescape(name) for name in moved}) > 1:
            if detail["layer"] is None or detail["bbox"] is None:
                raise ValueError(f"a corner-spacing violation without a box: {detail}")
            nets.add(max(moved, key=unescape))
            blocks.append((detail["layer"], list(detail["bbox"])))
        else:
            nets |= named
    return nets, blocks


def on_blocks(details, blocks, margin):
    """Pick the violations against a routing blockage that lie inside one of the given blocked boxes.

    blocks lists (layer, box in um) as plan_reroutes gives them; each box is
    grown by margin um, the reach of the router's spacing checks beside the
    blockage that the route lays there.
    """
    picked = []
    for detail in details:
        if not detail["obstruction"] or detail["bbox"] is None:
            continue
        x1, y1, x2, y2 = detail["bbox"]
        for layer, (bx1, by1, bx2, by2) in blocks:
            if (layer == detail["layer"] and bx1 - margin <= x1 and by1 - margin <= y1
                    and x2 <= bx2 + margin and y2 <= by2 + margin):
                picked.append(detail)
                break
    return picked
