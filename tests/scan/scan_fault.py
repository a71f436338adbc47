#!/usr/bin/env python3
"""Netlist copy with one scan fault."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_trace

CONNECTION = r"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)"


def fail(text):
    print(f"scan-fault: {text}")
    sys.exit(1)


def find_pin(text, instance, pin):
    """Return the span of one pin's net inside an instance."""
    header = re.compile(r"^[ \t]*\w+[ \t]+\\?" + re.escape(instance) + r"\s+\(", re.M)
    found = header.search(text)
    if not found:
        fail(f"no instance {instance}")
    end = text.index(";", found.end())
    connection = re.compile(CONNECTION.format(pin=pin)).search(text, found.end(), end)
    if not connection:
        fail(f"{instance} has no {pin} connection")
    return connection.span(1)


def swap_scan_inputs(text, netlist_path, chain, position):
    """Swap the SI nets of two neighbouring flops of one chain."""
    netlist = scan_trace.read_netlist(netlist_path, "galena_ime")
    failures = []
    found = scan_trace.trace_chain(netlist, chain, {f"scan_out[{chain}]"}, {}, failures)
    if found is None:
        fail(f"chain {chain} cannot be traced: {failures[0]}")
    flops = found["flops"]
    if not 0 < position < len(flops) - 1:
        fail(f"chain {chain} has no flops at {position} and {position + 1}")
    first, second = flops[position], flops[position + 1]
    first_span = find_pin(text, first, "SI")
    second_span = find_pin(text, second, "SI")
    first_net = text[slice(*first_span)]
    second_net = text[slice(*second_span)]
    print(f"scan-fault: chain {chain}, SI of {first} ({first_net.strip()}) and {second} ({second_net.strip()}) swapped")
    spans = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
    for (start, end), net in spans:
        text = text[:start] + net + text[end:]
    return text


def tie_test_enable(text, instance):
    """Tie the test enable of one clock gate low."""
    start, end = find_pin(text, instance, "SE")
    print(f"scan-fault: SE of clock gate {instance} ({text[start:end].strip()}) tied to 1'b0")
    return text[:start] + "1'b0" + text[end:]


def remove_lockup(text, netlist_path, chains):
    """Remove the first lockup latch on the chains and wire its input straight to its output's loads."""
    netlist = scan_trace.read_netlist(netlist_path, "galena_ime")
    chain_out = {f"scan_out[{chain}]" for chain in range(chains)}
    owner = {}
    latch = None
    for chain in range(chains):
        failures = []
        found = scan_trace.trace_chain(netlist, chain, chain_out, owner, failures)
        if found is None:
            fail(f"chain {chain} cannot be traced: {failures[0]}")
        if found["latches"] and latch is None:
            latch = found["latches"][0]
            print(f"scan-fault: chain {chain} passes through lockup latch {latch}")
    if latch is None:
        fail("no chain passes through a lockup latch")

    # Take the latch out
    data_start, data_end = find_pin(text, latch, "D")
    output_start, output_end = find_pin(text, latch, "Q")
    data = text[data_start:data_end]
    output = text[output_start:output_end].strip()
    header = re.compile(r"^[ \t]*\w+[ \t]+\\?" + re.escape(latch) + r"\s+\(", re.M).search(text)
    end = text.index(";", header.end()) + 1
    text = text[:header.start()] + text[end:].lstrip("\n")

    # Move the latch's loads onto its input net
    load = re.compile(r"\.(\w+)\(\s*" + re.escape(output) + r"(?=[\s)])\s*\)")
    text, loads = load.subn(lambda found: f".{found.group(1)}({data})", text)
    if loads == 0:
        fail(f"lockup latch {latch} drives nothing")
    count = "load" if loads == 1 else f"{loads} loads"
    print(f"scan-fault: lockup latch {latch} removed, its {count} moved from {output} to {data.strip()}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--swap", type=int, metavar="CHAIN", help="swap the SI nets of two neighbouring flops of a chain")
    faults.add_argument("--gate", metavar="INSTANCE", help="tie the SE pin of a clock gate low")
    faults.add_argument("--lockup", action="store_true", help="remove the lockup latch and join its input to its loads")
    parser.add_argument("--position", type=int, default=200, help="position in the chain of the first swapped flop")
    parser.add_argument("--chains", type=int, default=24)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    if arguments.swap is not None:
        text = swap_scan_inputs(text, arguments.netlist, arguments.swap, arguments.position)
    elif arguments.lockup:
        text = remove_lockup(text, arguments.netlist, arguments.chains)
    else:
        text = tie_test_enable(text, arguments.gate)
    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
