"""Random sample streams for the tuner inputs of the front-end testbench."""

import random
import sys

rng = random.Random(int(sys.argv[2]))
with open(sys.argv[1], "w") as out:
    for _ in range(int(sys.argv[3])):
        out.write(f"{rng.getrandbits(32):08x}\n")
