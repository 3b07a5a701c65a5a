# fec_slice incremental detailed routing

import json
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_violations import on_blocks, plan_reroutes, read_violation_details, sort_violations  # noqa: E402


def peak_gigabytes():
    """Return the peak resident size since the last call, and clear it."""
    peak = 0.0
    with open("/proc/self/status") as status:
        for line in status:
            if line.startswith("VmHWM:"):
                peak = int(line.split()[1]) / 1048576.0
    with open("/proc/self/clear_refs", "w") as clear:
        clear.write("5")
    return peak


def hold(net):
    """Copy a net's wiring into special wires and set its own wire aside."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    net.setSpecial()
    return wire, swire


def release(net, wire, swire):
    """Give a held net its own wire back."""
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)


def run_tcl(design, command):
    """Run a Tcl command and raise its error, which evalTclString only returns."""
    if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
        raise RuntimeError(design.evalTclString("set eco_message"))


def changed_cells(block, violations, rerouted):
    """Name the cells in violations that have a pin on a rerouted net.

    Every added, resized or moved cell has its nets rerouted (eco_changed_nets
    in flow/eco_steps.tcl), so its pins' nets are among them.
    """
    found = set()
    for _, insts in violations:
        for name in insts:
            inst = block.findInst(name)
            if inst is None:
                continue
            if any(iterm.getNet() is not None and iterm.getNet().getName() in rerouted
                   for iterm in inst.getITerms()):
                found.add(name)
    return found


def covering(iterm, held):
    """Name the held nets with wires or vias over a pin, up to one layer above it."""
    pin = iterm.getBBox()
    top = 1 + max(box.getTechLayer().getRoutingLevel() for mpin in iterm.getMTerm().getMPins()
                  for box in mpin.getGeometry() if box.getTechLayer() is not None)
    found = set()
    for name, (net, wire, swire, guides) in held.items():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                level = via.getBottomLayer().getRoutingLevel()
            else:
                level = box.getTechLayer().getRoutingLevel()
            if (level <= top and box.xMin() <= pin.xMax() and box.xMax() >= pin.xMin()
                    and box.yMin() <= pin.yMax() and box.yMax() >= pin.yMin()):
                found.add(name)
                break
    return found


def net_tiles(block, names, margin, tile):
    """List the tiles of a square grid that the named nets' pins and wires, grown by a margin, touch, in DBU.

    The rule checker's memory follows the size of the box it checks: one box
    over the bounding boxes of all the rerouted nets came near the whole die
    and was killed for lack of memory, so each box is one tile of the grid.
    """
    die = block.getDieArea()
    tiles = set()
    for name in names:
        net = block.findNet(name)
        boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for box in [iterm.getBBox() for iterm in net.getITerms()] +
                 [bterm.getBBox() for bterm in net.getBTerms()]]
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for x_min, y_min, x_max, y_max in boxes:
            x1 = max(x_min - margin, die.xMin()) - die.xMin()
            y1 = max(y_min - margin, die.yMin()) - die.yMin()
            x2 = min(x_max + margin, die.xMax()) - die.xMin()
            y2 = min(y_max + margin, die.yMax()) - die.yMin()
            for column in range(x1 // tile, x2 // tile + 1):
                for row in range(y1 // tile, y2 // tile + 1):
                    tiles.add((column, row))
    return [[die.xMin() + column * tile, die.yMin() + row * tile,
             min(die.xMin() + (column + 1) * tile, die.xMax()), min(die.yMin() + (row + 1) * tile, die.yMax())]
            for column, row in sorted(tiles)]


def check_layout(database, report, threads, boxes):
    """Check the boxes of a database with the router's rule checker, in a new session.

    The whole layout needs more than the machine's 47 GB (8 threads), and
    three boxes over rerouted nets took 30 GB, so only the tiles around the
    nets routed in the round are checked. Their reports are joined into one.
    """
    if os.path.exists(report):
        os.remove(report)
    if not boxes:
        sys.exit(f"ECO: no box to check in {database}")
    commands = [f"set_thread_count {threads}"]
    parts = []
    for number, (x1, y1, x2, y2) in enumerate(boxes):
        part = f"{report}.box{number}"
        if os.path.exists(part):
            os.remove(part)
        parts.append(part)
        commands.append(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {part}")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-db", database, "/dev/stdin"],
                            input="\n".join(commands) + "\n", capture_output=True, text=True)
    with open(f"{report}.log", "w") as log:
        log.write(result.stdout + result.stderr)
    missing = [part for part in parts if not os.path.exists(part)]
    if result.returncode != 0 or missing:
        sys.exit(f"ECO: the layout check of {database} failed, log in {report}.log")
    with open(report, "w") as joined:
        for part in parts:
            with open(part) as listing:
                joined.write(listing.read())
            os.remove(part)


def clear_pin_access(block):
    """Drop the access points that the first routing stored in the database."""
    masters = {}
    last = -1
    for inst in block.getInsts():
        masters[inst.getMaster().getName()] = inst.getMaster()
        last = max(last, inst.getPinAccessIdx())
        inst.setPinAccessIdx(-1)
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in range(last + 1):
                    mpin.clearPinAccess(index)
    for point in block.getAccessPoints():
        odb.dbAccessPoint_destroy(point)
    return len(masters)


# Side of the square tiles that the rule checker reads, in um
CHECK_TILE_UM = 40
# Growth of a blocked corner's box on every side, in um
BLOCK_GROW_UM = 0.001
# Reach of the router's violations against a blocked corner's blockage, in
# um: a short lies inside the blockage, a spacing or end-of-line violation
# beside it, within the layer's largest spacing (31 nm on M2 and M3). ECO 2
# of run 031 left spacing and end-of-line violations 35 nm from a blocked box
# where the check, without the blockages, found nothing.
BLOCK_REACH_UM = 0.05


def exec_phase(phase, state, state_file):
    """Save the state and run the script again as a new process in the given phase."""
    with open(state_file, "w") as listing:
        json.dump(state, listing)
    env = dict(os.environ, ECO_ROUTE_PHASE=phase)
    sys.stdout.flush()
    sys.stderr.flush()
    os.execvpe("openroad", ["openroad", "-no_init", "-threads", os.environ.get("THREADS", "4"), "-exit",
                           "-python", os.path.abspath(__file__)], env)


def main():
    # Phases
    # Each round routes in one process and checks the layout in the next:
    # the routing session keeps the router's memory (15 GB for 188 nets on
    # 79,000 held ones) after it ends, and a check of the whole layout beside
    # it was killed for lack of memory. Each phase starts the next with exec,
    # handing over its state in a file.
    stem = os.environ["ECO_STEM"]
    reports = os.environ["REPORTS_DIR"]
    env = os.environ
    state_file = f"{stem}_route_state.json"
    phase = env.get("ECO_ROUTE_PHASE", "first")
    if phase == "first":
        if os.path.exists(state_file):
            os.remove(state_file)
        state = {"round": 1, "attempt": 0, "steps": [], "released": [], "started": time.time()}
    else:
        with open(state_file) as listing:
            state = json.load(listing)
    steps = state["steps"]
    step_start = time.time()

    def step(name):
        nonlocal step_start
        seconds = time.time() - step_start
        memory = peak_gigabytes()
        steps.append((name, seconds, memory))
        print(f"ECO: step \"{name}\" took {seconds:.0f} s, peak {memory:.1f} GB", flush=True)
        step_start = time.time()

    report = f"{reports}/eco_drc.rpt"
    check_report = f"{reports}/eco_check_drc.rpt"
    # A round after the first routes only the nets of the last check's
    # violations, so late rounds are short (run 030: 154 s and a 51 s check).
    rounds = 8
    if phase == "check":
        check(state, step, report, check_report, rounds, state_file)
    else:
        route(state, step, phase, report, state_file)


def release_to_router(state, names, reason):
    """Give nets back to the router."""
    for name in sorted(names):
        if name not in state["to_route"]:
            state["to_route"].append(name)
            state["released"].append(name)
        if name not in state["pending"]:
            state["pending"].append(name)
        print(f"ECO: net {name} is routed again, {reason}", flush=True)


def route(state, step, phase, report, state_file):
    """Route the pending nets with every other routed net held, and write the database."""
    stem = os.environ["ECO_STEM"]
    reports = os.environ["REPORTS_DIR"]
    env = os.environ
    round_number = state["round"]

    # Read the placed database, or the routed one of the last round
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{stem}_placed.odb" if phase == "first" else f"{stem}_routed.odb")
    block = design.getBlock()
    signal_nets = [net for net in block.getNets()
                   if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]
    if phase == "first":
        state["to_route"] = [net.getName() for net in signal_nets
                             if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
        state["pending"] = list(state["to_route"])
        state["routed"] = sum(1 for net in signal_nets if net.getWire() is not None)
        state["signal_names"] = sorted(net.getName() for net in signal_nets)
        print(f"ECO: {state['routed']} routed nets, {len(state['to_route'])} nets to route", flush=True)
        if not state["to_route"]:
            # A repair that changed no net leaves the routed database as it is.
            design.writeDb(f"{stem}_routed.odb")
            with open(f"{reports}/eco_summary.txt", "a") as summary:
                summary.write(f"nets_held {state['routed']}\nnets_released 0\nnets_rerouted 0\n")
            with open(f"{reports}/eco_nets_rerouted.txt", "w"):
                pass
            print("ECO: no net to route, the database is written unchanged", flush=True)
            return
    pending = state["pending"]
    run_tcl(design, f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}"
                    f" -clock {env['MIN_CLOCK_LAYER']}-{env['MAX_ROUTING_LAYER']}")
    adjustments = env["GRT_LAYER_ADJUSTMENTS"].split()
    for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
        run_tcl(design, f"set_global_routing_layer_adjustment {layer} {adjustment}")
    run_tcl(design, f"set_thread_count {env['ROUTE_THREADS']}")
    step(f"read the database, round {round_number}")

    # Hold every routed net as special wiring
    # Detailed routing on the whole routed database takes as much memory as
    # a full route (38 GB), because every routed net enters its workers. Held
    # as special wires, the untouched nets stay as they are and count only as
    # obstacles, and only the pending nets are routed. Their guides are set
    # aside, because the router rejects guides on special nets (DRT-0218).
    held = {}
    for net in signal_nets:
        if net.getWire() is not None and net.getName() not in pending:
            guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                      for guide in net.getGuides()]
            net.clearGuides()
            held[net.getName()] = (net, *hold(net), guides)
    print(f"ECO: round {round_number}, {len(held)} routed nets held, {len(pending)} nets to route", flush=True)

    # Block the corners of earlier rounds' corner-spacing violations
    # Each box is grown by a nanometre on every side, since some are lines.
    # The blockages are removed before the database is written.
    dbu = block.getDbUnitsPerMicron()
    grow = max(1, round(BLOCK_GROW_UM * dbu))
    blockages = []
    for layer_name, (x1, y1, x2, y2) in state.get("blocks", []):
        layer = block.getDataBase().getTech().findLayer(layer_name)
        if layer is None:
            sys.exit(f"ECO: no layer {layer_name} for a blocked corner")
        blockages.append(odb.dbObstruction_create(block, layer, round(x1 * dbu) - grow, round(y1 * dbu) - grow,
                                                  round(x2 * dbu) + grow, round(y2 * dbu) + grow))
    if blockages:
        print(f"ECO: round {round_number}, {len(blockages)} corners blocked", flush=True)
    step(f"hold the routed nets, round {round_number}")

    # Route the pending nets
    # A held net can block a new pin. The router then stops on a pin without
    # an access point (DRT-1231), or keeps a violation against the held
    # wiring that no iteration clears. Short passes find such nets, which are
    # released, and routing starts again from global routing. One full pass
    # then routes every net.
    short_iterations = min(10, int(env["ROUTE_ITERATIONS"]))
    full = False
    reroute = True
    passes = 6
    for number in range(1, passes + 1):
        state["attempt"] += 1
        attempt = state["attempt"]
        iterations = env["ROUTE_ITERATIONS"] if full else short_iterations

        # Compute the pin access again
        # The routed database keeps the access points of its first routing,
        # and the new and resized cells have none. The router stops with a
        # segfault in dbITerm::setAccessPoint when it writes back into such a
        # mixed set. Global routing then starts from the same access points as
        # detailed routing, or a pin across a tile edge can end outside its
        # net's guides (DRT-0215, DRT-0218).
        masters = clear_pin_access(block)
        run_tcl(design, "pin_access")
        print(f"ECO: pin access computed again for {masters} masters", flush=True)

        # Route globally around the held wiring
        # The guides left on the pending nets are replaced (DRT-0218).
        if reroute:
            for name in pending:
                net = block.findNet(name)
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                net.clearGuides()
            run_tcl(design, f"global_route -allow_congestion -congestion_report_file {reports}/eco_congestion.rpt")
            reroute = False

        # Route in detail
        log = f"{reports}/eco_route_{attempt}.log"
        if os.path.exists(report):
            os.remove(report)
        print(f"ECO: detailed routing pass {attempt}, {iterations} iterations, {len(pending)} nets", flush=True)
        command = (f"detailed_route -output_drc {report} -droute_end_iter {iterations}"
                   " -drc_report_iter_step 5 -verbose 1")
        blocking = set()
        try:
            run_tcl(design, f"tee -file {log} {{{command}}}")
        except RuntimeError as error:
            with open(log) as listing:
                pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", listing.read())
            if not pins:
                sys.exit(f"ECO: detailed routing failed: {error}")
            for pin in pins:
                iterm = block.findITerm(pin)
                if iterm is None:
                    sys.exit(f"ECO: {pin} has no access point and is not in the database")
                found = covering(iterm, held)
                if iterm.getNet() is not None and iterm.getNet().getName() in held:
                    found.add(iterm.getNet().getName())
                if not found:
                    sys.exit(f"ECO: {pin} has no access point, and no held net covers it")
                print(f"ECO: {pin} has no access point, held nets over it: {' '.join(sorted(found))}", flush=True)
                blocking |= found
            reason = "it covers a pin without an access point"
        else:
            if not os.path.exists(report):
                sys.exit(f"ECO: detailed routing wrote no violation report {report}")
            with open(report) as listing:
                details = read_violation_details(listing)
            # A net can cross a blocked corner where nothing else reaches its
            # pin; the round's check then judges the wire without the blockage.
            blocked = on_blocks(details, state.get("blocks", []), BLOCK_REACH_UM)
            violations = [(detail["nets"], detail["insts"]) for detail in details if detail not in blocked]
            if blocked:
                print(f"ECO: pass {attempt}, {len(blocked)} violations on blocked corners", flush=True)
            blocking = {name for nets, _ in violations for name in nets if name in held}
            print(f"ECO: pass {attempt} left {len(violations)} violations, {len(blocking)} on held nets",
                  flush=True)
            if not blocking and (not violations or full):
                break
            reason = "a violation against it remained"
        if number == passes:
            sys.exit(f"ECO: held nets still block the routing after {passes} passes")
        if not blocking:
            full = True
            continue

        # Release the blocking nets
        for name in blocking:
            net, wire, swire, guides = held.pop(name)
            release(net, wire, swire)
        release_to_router(state, blocking, reason)
        full = False
        reroute = True
    step(f"route the changed nets, round {round_number}")

    # Take the blockages away and give the held nets their wiring and guides back
    for blockage in blockages:
        odb.dbObstruction_destroy(blockage)
    for net, wire, swire, guides in held.values():
        release(net, wire, swire)
        for layer, via_layer, box, congested in guides:
            odb.dbGuide.create(net, layer, via_layer, box, congested)

    # Write the database for the check
    # The check runs in a process of its own, because the router's session
    # still sees the held nets as special wiring and keeps its memory. A
    # violation that names only untouched nets was there before.
    design.writeDb(f"{stem}_routed.odb")
    state["unrouted"] = [name for name in state["to_route"] if block.findNet(name).getWire() is None]
    state["round_nets"] = list(pending)
    step(f"write the database, round {round_number}")
    exec_phase("check", state, state_file)


def check(state, step, report, check_report, rounds, state_file):
    """Check the routed layout, and route again the nets in violations between nets."""
    stem = os.environ["ECO_STEM"]
    reports = os.environ["REPORTS_DIR"]
    round_number = state["round"]
    # Find the tiles around the nets routed in this round
    # Tiles away from them are unchanged since the last check.
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{stem}_routed.odb")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = net_tiles(block, state.get("round_nets", state["pending"]), 2 * dbu, CHECK_TILE_UM * dbu)
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes) / dbu ** 2
    print(f"ECO: checking {len(boxes)} tiles of {CHECK_TILE_UM} um around the nets routed in round {round_number},"
          f" {area:.0f} um2", flush=True)
    check_layout(f"{stem}_routed.odb", check_report, os.environ["ROUTE_THREADS"], boxes)
    # A held net that crosses a new or resized cell names no rerouted net,
    # only the cell: such a short of run 017 went through to sign-off.
    rerouted = set(state["to_route"])
    signal_names = set(state["signal_names"])
    with open(check_report) as listing:
        details = read_violation_details(listing)
    found = [(detail["nets"], detail["insts"]) for detail in details]
    cells = changed_cells(block, found, rerouted)
    new, shared, between = sort_violations(found, rerouted, cells, signal_names)
    print(f"ECO: round {round_number} check, {len(new)} violations on routed nets or changed cells,"
          f" {len(shared)} between shapes of different nets or cells, {len(between)} nets in them", flush=True)
    step(f"check the layout, round {round_number}")
    if between and round_number < rounds:
        listed = [detail for detail in details if (detail["nets"], detail["insts"]) in shared]
        nets, blocks = plan_reroutes(listed, state.get("round_nets", state["pending"]), signal_names,
                                     state.get("blocks", []))
        if not nets:
            sys.exit("ECO: violations between nets name no signal net to route again")
        known = state.setdefault("blocks", [])
        for layer, box in blocks:
            if [layer, list(box)] not in known:
                known.append([layer, list(box)])
        print(f"ECO: round {round_number}, {len(blocks)} corners to block, {len(nets)} nets to route again",
              flush=True)
        state["round"] += 1
        state["pending"] = []
        release_to_router(state, nets, "the check found a violation on it")
        exec_phase("route", state, state_file)
    unrouted = state["unrouted"]
    to_route = state["to_route"]
    # The router's violations against the blocked corners name blockages that
    # are gone from the written database, whose check is the one above.
    with open(report) as listing:
        route_details = read_violation_details(listing)
    blocked = on_blocks(route_details, state.get("blocks", []), BLOCK_REACH_UM)
    violations = len(route_details) - len(blocked)
    if blocked:
        print(f"ECO: {len(blocked)} of the router's violations lie on blocked corners, which the written database"
              " does not hold", flush=True)

    # Report
    # A violation of one net alone is listed, but does not stop the stage:
    # the check also finds such end-of-line keep-outs on the untouched wiring,
    # which the router and the deck accept.
    pairs = len(shared)
    with open(f"{reports}/eco_summary.txt", "a") as summary:
        summary.write(f"nets_held {state['routed'] - len(state['released'])}\n")
        summary.write(f"nets_released {len(state['released'])}\n")
        summary.write(f"nets_rerouted {len(to_route)}\n")
        summary.write(f"nets_left_unrouted {len(unrouted)}\n")
        summary.write(f"route_violations {violations}\n")
        summary.write(f"check_violations_between_nets {pairs}\n")
        summary.write(f"check_violations_single_net {len(new) - pairs}\n")
        summary.write(f"corners_blocked {len(state.get('blocks', []))}\n")
        summary.write(f"route_violations_on_blocked_corners {len(blocked)}\n")
        summary.write(f"rounds {round_number}\n")
        for name, seconds, memory in state["steps"]:
            summary.write(f"step {chr(34) + name + chr(34):<40} {seconds:6.0f} s {memory:5.1f} GB\n")
    with open(f"{reports}/eco_nets_rerouted.txt", "w") as listing:
        listing.write("".join(f"{name}\n" for name in to_route))
    print(f"ECO: {len(to_route)} nets routed, {violations} violations, {pairs} between nets in the check,"
          f" {len(unrouted)} left without wires", flush=True)
    if unrouted:
        sys.exit(f"ECO: {len(unrouted)} nets have no wires after detailed routing, first {unrouted[0]}")
    if violations:
        sys.exit(f"ECO: detailed routing left {violations} violations, listed in {report}")
    if pairs:
        sys.exit(f"ECO: the layout check found {pairs} violations between a routed net or changed cell"
                 " and another shape,"
                 f" listed in {check_report}")
    os.remove(state_file)
    print(f"ECO: routing done in {time.time() - state['started']:.0f} s")


if __name__ == "__main__":
    main()
