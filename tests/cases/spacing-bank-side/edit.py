#!/usr/bin/env python3
# Adds an M2 wire 10 nm above a routed M2 wire of the bank, where the least spacing is 18 nm
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from spacing_wire import add_wire  # noqa: E402

sys.exit(add_wire(*sys.argv[1:3], lambda box, nm: db.Box(box.left + 100 * nm, box.top + 10 * nm,
                                                            box.left + 400 * nm, box.top + 28 * nm),
                  "10 nm above"))
