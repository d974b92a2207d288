import re
import sys

# A netlist with the scan input of its Nth scan flop tied low, so that the
# chain through it is cut, for the scan shift check to fail on.
if len(sys.argv) != 4:
    sys.exit("usage: cut_scan_chain.py NETLIST OUTPUT N")
source, output, target = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
flops = list(re.finditer(r"sky130_fd_sc_hd__sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
if len(flops) < target:
    sys.exit(f"only {len(flops)} scan flops")
flop = flops[target - 1]
ports = flop.group(2)
cut, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", ports)
if count != 1:
    sys.exit(f"{flop.group(1)} has {count} scan inputs")
start = flop.start(2)
open(output, "w").write(text[:start] + cut + text[flop.end(2):])
print(f"scan input of {flop.group(1)} tied low")
