#!/usr/bin/env python3
# Faulty copies of a partition netlist for the scan simulation's self-test

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def net_text(bit):
    if isinstance(bit, tuple):
        return f"{bit[0]}[{bit[1]}]"
    return bit if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bit) else f"\\{bit} "


def reconnect(text, instance, pin, new):
    body = text[instance.start:instance.end]
    changed, count = re.subn(r"\.%s\((?:[^()]*)\)" % pin, lambda match: f".{pin}({new})", body)
    if count != 1:
        netlist.die(f"cannot find pin {pin} on {instance.name}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--mode", choices=("cross", "open", "pin", "invert", "skew"), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        texts, modules, masters = netlist.load([options.netlist], options.models)
    except netlist.NetlistError as error:
        netlist.die(str(error))
    tracer = netlist.Tracer(modules, masters)
    module = tracer.modules[options.top]
    chains = tracer.trace(options.top)
    if len(chains) < 2 or any(chain.fault for chain in chains[:2]):
        netlist.die(f"{options.top} needs two whole chains for the self-test")
    first = [module.instances[name] for name in chains[0].flops]
    second = [module.instances[name] for name in chains[1].flops]
    victim = first[len(first) // 2]
    text = texts[options.netlist]

    # Edits by instance, applied from the end of the file so that offsets stay valid
    edits = {}
    if options.mode == "cross":
        # Shorted onto chain 1
        source = second[len(second) // 2].pins["Q"][0]
        edits[victim] = reconnect(text, victim, "SCD", net_text(source))
        note = f"SCD of {victim.name} now on {netlist.pretty(source)} (chain 1)"
    elif options.mode == "open":
        # Scan input left open
        edits[victim] = " wire scan_selftest_open;\n" + reconnect(text, victim, "SCD", "scan_selftest_open")
        note = f"SCD of {victim.name} now on an undriven net"
    elif options.mode == "pin":
        # Compile error
        edits[victim] = text[victim.start:victim.end].replace(".SCD(", ".SCX(", 1)
        note = f"pin SCD of {victim.name} renamed SCX"
    elif options.mode == "invert":
        # Inverter between two flops, which must still pass
        source = net_text(victim.pins["SCD"][0])
        edits[victim] = (" wire scan_selftest_inverted;\n"
                         f" sg13g2_inv_1 scan_selftest_inverter (.A({source}), .Y(scan_selftest_inverted));\n"
                         + reconnect(text, victim, "SCD", "scan_selftest_inverted"))
        note = f"SCD of {victim.name} now behind an inverter"
    else:
        # Clock tree without delay, which must still pass
        for index, flop in enumerate(first[1::2]):
            clock = net_text(flop.pins["CLK"][0])
            stages = [f"scan_selftest_clock_{index}_{stage}" for stage in range(4)]
            lines = [f" wire {', '.join(stages)};\n"]
            previous = clock
            for stage, net in enumerate(stages):
                lines.append(f" sg13g2_buf_1 scan_selftest_buffer_{index}_{stage} (.A({previous}), .X({net}));\n")
                previous = net
            edits[flop] = "".join(lines) + reconnect(text, flop, "CLK", previous)
        note = f"CLK of {len(first[1::2])} flops of chain 0 behind four buffers"

    for instance in sorted(edits, key=lambda item: item.start, reverse=True):
        text = text[:instance.start] + edits[instance] + text[instance.end:]
    with open(options.out, "w") as copy:
        copy.write(text)
    print(note)


if __name__ == "__main__":
    main()
