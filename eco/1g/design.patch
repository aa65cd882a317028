Design descriptions of the 1.0 GHz speed grade: the flow reads the speed
grade's period file ahead of each level's functional constraints.

--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
     {"name": "fakeregfile_64x64", "model": ["models/fakeregfile_64x64.sv"]}
   ],
   "platform": "asap7",
-  "flow": {"config": null, "sdc": ["constraints/lobelia_dpi.func.sdc"]},
+  "flow": {"config": null, "sdc": ["constraints/speed_1g.sdc", "constraints/lobelia_dpi.func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": []}
 }
--- a/designs/dpi_slice.json
+++ b/designs/dpi_slice.json
@@ -45,7 +45,7 @@
     {"name": "fakeregfile_64x64", "model": ["models/fakeregfile_64x64.sv"]}
   ],
   "platform": "asap7",
-  "flow": {"config": null, "sdc": ["constraints/dpi_slice.func.sdc"]},
+  "flow": {"config": null, "sdc": ["constraints/speed_1g.sdc", "constraints/dpi_slice.func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": []}
 }
