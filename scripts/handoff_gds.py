# ==============================================================================
# handoff_gds.py
# Stream rewrite with fixed library and structure dates
# ==============================================================================

# Run by KLayout: klayout -zz -rd in_file=IN -rd out_file=OUT -r handoff_gds.py

import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821

# Zeroed dates in the library and every structure header, so that the same
# layout always gives the same bytes.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)  # noqa: F821
print(f"wrote {out_file} with zeroed dates: {layout.cells()} cells")  # noqa: F821
