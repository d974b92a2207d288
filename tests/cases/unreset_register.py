import re
import sys

# An RTL file with the reset assignment of one register taken out, for the
# four-state check to fail on.
if len(sys.argv) != 4:
    sys.exit("usage: unreset_register.py RTL OUTPUT REGISTER")
source, output, register = sys.argv[1:]
text = open(source).read()
pattern = rf"^\s*{re.escape(register)}\s*<=\s*1'b0;\s*\n"
text, count = re.subn(pattern, "", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no reset assignment of {register} in {source}")
open(output, "w").write(text)
print(f"reset of {register} taken out")
