#!/usr/bin/env python3
# ============================================================
# plant.py  Netlist with stop_core_ack left undriven
# ============================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The cell that drives the port is moved to a net of its own, so the
# port floats from reset on.
planted, count = re.subn(r"\.(X|Y|Q)\(\s*stop_core_ack\s*\)", r".\1(stop_core_ack_cut)", text)
if count != 1:
    sys.exit(f"plant.py: {count} drivers of stop_core_ack found, 1 expected")
planted = planted.replace("\nendmodule", "\n wire stop_core_ack_cut;\nendmodule", 1)
open(target, "w").write(planted)
print("planted: stop_core_ack undriven")
