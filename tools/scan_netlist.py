# Stitched netlist for the equivalence check
# The check compares scan in functional mode, so the copy loses the scan_out
# port (its outputs differ from the RTL's tie by design) and keeps the rest.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Take scan_out out of the port list
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r",\n\s*scan_out\);", ");", text, count=1)
text = text.replace(" output [15:0] scan_out;", " wire [15:0] scan_out;", 1)
open(target, "w").write(text)
