#!/usr/bin/env python3
# Copy of a partition netlist with both link clock gates of the glitch-free mux held open
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The enable pin of each gate is tied high, so the OR passes both raw clocks at once and its output carries
# pulses of every width that the two clocks' edges leave between them.
for gate in ("mux_f_gate", "mux_c_gate"):
    pattern = rf"(^ ICG\w+ \\\S*link_clock\.{gate}\.\S+ +\()(.*?\);)"
    matches = list(re.finditer(pattern, text, flags=re.MULTILINE | re.DOTALL))
    if len(matches) != 1:
        sys.exit(f"force_enables: {len(matches)} clock gates named {gate}, one expected")
    body, count = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b1)", matches[0].group(2), count=1)
    if count != 1:
        sys.exit(f"force_enables: no enable pin on {gate}")
    text = text[: matches[0].start(2)] + body + text[matches[0].end(2):]

open(target, "w").write(text)
print(f"force_enables: {target} has both link clock gates held open")
