#!/usr/bin/env python3
"""Scan chains of a wcp netlist, traced from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
BALANCE = 1.10

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+wcp\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan_chains: no module wcp in {path}")
    body = match.group(1)
    instances = {}
    loads = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        instances[net_name(name)] = (cell, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((net_name(name), pin))
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(net_name(source), []).append(net_name(target))
    return instances, loads, aliases


def step(net, instances, loads, aliases):
    """Next chain element after a net: through buffers, inverters and assigns."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, invert = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, invert))
        for alias in aliases.get(current, []):
            queue.append((alias, invert))
        for name, pin in loads.get(current, []):
            cell, connections = instances[name]
            if cell.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", name, invert))
            elif cell.startswith("sg13g2_dllr") and pin == "D":
                found.append(("lockup", name, invert))
            elif re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                queue.append((connections.get("X", ""), invert))
            elif re.match(r"sg13g2_inv", cell) and pin == "A":
                queue.append((connections.get("Y", ""), invert ^ 1))
    return found


def trace(chain, instances, loads, aliases):
    net = f"scan_in[{chain}]"
    flops = 0
    lockups = 0
    invert = 0
    visited = set()
    while True:
        found = step(net, instances, loads, aliases)
        if len(found) != 1:
            described = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            sys.exit(f"scan_chains: chain {chain} after {flops} flops: {net} reaches {described}")
        kind, name, parity = found[0]
        invert ^= parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                sys.exit(f"scan_chains: chain {chain} ends at {name}")
            return flops, lockups, invert
        if name in visited:
            sys.exit(f"scan_chains: chain {chain} loops at {name}")
        visited.add(name)
        if kind == "flop":
            flops += 1
        else:
            lockups += 1
        net = instances[name][1].get("Q", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    args = parser.parse_args()
    instances, loads, aliases = read_netlist(args.netlist)
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("sg13g2_sdf"))
    lengths = []
    plusargs = []
    for chain in range(CHAINS):
        flops, lockups, invert = trace(chain, instances, loads, aliases)
        lengths.append(flops)
        plusargs += [f"+length{chain}={flops}", f"+invert{chain}={invert}"]
        print(f"scan_chains: chain {chain}: {flops} flops, {lockups} lockup latches, "
              f"{'inverted' if invert else 'not inverted'}")
        print(f"FIGURE scan_chain_length_{chain} {flops}")
    balance = max(lengths) / min(lengths) if min(lengths) else float("inf")
    print(f"FIGURE scan_chain_flops {sum(lengths)}")
    print(f"FIGURE scan_flops_in_netlist {scan_flops}")
    print(f"FIGURE scan_chain_balance {balance:.4f}")
    if args.plusargs:
        Path(args.plusargs).write_text("\n".join(plusargs) + "\n")
    status = 0
    if sum(lengths) != scan_flops:
        print(f"scan_chains: FAIL {scan_flops - sum(lengths)} scan flops are on no chain")
        status = 1
    if balance > BALANCE:
        print(f"scan_chains: FAIL the longest chain is {balance:.3f} times the shortest, over {BALANCE}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
