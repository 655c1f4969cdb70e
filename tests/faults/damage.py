#!/usr/bin/env python3
import os
import re
import sys


# Every regular threshold cell becomes its super-low threshold twin
def slvt(text):
    return re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text)


# The start of a net's parasitics in a SPEF file and the start of its *END
def spef_net(text, name):
    found = re.search(rf"^\*(\d+) {re.escape(name)}$", text, re.M)
    if not found:
        sys.exit(f"damage.py: no net {name} in the name map")
    start = text.find(f"*D_NET *{found.group(1)} ")
    end = text.find("*END", start)
    if start < 0 or end < 0:
        sys.exit(f"damage.py: no parasitics of {name}")
    return start, end


# One leaf clock net gets 200 times its wire resistance
def slow_leaf(text):
    start, end = spef_net(text, "clknet_leaf_2_clk")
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


# One west port's flop trades its data input with the A input of the first AND gate
def port_to_gate(text):
    net = "w_fill_data[0]"
    for _ in range(8):
        buffer = re.search(rf"^ (?:BUF|HB)\w* \S+ \(\.A\({re.escape(net)}\),\s+\.Y\((\S+)\)\);", text, re.M)
        if not buffer:
            break
        net = buffer.group(1)
    flop = re.search(rf"\.D\(({re.escape(net)})\)", text)
    gate = re.search(r"^ AND2x2_ASAP7_75t_R \S+ \(\.A\((\S+)\),", text, re.M)
    if net == "w_fill_data[0]" or not flop or not gate:
        sys.exit("damage.py: no flop behind the port buffers of w_fill_data[0], or no AND gate")
    gate_net = gate.group(1)
    edits = sorted([(flop.start(1), flop.end(1), gate_net), (gate.start(1), gate.end(1), net)], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    return text


# Adds a time to every value of some tables of one constraint arc of one pin.
# The shift is given in ps and converted to the model's own time unit.
def shift_arc(text, pin, timing_type, tables, picoseconds):
    unit = re.search(r'time_unit : "1(ps|ns)";', text)
    if not unit:
        sys.exit("damage.py: the model's time unit is neither 1ps nor 1ns")
    shift = picoseconds if unit.group(1) == "ps" else picoseconds / 1000
    start = text.find(f'pin("{pin}") {{')
    next_pin = text.find("pin(", start + 1) if start >= 0 else -1
    arc = text.find(f"timing_type : {timing_type};", start)
    if start < 0 or arc < 0 or 0 <= next_pin < arc:
        sys.exit(f"damage.py: no {timing_type} arc on pin {pin}")
    ends = [end for end in (text.find("timing()", arc), next_pin) if end >= 0]
    end = min(ends) if ends else len(text)

    def move(numbers):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                      lambda number: f"{round(float(number.group()) + shift, 4):g}", numbers)

    pattern = rf"(\b(?:{'|'.join(tables)})\(\w*\) \{{\s*values\()(.*?)(\);)"
    section, count = re.subn(pattern, lambda table: table.group(1) + move(table.group(2)) + table.group(3),
                             text[arc:end], flags=re.S)
    if count != len(tables):
        sys.exit(f"damage.py: found {count} of the {len(tables)} tables of the {timing_type} arc on {pin}")
    return text[:arc] + section + text[end:]


# One setup table of w_cmd_valid 20 ps longer
def late_setup(text):
    return shift_arc(text, "w_cmd_valid", "setup_rising", ["rise_constraint"], 20)


# The hold arc of w_fill_data[281], the tightest west input at FF, 200 ps longer
def long_hold(text):
    return shift_arc(text, "w_fill_data[281]", "hold_rising", ["rise_constraint", "fall_constraint"], 200)


# One east pin of the abstract moves up by a quarter of a micron
def move_lef_pin(text):
    pattern = r"(PIN e_fill_data\[0\]\n(?:.*\n)*?\s+RECT +\S+ )(\S+)( \S+ )(\S+)"
    return re.sub(pattern, lambda pin: f"{pin.group(1)}{float(pin.group(2)) + 0.256:.3f}{pin.group(3)}"
                  f"{float(pin.group(4)) + 0.256:.3f}", text, count=1)


# One east pin of the pin table moves up by a quarter of a micron
def move_table_pin(text):
    return re.sub(r"^(e_fill_data\[0\],output,east,\w+,)([0-9.]+)",
                  lambda row: f"{row.group(1)}{float(row.group(2)) + 0.256:.3f}", text, count=1, flags=re.M)


# One west pin of the pin table moves up by a quarter of a micron
def move_west_table_pin(text):
    return re.sub(r"^(w_fill_data\[0\],input,west,\w+,)([0-9.]+)",
                  lambda row: f"{row.group(1)}{float(row.group(2)) + 0.256:.3f}", text, count=1, flags=re.M)


# The first operand bit of lane 2 takes the offset of the first one of lane 1,
# which lies over column 1 whatever the die width.
def north_pin_out_of_column(text):
    found = re.search(r"^n_op_data\[160\],input,north,\w+,([0-9.]+),", text, re.M)
    if not found:
        sys.exit("damage.py: no north row of n_op_data[160]")
    return re.sub(r"^(n_op_data\[320\],input,north,\w+,)[0-9.]+", lambda row: f"{row.group(1)}{found.group(1)}",
                  text, count=1, flags=re.M)


# The func budgets of w_cmd_valid as the committed release 1.0 table gives them
def release_budget(text):
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "views", "mdp_slice_pins.csv")
    with open(committed) as handle:
        found = re.search(r"^w_cmd_valid,(?:[^,\n]*,){6}([^,\n]*,[^,\n]*),", handle.read(), re.M)
    if not found:
        sys.exit(f"damage.py: no row of w_cmd_valid in {committed}")
    return re.sub(r"^(w_cmd_valid,(?:[^,\n]*,){6})[^,\n]*,[^,\n]*,", lambda row: f"{row.group(1)}{found.group(1)},",
                  text, count=1, flags=re.M)


# The parasitics of e_inst_idx[1], a net between abutted slices, are removed
def drop_port_net(text):
    start, end = spef_net(text, "e_inst_idx[1]")
    return text[:start] + text[end + len("*END"):].lstrip("\n")


# A scan flop of the issue logic is renamed into the spare prefix, in a DEF
# or its SPEF, which escapes the dot and the dollar
def rename_into_spare(text):
    return re.sub(r"\bu_issue(\\?\.)north_valid\b", r"spare_issue\1north_valid", text)


# The clock pin of island cfg0's spare flop is left on no net, in a DEF or
# in its SPEF, where the pin's connection, capacitance and resistor go
def float_spare_clock(text):
    found = re.search(r"^\*(\d+) spare_cfg0_sdff_0$", text, re.M)
    if found is None:
        return text.replace("( spare_cfg0_sdff_0 CLK ) ", "", 1)
    return re.sub(rf"^.*\*{found.group(1)}:CLK\b.*\n", "", text, flags=re.M)


# The cells of island col32 move 30 um to the west
def move_island(text):
    return re.sub(r"(- spare_col32_\w+ \S+ \+ \w+ \( )(\d+)",
                  lambda cell: f"{cell.group(1)}{int(cell.group(2)) - 30000}", text)


# GDS records of a stream read one byte to a character: start, type and data
def gds_records(data):
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            sys.exit("damage.py: a GDS record is shorter than its header")
        yield position, data[position + 2], data[position + 4:position + length]
        if data[position + 2] == 0x04:
            return
        position += length


def gds_real(data):
    mantissa = int.from_bytes(data[1:8], "big") / 2 ** 56
    return (-1 if data[0] & 0x80 else 1) * mantissa * 16.0 ** ((data[0] & 0x7F) - 64)


def gds_record(kind, datatype, payload=b""):
    return (len(payload) + 4).to_bytes(2, "big") + bytes([kind, datatype]) + payload


# A square of 0.1 um on M5 drawing (50/0) at the origin of the top cell,
# a corner that the grid and the pins leave free
def extra_m5_shape(text):
    data = text.encode("latin-1")
    meters = None
    defined = {}
    referenced = set()
    name = None
    for start, kind, payload in gds_records(data):
        if kind == 0x03:
            meters = gds_real(payload[8:16])
        elif kind == 0x06:
            name = payload.rstrip(b"\0").decode("latin-1")
        elif kind == 0x12:
            referenced.add(payload.rstrip(b"\0").decode("latin-1"))
        elif kind == 0x07:
            defined[name] = start
    tops = [cell for cell in defined if cell not in referenced]
    if meters is None or len(tops) != 1:
        sys.exit(f"damage.py: no units or not one top cell in the GDS (top cells {tops})")
    side = round(0.1e-6 / meters)
    corners = [(0, 0), (side, 0), (side, side), (0, side), (0, 0)]
    points = b"".join(value.to_bytes(4, "big", signed=True) for corner in corners for value in corner)
    shape = gds_record(0x08, 0x00) + gds_record(0x0D, 0x02, (50).to_bytes(2, "big")) + \
        gds_record(0x0E, 0x02, (0).to_bytes(2, "big")) + gds_record(0x10, 0x03, points) + gds_record(0x11, 0x00)
    end = defined[tops[0]]
    return (data[:end] + shape + data[end:]).decode("latin-1")


# The first decap or filler cell moves one site (0.054 um) to the east
def move_fill_cell(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("damage.py: no distance units in the DEF")
    site = round(0.054 * int(units.group(1)))
    pattern = r"^(\s*- \S+ (?:DECAP|FILLER)\S* [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)"
    return re.sub(pattern, lambda cell: f"{cell.group(1)}{int(cell.group(2)) + site}", text, count=1, flags=re.M)


# The clock pin of spare_cfg1_sdff_0, the spare flop that release 1.5 puts in
# use, leaves clknet_leaf_75_clk, in a DEF or in its SPEF
def cut_used_clock(text):
    found = re.search(r"^\*(\d+) spare_cfg1_sdff_0$", text, re.M)
    if found is None:
        return re.sub(r"\( spare_cfg1_sdff_0 CLK \) ?", "", text, count=1)
    return re.sub(rf"^.*\*{found.group(1)}:CLK\b.*\n", "", text, flags=re.M)


# Input A of spare_cfg1_nand2_2, a free spare, leaves its tie net for _06770_,
# a design net that release 1.5 brings into the same island
def untie_free_spare(text):
    untied, count = re.subn(r"\( spare_cfg1_nand2_2 A \) ?", "", text, count=1)
    net = re.search(r"^\s*- _06770_ ", untied, re.M)
    if count != 1 or not net:
        sys.exit("damage.py: no tied input spare_cfg1_nand2_2/A or no net _06770_")
    return untied[:net.end()] + "( spare_cfg1_nand2_2 A ) " + untied[net.end():]


def main():
    damages = {"slvt": slvt, "slow_leaf": slow_leaf, "swap_chain": swap_chain, "move_pin": move_pin,
               "port_to_gate": port_to_gate, "late_setup": late_setup, "long_hold": long_hold,
               "move_lef_pin": move_lef_pin, "move_table_pin": move_table_pin, "release_budget": release_budget,
               "drop_port_net": drop_port_net, "move_west_table_pin": move_west_table_pin,
               "north_pin_out_of_column": north_pin_out_of_column, "rename_into_spare": rename_into_spare,
               "float_spare_clock": float_spare_clock, "move_island": move_island,
               "extra_m5_shape": extra_m5_shape, "move_fill_cell": move_fill_cell,
               "cut_used_clock": cut_used_clock, "untie_free_spare": untie_free_spare}
    if len(sys.argv) != 3 or sys.argv[1] not in damages:
        sys.exit(f"usage: damage.py {'|'.join(damages)} FILE")
    kind, path = sys.argv[1:]

    # The file is replaced, not written through, in case it is a link into another build.
    # A GDS is read one byte to a character and without newline translation, so that
    # its records are written back as they were.
    options = {"encoding": "latin-1", "newline": ""} if path.endswith(".gds") else {}
    with open(path, **options) as handle:
        text = handle.read()
    damaged = damages[kind](text)
    if damaged == text:
        sys.exit(f"damage.py: nothing changed in {path}")
    os.remove(path)
    with open(path, "w", **options) as handle:
        handle.write(damaged)


if __name__ == "__main__":
    main()
