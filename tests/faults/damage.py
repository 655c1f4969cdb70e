#!/usr/bin/env python3
import os
import re
import sys


# Every regular threshold cell becomes its super-low threshold twin
def slvt(text):
    return re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text)


# One leaf clock net gets 200 times its wire resistance
def slow_leaf(text):
    found = re.search(r"^\*(\d+) clknet_leaf_2_clk$", text, re.M)
    if not found:
        sys.exit("damage.py: no net clknet_leaf_2_clk in the name map")
    start = text.index(f"*D_NET *{found.group(1)} ")
    end = text.index("*END", start)
    section = text[start:end]
    head, resistors = section.split("*RES", 1)
    resistors = re.sub(r"^(\d+ \S+ \S+) ([0-9.eE+-]+)$",
                       lambda line: f"{line.group(1)} {float(line.group(2)) * 200:g}",
                       resistors, flags=re.M)
    return text[:start] + head + "*RES" + resistors + text[end:]


# Two neighbouring flops of chain 7 trade places in the report
def swap_chain(text):
    lines = text.split("\n")
    rows = [number for number, line in enumerate(lines) if line.startswith("7 10 ") or line.startswith("7 11 ")]
    if len(rows) != 2:
        sys.exit("damage.py: chain 7 has no positions 10 and 11")
    first = lines[rows[0]].split(" ")
    second = lines[rows[1]].split(" ")
    first[2], second[2] = second[2], first[2]
    lines[rows[0]] = " ".join(first)
    lines[rows[1]] = " ".join(second)
    return "\n".join(lines)


# One east pin moves off its west twin's offset by a quarter of a micron
def move_pin(text):
    pattern = r"(- e_fill_data\[0\] \+ NET e_fill_data\[0\].*?\+ FIXED \( )(\d+) (\d+)( \))"
    return re.sub(pattern, lambda pin: f"{pin.group(1)}{pin.group(2)} {int(pin.group(3)) + 256}{pin.group(4)}",
                  text, count=1, flags=re.S)


def main():
    damages = {"slvt": slvt, "slow_leaf": slow_leaf, "swap_chain": swap_chain, "move_pin": move_pin}
    if len(sys.argv) != 3 or sys.argv[1] not in damages:
        sys.exit(f"usage: damage.py {'|'.join(damages)} FILE")
    kind, path = sys.argv[1:]

    # The file is replaced, not written through, in case it is a link into another build.
    with open(path) as handle:
        text = handle.read()
    damaged = damages[kind](text)
    if damaged == text:
        sys.exit(f"damage.py: nothing changed in {path}")
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(damaged)


if __name__ == "__main__":
    main()
