#!/usr/bin/env python3
# ============================================================================
# sim_netlist.py
# Netlist copy for simulation, without fill and tap cells
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_trace import NO_FUNCTION, Design, Netlist, NetlistError, read_directions, write_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="icicle_hrr")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        design  = Design(netlist, read_directions(args.models))
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL sim netlist: {error}")
        return 1

    keep = {name for name, (cell, _) in netlist.instances.items() if not NO_FUNCTION.match(cell)}
    write_netlist(design, args.out, args.top, keep, netlist.assigns)
    print(f"sim netlist: {len(keep)} of {len(netlist.instances)} cells, "
          f"{len(netlist.instances) - len(keep)} fill and tap cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
