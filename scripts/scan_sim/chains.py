#!/usr/bin/env python3
# Scan chain order and length from the netlist, and the netlist copy that the simulation reads

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--prune", type=int, default=1)
    parser.add_argument("--groups", default="")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        texts, modules, masters = netlist.load(options.netlist, options.models)
    except netlist.NetlistError as error:
        netlist.die(str(error))
    tracer = netlist.Tracer(modules, masters)
    if options.top not in tracer.modules:
        netlist.die(f"no module {options.top} in {' '.join(options.netlist)}")
    os.makedirs(options.out, exist_ok=True)

    for module in modules:
        for instance in module.instances.values():
            if tracer.directions(instance.master) is None and any(instance.pins.values()):
                netlist.die(f"{module.name}: no model for {instance.master} (instance {instance.name})")

    # Chains
    chains = tracer.trace(options.top)
    if not chains:
        netlist.die(f"{options.top} has no scan_out port")
    faults = 0
    with open(os.path.join(options.out, "chains.txt"), "w") as order:
        for chain in chains:
            order.write(f"chain {chain.number}: {len(chain.flops)} flops"
                        f"{', inverted' if chain.inverted else ''}"
                        f"{', BROKEN: ' + chain.fault if chain.fault else ''}\n")
            for flop in chain.flops:
                order.write(f"  {flop}\n")
    for chain in chains:
        if chain.fault:
            faults += 1
            print(f"scan-sim: {options.top} chain {chain.number} is broken: scan_out[{chain.number}] {chain.fault}"
                  f" ({len(chain.flops)} flops traced before that)")
        else:
            print(f"{options.top} chain {chain.number}: {len(chain.flops)} scan flops in the netlist"
                  f"{' (inverting)' if chain.inverted else ''}")
    unchained = tracer.unchained(options.top)
    if unchained:
        faults += 1
        print(f"scan-sim: {options.top} has {len(unchained)} scan flops on no chain, for example {unchained[0]}")

    # Runs, each on its own group of chains
    numbers = [chain.number for chain in chains]
    groups = [group_numbers(text) for text in options.groups.split()] or [numbers]
    covered = sorted(number for group in groups for number in group)
    if covered != numbers:
        netlist.die(f"groups '{options.groups}' do not cover chains {numbers} once each")
    for index, group in enumerate(groups):
        folder = os.path.join(options.out, f"run{index}")
        os.makedirs(folder, exist_ok=True)
        kept_count, pruned, empty = write_copy(os.path.join(folder, "netlist.v"), texts, modules, tracer,
                                               options.top, group if options.prune else None)
        print(f"{options.top} run {index} on chains {','.join(map(str, group))}: {kept_count} instances kept,"
              f" {pruned} outside the shift cone and {empty} without connections left out")

        # The traced lengths to compare against, and the run length
        members = [chain for chain in chains if chain.number in group]
        longest = max(len(chain.flops) for chain in members)
        words = [f"+chains={len(chains)}", f"+check={sum(1 << number for number in group):x}",
                 f"+cycles={longest + options.margin}", f"+margin={options.margin}"]
        for chain in members:
            if not chain.fault:
                words.append(f"+length{chain.number}={len(chain.flops)}")
            words.append(f"+invert{chain.number}={int(chain.inverted)}")
        with open(os.path.join(folder, "plusargs"), "w") as arguments:
            arguments.write(" ".join(words) + "\n")
    return 2 if faults else 0


def group_numbers(text):
    numbers = []
    for item in text.split(","):
        first, _, last = item.partition("-")
        numbers += range(int(first), int(last or first) + 1)
    return numbers


# Simulation copy without fillers and decaps, and by default without the logic that feeds only the D pins
# of scan flops and the GATE pins of clock gates. With SCE at 1 both are ignored, and a cell that still
# looked at one would put X from the open pin on its chain.
def write_copy(path, texts, modules, tracer, top, group):
    kept_count = pruned = empty = 0
    with open(path, "w") as copy:
        for module in modules:
            text = texts[module.source]
            if group is None:
                kept = module.instances
            else:
                kept = tracer.shift_cone(module.name, group if module.name == top else None)[0]
            position = module.start
            for instance in sorted(module.instances.values(), key=lambda item: item.start):
                connected = any(instance.pins.values())
                if connected and instance.name in kept:
                    kept_count += 1
                    continue
                copy.write(text[position:instance.start])
                position = instance.end
                if connected:
                    pruned += 1
                else:
                    empty += 1
            copy.write(text[position:module.end] + "\n")
    return kept_count, pruned, empty


if __name__ == "__main__":
    sys.exit(main())
