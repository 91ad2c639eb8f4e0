#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

# A small block with one wire on M1 and one on M8 (GDS 19/0 and 80/0 in the kit's map), and a
# copy cut short so that the stream cannot be read.
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("erft_aut")
top.shapes(layout.layer(19, 0)).insert(db.DBox(0.0, 0.0, 2.0, 0.072))
top.shapes(layout.layer(80, 0)).insert(db.DBox(1.0, 1.0, 1.32, 3.0))
layout.write(str(out / "gds_layers_m8.gds"))

stream = (out / "gds_layers_m8.gds").read_bytes()
(out / "gds_layers_truncated.gds").write_bytes(stream[:len(stream) * 3 // 5])
