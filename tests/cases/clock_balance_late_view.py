#!/usr/bin/env python3
# ==============================================================================
# clock_balance_late_view.py : bad partition view, registers 60 ps late
# ==============================================================================
"""Writes a copy of a partition timing view whose clk pin has both clock tree
path arcs 60 ps later, so that every partition's registers stand 60 ps
later against the hub registers than in the real view. On the final top of
the rebuild at 7794015 that put them 75.2 ps late at SS and 49.2 ps at FF
(real view: 15.2 ps late and 19.2 ps early). The clock balance checks must
fail on it. Usage: clock_balance_late_view.py GOOD_VIEW BAD_VIEW"""

import re
import sys

SHIFT_PS = 60.0

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
start = text.index('pin("clk")')
shifted = 0
for side in ("min", "max"):
    pattern = re.compile(
        r'(%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(")([-0-9.eE+]+)("\))' % side)
    match = pattern.search(text, start)
    if match is None:
        sys.exit("FAIL: no %s_clock_tree_path on clk in %s" % (side, good))
    value = float(match.group(2)) + SHIFT_PS
    text = text[:match.start(2)] + "%.4f" % value + text[match.end(2):]
    shifted += 1
open(bad, "w").write(text)
print("%s: %d clock tree path arcs of clk moved %+.1f ps" % (bad, shifted, SHIFT_PS))
