#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan chain tracing and cross-check against the flow
# ==============================================================================

import argparse
import fnmatch
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*;\s*$")


SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC)")
MUX_PAIRS = (("A1", "A2"), ("B1", "B2"))
SETTINGS = "flow/settings.tcl"


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def split_connections(text, instance):
    """Pin to list of nets, with concatenations kept in order."""
    pins = {}
    position = 0
    length = len(text)
    while True:
        while position < length and text[position] in " \t\n,":
            position += 1
        if position >= length:
            return pins
        match = re.compile(r"\.(\w+)\(").match(text, position)
        if not match:
            raise NetlistError(f"{instance}: cannot read connection at '{text[position:position + 40]}'")
        pin = match.group(1)
        position = match.end()
        nets = []
        depth = 0
        token = ""
        while True:
            if position >= length:
                raise NetlistError(f"{instance}: unterminated connection of {pin}")
            char = text[position]
            if char == "\\":
                end = position
                while end < length and not text[end].isspace():
                    end += 1
                token += text[position:end]
                position = end
                continue
            position += 1
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "," or (char == ")" and depth == 0):
                if token.strip():
                    nets.append(token.strip())
                token = ""
                if char == ")":
                    break
            elif not char.isspace():
                token += char
        pins[pin] = nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one module, found {len(modules)}")
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

    instances = {}
    aliases = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        if re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            match = ASSIGN.match(statement + ";")
            if not match:
                raise NetlistError(f"cannot read '{statement[:80]}'")
            aliases[match.group(1)] = match.group(2)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise NetlistError(f"cannot read '{statement[:80]}'")
        cell, name, connections = match.groups()
        instances[name] = (cell, split_connections(connections, name))
    if not instances:
        raise NetlistError(f"{path}: no instances")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in drivers:
                    raise NetlistError(f"{net} has two drivers")
                drivers[net] = (name, pin)
    return instances, drivers, aliases


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def clock_domain(net, instances, drivers):
    for _ in range(64):
        if net == "clk":
            return "core"
        if net not in drivers:
            return "undriven"
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if name.endswith("u_reg_clk_buf"):
            return "reg"
        if cell.startswith("ICG"):
            net = pins["CLK"][0]
        elif re.match(r"(BUF|HB|CKINV|INV)", cell):
            net = pins["A"][0]
        else:
            return f"unknown ({cell})"
    return "too deep"


def reaches_port(net, port, instances, drivers):
    for _ in range(64):
        if net == port:
            return True
        if net not in drivers:
            return False
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if not cell.startswith(("BUF", "HB")):
            return False
        net = pins["A"][0]
    return False


def scan_mux(flop, instances, drivers):
    """AOI22 in front of the D pin of a plain flop, with one pair taking the
    chain under a scan enable and the other pair selected by that enable's
    inverse. Returns the multiplexer, its chain net and the enable net."""
    data = instances[flop][1].get("D", [None])[0]
    if data not in drivers:
        return None
    name, pin = drivers[data]
    cell, pins = instances[name]
    if not (cell.startswith("AOI22") and pin == "Y"):
        return None
    nets = {pin: pins.get(pin, [None])[0] for pair in MUX_PAIRS for pin in pair}
    found = []
    for shift_pair, function_pair in (MUX_PAIRS, MUX_PAIRS[::-1]):
        for enable_pin, chain_pin in (shift_pair, shift_pair[::-1]):
            enable = nets[enable_pin]
            for inverse_pin in function_pair:
                inverse = nets[inverse_pin]
                if enable is None or inverse not in drivers:
                    continue
                inverter, _pin = drivers[inverse]
                inverter_cell, inverter_pins = instances[inverter]
                if inverter_cell.startswith("INV") and inverter_pins.get("A", [None])[0] == enable:
                    found.append((name, nets[chain_pin], enable))
    return found[0] if len(found) == 1 else None


def trace_chain(chain, instances, drivers, aliases):
    """Walk back from scan_out to scan_in through flops, scan multiplexers,
    lockups and buffers."""
    source = f"scan_in[{chain}]"
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    downstream = []
    muxes = {}
    lockups = 0
    inversions = 0
    visited = set()
    while net != source:
        if net not in drivers:
            raise NetlistError(f"chain {chain}: {net} has no driver, after {len(flops)} flops from scan_out")
        name, pin = drivers[net]
        if name in visited:
            raise NetlistError(f"chain {chain}: loop at {name}")
        visited.add(name)
        cell, pins = instances[name]
        if cell.startswith("SDF") and pin == "QN":
            flops.append(name)
            downstream.append(inversions)
            inversions += 1
            net = pins.get("SI", [None])[0]
        elif cell.startswith("DFFHQN") and pin == "QN":
            mux = scan_mux(name, instances, drivers)
            if mux is None:
                raise NetlistError(f"chain {chain}: {net} is driven by {cell} {name}/QN, which has no scan multiplexer")
            mux_name, net, enable = mux
            if mux_name in visited:
                raise NetlistError(f"chain {chain}: loop at {mux_name}")
            visited.add(mux_name)
            flops.append(name)
            downstream.append(inversions)
            muxes[name] = (mux_name, enable)
            # The AOI22 inverts into D and QN inverts again, so the hop
            # keeps the polarity.
            inversions += 2
        elif cell.startswith("DLL") and pin == "Q":
            lockups += 1
            net = pins.get("D", [None])[0]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"][0]
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = pins["A"][0]
        else:
            raise NetlistError(f"chain {chain}: {net} is driven by {cell} {name}/{pin}")
        if net is None:
            raise NetlistError(f"chain {chain}: scan input of {name} is open, after {len(flops) - 1} flops from scan_out")
    flops.reverse()
    downstream.reverse()
    return flops, downstream, muxes, lockups, inversions


# ------------------------------------------------------------------------------
# Flip-flops on no chain
# ------------------------------------------------------------------------------

def sync_patterns(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+sync_patterns\s+\{(.*)\}\s*$", line)
            if match and match.group(1).split():
                return match.group(1).split()
    raise NetlistError(f"{path}: no sync_patterns")


def unconnected_spare(name, instances, drivers):
    """A spare_* cell whose inputs all hang on spare tie cells and whose
    outputs are open, so a metal-only change can use it later."""
    if not name.startswith("spare_"):
        return False
    for pin, nets in instances[name][1].items():
        if pin in OUTPUT_PINS:
            if nets:
                return False
            continue
        if len(nets) != 1 or nets[0] not in drivers:
            return False
        tie, tie_pin = drivers[nets[0]]
        if not (re.match(r"^spare_\d+_tie$", tie) and instances[tie][0].startswith("TIELO") and tie_pin == "L"):
            return False
    return True


# ------------------------------------------------------------------------------
# Report of the flow
# ------------------------------------------------------------------------------

def read_report(path):
    rows = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["chain", "length", "core", "reg", "lockups"]:
        raise NetlistError(f"{path}: unexpected header")
    for fields in lines[1:]:
        if len(fields) != 5 or not all(field.isdigit() for field in fields):
            raise NetlistError(f"{path}: cannot read '{' '.join(fields)}'")
        chain, length, core, reg, lockups = map(int, fields)
        rows[chain] = {"length": length, "core": core, "reg": reg, "lockups": lockups}
    if sorted(rows) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(rows)}, expected 0 to {CHAINS - 1}")
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("plusargs")
    parser.add_argument("--order", help="chain order for the capture simulation")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    instances, drivers, aliases = read_netlist(arguments.netlist)
    scan_flops = {name for name, (cell, _pins) in instances.items() if cell.startswith("SDF")}
    print(f"netlist: {len(instances)} instances, {len(scan_flops)} scan flops")

    failures = []
    chained = set()
    order = []
    polarity = {}
    mux_hops = []
    print(f"{'chain':<6} {'report':>7} {'traced':>7} {'core':>6} {'reg':>6} {'lockups':>8} {'inverted':>9}  result")
    for chain in range(CHAINS):
        expected = report[chain]
        try:
            flops, downstream, muxes, lockups, inversions = trace_chain(chain, instances, drivers, aliases)
        except NetlistError as error:
            failures.append(str(error))
            print(f"{chain:<6} {expected['length']:>7} {'-':>7} {'-':>6} {'-':>6} {'-':>8} {'-':>9}  FAIL")
            continue
        domains = [clock_domain(instances[flop][1]["CLK"][0], instances, drivers) for flop in flops]
        core = domains.count("core")
        reg = domains.count("reg")
        problems = []
        if len(flops) != expected["length"]:
            problems.append(f"length {len(flops)}, report {expected['length']}")
        if (core, reg) != (expected["core"], expected["reg"]):
            problems.append(f"core/reg {core}/{reg}, report {expected['core']}/{expected['reg']}")
        if lockups != expected["lockups"]:
            problems.append(f"lockups {lockups}, report {expected['lockups']}")
        if inversions % 2 != (len(flops) - len(muxes)) % 2:
            problems.append("an inverter outside the flops changes the polarity")
        other = [domain for domain in set(domains) if domain not in ("core", "reg")]
        if other:
            problems.append(f"clock domain {', '.join(other)}")
        crossings = sum(1 for left, right in zip(domains, domains[1:]) if left != right)
        if crossings > lockups:
            problems.append(f"{crossings} clock crossings with {lockups} lockup latches")
        for flop in flops:
            enable = muxes[flop][1] if flop in muxes else instances[flop][1]["SE"][0]
            if not reaches_port(enable, "scan_en", instances, drivers):
                problems.append(f"{flop} scan enable is not scan_en")
                break
        chained.update(flops)
        for position, (flop, after) in enumerate(zip(flops, downstream), 1):
            # Inversions from scan_in to the flop's state and from there,
            # including its own QN, to scan_out. The state of a flop behind
            # a multiplexer is the inverse of the chain net.
            order.append((chain, position, (inversions - after - 1) % 2, (after + 1) % 2, int(flop in muxes), flop))
            if flop in muxes:
                names = [name.lstrip("\\") for name in (flop, muxes[flop][0])]
                mux_hops.append(f"chain {chain} flop {position}: {names[0]} behind scan multiplexer {names[1]}")
        polarity[chain] = inversions % 2
        failures.extend(f"chain {chain}: {problem}" for problem in problems)
        inverted = "yes" if inversions % 2 else "no"
        print(f"{chain:<6} {expected['length']:>7} {len(flops):>7} {core:>6} {reg:>6} {lockups:>8} {inverted:>9}  "
              f"{'FAIL' if problems else 'PASS'}")

    for hop in mux_hops:
        print(hop)

    # The reset synchronizers and the unconnected spare flip-flops are the
    # two exceptions to full scan. Every other flop must be on a chain.
    patterns = sync_patterns(SETTINGS)
    flops = {name for name, (cell, _pins) in instances.items() if SEQUENTIAL.match(cell)}
    synchronizers = sorted(name for name in flops - chained
                           if any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in patterns))
    spares = sorted(name for name in flops - chained if unconnected_spare(name, instances, drivers))
    unchained = flops - chained - set(synchronizers) - set(spares)
    print(f"on no chain: {len(synchronizers)} reset synchronizer flops, {len(spares)} unconnected spare flops")
    if unchained and len(chained) == sum(row["length"] for row in report.values()):
        failures.append(f"{len(unchained)} flops in no chain, e.g. {sorted(unchained)[0]}")

    # The simulation takes the flow's lengths, so it checks the report
    # independently of this trace. The polarity comes from the trace, and
    # from the length alone on a chain that could not be traced.
    with open(arguments.plusargs, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"+chain_length_{chain}={report[chain]['length']}\n")
            handle.write(f"+chain_inverted_{chain}={polarity.get(chain, report[chain]['length'] % 2)}\n")

    if arguments.order and not failures:
        with open(arguments.order, "w") as handle:
            for row in order:
                handle.write(" ".join(map(str, row)) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN TRACE FAIL: {len(failures)} problems")
        return 1
    print(f"SCAN TRACE PASS: {len(chained)} flops in {CHAINS} chains agree with the report")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"SCAN TRACE FAIL: {error.__class__.__name__}: {error}")
        sys.exit(1)
