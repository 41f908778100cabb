# Deliberate test fault: copies the RTL with the reset taken off pix_out_valid and writes a design description for it.
import json
import os
import shutil
import sys

design, folder = sys.argv[1:3]
description = json.load(open(design))
files = []
for path in description["files"]:
    copy = os.path.join(folder, path.lstrip("/"))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    shutil.copyfile(path, copy)
    files.append(copy)
description["files"] = files

unit = next(copy for copy in files if copy.endswith("isc_pixel_output.sv"))
text = open(unit).read()
reset = "      pix_out_valid <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"{unit} does not reset pix_out_valid in one place")
open(unit, "w").write(text.replace(reset, "      pix_out_valid <= pix_out_valid;\n"))
json.dump(description, open(os.path.join(folder, "design.json"), "w"), indent=2)
