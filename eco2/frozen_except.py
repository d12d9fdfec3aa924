#!/usr/bin/env python3
"""Write the recovery stage's frozen exceptions, the 1.1 cells that it removed, as a sign-off include."""

import os
import sys

removed_list, out = sys.argv[1:3]
if not os.path.isfile(removed_list):
    sys.exit(f"frozen_except: {removed_list} is missing")
names = []
with open(removed_list) as file:
    for line in file:
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line.split("\t")[0].replace("\\", ""))
if not names:
    sys.exit(f"frozen_except: {removed_list} lists no cell")
with open(out, "w") as file:
    file.write(f"# Written by eco2/frozen_except.py from the stage's list of removed 1.1 cells ({len(names)}).\n")
    file.write("[frozen]\n")
    file.write('reason = "hold buffers whose endpoints keep the hold margin without them, buffers of hold chains that '
               'one delay cell replaces, and tie cells whose pins a nearby tie cell of the same kind takes over; '
               'no other 1.1 cell is removed or moved"\n')
    file.write("except = [\n")
    for name in sorted(names):
        file.write(f'  "{name}",\n')
    file.write("]\n")
print(f"frozen_except: {len(names)} removed cells")
