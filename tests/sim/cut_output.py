import re
import sys

# a copy of a netlist whose named output port is driven by nothing, for the negative runs
source, port, target = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"\.A\((\\?\S+?)\s*\),(\s*\.X\(" + re.escape(port) + r"\)\);)")
text, count = pattern.subn(lambda match: ".A(1'bz)," + match.group(2), text)
if count != 1:
    sys.exit(f"cut_output: {count} buffers drive {port}, expected one")
open(target, "w").write(text)
print(f"cut_output: {port} left undriven in {target}")
