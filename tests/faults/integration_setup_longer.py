# deliberate model bug: the setup arc of fec_ready is 0.5 ns longer in both Liberty models, and every other
# view is copied unchanged. The integration timing check must fail on these views.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if source.endswith(".lib"):
    start = text.index('pin("fec_ready")')
    end = text.index("\n    pin(", start)
    block = text[start:end]

    def lengthen(group):
        if "setup_rising" not in group.group(0):
            return group.group(0)
        return re.sub(r"-?\d+\.\d+(?=[,\"])", lambda value: "%.5f" % (float(value.group(0)) + 0.5), group.group(0))

    edited = re.sub(r"timing\(\) \{.*?\n      \}", lengthen, block, flags=re.S)
    if edited == block:
        sys.exit("no setup arc of fec_ready in " + source)
    text = text[:start] + edited + text[end:]
open(target, "w").write(text)
