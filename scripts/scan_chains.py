#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : scan chains traced through a flat netlist
# -----------------------------------------------------------------------------
import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "p2c", "A_DOUT", "B_DOUT"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--plusargs", help="file for the bench's chain lengths")
parser.add_argument("--log", help="scan stage log whose chain lengths must agree")
parser.add_argument("--cut", help="CHAIN:FLOP:PIN, disconnect SCD or tie SCE low on that flop of the chain")
parser.add_argument("--write", help="netlist with the cut applied")
args = parser.parse_args()


def fail(message):
    print(f"Trace error: {message}")
    sys.exit(1)


# =============================================================================
# Netlist
# =============================================================================
text = open(args.netlist).read()
body = re.search(r"\bmodule\s+vtsar_chip\b.*?\bendmodule\b", text, flags=re.S)
if not body:
    fail(f"no module vtsar_chip in {args.netlist}")

name_pattern = r"(\\\S+|[A-Za-z_][\w$]*)"
statement_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + name_pattern + r"\s*\((.*?)\)\s*;", flags=re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", flags=re.S)

cells = {}
spans = {}
for match in statement_pattern.finditer(body.group(0)):
    master, name, connections = match.groups()
    if master in ("input", "output", "wire", "inout", "assign", "module"):
        continue
    pins = {}
    for pin_match in pin_pattern.finditer(connections.strip()):
        pins[pin_match.group(1)] = pin_match.group(2).strip()
    cells[name] = (master, pins)
    spans[name] = (body.start() + match.start(3), body.start() + match.end(3))

if not cells:
    fail(f"no cell instances read from {args.netlist}")

driver = {}
loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

scan_flops = {name for name, (master, pins) in cells.items() if re.match(r"sg13g2_sdfr", master)}


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def is_inverter(master):
    return re.match(r"sg13g2_inv_", master) is not None


def pad_on(port, pin):
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return pins.get(pin)
    fail(f"no pad drives or reads port {port}")


# =============================================================================
# Chain ends
# =============================================================================
# The scan-out multiplexer of chain n drives fabric_tx_data[n] through
# buffers, and its A1 input is the end of the chain.
def scan_out_mux(index):
    net = pad_on(f"fabric_tx_data[{index}]", "c2p")
    while net in driver:
        name, pin = driver[net]
        master, pins = cells[name]
        if is_buffer(master):
            net = pins["A"]
        elif master.startswith("sg13g2_mux2"):
            return name
        else:
            break
    fail(f"fabric_tx_data[{index}] is not driven by a scan-out multiplexer")


# Loads that a net reaches through buffers and inverters, with the number of
# inversions on the way
def scan_loads(net, end_mux):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if name in scan_flops and pin == "SCD":
                found.append((name, inversions))
            elif name == end_mux and pin == "A1":
                found.append((name, inversions))
            elif is_buffer(master) and pin == "A":
                pending.append((pins["X"], inversions))
            elif is_inverter(master) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
    return found


# =============================================================================
# Trace
# =============================================================================
chains = []
errors = []
placed = {}
for index in range(CHAINS):
    end_mux = scan_out_mux(index)
    net = pad_on(f"fabric_rx_data[{index}]", "p2c")
    members = []
    inversions = 0
    status = "broken"
    while True:
        found = scan_loads(net, end_mux)
        if len(found) > 1:
            errors.append(f"chain {index} forks after {len(members)} flops into {', '.join(name for name, _ in found[:3])}")
            status = "fork"
            break
        if not found:
            last = members[-1] if members else f"fabric_rx_data[{index}]"
            errors.append(f"chain {index} stops after {len(members)} flops, nothing takes the scan data of {last}")
            break
        name, steps = found[0]
        inversions += steps
        if name == end_mux:
            status = "ok"
            break
        if name in placed:
            errors.append(f"chain {index} runs into {name} of chain {placed[name]}")
            status = "loop"
            break
        placed[name] = index
        members.append(name)
        net = cells[name][1].get("Q")
        if not net:
            errors.append(f"chain {index} stops at {name}, whose Q is not connected")
            break
    chains.append((index, members, inversions % 2, status))

left_out = sorted(scan_flops - set(placed))
if left_out:
    errors.append(f"{len(left_out)} scan flops are in no chain, e.g. {left_out[0]}")

# =============================================================================
# Report
# =============================================================================
log_lengths = {}
if args.log:
    for line in open(args.log):
        match = re.match(r"Chain (\d+)\s+\S+\s+(\d+) flops\s+in", line)
        if match:
            log_lengths[int(match.group(1))] = int(match.group(2))
    if len(log_lengths) != CHAINS:
        errors.append(f"{args.log} lists {len(log_lengths)} chains, not {CHAINS}")

print(f"{'Chain':<6} {'Length':>7} {'Scan log':>9} {'Inverted':>9}  Last flop")
for index, members, inverted, status in chains:
    logged = log_lengths.get(index)
    print(f"{index:<6} {len(members):>7} {logged if logged is not None else '-':>9} {inverted:>9}  "
          f"{members[-1] if members else '-'}{'' if status == 'ok' else '  (' + status + ')'}")
    if logged is not None and status == "ok" and logged != len(members):
        errors.append(f"chain {index} has {len(members)} flops in the netlist and {logged} in the scan log")
print(f"{len(scan_flops)} scan flops in the netlist, {len(placed)} in chains")

if args.plusargs:
    with open(args.plusargs, "w") as plusargs:
        for index, members, inverted, status in chains:
            length = len(members) if status == "ok" else 0
            plusargs.write(f"+chain_length_{index}={length} +chain_inverted_{index}={inverted}\n")

# =============================================================================
# Cut
# =============================================================================
# A test case: one flop of a chain loses its scan data or its scan enable.
if args.cut:
    chain_text, flop_text, pin = args.cut.split(":")
    index, flop = int(chain_text), int(flop_text)
    members = chains[index][1]
    if pin not in ("SCD", "SCE") or not 1 <= flop <= len(members):
        fail(f"cannot cut {args.cut}")
    name = members[flop - 1]
    start, end = spans[name]
    replacement = "" if pin == "SCD" else "1'b0"
    connections, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({replacement})", text[start:end])
    if count != 1:
        fail(f"{pin} of {name} not found")
    open(args.write, "w").write(text[:start] + connections + text[end:])
    print(f"Cut {pin} of flop {flop} of chain {index} ({name}) in {args.write}")

if errors:
    for error in errors:
        print(f"Trace error: {error}")
    sys.exit(1)
print(f"Traced {CHAINS} chains from the netlist, lengths {' '.join(str(len(members)) for _, members, _, _ in chains)}")
