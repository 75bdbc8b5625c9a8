"""Bad input for the shift simulation with the layout's delays: the clock-to-output delay of the first
scan flop in the SDF becomes 60 ns, more than the 50 ns shift period, so that its chain cannot shift.

python3 tests/own/slow_scan_hop.py SHIFT.sdf   (edited in place)
"""
import re
import sys

path = sys.argv[1]
text = open(path).read()
for cell in re.finditer(r"\(CELL\s+\(CELLTYPE \"(sky130_fd_sc_hd__sdf[a-z]*_[0-9]+)\"\)\s+\(INSTANCE (\S+)\)(.*?)\n \)\n",
                        text, re.S):
    body = cell.group(3)
    slowed = re.sub(r"(\(IOPATH (?:\(posedge CLK\)|CLK) Q )\([^)]*\)( \([^)]*\))?\)",
                    r"\1(60.000:60.000:60.000) (60.000:60.000:60.000))", body)
    if slowed != body:
        text = text[:cell.start(3)] + slowed + text[cell.end(3):]
        open(path, "w").write(text)
        print(f"slow_scan_hop: {cell.group(2)} ({cell.group(1)}) now takes 60 ns from clock to Q")
        sys.exit(0)
sys.exit("slow_scan_hop: no scan flop with a clock-to-Q path in the SDF")
