import re
import sys

SWAP = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_a21o_1": "sg13g2_o21a_1",
    "sg13g2_o21a_1": "sg13g2_a21o_1",
}
OUTPUTS = ("X", "Y", "Q")

path = sys.argv[1]
text = open(path).read()
instances = []
drivers = {}
for match in re.finditer(r"^ (sg13g2_\w+|RM_\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    instances.append((match, pins))
    for pin in OUTPUTS:
        if pin in pins:
            drivers[pins[pin]] = len(instances) - 1

# the nearest swappable gate before the data pin of a register of the spi register file
start = next(i for i, (m, pins) in enumerate(instances) if "u_core.u_regs." in m.group(2) and "D" in pins)
queue = [instances[start][1]["D"]]
seen = set()
chosen = None
while queue and chosen is None:
    net = queue.pop(0)
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    match, pins = instances[drivers[net]]
    if match.group(1) in SWAP:
        chosen = match
    else:
        queue.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
if chosen is None:
    sys.exit("no gate to swap")

text = text[:chosen.start(1)] + SWAP[chosen.group(1)] + text[chosen.end(1):]
open(path, "w").write(text)
print(f"changed {chosen.group(2)} from {chosen.group(1)} to {SWAP[chosen.group(1)]}")
