#!/usr/bin/env python3
# ==============================================================================
# check_scan.py : scan chains of a layout against the scan targets
# ==============================================================================
import argparse
import collections
import os
import re
import sys

FIRST_STAGE = re.compile(r"(^|\.)stage1_q($|[^A-Za-z0-9_])")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ==============================================================================
# Library and layout
# ==============================================================================

def read_lef(paths):
    """Size and output pins of each macro."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


def statements(handle, section):
    """Statements of one DEF section, as token lists."""
    inside = False
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(word)


class Layout:
    def __init__(self, path, sizes, outputs):
        self.units = 1000.0
        self.masters = {}
        self.centres = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}
        self.outputs = outputs
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["UNITS", "DISTANCE"]:
                    self.units = float(words[3])
                    break
            handle.seek(0)
            for tokens in statements(handle, "COMPONENTS"):
                name, master = tokens[1], tokens[2]
                self.masters[name] = master
                if "(" in tokens:
                    at = tokens.index("(")
                    x = float(tokens[at + 1]) / self.units
                    y = float(tokens[at + 2]) / self.units
                    orient = tokens[at + 4]
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.centres[name] = (x + width / 2, y + height / 2)
            handle.seek(0)
            for tokens in statements(handle, "PINS"):
                name = tokens[1]
                direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
                self.pins[name] = direction
            handle.seek(0)
            for tokens in statements(handle, "NETS"):
                name = tokens[1]
                members = []
                k = 2
                while k < len(tokens) and tokens[k] != "+":
                    if tokens[k] == "(":
                        members.append((tokens[k + 1], tokens[k + 2]))
                        k += 4
                    else:
                        k += 1
                self.nets[name] = members
                for member in members:
                    self.pin_net[member] = name

    def is_output(self, member):
        component, pin = member
        if component == "PIN":
            return self.pins.get(pin) == "INPUT"
        return pin in self.outputs.get(self.masters.get(component, ""), ())

    def driver(self, net):
        for member in self.nets.get(net, ()):
            if self.is_output(member):
                return member
        return None

    def loads(self, net):
        return [member for member in self.nets.get(net, ()) if not self.is_output(member)]


# ==============================================================================
# Tracing
# ==============================================================================

def clock_source(layout, component, pin, cache):
    """Functional clock port and inversion parity behind a clock pin."""
    net = layout.pin_net.get((component, pin))
    inversions = 0
    path = []
    while True:
        if net is None:
            return None, 0
        if net in cache:
            port, parity = cache[net]
            result = (port, (parity + inversions) % 2)
            break
        path.append((net, inversions))
        driver = layout.driver(net)
        if driver is None:
            return None, 0
        cell, _ = driver
        if cell == "PIN":
            result = (driver[1], inversions % 2)
            cache[net] = (driver[1], 0)
            break
        master = layout.masters[cell]
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            follow = "A"
        elif master.startswith("sg13g2_inv_"):
            follow = "A"
            inversions += 1
        elif master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
            follow = "CLK"
        elif master.startswith("sg13g2_mux2_"):
            follow = "A0"
        else:
            return "%s (%s)" % (cell, master), 0
        net = layout.pin_net.get((cell, follow))
    for seen, count in path:
        cache[seen] = (result[0], (result[1] - count) % 2)
    return result


def reached(layout, net, stops):
    """Data pins reached from a net through buffers, with inversion parity.

    Cells named in stops are chain elements, and the search ends at them.
    """
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        here, parity = queue.pop()
        if here in seen:
            continue
        seen.add(here)
        for member in layout.loads(here):
            cell, pin = member
            master = layout.masters.get(cell, "")
            if cell in stops:
                found.append((member, parity))
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                queue.append((layout.pin_net.get((cell, "X")), parity))
            elif master.startswith("sg13g2_inv_"):
                queue.append((layout.pin_net.get((cell, "Y")), 1 - parity))
            else:
                found.append((member, parity))
    return found


def output_gate(layout, net, stops, port):
    """The AND gate between a chain end and its scan_out port, with no inversion on either side."""
    for (cell, pin), parity in reached(layout, net, stops):
        if parity or pin not in ("A", "B") or not layout.masters.get(cell, "").startswith("sg13g2_and2_"):
            continue
        output = layout.pin_net.get((cell, "X"))
        if output and dict(reached(layout, output, stops)).get(("PIN", port)) == 0:
            return cell
    return None


def from_port(layout, gate, port):
    """True when some input of the gate is driven from the port through buffers alone."""
    for pin in ("A", "B"):
        net = layout.pin_net.get((gate, pin))
        for _ in range(64):
            driver = layout.driver(net) if net else None
            if driver is None:
                break
            cell, output = driver
            if cell == "PIN":
                if output == port:
                    return True
                break
            if not layout.masters.get(cell, "").startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                break
            net = layout.pin_net.get((cell, "A"))
    return False


# ==============================================================================
# Checks
# ==============================================================================

def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            chain, position, kind, domain, edge, instance = line.rstrip("\n").split("\t")[:6]
            chains[int(chain)].append({"position": int(position), "kind": kind, "domain": domain,
                                       "edge": edge, "instance": instance})
    for members in chains.values():
        members.sort(key=lambda member: member["position"])
    return chains


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description="Scan chains of a layout against the scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append",
                        default=[os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")])
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.02)
    parser.add_argument("--hop-limit", type=float, default=200.0)
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    layout = Layout(args.def_file, sizes, outputs)
    chains = read_chains(args.chains)
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print("%s %-14s %s" % ("PASS" if passed else "FAIL", name, detail))

    # ---- Chains and lengths ------------------------------------------------------
    report("chains", sorted(chains) == list(range(args.count)),
           "%d chains, expected %d" % (len(chains), args.count))
    lengths = {chain: sum(1 for m in members if m["kind"] == "flop") for chain, members in chains.items()}
    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = (longest - shortest) / longest if longest else 1.0
        report("balance", spread <= args.balance,
               "lengths %d to %d flip-flops, spread %.2f%%, limit %.0f%%"
               % (shortest, longest, 100 * spread, 100 * args.balance))

    # ---- Coverage ----------------------------------------------------------------
    # Spare flip-flops are counted apart. They belong in no chain, and one found in a chain fails.
    listed = collections.Counter(m["instance"] for members in chains.values() for m in members if m["kind"] == "flop")
    flops = {name: master for name, master in layout.masters.items() if master.startswith(("sg13g2_sdf", "sg13g2_df"))}
    spares = sorted((name for name in flops if name.startswith("spare_")), key=natural)
    kept = {name: master for name, master in flops.items() if not name.startswith("spare_")}
    scan_flops = {name for name, master in kept.items() if master.startswith("sg13g2_sdf")}
    plain_flops = sorted(name for name, master in kept.items() if master.startswith("sg13g2_df"))
    chained_spares = [name for name in spares if name in listed]
    missing = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops - set(spares))
    twice = sorted(name for name, count in listed.items() if count > 1)
    report("coverage", not (missing or unknown or twice or plain_flops or chained_spares),
           "%d scan flip-flops, %d left out, %d not scan cells, %d listed twice, %d without scan"
           % (len(scan_flops), len(missing), len(unknown), len(twice), len(plain_flops)))
    for name in (missing + unknown + twice + plain_flops)[:10]:
        print("     %s" % name)
    apart = [name for name in spares if name not in listed]
    print("     %d spare flip-flops outside the chains%s"
          % (len(apart), (", first " + " ".join(apart[:4])) if apart else ""))
    if chained_spares:
        print("     %d spare flip-flops in a chain: %s" % (len(chained_spares), " ".join(chained_spares[:10])))

    # ---- Connections -------------------------------------------------------------
    broken = []
    elements = {m["instance"] for members in chains.values() for m in members}
    for chain, members in sorted(chains.items()):
        net = layout.pin_net.get(("PIN", "scan_in[%d]" % chain))
        source = "scan_in[%d]" % chain
        for member in members:
            pin, output = {"flop": ("SCD", "Q"), "lockup": ("D", "Q"), "repeater": ("A", "X")}[member["kind"]]
            hits = dict(reached(layout, net, elements)) if net else {}
            if hits.get((member["instance"], pin)) != 0:
                broken.append("%s does not reach %s/%s" % (source, member["instance"], pin))
            net = layout.pin_net.get((member["instance"], output))
            source = member["instance"]
        port = "scan_out[%d]" % chain
        gate = output_gate(layout, net, elements, port) if net else None
        if gate is None:
            broken.append("%s does not reach %s through an AND gate" % (source, port))
        elif not from_port(layout, gate, "test_mode"):
            broken.append("%s before %s is not enabled by test_mode" % (gate, port))
    report("connections", not broken, "%d broken links" % len(broken))
    for line in broken[:10]:
        print("     %s" % line)

    # ---- Stitch lengths ----------------------------------------------------------
    worst = (0.0, "", "")
    over = 0
    for members in chains.values():
        for before, after in zip(members, members[1:]):
            a = layout.centres.get(before["instance"])
            b = layout.centres.get(after["instance"])
            if a is None or b is None:
                continue
            hop = abs(a[0] - b[0]) + abs(a[1] - b[1])
            over += hop > args.hop_limit
            if hop > worst[0]:
                worst = (hop, before["instance"], after["instance"])
    report("stitch_length", over == 0 and worst[0] > 0.0,
           "longest %.1f um (%s to %s), %d over %.0f um" % (worst[0], worst[1], worst[2], over, args.hop_limit))

    # ---- Clock domains and lockups -----------------------------------------------
    cache = {}
    faults = []
    lockups = 0
    for chain, members in sorted(chains.items()):
        launch = None
        members = [member for member in members if member["kind"] != "repeater"]
        for k, member in enumerate(members):
            if member["kind"] == "lockup":
                lockups += 1
                gate = clock_source(layout, member["instance"], "GATE_N", cache)
                if launch is None or gate != launch[1]:
                    faults.append("chain %d: %s is not clocked by the flip-flop before it" % (chain, member["instance"]))
                if k + 1 >= len(members) or members[k + 1]["kind"] != "flop":
                    faults.append("chain %d: %s has no flip-flop after it" % (chain, member["instance"]))
                continue
            port, inverted = clock_source(layout, member["instance"], "CLK", cache)
            edge = "fall" if inverted else "rise"
            if (port, edge) != (member["domain"], member["edge"]):
                faults.append("chain %d: %s is clocked by %s %s, listed as %s %s"
                              % (chain, member["instance"], port, edge, member["domain"], member["edge"]))
            if launch is not None:
                latched = members[k - 1]["kind"] == "lockup"
                prior_port, prior_inverted = launch[1]
                if prior_inverted and not inverted:
                    faults.append("chain %d: falling-edge %s is not at the end" % (chain, launch[0]))
                elif not inverted and prior_port != port and not latched:
                    faults.append("chain %d: no lockup between %s (%s) and %s (%s)"
                                  % (chain, launch[0], prior_port, member["instance"], port))
                elif latched and prior_port == port and prior_inverted == inverted:
                    faults.append("chain %d: lockup before %s without a change of domain" % (chain, member["instance"]))
            launch = (member["instance"], (port, inverted))
    report("lockups", not faults, "%d lockup latches, %d faults" % (lockups, len(faults)))
    for line in faults[:10]:
        print("     %s" % line)

    # ---- Synchroniser first stages -----------------------------------------------
    # Neither a chain end nor a lockup latch may take a first stage's output,
    # because scan_en does not block either path.
    bad_ends = []
    for chain, members in sorted(chains.items()):
        members = [member for member in members if member["kind"] != "repeater"]
        for k, member in enumerate(members):
            if member["kind"] != "flop" or not FIRST_STAGE.search(member["instance"]):
                continue
            if k + 1 == len(members):
                bad_ends.append("chain %d ends on %s" % (chain, member["instance"]))
            elif members[k + 1]["kind"] == "lockup":
                bad_ends.append("chain %d: a lockup latch follows %s" % (chain, member["instance"]))
    report("chain_ends", not bad_ends, "%d synchroniser first stages at a chain end or before a lockup" % len(bad_ends))
    for line in bad_ends:
        print("     %s" % line)

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
