"""The patched bench on release 1.2's RTL and netlists: the sign-off report must show the
refresh expectation failing in the RTL bench and in the gate-level runs of both netlists."""
import json
import sys

try:
    checks = json.load(open(sys.argv[1]))["checks"]
    groups = {"rtl": checks["bench"]["items"], "synth": [], "final": []}
    for item in checks["gatesim"]["items"]:
        netlist = item["name"].split("/")[0]
        if netlist in groups:
            groups[netlist].append(item)
except (OSError, KeyError, ValueError, TypeError) as error:
    print("FAIL run: no bench or gate-level simulation in %s (%s)" % (sys.argv[1], error))
    sys.exit(1)

failed = 0
for group, items in groups.items():
    misses = [item for item in items if item["status"] == "fail" and "out_refresh" in item.get("text", "")]
    if not items:
        print("FAIL %s: nothing was run" % group)
        failed += 1
    elif not misses:
        print("FAIL %s: no run misses out_refresh, so the patched bench does not tell release 1.2 from 1.3" % group)
        failed += 1
    else:
        print("PASS %s: %d of %d runs miss out_refresh, as they must on release 1.2" % (group, len(misses), len(items)))
        print("INFO %s: %s" % (misses[0]["name"], misses[0]["text"][:200]))
print("expect-refresh-miss: " + ("FAIL" if failed else "all passed"))
sys.exit(1 if failed else 0)
