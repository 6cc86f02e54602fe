#!/usr/bin/env python3
"""Every flop of a wcp netlist is reset through its D input.

The kit's flops all have an asynchronous RESET_B (or SET_B) pin. In this
design each of them must be held inactive by a tie-high cell, directly or
through buffers, so that a reset of one domain is timed as a data path.
Spare flops (instances named spare_*) are held in reset by a tie-low cell
until an ECO takes them; they are counted apart and must be tied so.
Usage: check_sync_reset.py NETLIST.v
"""
import re
import sys

ASYNC_PINS = ("RESET_B", "SET_B")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_sync_reset.py NETLIST.v")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit("check_sync_reset: cannot read the netlist: %s" % error)

    tied_high = set()
    tied_low = set()
    buffer_input = {}
    async_pins = []
    cells = 0
    for cell, name, body in INSTANCE.findall(text):
        cells += 1
        pins = dict(CONNECTION.findall(body))
        if cell == "sg13g2_tiehi":
            tied_high.add(pins.get("L_HI"))
        elif cell == "sg13g2_tielo":
            tied_low.add(pins.get("L_LO"))
        elif re.fullmatch(r"sg13g2_buf_\d+", cell):
            buffer_input[pins.get("X")] = pins.get("A")
        for pin in ASYNC_PINS:
            if pin in pins:
                async_pins.append((name, cell, pin, pins[pin]))
    if cells == 0 or not async_pins:
        sys.exit("check_sync_reset: no kit cells or no flops found in %s" % sys.argv[1])

    def is_high(net):
        seen = set()
        while net not in seen:
            if net in ("1'b1", "1'h1") or net in tied_high:
                return True
            seen.add(net)
            if net not in buffer_input:
                return False
            net = buffer_input[net]
        return False

    def is_spare_held(entry):
        name = entry[0].lstrip("\\")
        return name.startswith("spare_") and entry[3] in tied_low

    spares_held = [entry for entry in async_pins if not is_high(entry[3]) and is_spare_held(entry)]
    live = [entry for entry in async_pins if not is_high(entry[3]) and not is_spare_held(entry)]
    for name, cell, pin, net in live[:20]:
        print("live asynchronous %s on %s (%s), net %s" % (pin, name, cell, net))
    print("FIGURE flops_with_async_pin %d" % len(async_pins))
    print("FIGURE flops_with_live_async_reset %d" % len(live))
    print("FIGURE spare_flops_held_in_reset %d" % len(spares_held))
    if live:
        print("check_sync_reset: FAIL, %d flops have a live asynchronous set or reset" % len(live))
        return 1
    print("check_sync_reset: PASS, all %d flops reset through D, %d spare flops held in reset"
          % (len(async_pins) - len(spares_held), len(spares_held)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
