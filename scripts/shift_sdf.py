"""Netlist and SDF for the shift simulation with the layout's delays, in forms that Icarus reads.

python3 scripts/shift_sdf.py NETLIST SDF PINS NETLIST_OUT SDF_OUT

- Escaped names: Icarus's SDF annotator finds no instance whose escaped name holds '.', '[' or '$'
  (a trial on run 034's layout), so every escaped name becomes a plain one, the same way in the
  netlist and the SDF: n_ followed by the name with . [ ] $ written as _d_ _l_ _r_ _s_ and any other
  character as _xHH_. A name so made that is already in the netlist stops the script.
- Wire delays: every INTERCONNECT into an input pin listed in PINS (the shift nets of scripts/shift_sdf.tcl)
  or into a scan_out port is kept, but those of 0.000 ns, which equal no annotation. Icarus took about
  16 ms an entry once 80,000 were loaded, so the functional wires, which shift does not use, are left out.
- Timing checks are left out: Icarus does not support them and prints a warning for each.
- The header's voltage and temperature get their empty typical value from the least.
- The SRAMs' cells are left out: their simulation models have no timing paths, Icarus stops at the bus
  pins of their IOPATH entries, and no SRAM is on a scan chain.
Every other cell's IOPATH delays stay as written.
"""
import re
import sys

SPECIAL = {".": "_d_", "[": "_l_", "]": "_r_", "$": "_s_"}


def plain(name):
    out = []
    for char in name:
        if char.isalnum() or char == "_":
            out.append(char)
        elif char in SPECIAL:
            out.append(SPECIAL[char])
        else:
            out.append(f"_x{ord(char):02x}_")
    return "n_" + "".join(out)


def sdf_name(escaped):
    """An SDF identifier with backslash escapes, as plain name: escaped names are the ones with a backslash."""
    if "\\" not in escaped:
        return escaped
    return plain(re.sub(r"\\(.)", r"\1", escaped))


def sdf_pin(path):
    """inst/pin with an escaped instance name, its instance made plain; a port stays as it is."""
    match = re.fullmatch(r"((?:[^/\\]|\\.)+)/([A-Za-z0-9_]+(?:\[[0-9]+\])?)", path)
    if not match:
        return path, None
    return f"{sdf_name(match.group(1))}/{match.group(2)}", re.sub(r"\\(.)", r"\1", match.group(1)) + "/" + match.group(2)


def main():
    netlist, sdf, pins, netlist_out, sdf_out = sys.argv[1:6]

    text = open(netlist).read()
    plain_names = set(re.findall(r"\b(n_\w+)", text))
    escaped = set(re.findall(r"\\(\S+)", text))
    made = {name: plain(name) for name in escaped}
    clashes = sorted(set(made.values()) & plain_names)
    if clashes or len(set(made.values())) != len(made):
        sys.exit(f"shift_sdf: plain names clash: {clashes[:5]}")
    text = re.sub(r"\\(\S+)", lambda match: made[match.group(1)], text)
    open(netlist_out, "w").write(text)

    # OpenDB keeps the brackets of a name escaped (u_teq.delay\[2\]...), the SDF and the netlist do not
    wanted = {line.strip().replace("\\", "") for line in open(pins) if line.strip()}
    kept = dropped = zero = 0
    out = []
    skipping = 0
    # the SRAMs' simulation models have no timing paths, and Icarus stops at the bus pins of their
    # IOPATH entries (dout0[0]); the SRAMs are on no scan chain, so their cells are left out
    blocks = re.split(r"(?= \(CELL\n)", open(sdf).read())
    srams = [block for block in blocks if re.search(r'\(CELLTYPE "sky130_sram_', block)]
    lines = [line for block in blocks if block not in srams for line in block.splitlines(keepends=True)]
    if len(srams) != 10:
        sys.exit(f"shift_sdf: {len(srams)} SRAM cells in the SDF, 10 expected")
    for line in lines:
        stripped = line.strip()
        if skipping:
            skipping += line.count("(") - line.count(")")
            continue
        if stripped.startswith("(TIMINGCHECK"):
            skipping = line.count("(") - line.count(")")
            continue
        if stripped.startswith("(INTERCONNECT"):
            # one triple for both edges, or rise and fall
            match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) (\([^)]*\))( \([^)]*\))?\)", stripped)
            if not match:
                sys.exit(f"shift_sdf: unparsed line: {stripped}")
            source, load, rise, fall = match.groups()
            fall = fall or ""
            load_plain, load_raw = sdf_pin(load)
            if load_raw not in wanted and not load.startswith("scan_out"):
                dropped += 1
                continue
            if all(float(value) == 0.0 for value in re.findall(r"-?[0-9.]+", rise + fall)):
                zero += 1
                continue
            kept += 1
            out.append(f"    (INTERCONNECT {sdf_pin(source)[0]} {load_plain} {rise}{fall})\n")
            continue
        # OpenSTA leaves the typical value of the header's triples empty, which Icarus reports as an error
        match = re.fullmatch(r"\((VOLTAGE|TEMPERATURE) ([0-9.-]*):([0-9.-]*):([0-9.-]*)\)", stripped)
        if match:
            name, least, typical, most = match.groups()
            out.append(f" ({name} {least}:{typical or least}:{most})\n")
            continue
        match = re.fullmatch(r"\(INSTANCE (\S+)\)", stripped)
        if match:
            out.append(line.replace(match.group(1), sdf_name(match.group(1))))
            continue
        out.append(line)
    open(sdf_out, "w").write("".join(out))
    print(f"shift_sdf: {len(made)} escaped names made plain; wire delays: {kept} kept, {zero} of 0 ns and "
          f"{dropped} outside the shift nets left out; {len(srams)} SRAM cells left out")


if __name__ == "__main__":
    main()
