import json
import sys

# the registers whose next state differs between two netlists, from the checker's report; an undecided point, a
# truncated list or a verdict other than a proof or a difference fails
report, target = sys.argv[1], sys.argv[2]
data = json.load(open(report))
verdict = data.get("verdict")
comparison = data.get("comparison", {})
diagnosis = data.get("diagnosis") or {}
if verdict == "EQUIVALENT":
    registers = []
elif verdict == "NOT-EQUIVALENT":
    if comparison.get("differences_truncated"):
        sys.exit("changed registers: the list of differences is truncated")
    if diagnosis.get("undecided"):
        sys.exit("changed registers: %d points are undecided" % diagnosis["undecided"])
    points = [entry["golden"] for entry in comparison.get("differences", [])]
    if len(points) != diagnosis.get("failing_found", len(points)):
        sys.exit("changed registers: %d differences listed, %d found" % (len(points), diagnosis["failing_found"]))
    registers = sorted(set(point.rsplit(":", 1)[0] for point in points))
    if any(not point.endswith(":data") for point in points):
        sys.exit("changed registers: a difference other than a register's data: %s" %
                 [point for point in points if not point.endswith(":data")])
else:
    sys.exit("changed registers: the check ended %s (%s)" % (verdict, data.get("why")))
with open(target, "w") as out:
    out.writelines(register + "\n" for register in registers)
print("changed registers: %d of %d compared points, verdict %s" %
      (len(registers), comparison.get("compare_points_compared", 0), verdict))
