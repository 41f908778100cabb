import re
import sys

# arguments: source, target, then ports taken off; --drop PATTERN takes off the cells whose names match
source, target = sys.argv[1], sys.argv[2]
ports, drops = [], []
arguments = iter(sys.argv[3:])
for argument in arguments:
    if argument == "--drop":
        drops.append(next(arguments))
    else:
        ports.append(argument)
text = open(source).read()
end = text.index(");") + 2
header, body = text[:end], text[end:]
for port in ports:
    header = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", header, count=1)
    body = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
# a cell taken off leaves its outputs held low, so that no net is left without a source
ties = []
for pattern in drops:
    cells = re.compile(r"^\s*\w+\s+\\?(%s)\S*\s*\((.*?)\);\n" % pattern, re.M | re.S)
    for match in cells.finditer(body):
        ties.extend(re.findall(r"\.(?:Q|QN|Y)\(([^()\s]+)\s*\)", match.group(2)))
    body = cells.sub("", body)
ties = "".join(" assign %s = 1'b0;\n" % net for net in ties)
body = re.sub(r"\nendmodule", "\n" + ties + "endmodule", body, count=1) if ties else body
open(target, "w").write(header + body)
