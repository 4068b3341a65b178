"""Give the placed lane's timing view an ideal clock, as the top's placement
times with ideal clocks too. Before the lane's tree is built, its view gives
clk the load of every register and the delay of an unbuffered net (about
3.7 pF and 4 to 5.5 ns). The view instead loads clk like the input of one
sg13g2_buf_8 and has no insertion delay. The lane's routed view replaces it."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

start = text.index('pin("clk")')
end = text.index('pin(', start + 1)
block = text[start:end]
block, count = re.subn(r"capacitance : [\d.eE+-]+;", "capacitance : 0.0080;", block, count=1)
if not count:
    sys.exit("no clk capacitance in the view")
block, count = re.subn(r"\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*"
                       r"timing_type : (min|max)_clock_tree_path;.*?\n      \}(?=\n)",
                       "", block, flags=re.S)
if count != 2:
    sys.exit(f"expected two clock tree arcs on clk, found {count}")
open(target, "w").write(text[:start] + block + text[end:])
