#!/usr/bin/env python3
# ============================================================================
# scan_fault.py
# Netlist copy with one scan input moved to another chain
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_trace import NetlistError, read_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of the instance statement of a flop, by its name."""
    match = re.search(r"\s\\" + re.escape(name) + r"\s+\(", text)
    if match is None:
        match = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if match is None:
        raise NetlistError(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def pin_connection(text, span, pin):
    pattern = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^\s()]+(?:\[\d+\])?)\s*\)")
    match = pattern.search(text, span[0], span[1])
    if match is None:
        raise NetlistError(f"pin {pin} not found between characters {span[0]} and {span[1]}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--source", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        target = chains[args.chain]["flops"][args.position]
        source = chains[args.source]["flops"][args.position]
        text   = Path(args.netlist).read_text()

        qn = pin_connection(text, instance_span(text, source), "QN").group(1)
        si = pin_connection(text, instance_span(text, target), "SI")
        text = text[:si.start(1)] + qn + text[si.end(1):]
    except (NetlistError, OSError, IndexError) as error:
        print(f"FAIL scan fault: {error}")
        return 1

    Path(args.out).write_text(text)
    print(f"scan fault: SI of {target} (chain {args.chain}, flop {args.position}) "
          f"now takes QN of {source} (chain {args.source}, net {qn.strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
