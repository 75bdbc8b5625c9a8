"""Scan chain lengths for the shift testbench, traced from scan_out back to scan_in.

openroad -python -exit scripts/scan_chains.py DESIGN.odb|DESIGN.v OUTPUT_DIR
"""
import os
import shutil
import sys
from pathlib import Path

from openroad import Design, Tech

CHAINS = 8
PHYSICAL_ONLY = ("sky130_fd_sc_hd__tapvpwrvgnd", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")


def load(path):
    tech = Tech()
    design = Design(tech)
    if path.suffix == ".odb":
        design.readDb(str(path))
    else:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/lef"
        srams = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/lef"
        for lef in [platform / "sky130_fd_sc_hd.tlef", platform / "sky130_fd_sc_hd_merged.lef",
                    srams / "sky130_sram_2kbyte_1rw1r_32x512_8.lef", srams / "sky130_sram_1kbyte_1rw1r_32x256_8.lef"]:
            tech.readLef(str(lef))
        design.readVerilog(str(path))
        design.link("rxfe")
    return tech, design


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def trace(block, chain):
    """Flops, lockup latches and inversion from scan_out back to scan_in, or the point where it breaks."""
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    flops, latches, inverted = 0, 0, False
    visited = set()
    while True:
        if any(bterm.getName() == f"scan_in[{chain}]" for bterm in net.getBTerms()):
            return flops, latches, inverted, None
        source = driver(net)
        if source is None:
            return flops, latches, inverted, f"net {net.getName()} has no single driver"
        inst = source.getInst()
        master = inst.getMaster().getName()
        if source.getMTerm().getName() == "Q_N":
            inverted = not inverted
        if inst.findITerm("SCD") is not None:
            flops += 1
            following = inst.findITerm("SCD")
        elif "__dlx" in master:
            latches += 1
            following = inst.findITerm("D")
        elif "__buf" in master or "__clkbuf" in master or "__dlygate" in master:
            following = inst.findITerm("A")
        elif "__inv" in master or "__clkinv" in master:
            inverted = not inverted
            following = inst.findITerm("A")
        else:
            return flops, latches, inverted, f"{inst.getName()} ({master}) is no scan cell, lockup latch or buffer"
        net = following.getNet()
        if net is None:
            return flops, latches, inverted, f"{inst.getName()}/{following.getMTerm().getName()} is open"
        if inst.getName() in visited:
            return flops, latches, inverted, f"the chain closes on itself at {inst.getName()}"
        visited.add(inst.getName())


def main():
    source, output = Path(sys.argv[1]), Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    # the design lives only as long as its technology object
    tech, design = load(source)
    block = design.getBlock()

    netlist = output / "netlist.v"
    if source.suffix == ".odb":
        # Icarus rejects a net that has an instance's name, as the flow's own clock and lockup cells give
        # their output nets. Such nets are renamed in this copy, which is not written back.
        names = {inst.getName() for inst in block.getInsts()}
        for net in block.getNets():
            if net.getName() in names:
                net.rename(net.getName() + "_net")
        physical = {inst.getMaster().getName() for inst in block.getInsts()
                    if inst.getMaster().getName().startswith(PHYSICAL_ONLY)}
        design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(physical))}}} {netlist}")
    else:
        shutil.copyfile(source, netlist)

    scan_cells = sum(1 for inst in block.getInsts() if inst.findITerm("SCD") is not None)
    lengths, inversions, broken = [], [], 0
    lines = []
    for chain in range(CHAINS):
        flops, latches, inverted, fault = trace(block, chain)
        lengths.append(flops if fault is None else 0)
        inversions.append(int(inverted))
        broken += fault is not None
        lines.append(f"chain {chain}: {flops} flops, {latches} lockup latches{', inverted' if inverted else ''}"
                     + (f", BROKEN: {fault}" if fault else ""))
    lines.append(f"{sum(lengths)} of {scan_cells} scan flops on the chains")

    # flat vectors, since Icarus takes no array parameters; chain 0 comes last
    (output / "chains.svh").write_text(
        "// written by scripts/scan_chains.py\n"
        f"localparam logic [{32 * CHAINS - 1}:0] CHAIN_LENGTHS = "
        f"{{{', '.join(f'32\'d{length}' for length in reversed(lengths))}}};\n"
        f"localparam logic [{CHAINS - 1}:0] CHAIN_INVERTED = {CHAINS}'b{''.join(map(str, reversed(inversions)))};\n"
        f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    (output / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if broken or sum(lengths) != scan_cells else 0


if __name__ == "__main__":
    sys.exit(main())
