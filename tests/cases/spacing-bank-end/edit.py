#!/usr/bin/env python3
# Adds an M2 wire on the track of a routed M2 wire of the bank, 26 nm past its end, where the two
# 18 nm line ends need 31 nm
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from spacing_wire import add_wire  # noqa: E402

sys.exit(add_wire(*sys.argv[1:3], lambda box, nm: db.Box(box.right + 26 * nm, box.bottom,
                                                            box.right + 226 * nm, box.top),
                  "26 nm past the east end of"))
