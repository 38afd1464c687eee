"""Writes the [power] sources of a top level: the chip's bumps over the die.

Usage: bumps.py WIDTH HEIGHT [NOTCH_LEFT NOTCH_BOTTOM] > FILE

Each rail's bumps lie on a 50 um grid, VSS half a pitch off VDD, with the
first VDD bump at 25 um in x and y. A bump counts only where its whole 16 um
pad lies on the die and outside the notch, which reaches from the given
corner to the die's northeast corner. Each bump feeds the three M9 straps
under its pad at three points each.
"""
import sys

PITCH = 50.0
FIRST = {"VDD": 25.0, "VSS": 50.0}
PAD = 16.0
POINTS = (-5.6, 0.0, 5.6)

width, height = float(sys.argv[1]), float(sys.argv[2])
notch = tuple(float(value) for value in sys.argv[3:5]) if len(sys.argv) > 3 else None


def on_die(x, y):
    reach = PAD / 2
    if x + reach > width or y + reach > height:
        return False
    if notch and x + reach > notch[0] and y + reach > notch[1]:
        return False
    return True


shape = f"{width:.3f} x {height:.3f} um" + (f", notch beyond x {notch[0]:.3f} and y {notch[1]:.3f} um" if notch else "")
print(f"# Written by signoff/bumps.py for a die of {shape}.")
print("[power]")
for rail, first in FIRST.items():
    print(f"sources.{rail} = [")
    x = first
    while x + PAD / 2 <= width:
        y = first
        while y + PAD / 2 <= height:
            if on_die(x, y):
                points = [f'["M9", {x + dx:.1f}, {y + dy:.1f}]' for dx in POINTS for dy in POINTS]
                print("  " + ", ".join(points) + ",")
            y += PITCH
        x += PITCH
    print("]")
