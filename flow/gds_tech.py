"""Copy of the kit's KLayout technology with the fill layers mapped."""
import re
import sys

# The DEF reader names fill shapes LAYER.FILL, which the stock map leaves
# out, so they would be streamed to made-up layer numbers. sky130 keeps
# metal fill on datatype 28 of each metal.
FILL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

source, target = sys.argv[1:3]
text = open(source).read()
entries = "".join(f";'{name}.FILL : {number}/28'" for name, number in FILL_LAYERS.items())
text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\(.*?)(\)</layer-map>)",
                      lambda match: match.group(1) + entries + match.group(2), text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"{source}: no layer map in the LEF/DEF options")
open(target, "w").write(text)
