# Deliberate test fault: copies the functional constraints with the clock cut from 940 to 400 ps, so that setup fails.
import sys

source, target = sys.argv[1:3]
text = open(source).read()
if "set period 940\n" not in text:
    sys.exit(f"{source} sets no period of 940 ps")
open(target, "w").write(text.replace("set period 940\n", "set period 400\n"))
