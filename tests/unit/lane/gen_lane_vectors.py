# ----------------------------------------------------------------------
# gen_lane_vectors.py    Lane columns from the reference model
# ----------------------------------------------------------------------

import random
import sys

sys.path.insert(0, sys.argv[1])

from mhe_model import P, lane_program

count = int(sys.argv[2])
draw = random.Random(20240131)

for index in range(count):
    x = draw.choice([0, 1, P - 1]) if index < 6 else draw.randrange(P)
    y = draw.choice([0, 1, P - 1]) if index % 2 else draw.randrange(P)
    _, (x_out, y_out) = lane_program(x, y)
    print(x, y, x_out, y_out)
