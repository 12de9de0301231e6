include = "signoff/lamoille_pdaf.limits.toml"
name = "lamoille_pdaf-eco"
design = "eco/design.json"

# the locked planned size is twice the requirements' estimate, so the bar is held at 1.5 x 52,000
[limits]
size_ratio = 0.75

# a functional ECO on the flow's routed layout: the netlist that the layout is proved against is the flow's
# synthesized netlist with the same patch as its final one. An ECO copies this file to signoff/ and sets its own
# goals below.
[files]
synth = "build/eco/lamoille_pdaf/netlist/lamoille_pdaf.v"
def = "build/eco/lamoille_pdaf/route/final.def"
gds = "build/eco/lamoille_pdaf/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lamoille_pdaf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lamoille_pdaf.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the block keeps a third of the 3% drop, the ISP's grid the rest
[[goal]]
figure = "ir_drop_pct"
max = 1

# release 1.1 target, held at 1.2 GHz: the workload power with the 2 mW per SRAM, at most 60 mW
[[goal]]
figure = "power_mw"
max = 60

# release 1.4 target: the 1.2 GHz speed grade, inside the locked 1.0 ns limit
[[goal]]
figure = "period_ns"
max = 0.8334

# the ECO keeps the flow's routed layout
[frozen]
start = "build/lamoille_pdaf/route/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the flow's routed layout"

# the ECO's targets, as release 1.3 set them: the one cell that its rule needed, no cell removed, resized or
# moved, and no net rerouted but the three whose pins the patch changed
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
