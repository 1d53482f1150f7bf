#!/usr/bin/env python3
"""Checks that revision B's flag is a spare flop of revision A, on the same ungated clock leaf and at the same place in
the same clk scan chain as there, with its data input no longer tied."""

import argparse
import sys

import scan_chains

BALANCE = 2  # chains 0 to 6 may differ by this many flops
CLK_CHAINS = range(7)


def find_flop(design, name):
    found = [instance for instance in design.masters if scan_chains.shown(instance) == name]
    return found[0] if len(found) == 1 else None


def chain_place(design, flop):
    """The chain that holds the flop and its place there, or None"""
    for index in range(scan_chains.CHAINS):
        flops, _, _ = scan_chains.trace(design, index)
        if flop in flops:
            return index, flops.index(flop)
    return None


def ungated_source(design, net):
    """The port that drives a net through buffers alone, or None."""
    for _ in range(64):
        ports = design.ports.get(net, [])
        if ports:
            return ports[0]
        driver, _ = design.driver(net)
        if driver is None or not scan_chains.is_buffer(design.masters[driver]):
            return None
        net = design.pins.get((driver, "A"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="revision A's final netlist")
    parser.add_argument("--netlist", required=True, help="revision B's final netlist")
    parser.add_argument("--flop", required=True, help="instance name of the spare flop that the ECO takes")
    arguments = parser.parse_args()

    start = scan_chains.read_netlist(arguments.start)
    design = scan_chains.read_netlist(arguments.netlist)
    failures = []

    # THE FLOP
    flop = find_flop(design, arguments.flop)
    if flop is None:
        print(f"FAIL  {arguments.flop}: not exactly one instance in {arguments.netlist}")
        return 1
    master = design.masters[flop]
    print(f"flop {scan_chains.shown(flop)} ({master})")
    if not scan_chains.is_scan_flop(master):
        failures.append(f"{master} is no scan flop")
    start_flop = find_flop(start, arguments.flop)
    if start_flop is None:
        failures.append("revision A lacks the flop, so it is no spare")
    else:
        if start.masters[start_flop] != master:
            failures.append(f"the flop was {start.masters[start_flop]} in revision A")
        tie, _ = start.driver(start.pins.get((start_flop, "D")))
        if tie is None or not start.masters[tie].startswith("TIE"):
            failures.append("the spare's data input was not tied in revision A")
        else:
            print(f"data input tied by {tie} in revision A")
        driver_b, _ = design.driver(design.pins.get((flop, "D")))
        if driver_b is None or design.masters[driver_b].startswith("TIE"):
            failures.append("the flop's data input is still tied in revision B")
        if chain_place(start, start_flop) != chain_place(design, flop):
            failures.append(f"its chain and place were {chain_place(start, start_flop)} in revision A, "
                            f"{chain_place(design, flop)} in revision B")
        if start.pins.get((start_flop, "CLK")) != design.pins.get((flop, "CLK")):
            failures.append("its clock net differs from revision A's")

    # CLOCK LEAF
    leaf = design.pins.get((flop, "CLK"))
    driver, _ = design.driver(leaf) if leaf else (None, None)
    start_driver, _ = start.driver(leaf) if leaf else (None, None)
    print(f"clock leaf {leaf}, driven by {driver} in revision B and by {start_driver} in revision A")
    if leaf is None or leaf not in start.loads:
        failures.append(f"clock net {leaf} is not in revision A")
    elif start_driver is None or not scan_chains.is_buffer(start.masters[start_driver]):
        failures.append(f"clock net {leaf} has no buffer as its driver in revision A")
    elif ungated_source(start, leaf) != "clk":
        failures.append(f"clock net {leaf} does not come from clk through buffers alone")
    elif driver != start_driver:
        failures.append(f"clock net {leaf} changed its driver from {start_driver} to {driver}")

    # SCAN CHAIN
    lengths = {}
    home = None
    for index in range(scan_chains.CHAINS):
        flops, inversions, problem = scan_chains.trace(design, index)
        if problem:
            failures.append(problem)
        lengths[index] = len(flops)
        if flop in flops:
            home = index
            position = flops.index(flop)
            print(f"chain {index}: {len(flops)} flops, the new flop at {position}, {inversions} inversions")
    if home is None:
        failures.append("the flop is on no scan chain")
    elif home not in CLK_CHAINS:
        failures.append(f"the flop is on chain {home}, which is not a clk chain")
    spread = max(lengths[index] for index in CLK_CHAINS) - min(lengths[index] for index in CLK_CHAINS)
    print(f"chains 0 to 6: {min(lengths[index] for index in CLK_CHAINS)} to "
          f"{max(lengths[index] for index in CLK_CHAINS)} flops")
    if spread > BALANCE:
        failures.append(f"chains 0 to 6 differ by {spread} flops")

    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print("PASS  the flag is a spare flop of revision A, on its ungated clock leaf and at its place in a balanced clk chain")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
