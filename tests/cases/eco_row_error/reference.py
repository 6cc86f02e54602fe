#!/usr/bin/env python3
"""The row-error ECO run again by the metal-only flow against release 5.1's layout: the same cells, the same changed nets with the same pins and the same wires, and no other net different."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "eco"))
from compare import components, nets  # noqa: E402
from splice import Failure, read_nets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--end", required=True, help="final DEF of the flow's run")
    parser.add_argument("--reference", required=True, help="final DEF of release 5.1")
    parser.add_argument("--nets", required=True, help="changed nets of the flow's run, one a line")
    args = parser.parse_args()
    try:
        end = Path(args.end).read_text().splitlines()
        reference = Path(args.reference).read_text().splitlines()
        changed = read_nets(args.nets)
        end_cells, reference_cells = components(end), components(reference)
        end_nets, reference_nets = nets(end), nets(reference)
    except (Failure, OSError, ValueError, IndexError) as error:
        sys.exit(f"reference: {error or type(error).__name__}")

    faults = 0
    if end_cells != reference_cells:
        names = sorted(name for name in set(end_cells) | set(reference_cells)
                       if end_cells.get(name) != reference_cells.get(name))
        print(f"reference: {len(names)} cells differ, first {', '.join(names[:5])}")
        faults += 1
    for name in changed:
        if name not in reference_nets:
            print(f"reference: net {name} is not in the reference")
            faults += 1
            continue
        pins, wires = end_nets[name]
        reference_pins, reference_wires = reference_nets[name]
        spares = sorted(pin for pin in pins if pin.split()[1].startswith("spare_"))
        print(f"reference: {name}: {len(pins)} pins{', spare ' + ' '.join(spares) if spares else ''}, "
              f"pins {'the same' if pins == reference_pins else 'DIFFERENT'}, "
              f"wires {'the same' if wires == reference_wires else 'DIFFERENT'} ({len(wires.split(' NEW '))} statements)")
        faults += (pins != reference_pins) + (wires != reference_wires)
    others = sorted(name for name in set(end_nets) | set(reference_nets)
                    if name not in changed and end_nets.get(name) != reference_nets.get(name))
    for name in others[:10]:
        print(f"reference: net {name} differs and is not a changed net")
    faults += len(others)
    print(f"reference: {len(end_cells)} cells, {len(end_nets)} nets compared, {len(changed)} changed nets, "
          f"{len(others)} other nets different")
    if faults:
        sys.exit(f"reference: FAIL, {faults} differences from release 5.1")
    print("reference: PASS, the same spare, changed nets and wires as release 5.1")


if __name__ == "__main__":
    main()
