import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
end = text.index(");") + 2
header, body = text[:end], text[end:]
for port in ports:
    header = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", header, count=1)
    body = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
open(target, "w").write(header + body)
