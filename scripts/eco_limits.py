import argparse
import os
import sys

import odb


# OpenROAD's Python prints a traceback for SystemExit, so the exit is direct.
def stop(code, text):
    print(text)
    sys.stdout.flush()
    os._exit(code)


def load(path):
    if not os.path.isfile(path):
        stop(2, f"eco limits: {path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        stop(2, f"eco limits: cannot read {path}")
    block = db.getChip().getBlock()
    if block is None:
        stop(2, f"eco limits: {path} holds no block")
    return block


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER" or inst.getMaster().getName().startswith("FILLER")


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def pin_shapes(bterm):
    shapes = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            layer = shape.getTechLayer()
            shapes.append((layer.getName() if layer else "", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def scan_neighbour(net, forward, limit=8):
    """The scan flop or port at the other end of a chain link, through repeaters.

    Forward, every repeater on the net is followed, nearest first: a
    register's output can drive a functional buffer as well as the hold
    buffer in front of the next scan input, in either order."""
    if forward:
        frontier = [net]
        for _ in range(limit):
            hops = []
            for link in frontier:
                if link is None:
                    continue
                for bterm in link.getBTerms():
                    if bterm.getIoType() == "OUTPUT":
                        return ("port", bterm.getName())
                for iterm in link.getITerms():
                    if iterm.isOutputSignal():
                        continue
                    inst = iterm.getInst()
                    if iterm.getMTerm().getName() == "SI":
                        return ("flop", inst.getName())
                    # a chain that enters a hardened partition goes on inside it
                    if inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
                        return ("port", f"{inst.getName()}/{iterm.getMTerm().getName()}")
                for iterm in link.getITerms():
                    if not iterm.isOutputSignal() and is_repeater(iterm.getInst()):
                        hops.append(output_net(iterm.getInst()))
            frontier = hops
        return None
    for _ in range(limit):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().isSequential():
            return ("flop", inst.getName())
        if not is_repeater(inst):
            return None
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


def chain_end(block, flop, forward):
    """Follow a flop's chain to the port that ends it, or None."""
    seen = set()
    while flop.getName() not in seen:
        seen.add(flop.getName())
        pin = flop.findITerm("QN" if forward else "SI") or flop.findITerm("Q")
        found = scan_neighbour(pin.getNet() if pin else None, forward)
        if found is None:
            return None
        kind, name = found
        if kind == "port":
            return name
        flop = block.findInst(name)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved-pct", type=float, default=1.0)
    args = parser.parse_args()

    base = load(args.base)
    eco = load(args.eco)
    failures = []

    def judge(name, ok, text):
        print(f"eco limits: {name}: {text}: {'pass' if ok else 'FAIL'}")
        if not ok:
            failures.append(name)

    # cells
    base_insts = {inst.getName(): inst for inst in base.getInsts() if not is_fill(inst)}
    eco_insts = {inst.getName(): inst for inst in eco.getInsts() if not is_fill(inst)}
    added = sorted(set(eco_insts) - set(base_insts))
    removed = sorted(set(base_insts) - set(eco_insts))
    moved = []
    resized = []
    for name in set(base_insts) & set(eco_insts):
        old = base_insts[name]
        new = eco_insts[name]
        if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient():
            moved.append(name)
        if old.getMaster().getName() != new.getMaster().getName():
            resized.append(name)
    judge("added cells", len(added) <= args.max_added, f"{len(added)} added, at most {args.max_added} ({len(removed)} removed, {len(resized)} resized)")
    moved_limit = args.max_moved_pct / 100.0 * len(base_insts)
    judge("moved instances", len(moved) <= moved_limit,
          f"{len(moved)} of {len(base_insts)} moved, at most {moved_limit:.0f} ({args.max_moved_pct:g}%)")
    for name in sorted(moved)[:10]:
        print(f"  moved {name}")

    # outline and pins
    same_die = box(base.getDieArea()) == box(eco.getDieArea())
    same_core = box(base.getCoreArea()) == box(eco.getCoreArea())
    judge("outline", same_die and same_core, f"die {box(eco.getDieArea())}, core {box(eco.getCoreArea())}, {'as' if same_die and same_core else 'unlike'} the base's")
    base_pins = {bterm.getName(): pin_shapes(bterm) for bterm in base.getBTerms()}
    eco_pins = {bterm.getName(): pin_shapes(bterm) for bterm in eco.getBTerms()}
    changed = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
    judge("pins", not changed, f"{len(changed)} of {len(base_pins)} pins added, removed or moved")
    for name in changed[:10]:
        print(f"  pin {name}: {base_pins.get(name)} -> {eco_pins.get(name)}")

    # new flops
    base_clock_nets = set()
    base_enable_nets = set()
    for inst in base_insts.values():
        if not inst.getMaster().isSequential():
            continue
        for pin, nets in (("CLK", base_clock_nets), ("SE", base_enable_nets)):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                nets.add(iterm.getNet().getName())
    base_chain_ports = {bterm.getName() for bterm in base.getBTerms() if bterm.getName().startswith("scan_")}
    for inst in base.getInsts():
        if inst.getMaster().isBlock():
            for iterm in inst.getITerms():
                name = iterm.getMTerm().getName()
                if name.startswith(("scan_in", "scan_out")):
                    base_chain_ports.add(f"{inst.getName()}/{name}")
    flops = [eco_insts[name] for name in added if eco_insts[name].getMaster().isSequential()]
    flop_faults = []
    for flop in flops:
        clock = flop.findITerm("CLK")
        clock_net = clock.getNet() if clock else None
        if clock_net is None or clock_net.getName() not in base_clock_nets:
            flop_faults.append(f"{flop.getName()}: clock on {clock_net.getName() if clock_net else 'nothing'}, no clock leaf of the base")
        enable = flop.findITerm("SE")
        enable_net = enable.getNet() if enable else None
        if enable_net is None or enable_net.getName() not in base_enable_nets:
            flop_faults.append(f"{flop.getName()}: scan enable on {enable_net.getName() if enable_net else 'nothing'}, no scan enable net of the base")
        start = chain_end(eco, flop, forward=False)
        end = chain_end(eco, flop, forward=True)
        if start not in base_chain_ports or end not in base_chain_ports:
            flop_faults.append(f"{flop.getName()}: chain from {start} to {end}, not between two scan ports of the base")
    judge("new flops", not flop_faults, f"{len(flops)} new flops, {len(flop_faults)} faults")
    for fault in flop_faults[:20]:
        print(f"  {fault}")

    if failures:
        stop(1, f"eco limits: FAIL ({', '.join(failures)})")
    stop(0, "eco limits: PASS")


main()
