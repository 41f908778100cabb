# Deliberate test fault: copies the functional constraints with the clock period cut to 400 ps, so that setup fails.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
period = re.compile(r"^set period (\d+(?:\.\d+)?)\n", re.M)
found = period.findall(text)
if len(found) != 1 or float(found[0]) <= 400:
    sys.exit(f"{source} sets no single period above 400 ps")
open(target, "w").write(period.sub("set period 400\n", text))
